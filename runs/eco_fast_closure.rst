..  ===========================================================================
..  eco_fast_closure.rst
..  The ECO revision closed at 909 ps: the bank pins' last gates kept
..  ===========================================================================

==================================
ECO revision closed at 909 ps
==================================

The mended patch of commit d2f9c39, laid out on the 909 ps base, missed
the 1.1 GHz grade's period, which is a goal for the ECO revision, by more
than the layout of the previous patch (run record *ECO start cycle
mended*). This record gives the cause, the change of the physical ECO in
commit 4310b83, and the runs of one clean build of that commit. The patch,
the base stages and the constraints did not change. Both memories have
typical-only timing views, so every slack, power and drop figure below is
an estimate.

1 Cause
=======

=================================================  =====================  =====================
Figure                                             Patch of eed2735       Patch of d2f9c39
=================================================  =====================  =====================
Partition setup, func, SS, 909 ps (sign-off)       -8.2 ps on 2 ends      -22.6 ps on 8 ends
Flat setup at 909 ps                               -23.2 ps on 52 ends    -40.6 ps on 68 ends
Partition view's minimum period at the top         932.3 ps               949.7 ps
Partition setup at 1.0 GHz (sign-off)              +82.8 ps               +68.4 ps
Cells added                                        385                    400
=================================================  =====================  =====================

The left column is from run record *Physical ECO on the 909 ps base*, the
right from *ECO start cycle mended*. The worst path of the right column,
in the layout's own final report at 909 ps (-40.6 ps), ran from lane 0's
load-store buffer through the grant loop to the queue's grant row, whose
bit 5 is one NAND2 gate driving the row gate of all four banks, and from
there through a tap buffer (41.0 ps and 18.9 ps of wire) into a new AO21
gate that drove the row pin of bank 3. In the base the row enters each
bank's last gate, an AO221, behind a mask that the grant's higher_bank
sets early in the cycle. Synthesis of the 909 ps base merged higher_bank
of banks 0 and 3 into those gates, so it has no base net, and the edit
copied a new cone for each such pin: 57 endpoints got new cones, 41 of
them row or enable pins of banks 0, 2 and 3 of lane 0 and of every bank of
lane 1, each with a new last gate behind the latest net of the partition. The
tap buffers that these loads then needed took the cell count to 400.

2 Change
========

``scripts/eco_rectify.py`` mends an endpoint at a base gate by giving one
input a new value. Besides a force on an input and a base net of the
wanted value, it now takes a net of the patched netlist from the fan-in
of the endpoint's patched twin, which it copies. The net must match the
input's required value wherever that input matters, on both draws of
4,096 patterns, in at least 32 patterns of each; the queue's row is rarely
set in a draw, so the mask in front of it matters in about 45 of them.
The earliest input is tried first, and the proof of the ECO netlist
settles what the draws leave open. Each such pin's AO221 then keeps its
place and its late row input, and takes a new mask, shared by the bank's
row pins::

  eco rectify: 38 points rectified, 0 loads kept on the base value,
               24 endpoints given new cones (8 of them on their base nets),
               162 mended at their gates, 319 cells added

The 24 endpoints with cones are the wait counters, force_grant, the read
ready registers, the enables of six banks and two row pins of lane 0.

``flow/vxb_lane_pair_eco/place.tcl``: after the passes that swap base
cells on paths short of the 10 ps margin from RVT to LVT, base cells on
paths still short take SLVT, under the same hold guards (at least 20 ps
of hold slack, 40 ps for a hold buffer). A swap keeps the footprint, place
and wires.

The layout's own final report at 909 ps went from -40.6 ps to -10.5 ps
with the first change and to +6.4 ps with both, in a working build of the
same base stages.

3 Build
=======

The runs below come from one clean build of commit 4310b83, in a fresh
clone with an empty build folder and a copy of the locked limits beside it
from the start. The stages, the project's checks and the four partitions'
sign-off runs ran in one make run, the partitions' runs side by side with
``--record -j 4``; the four tops then ran one at a time with ``--record
-j 14``, so that no two tops ran at once, and after them the project's
checks that end ``make signoff`` and ``make signoff-fast``::

  make -j 4 SIGNOFF_RUN="signoff run -j 4 --record" signoff-vxb_lane_pair \
       signoff-vxb_lane_pair_eco signoff-vxb_lane_pair_fast \
       signoff-vxb_lane_pair_eco_fast eco-top-start
  signoff run -j 14 --record signoff/<top configuration>.toml
  make check-targets eco-check-targets port-budgets   (one at a time)
  make check-targets GRADE=_fast; make eco-check-targets GRADE=_fast
  make port-budgets-fast

The make run took 39 minutes and each top's run 30 to 37 minutes. Every
sign-off figure of this build equals that of an earlier clean build of the
same commit that it can be compared with; that build's folder was lost
before its tops' runs at 909 ps had ended.

4 Physical ECO
==============

The place stage added the 319 cells of the edit with every base cell
held, and the new flip-flops on existing clock leaves. 2 scan inverters
and 51 tap buffers bring the count to 372. ``make eco-cell-check``::

  Change       Logic  Physical
  added          372      3918
  moved            0         0
  removed          0      1443
  resized        604         0
  added and moved logic cells 372, limit 400: PASS

Of the 604 resized base cells, 455 took LVT and 149 SLVT. The route stage
held 23,704 base nets, wired 971 anew and extended 113; the finish stage
mended the 61 faults of the splice to none, and the final check found 0
violations.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
Equivalence                 EQUIVALENT against the patched RTL in functional mode
Scan flush                  5 chains (1,161, 1,167, 1,167, 1,162 and 125 flops),
                            0 bits wrong
Four-state run              every control output known in 280 cycles
Top unchanged               the ECO top's DEF and netlist equal to the base top's
Flat timing, 1.0 GHz        setup +103.2 ps, hold +5.1 ps at FF, 0 failing ends
Flat timing, 909 ps         setup +12.2 ps, hold +5.1 ps at FF, 0 failing ends
Self-test of the cell rule  the limit of 10 fails on the same edit, as it must
==========================  ==========================================================

5 Sign-off at 1.0 GHz
=====================

The verdicts, each run with ``--record``, so that the record check has
nothing to compare with::

  SIGNOFF PASS vxb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vxb_lane_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS vxb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check passed in each of them. The ECO partition's frozen check
passed 9 of 9 items, with the 10 new flip-flops allowed as clock-tree
changes under its exception list, and the ECO top's 22 of 22.

====================  ==================  ==================  ==================  ==================
Figure                vxb_lane_pair       vxb_lane_pair_eco   vxb_top             vxb_top_eco
====================  ==================  ==================  ==================  ==================
Setup, func, SS       +95.4 ps            +102.2 ps           +100.8 ps           +100.8 ps
Hold, func, FF        +5.8 ps             +0.5 ps             +4.0 ps             +4.0 ps
Power, TT             52.3 mW             52.4 mW             328.5 mW            329.0 mW
Static drop, VDD      0.34%               0.34%               1.19%               1.19%
Lines, branches       100%, 99.2%         100%, 99.2%         100%, 99.4%         100%, 99.5%
Mutants, control      96.7%, 100%         96.7%, 100%         93.3%, 95%          93.3%, 95%
Longest queued wait   \-                  16                  \-                  16
Cells resized         \-                  604                 \-                  0
====================  ==================  ==================  ==================  ==================

The ECO partition's worst setup end at SS is now an input of the base,
xbar_req_in_payload[24] into lane 0's request queue; the row pins of
bank 3 that the previous layout missed on have more slack. Its hold at FF
is +0.46 ps, on the input xbar_word_in_payload[14] into lane 0's
destination word register, which the base partition meets by 8.1 ps. The
ECO's threshold passes swapped that input's buffer and its hold buffer
from RVT to LVT (both are listed as resized by ``make eco-cell-check``),
under guards that read the hold slack in the layout's own timing: at
least 20 ps at the buffer and 40 ps at the hold buffer, where sign-off
reads 8.1 ps on that path in the base. So the layout's timing of that
input's hold is more hopeful than sign-off's; the cause was not looked
for. The hold is met with no margin.

The ECO top's minimum period check reads a clk_core period of 893.1 ps
from the ECO partition's SS view (876.0 ps from the base's). The views'
own reports give the mean clk_core arrival at the partition's registers
as 209.1, 155.9 and 125.2 ps at SS, TT and FF for the ECO partition,
against 208.7, 155.7 and 125.0 ps for the base.

The project's checks on the same build::

  make check-targets       SLVT share 17.7% of 140244 cells, limit 25%;
                           VDD 0.34% + 1.19% = 1.53%, VSS 0.34% + 0.92% = 1.26%
  make eco-check-targets   SLVT share 18.6% of 141732 cells, limit 25%;
                           VDD 1.53%, VSS 1.26%
  make port-budgets        PORT BUDGET PASS: 5604 pins within their budgets at SS and FF
  make flat-timing         base, func: setup +103.5 ps at SS, hold +5.1 ps at FF,
                           0 failing ends; shift: setup +747.7 ps, hold +5.1 ps

``make eco-proof`` proves the patched RTL equal to that of commit d2f9c39
(22,126 points proven, none unproven), and against the patch of commit
eed2735 it fails as it must, with 28 unproven points.

6 The 1.1 GHz grade
===================

The same build judged by the 1.1 GHz configurations, each run with
``--record``, after the project's 909 ps checks of ``make signoff-fast``
(``flat-timing-func_fast``, ``eco-flat-timing-func_fast``,
``grade-files-check`` and ``fast-bench``)::

  SIGNOFF OPEN vxb_lane_pair_fast (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN vxb_lane_pair_eco_fast (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN vxb_top_fast (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN vxb_top_eco_fast (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, levels, goals; not applicable: antenna, rebuilt, faults, record

Every bench run fails there in the sign-off command's Verilator 5.046, as
before: each run ends ``BENCH FAIL`` with an LSU response one cycle after
acceptance, the lost clock edge of the rows of ``signoff/pending`` whose
reason starts with 'tool:'. The coverage, mutant, gate-level, power and
drop checks and the bench goals fail with it. The slack checks pass:

====================================  ==============================================================
Run                                   Result
====================================  ==============================================================
``vxb_lane_pair_fast``, slack         setup +4.4 ps, hold +5.8 ps at FF
``vxb_lane_pair_eco_fast``, slack     setup +11.2 ps (xbar_req_in_payload[24] into lane 0's request
                                      queue), hold +0.46 ps at FF; was -22.6 ps on 8 ends
``vxb_top_fast``, slack               setup +9.8 ps, hold +4.0 ps at FF, minimum period slack
                                      +33.0 ps (u_pair0/clk_core)
``vxb_top_eco_fast``, slack           setup +9.8 ps, hold +4.0 ps at FF, minimum period slack
                                      +15.9 ps (u_pair0/clk_core); was 949.7 ps against 909
``make flat-timing-func_fast``        setup +12.5 ps, hold +5.1 ps at FF, 0 failing ends
``make eco-flat-timing-func_fast``    setup +12.2 ps, hold +5.1 ps at FF, 0 failing ends; was
                                      -40.6 ps on 68 ends
====================================  ==============================================================

The tops' levels checks are open because the partitions' runs of the
grade are. The project's checks under the grade's constraints::

  make check-targets GRADE=_fast       SLVT share 17.7% of 140244 cells, limit 25%;
                                       floorplan and pin orders pass; summed drop
                                       not judged (no power at the grade)
  make eco-check-targets GRADE=_fast   SLVT share 18.6% of 141732 cells, limit 25%;
                                       pin orders pass; summed drop not judged
  make port-budgets-fast               PORT BUDGET PASS: 5604 pins within their
                                       budgets at SS and FF
