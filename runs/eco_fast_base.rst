..  ===========================================================================
..  eco_fast_base.rst
..  Physical ECO on the base laid out for 909 ps
..  ===========================================================================

===============================
Physical ECO on the 909 ps base
===============================

Both levels were laid out again for the 1.1 GHz grade (run record *Closing
at 909 ps*), so the physical ECO of the lane pair had to be made again on
the new routed partition. The patch and the ECO's limits are unchanged.
The cause and the fixes were found on a layout of the base at 909 ps that
preceded the closing runs. The figures of sections 3 and 4 come from the
layouts of the build of commit b215ed5's closing runs, base and ECO
revision alike. The ECO layout (``make eco-layout``) and its checks ran on
that build, with flat timing of the ECO revision at both grades. The
sign-off command's frozen and slack checks ran on the ECO partition, and
its slack check on the ECO top at 909 ps. Both memories have typical-only
timing views, so every slack is an estimate.

1 Cause
=======

The synthesis at 909 ps merged higher_bank of banks 0 and 3 into the gates
that drive those banks' enable and row pins (ce_in, addr_in) in both lanes,
so these four points of the bank grant have no base net, as the edit
reports on the base of this record::

    eco rectify: u_lane0.u_grant.higher_bank[0] has no base net, left to the cones
    eco rectify: u_lane0.u_grant.higher_bank[3] has no base net, left to the cones

Their endpoints then fell to the step that mends an endpoint at its own
gate. That step checked its forced input on the first of the two draws of
simulation patterns alone. At ``u_lane0.u_bank0.u_ram/addr_in[3]`` it put
the force on the wrong input of an AO221, because the first draw lacked
the patterns that tell the two inputs apart, and the edit's final check
found the endpoint different on the second draw. Release 1.0's base keeps
a higher_bank net for every bank, so its edit never reached that step.

2 Fixes
=======

Each fix below is one commit. A figure that belongs to the earlier layout
says so.

* 81f3bef: a mend at an endpoint's gate, and any base net that it takes for
  a deeper input, must give the patched value on both draws. Otherwise the
  endpoint gets a new cone.
* fa1c9c1: the first layout after that fix failed routing. The cones had
  moved 12 enable and row pins of banks 0 and 3 to new nets, and the router
  found no access point for them, because the old wire that comes down from
  M5 onto each pin stays in place. The cone's last gate now drives the
  endpoint's existing net, behind its hold buffers, and the base gate that
  drove it keeps its output open (``-`` in the edit list). On the earlier
  layout 39 of the 55 cone endpoints were driven so.
* 34daee8: the finish stage mends in up to four rounds. An unchanged net
  with frozen wires that meets an ECO wire in a fault may move below M5. A
  net that lost frozen wires in the mending, or is still in a fault, gets
  its spliced wires back, held, and the rest is mended around it. On the
  earlier layout this took the final check from 4 faults to 0.
* 70eeed0: the cones are built for clk_core's period in the layout's
  constraints (909 ps) instead of a fixed 1000 ps, so the ECO aims at the
  1.1 GHz grade.
* 4c06e3d: the place stage makes the new cells legal in up to 40 rounds,
  where 12 were allowed before. On the base of this record the twelfth
  round still left one new cell under a frozen wire.
* dcd9279: the scan flush and four-state runs model the SLVT flavour of the
  flops, the clock gate and the combinational cells, which both levels now
  hold.

The edit and the layout stages reported these lines on the base of this
record. The mending needed no round beyond the first::

    eco rectify: 36 points rectified, 0 loads kept on the base value,
                 41 endpoints given new cones (25 of them on their base nets),
                 129 mended at their gates, 339 cells added
    eco cone: latest input at 730.5 ps after the clock, outputs due at 739.0 ps of 909.0 ps
    eco: placement round 11, 1 new cells under frozen wires
    eco: placement round 12, 1 new cells under frozen wires
    eco: placement round 13, 0 new cells under frozen wires
    eco finish: 77 faults after the splice
    eco finish: 0 faults after mending
    added and moved logic cells 385, limit 400: PASS

3 Layout
========

The table compares the layout on release 1.0's base (run record *Physical
ECO of the lane pair*, section 8) with the layout on the 909 ps base.

==================================  ==============  ==============
Figure                              Release 1.0     909 ps base
==================================  ==============  ==============
Points rectified                    41              36
Endpoints given new cones           16              41
Cones driving their base nets       0               25
Endpoints mended at their gates     18              129
Cells of the edit                   379             339
Scan inverters, tap buffers         2, 19           2, 44
Cells added and moved (limit 400)   400             385
Base cells resized                  1,118           528
Nets rerouted                       1,135           1,110
Changes on M5, V5 and M6            0, 0, 0         0, 0, 0
Router's faults after the check     0               0
Equivalence to the patched RTL      proved          proved
Scan flush, five chains             passed          passed
Four-state run after reset          passed          passed
Top DEF and netlist                 unchanged       unchanged
==================================  ==============  ==============

The 528 resized cells take the low-threshold version of their cell: 266
base drivers of new loads and 262 base cells on paths still short of time.
The cell count check failed as it must under a limit of 10. The frozen
check passed 9 of 9 items, with the 10 new flip-flops allowed as clock-tree
changes.

4 Timing
========

The table gives the ECO revision's sign-off slacks and flat timing at both
grades, beside the base's figures from the same build (run record *Closing
at 909 ps*, section 2).

===================================  ===========  ===========  ===========  ====================
Check                                Base,        ECO,         Base,        ECO,
                                     1.0 GHz      1.0 GHz      1.1 GHz      1.1 GHz
===================================  ===========  ===========  ===========  ====================
Partition setup at SS, sign-off      +95.4 ps     +82.8 ps     +4.4 ps      -8.2 ps, 2 ends
Partition hold at FF, sign-off       +5.8 ps      +0.8 ps      +5.8 ps      +0.8 ps
Top setup at SS, sign-off            +100.8 ps    not run      +9.8 ps      +9.8 ps
Top hold at FF, sign-off             +4.0 ps      not run      +4.0 ps      +4.0 ps
Top minimum period slack, sign-off   +124.0 ps    not run      +33.0 ps     -23.3 ps
Flat setup at SS                     +103.5 ps    +67.8 ps     +12.5 ps     -23.2 ps, 52 ends
Flat hold at FF                      +5.1 ps      +1.6 ps      +5.1 ps      +1.6 ps
===================================  ===========  ===========  ===========  ====================

At 1.0 GHz the partition's worst path is the one that fails at 909 ps. It
runs from lane 0's load-store buffer through the grant that the forced
cycle joins to a row pin of bank 0::

    pass setup/func/SS: 0.082836 ns (at least 0),
         u_lane0.u_operand.u_lsu_buffer.entries[0][73]$_DFFE_PP_/QN
         to u_lane0.u_bank0.u_ram/addr_in[7]
    pass hold/func/FF: 0.000781 ns (at least 0), xbar_word_in_payload[14]
         to u_lane0.u_dest.port_word[14]$_DFF_P_/D
    fail setup/func/SS: -0.008164 ns (at least 0),
         u_lane0.u_operand.u_lsu_buffer.entries[0][73]$_DFFE_PP_/QN
         to u_lane0.u_bank0.u_ram/addr_in[7]; 2 of 10224 endpoints miss,
         by 0.01159 ns in all

The ECO top at 909 ps reads the ECO partition's timing view, whose least
period is 932.3 ps, and its own register paths keep the base top's
slacks::

    fail min_period/func/SS: -0.023299 ns (at least 0), u_pair0/clk_core;
         4 of 4 endpoints miss

The layout's own timing at 909 ps finds 13 row address pins of lane 0's
banks 0, 1 and 3 short, the worst by 23.2 ps at the same pin, and flat
timing at 909 ps fails on the same 13 pins in each of the four instances.
Sign-off of the partition alone finds 2. The difference was not traced.

5 Release 1.0 base
==================

The reworked scripts were also run on release 1.0's base, in a checkout of
its files (commit 60318c6) with the ECO scripts of commit 70eeed0 (before
the 40 placement rounds). They gave the fourth layout's figures again: 41
points rectified, 16 endpoints with new cones, 18 mended at their gates,
400 cells added and moved, +6.4 ps setup at SS and +3.4 ps hold at FF in
the layout's own timing, no router faults after the check, and equivalence
to the patched RTL proved. Sign-off was not run again on that layout.

6 Not done
==========

* The 1.1 GHz grade is a goal of the ECO revision, and this is one attempt
  at it (the cones built for 909 ps), not the three well-founded attempts
  after which a missed target may stand with its best figure. The
  partition's setup, the top's least period and the flat timing at 909 ps
  are rows of ``signoff/pending``, and 15 of the 400 cells are left.
* Hold at FF is +0.8 ps in sign-off, against +5.8 ps for the base, on a
  port path of the partition's budgets. The ECO repairs no hold, and the
  cause of the loss was not traced.
* ECO synthesis still reads the 1.0 GHz functional constraints with the
  plain don't-use list, so it maps 958 SLVT cells where the base's
  synthesis maps RVT and LVT only. The cones take 25 of them into the
  layout. This was not changed.
* Only the frozen and slack checks of sign-off ran on the closing runs'
  layouts, the frozen check at 1.0 GHz alone. The clean run of b215ed5
  then gave the ECO partition ``SIGNOFF PASS`` at 1.0 GHz and
  ``SIGNOFF OPEN`` at 1.1 GHz, and passed the ECO revision's flat timing
  at 1.0 GHz in both modes (run record *Sign-off of both grades*); the
  ECO tops had no verdict when that record was written.
* The cell count depends on how the base's synthesis maps the grant. A
  trial base synthesized at 1.0 GHz during the port, which was not kept,
  gave an edit of 583 cells, over the limit of 400.
