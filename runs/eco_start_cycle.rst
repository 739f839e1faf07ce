..  ===========================================================================
..  eco_start_cycle.rst
..  The ECO's forced grant in a start cycle: fault, mend, layout and sign-off
..  ===========================================================================

======================
ECO start cycle mended
======================

The ECO patch of commit eed2735 let a lane's start cycle delay the forced
grant. The queue's grant_allowed was the response credit and not a start
cycle, so a forced cycle that was also a start cycle granted nothing, and
the wait counter held in every start cycle. The patch of commit d2f9c39
lets the queue grant in a forced cycle that is also a start cycle, and
counts a start cycle as a cycle of waiting while a request is queued and a
response credit is left (*Spadebill-VXB Specification*, sections 13 and
17.1 to 17.5). This record gives the runs of the testbench on both
patches, the proof, the physical ECO on the 909 ps base and the sign-off
runs of one clean build. Both memories have typical-only timing views, so
every slack, power and drop figure below is an estimate.

1 Testbench on both patches
===========================

The starvation test of commit 89a0886 (*Spadebill-VXB Specification*,
section 17.8) was compiled with the RTL of each patch, the top as the
device under test, and run alone with ``+test=starvation +period_ns=1.0``
in Verilator 5.046. The run on the earlier patch's RTL used a copy of the
testbench whose error limit was raised, so that every step ran; the
committed limit stops that run after the second step. The lines below are
the printed waits of each step.

==============================================================  ==============  ==============
Step                                                            Patch eed2735   Patch d2f9c39
==============================================================  ==============  ==============
B accepted at N+21, held 25                                     25              16
B accepted at N+21, held 40                                     33              16
B accepted at N+7, held 40                                      17              16
B accepted at N+14, held 40                                     17              16
B accepted at N+10, held 40 but for its start cycle             17              16
B accepted at N+4, held 40                                      16              16
B accepted at N+19, held 40                                     17              16
B accepted at N+20, held 40                                     16              16
B accepted at N+19, held 14                                     15              15
One gather, sources held up to 200 cycles                       16              16
Third of three requests on one held bank (not in the figure)    48              48
Two in flight, second accepted 21 edges after                   33              16
Two in flight, second accepted 10 edges after                   17              16
First index read ready in a start cycle, second at 21 edges     33              16
First index read ready in a start cycle, second at 20 edges     16              16
gather_wait_max_cycles                                          33              16
Verdict                                                         BENCH FAIL      BENCH PASS
==============================================================  ==============  ==============

On the earlier patch the run ended with 112 errors. With a hold of 40 and
gather B accepted 21 edges after A, every lane lowered its read readies
twice, 17 cycles apart, since the forced cycle that fell on B's start cycle
granted nothing, and A's request waited 33 cycles. With B's start cycle
inside the count the wait was 17 cycles, the start cycle not counted. On
the mended patch the run passed with every wait at or below 16.

``make eco-proof`` proves the patched RTL of the lane pair equal to that
of commit d2f9c39 (22,126 points proven, none unproven). Against the patch
of commit eed2735 (``make eco-proof ECO_PROOF_COMMIT=eed2735``) it fails as
it must, with 28 unproven points, all in the two lanes' wait counters,
read stalls and grant_allowed.

``make eco-starvation-base`` runs the same test on the frozen RTL, which
has no forced grant. It fails as required, with a wait of 25 cycles at a
hold of 25 and of 40 cycles at a hold of 40.

2 Build
=======

The runs below come from one clean build of commit a976450, in a fresh
clone with an empty build folder; a copy of the locked limits was put
beside it after the base levels' first runs (section 4). That commit holds the base stages of commit eed2735 and the patch of
commit 89a0886, so both revisions' inputs are those of the earlier runs
in *Spadebill-VXB Specification*, section 17.9. The stages ran with
``make -j 2`` and the sign-off command was given ``--record -j 14`` on
each configuration in turn, the partition ahead of its top. The second
run of the base partition (``-j 6``, no ``--record``) ran beside the ECO
partition's run; no two tops ran at once::

  make -j 2 handoff-base reset-skew pair-bench scan-flush-vxb_lane_pair \
       scan-flush-vxb_top xcheck flat-timing
  make -j 2 handoff-eco eco-starvation-base eco-checks eco-flat-timing
  signoff run --record -j 14 signoff/<configuration>.toml
  make eco-top-start

The base stages took 6 minutes and the ECO stages 3, on a machine running
a CI run beside them.

3 Physical ECO
==============

The patched partition was synthesized with grant_allowed kept as a net
beside the bank grant's terms, and ``scripts/eco_rectify.py`` edited the
routed base partition of the 909 ps layout::

  eco rectify: 38 points rectified, 0 loads kept on the base value,
               57 endpoints given new cones (41 of them on their base nets),
               129 mended at their gates, 370 cells added

The place stage added the 370 cells with every base cell held, and the new
flip-flops on existing clock leaves (``eco: 370 new cells, 10 of them
flops``). The edit's scan inverters and tap buffers bring the count to
400. ``make eco-cell-check``::

  Change       Logic  Physical
  added          400      3871
  moved            0         0
  removed          0      1512
  resized        529         0
  added and moved logic cells 400, limit 400: PASS

The physical column counts fillers and taps. The route stage held 23,612
base nets and wired 443 anew; the finish stage left no fault and held the
frozen wires of 5,612 unchanged nets, and the final check found 0
violations. The other checks:

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
Equivalence                 EQUIVALENT against the patched RTL in functional mode
Scan flush                  5 chains (1,161, 1,167, 1,167, 1,162 and 125 flops),
                            0 bits wrong
Four-state run              every control output known in 280 cycles
Top unchanged               the ECO top's DEF and netlist equal to the base top's
Flat timing, 1.0 GHz        setup +50.4 ps, hold +5.1 ps at FF, 0 failing ends
Self-test of the cell rule  the limit of 10 fails on the same edit, as it must
==========================  ==========================================================

4 Sign-off
==========

The base levels ran before the copy of the locked limits was put beside
the clone, so their first runs, which wrote their figures with
``--record``, judged no lock. The partition was run again after it,
without ``--record``, so that the record check compared every figure with
the rows just written. The verdicts at 1.0 GHz::

  SIGNOFF PASS vxb_lane_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vxb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS vxb_lane_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vxb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS vxb_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A third run of ``vxb_top``, made after the 1.1 GHz runs to judge the
lock, ended ``SIGNOFF FAIL``: with no report named for its partition, the
levels check took the run of ``vxb_lane_pair_fast`` on the same GDS and
RTL, which is OPEN, and the record check found the top's power at 119.2
mW against 328.5 mW recorded, since that run measures no partition power.
Commit f9c13e3 names each top's partition report of its own grade. The
run of ``vxb_top`` with that change and the lock was started and had not
ended when these figures were written, so the lock stays unjudged for the
base top.

The ECO partition's frozen check passed 9 of 9 items, with the 10 new
flip-flops allowed as clock-tree changes under its exception list. The
ECO top reads the ECO partition's timing views, and its slacks equal the
base top's.

====================  ==================  ==================  ==================  ==================
Figure                vxb_lane_pair       vxb_lane_pair_eco   vxb_top             vxb_top_eco
====================  ==================  ==================  ==================  ==================
Setup, func, SS       +95.4 ps            +68.4 ps            +100.8 ps           +100.8 ps
Hold, func, FF        +5.8 ps             +0.8 ps             +4.0 ps             +4.0 ps
Power, TT             52.3 mW             52.5 mW             328.5 mW            329.0 mW
Static drop, VDD      0.34%               0.34%               1.19%               1.19%
Lines, branches       100%, 99.2%         100%, 99.2%         100%, 99.4%         100%, 99.5%
Mutants, control      96.7%, 100%         96.7%, 100%         93.3%, 95%          93.3%, 95%
Longest queued wait   \-                  16                  \-                  16
Cells resized         \-                  529                 \-                  0
====================  ==================  ==================  ==================  ==================

The 529 resized cells are base cells of the partition swapped from RVT to
LVT in place, with the same function and size. The ECO partition's worst
setup end at SS is a path from lane 0's load-store buffer to a row pin of
bank 3. Its FF hold of +0.8 ps is met with no margin.

The project's checks on the same build::

  make check-targets       SLVT share 17.7% of 140244 cells, limit 25%;
                           VDD 0.34% + 1.19% = 1.53%, VSS 0.34% + 0.92% = 1.26%
  make eco-check-targets   SLVT share 18.2% of 141844 cells, limit 25%;
                           VDD 1.53%, VSS 1.26%
  make port-budgets        PORT BUDGET PASS: 5604 pins within their budgets at SS and FF

5 The 1.1 GHz grade
===================

The same build judged by the 1.1 GHz configurations, each run with
``--record`` after the project's 909 ps checks (``make -j 2
flat-timing-func_fast grade-files-check fast-bench``)::

  SIGNOFF OPEN vxb_lane_pair_fast (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir; ...
  SIGNOFF OPEN vxb_lane_pair_eco_fast (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, slack, goals; ...
  SIGNOFF OPEN vxb_top_fast (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, levels, goals; ...
  SIGNOFF OPEN vxb_top_eco_fast (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, slack, levels, goals; ...

Every bench run fails there in the sign-off command's Verilator, which
loses a clock edge at 909 ps (the rows of ``signoff/pending`` whose reason
starts with 'tool:'), and the coverage, mutant, gate-level, power and drop
checks and the bench goals fail with it. The base levels' slacks are those
of the closing at 909 ps (partition +4.4 ps, top +9.8 ps).

The ECO revision misses the grade's period, which is a goal:

====================================  ==============================================================
Run                                   Result
====================================  ==============================================================
``vxb_lane_pair_eco_fast``, slack     -22.6 ps on 8 of 10,224 ends, 102.4 ps in all, from lane 0's
                                      load-store buffer to the row pins of banks 3 and 0
``vxb_top_eco_fast``, slack           minimum period of the partition's SS view 949.7 ps, so each
                                      of the four instances misses by 40.7 ps (876.0 ps for the
                                      base partition's view)
``make eco-flat-timing-func_fast``    -40.6 ps on 68 ends at SS, hold +5.1 ps at FF; exit 2, as
                                      listed in ``signoff/pending``
====================================  ==============================================================

``make check-targets GRADE=_fast``, ``make eco-check-targets GRADE=_fast``
and ``make port-budgets-fast`` passed (SLVT 17.7% and 18.2%, 5,604 pins
within their budgets at SS and FF). No closure attempt at 909 ps was made
on the mended patch.
