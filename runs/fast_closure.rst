..  ===========================================================================
..  fast_closure.rst
..  Both levels closed at the 1.1 GHz grade's period
..  ===========================================================================

====================
Closing at 909 ps
====================

Release 1.0's layouts missed setup at 909 ps by about the 91 ps that the
period lost (run record *Trial of release 1.0 at 0.909 ns*). Both levels
were then laid out again for the 1.1 GHz grade and judged at both grades.
The flow reads the 909 ps constraints from synthesis on, and each lever
below was judged at global route or on the final layout of a run of the
whole flow, which takes about a minute a level. The runs were made in a
working copy after commit a4c57c0, each with the files of the commit
that closed both levels up to the lever named. Both memories have typical-only timing
views, so every slack is an estimate.

1 Levers
========

The table gives each change with the figures before and after, on the
flow's own reports at SS (setup) and FF (hold). The flow's final report
reads a top's partition pins against the budget table, so its figures are
only a guide there; sign-off reads the partition's view.

==================================================  ==============  ==================  ==================
Change                                              Level, stage    Before              After
==================================================  ==============  ==================  ==================
Flow at 909 ps, SLVT allowed in the layout's        partition,      +10.5 ps (release   -65.2 ps, TNS
repair (synthesis keeps RVT and LVT)                global route    1.0 at 1.0 GHz)     -22.7 ns; 1,648
                                                                                        SLVT cells
same, with the old budgets                          top, final      \-                  -24.9 ps
Port flops of the partition's budgeted core pins    partition,      -65.2 ps            -38.1 ps, hold
in SLVT (1,565 flops)                               global route                        -5.8 ps before
                                                                                        routing
Budgets derived again (section 3)                   partition,      -63.9 ps            +4.4 ps, hold
                                                    final                               +5.4 ps
SLVT flops on every path within 15 ps, at the       top, final      -18.8 ps            -31.9 ps, dropped
tree and at global route (2,246 flops at the top)
Issue port flops in SLVT (79 flops)                 top, final      -18.8 ps            -26.1 ps
Ready term kept in synthesis, issue capture         top, final      -26.1 ps            -13.2 ps to
flops clocked 20 ps after the mean                                                      -37.7 ps with the
                                                                                        delay buffer
                                                                                        varied
Repair may size the scan flops and change their     partition,      +4.4 ps             +7.2 ps, hold
threshold voltage                                   final                               +6.0 ps
same                                                top, final      -37.7 ps            -3.5 ps, registers
                                                                                        +12.8 ps
==================================================  ==============  ==================  ==================

The flow at 909 ps closed every register-to-register path of the partition
at once: only port paths failed (406 ends from inputs, -63.5 ps, and 211
to outputs, -65.1 ps). The partition's share behind a port is mostly its
flop, whose clock-to-output at SS was 81 ps in RVT, so the port flops went
to SLVT first. Swapping every flop on a near-critical path after the tree
changed the clock pins' loads under a built tree and made the top worse,
so it was dropped. Timing repair had never touched a flop, because the
scan flops were barred with the scan cells: once it was allowed to size
them, both levels gained and the top's spread of results from run to run
narrowed.

The issue inputs count their 550 ps from the late arrival at the top's
reference register and are captured at the early arrival of their own
register, and the 5% derates on some 600 ps of insertion cost them about
60 ps. The registers that capture issue inputs are clocked about 20 ps
after the top's mean, by one BUFx12 in front of their clock pins on each
leaf (a BUFx4 gave 30 to 36 ps, too near the window of 45 ps that port
registers keep). Synthesis had also folded issue_valid four gates deep into
the sequencer's ready, which the RTL forms with a single gate after the
acceptance: the top's synthesis now keeps the term without it.

2 Results
=========

The final layouts of the commit that closed both levels, with the sign-off command's timing
checks at both grades and the project's flat timing, gave the figures
below.

==================================  =================  =================
Check                               1.0 GHz            1.1 GHz
==================================  =================  =================
Partition, sign-off slack, setup    +95.4 ps           +4.4 ps
Partition, sign-off slack, hold     +5.8 ps            +5.8 ps
Partition, sign-off clocks          \-                 passed, 16 items
Top, sign-off slack, setup          +100.8 ps          +9.8 ps
Top, sign-off slack, hold           +4.0 ps            +4.0 ps
Top, sign-off clocks                \-                 passed, 16 items
Flat, setup SS                      +103.5 ps          +12.5 ps
Flat, hold SS and FF                +14.2 and +5.1 ps  +14.2 and +5.1 ps
Flat, shift mode                    met                \-
Port budgets, 5,604 pins            passed             passed
==================================  =================  =================

The partition holds 2,174 SLVT cells and the top 16,148, 17.7% of the
140,244 cells of the block as placed (four partitions and the top, make
check-targets). The partition's cell
area is 9,239 um2 (59% utilization) and the top's 71,958 um2.

3 Budgets
=========

The first derivation at 909 ps took the top's measured shares on the
top laid out with SLVT against the old table, and the partition's shares
from its view with SLVT port flops. Every bus then had a positive rest of
the 879 ps cycle over both levels, the narrowest ``xbar_rsp_out_valid``
(+17 ps) and ``xbar_rsp_out_payload`` (+28 ps); on release 1.0's layouts
nine buses had none. Each bus now gives the top its worst share over the
four instances and half of the rest, in 5 ps steps (``make
port-budget-derive``), which lowered every top share by 15 to 110 ps. The
least delays were left as they were.

4 Not done
==========

The hold cells were not derived again by pin group, and the large groups on
the ``arith_`` and ``lsu_`` ports remain. No arrival register was added to
the RTL: no class needed one. The sign-off command's bench, gate-level,
coverage, mutant and power checks fail at 909 ps on the Verilator defect
described in the Makefile's fast-bench rule, so they were not judged at
the 1.1 GHz grade in these runs.
