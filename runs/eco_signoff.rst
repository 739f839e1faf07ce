..  ===========================================================================
..  eco_signoff.rst
..  Clean sign-off run of both revisions
..  ===========================================================================

===========================
Sign-off of both revisions
===========================

``make signoff`` rebuilt both revisions at both levels on a clean checkout
of commit 3cd726b, with an empty build folder and a copy of the locked
limits beside the checkout, and ran the sign-off command on all four
configurations. The checkout holds the fourth physical ECO (run record
*Physical ECO of the lane pair*, section 8). The ECO revision's top had
never been run whole, so it had no rows in ``runs/signoff.csv``, and the
command was given ``--record`` for the whole run::

  make -k -j 2 signoff SIGNOFF_JOBS=7 SIGNOFF_RUN='signoff run --record -j 7'

The run took 107 minutes. Both memories have typical-only timing views, so
every slack, power and drop figure below is an estimate.

1 Verdicts
==========

Three configurations passed, and the ECO revision's top is open only on
its two rows of ``signoff/pending`` whose reason starts with 'tool:'::

  SIGNOFF PASS vxb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vxb_lane_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN vxb_top_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

With ``--record`` the record check writes the figures instead of comparing
them. The file it wrote differs from the committed one only by the 23 new
rows of ``vxb_top_eco``, so every figure of the other three configurations
came out exactly as recorded, those of the ECO partition from the fourth
layout's own sign-off run included. The new rows were committed in
c2ebb44.

The table gives the main figures of the run.

====================  ==================  ==================  ==================  ==================
Figure                vxb_lane_pair       vxb_lane_pair_eco   vxb_top             vxb_top_eco
====================  ==================  ==================  ==================  ==================
Setup, func, SS       +8.2 ps             +13.8 ps            +12.9 ps            +12.9 ps
Hold, func, FF        +5.1 ps             +2.0 ps             +3.4 ps             +3.4 ps
Power, TT             52.3 mW             52.4 mW             327.6 mW            327.9 mW
Cells added, moved    \-                  400, 0              \-                  not measured
Cells resized         \-                  1,118               \-                  not measured
Nets rerouted         \-                  1,135               \-                  not measured
====================  ==================  ==================  ==================  ==================

The ECO partition's frozen check passed 9 of 9 items, with the 10 new
flip-flops allowed as clock-tree changes under its exception list. The ECO
top reads the ECO partition's timing views and counts each instance with
the ECO partition's own power (52.37 mW). Its setup and hold slacks equal
the base top's to a tenth of a picosecond.

The partition views' insertion reports give the mean clk_core arrival at
the registers below. The ring clock's arrival is the same in both
revisions (58.1, 43.8 and 35.6 ps).

==========  ==========  ==========  ==========
Revision    SS          TT          FF
==========  ==========  ==========  ==========
Base        212.9 ps    157.8 ps    125.9 ps
ECO         213.5 ps    158.1 ps    126.2 ps
==========  ==========  ==========  ==========

2 Frozen top
============

The ECO top's frozen check stopped again, as with signoff 1.6d before::

  OPEN  frozen       0 of 1 items passed, 40 s
          error run: frozen.start is the final layout itself

Its cell-change goal has no figure without it::

  OPEN  goals        5 of 6 items passed, 0 s
          error eco_cells_changed: this run measured no figure cells_added

The top DEF of the ECO revision is the base's byte for byte, as the ECO
requires. Before this run the check was tried once more, with
``--only frozen`` on a scratch checkout of commit 3b4c0f9 and its build:
with the base's DEF as the start it stopped with the same message, and
with the base's database (``build/vxb_top/final/vxb_top.odb``) as the start
the command's OpenROAD could not read it (incompatible database schema
revision 0.139 > 0.129). Both rows stay in ``signoff/pending``. ``make
eco-top-unchanged`` stands in; it compared the two DEFs and netlists with
``cmp`` in this run and found them equal.

From commit 000830c on, the check's start is the base top's database
written again by OpenROAD from the base DEF, which the command reads; it
then passed every item with no change (run record *Sign-off of release
1.0*, section 2).

3 Project's checks
==================

The checks of both revisions passed in the same run::

  added and moved logic cells 400, limit 400: PASS
  check_vt_share: PASS SLVT share 0.0% of 69734 cells, limit 25%
  check_vt_share: PASS SLVT share 0.0% of 70134 cells, limit 25%
  check_ir_sum: VDD partition 0.34% + top 1.19% = 1.53% ok
  check_ir_sum: VSS partition 0.34% + top 0.92% = 1.26% ok
  PORT BUDGET PASS: 5604 pins within their budgets at SS and FF

The first share line is the base's and the second the ECO revision's,
whose low-threshold share rises from 35.1% to 37.0% with the 1,118 swapped
cells of each partition. The drop is the same in both revisions. The pin
orders of both levels of both revisions match ``doc/pins/``. The ECO
netlist was proved equal to the patched RTL, its five scan chains flushed
and its four-state run after reset passed, and the cell count check failed
as it must on a limit of 10. The starvation run on the base RTL failed as
required.

Flat timing of the ECO revision, with the ECO partition in all four
instances, read::

  func  slow  setup worst      0.0 ps,      0 failing ends
  func  fast  hold  worst      5.4 ps,      0 failing ends
  shift slow  setup worst    748.0 ps,      0 failing ends
  shift fast  hold  worst      5.4 ps,      0 failing ends

Its worst setup path is the base's, from the input ``issue_valid`` to
``u_sequencer.count_active`` at the top (+0.2 ps in the base). Its input
delay is referred to the clock of a register inside u_pair2, which now
arrives 0.2 ps later (619.6 ps against 619.4 ps at SS). None of the new
flip-flops hangs on that register's leaves, and the difference was not
traced further. The ECO partition's own worst paths come next at +6.4 ps.

4 Not covered
=============

* In this run the ECO top was not signed off, because its frozen check
  could not run (signed off in the run of commit 000830c, run record
  *Sign-off of release 1.0*).
* The release runs of the ECO configurations are given in run record
  *Release sign-off runs*, section 2.
* Hold of the ECO partition is +2.0 ps at FF in sign-off, against +5.1 ps
  in the base, and +5.4 ps in flat timing.
