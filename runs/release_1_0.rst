..  ===========================================================================
..  release_1_0.rst
..  Clean sign-off and release runs of both revisions, release 1.0
..  ===========================================================================

==============================
Sign-off of release 1.0
==============================

``make signoff`` rebuilt both revisions at both levels on a clean checkout
of commit 000830c, with an empty build folder and a copy of the locked
limits beside the checkout, and ran the sign-off command on all four
configurations. Commit 000830c gives the ECO top's frozen check a start it
can compare (section 2); the sources of both revisions are those of commit
3cd726b (run record *Sign-off of both revisions*). The ECO top's frozen
check had never measured its figures, so the command was again given
``--record`` for the whole run::

  make -k -j 2 signoff SIGNOFF_JOBS=7 SIGNOFF_RUN='signoff run --record -j 7'

The run took 102 minutes and ended with exit status 0. Both memories have
typical-only timing views, so every slack, power and drop figure below is
an estimate.

1 Verdicts
==========

All four configurations passed::

  SIGNOFF PASS vxb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vxb_lane_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS vxb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

With ``--record`` the record check writes the figures instead of comparing
them. The file it wrote differs from the committed one by a single new row,
``vxb_top_eco,eco_cells_changed,0``, committed in 0623049, so every other
figure of the four configurations came out exactly as recorded before.

====================  ==================  ==================  ==================  ==================
Figure                vxb_lane_pair       vxb_lane_pair_eco   vxb_top             vxb_top_eco
====================  ==================  ==================  ==================  ==================
Setup, func, SS       +8.2 ps             +13.8 ps            +12.9 ps            +12.9 ps
Hold, func, FF        +5.1 ps             +2.0 ps             +3.4 ps             +3.4 ps
Power, TT             52.3 mW             52.4 mW             327.6 mW            327.9 mW
Cells added, moved    \-                  400, 0              \-                  0, 0
Cells removed         \-                  0                   \-                  0
Cells resized         \-                  1,118               \-                  0
Nets rerouted         \-                  1,135               \-                  0
====================  ==================  ==================  ==================  ==================

2 Frozen top
============

The ECO top's database is the base top's, copied unchanged, so its DEF is
the base's byte for byte. The sign-off command stops its frozen check when
the start is the final DEF itself, and its OpenROAD cannot read the
router's own database (run record *Sign-off of both revisions*, section
2). Since commit 000830c the start is the base top's database written
again by OpenROAD from the base's routed DEF and the base partition's LEF
(``make eco-top-start``, ``scripts/frozen_start.tcl``), in a schema that
the command reads. The script stops on a DEF of another design; it was
tried with the partition's DEF and exited 1 without writing a database.

In this run the check compared the ECO top's DEF with that database::

  PASS  frozen       22 of 22 items passed, 563 s

Each of its items (ports, netlist, clock tree, logic, placement, base
layers, pins, pin order, outline, and M1 to M7 with their vias) reported
0 changes, and its figures cells_added, cells_removed, cells_resized,
cells_moved and nets_rerouted were all 0. The ECO's goal at the top,
eco_cells_changed at most 0, passed with 0, beside the wait goal
(bench_gather_wait_max_cycles 16, at most 16). ``make eco-top-unchanged``
also compared the two DEFs and netlists with ``cmp`` and found them equal.

What this does not show: the start is the DEF that the base flow wrote
from its own database, read again, and not that database itself, which
only the router reads. The two were not compared here.

3 Project's checks
==================

The checks of both revisions passed in the same run, with the lines of the
run before::

  added and moved logic cells 400, limit 400: PASS
  added and moved logic cells 400, limit 10: FAIL     (expected, the check's bad input)
  check_vt_share: PASS SLVT share 0.0% of 69734 cells, limit 25%
  check_vt_share: PASS SLVT share 0.0% of 70134 cells, limit 25%
  check_ir_sum: VDD partition 0.34% + top 1.19% = 1.53% ok
  check_ir_sum: VSS partition 0.34% + top 0.92% = 1.26% ok
  PORT BUDGET PASS: 5604 pins within their budgets at SS and FF

The ECO netlist was proved equal to the patched RTL (exit 0), both
revisions' scan chains flushed, the four-state runs after reset passed at
both levels and in the ECO partition, and the starvation run on the base
RTL failed as required. Flat timing of the ECO revision read::

  func  slow  setup worst      0.0 ps,      0 failing ends
  func  fast  hold  worst      5.4 ps,      0 failing ends
  shift slow  setup worst    748.0 ps,      0 failing ends
  shift fast  hold  worst      5.4 ps,      0 failing ends

The hand-off folders ``build/handoff/base`` and ``build/handoff/eco`` were
built in the same run.

4 Release runs
==============

Each configuration was then run in release mode on this build, into a
folder of its own, the base configurations with four threads each and the
ECO configurations, started 20 minutes later, with three, side by side::

  signoff run signoff/vxb_lane_pair.toml --release -j 4 --out build/release/vxb_lane_pair
  signoff run signoff/vxb_top.toml --release -j 4 --out build/release/vxb_top
  signoff run signoff/vxb_lane_pair_eco.toml --release -j 3 --out build/release/vxb_lane_pair_eco
  signoff run signoff/vxb_top_eco.toml --release -j 3 --out build/release/vxb_top_eco

The checkout's ``runs/signoff.csv`` held the row that the ordinary run had
written, as commit 0623049 does. All four configurations passed the
release bars, under which nothing may be open::

  SIGNOFF PASS vxb_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vxb_lane_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vxb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS vxb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared every recorded figure and passed: 24 of 24 items
at each base level and 26 of 26 at each ECO level. The ECO top's frozen
check passed again with every figure 0, and the ECO partition's with 400
cells added, 0 moved and 0 removed, 1,118 resized and 1,135 nets
rerouted. The mutant scores, by the design's own testbench alone, and the
survivors are those of the earlier release runs (run record *Release
sign-off runs*):

===================  ==================  ======================  ===================================
Configuration        All mutants         Control mutants         Survivors
===================  ==================  ======================  ===================================
vxb_lane_pair        28 of 30 (93.3%)    20 of 20 (100%)         9 (response valid reset), 11 (ring
                                                                 reset synchronizer's second stage)
vxb_lane_pair_eco    28 of 30 (93.3%)    20 of 20 (100%)         10 and 12, the same two
vxb_top              28 of 30 (93.3%)    19 of 20 (95%)          2, 4 and 101 (Block Specification,
                                                                 section 15.3)
vxb_top_eco          28 of 30 (93.3%)    19 of 20 (95%)          2, 4 and 101, the same three
===================  ==================  ======================  ===================================

The README marks release 1.0 with commit 0623049: the sources and scripts
of commit 000830c, which this build was made from, with the recorded row
that the release runs compared.

5 Not covered
=============

* Hold of the ECO partition is +2.0 ps at FF in sign-off, against +5.1 ps
  in the base, and +5.4 ps in flat timing.
* The 400 cells of the ECO partition leave no room under the limit for a
  further change.
* Mutant survivors that no port of their level shows stay listed (Block
  Specification, section 15.3).
