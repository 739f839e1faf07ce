..  ===========================================================================
..  signoff_grades.rst
..  Clean sign-off of both grades from one commit
..  ===========================================================================

========================
Sign-off of both grades
========================

``make signoff`` (both revisions at 1.0 GHz) and ``make signoff-fast``
(both revisions at 1.1 GHz) ran on two clean checkouts of commit b215ed5,
each with an empty build folder, an empty home folder and a copy of the
locked limits beside it, side by side on the machine. The layouts had
changed since release 1.0 and the 1.1 GHz configurations had never run,
so the command was given ``--record``::

  make -k -j 2 signoff SIGNOFF_JOBS=3 SIGNOFF_RUN='signoff run --record -j 3'
  make -k -j 2 signoff-fast SIGNOFF_JOBS=3 SIGNOFF_RUN='signoff run --record -j 3'

Both memories have typical-only timing views, so every slack, power and
drop figure below is an estimate.

1 Interrupted steps
===================

The two runs together used more memory than the machine has, and the
kernel's out-of-memory killer stopped steps of both. In the 1.1 GHz run it
stopped the ECO revision's flat timing in shift mode, so make held back
both of that revision's sign-off runs. That step and what followed were
run again in the same build once the base partition's sign-off had ended
(``make -k signoff-vxb_top_eco_fast``), and the ECO top's sign-off run was
then stopped by hand so that the 1.0 GHz run could finish. In the 1.0 GHz
run the killer stopped the ECO top's sign-off run while four top-level runs
shared the machine, and it was run again alone on the same build with the
same command (``signoff run --record -j 3 signoff/vxb_top_eco.toml``). No
source or build file changed between the attempts.

2 Verdicts
==========

At the time of this record the runs had given these verdicts::

  SIGNOFF PASS vxb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vxb_lane_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN vxb_lane_pair_fast (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir; ...
  SIGNOFF OPEN vxb_lane_pair_eco_fast (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, slack, goals; ...
  SIGNOFF OPEN vxb_top_fast (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, levels, goals; ...

Every open check is one that ``signoff/pending`` lists: the bench-based
checks that the command's Verilator cannot run at 909 ps, and the ECO
revision's miss of its 1.1 GHz goal. The top's levels check is open
because the partition's report is.

``vxb_top`` at 1.0 GHz has no verdict: the out-of-memory killer stopped
its run too, at 19:53, while the two ECO tops were being run again beside
it. Every check line it had printed by then read PASS (among them slack,
clocks, power, ir, gatesim, routing and lvs), and its DRC had finished 114
of its 231 windows. The second attempts at both ECO tops were stopped the
same way or had not ended, so this record gives no verdict for
``vxb_top``, ``vxb_top_eco`` or ``vxb_top_eco_fast``. Without the top's
report, neither the drop summed over both levels at 1.0 GHz nor the top's
power is given here.

3 Figures
=========

The table gives the figures of the finished runs, ``pair_eco_fast``
standing for ``vxb_lane_pair_eco_fast``. The 1.1 GHz runs measure no
power (``signoff/pending``).

=========================  ==================  ==================  ==================  ==================  ==================
Figure                     vxb_lane_pair       vxb_lane_pair_eco   vxb_lane_pair_fast  pair_eco_fast       vxb_top_fast
=========================  ==================  ==================  ==================  ==================  ==================
Period                     1000 ps             1000 ps             909 ps              909 ps              909 ps
Setup, func, SS            +95.4 ps            +82.8 ps            +4.4 ps             -8.2 ps             +9.8 ps
Hold, func, FF             +5.8 ps             +0.8 ps             +5.8 ps             +0.8 ps             +4.0 ps
Power, TT                  52.3 mW             52.4 mW             \-                  \-                  \-
Drop, VDD                  0.34%               0.34%               \-                  \-                  \-
Logic cells                17,623              17,704              17,623              17,704              23,440
Cells added, resized       \-                  385, 528            \-                  385, 528            \-
Mutants caught             96.7%               96.7%               \-                  \-                  \-
Coverage, lines, branches  100%, 99.2%         \-                  \-                  \-                  \-
DRC violations             0                   0                   0                   0                   0
=========================  ==================  ==================  ==================  ==================  ==================

The command's record check wrote the figures of the finished runs into
``runs/signoff.csv``: new rows for the three 1.1 GHz configurations and
new values for both partitions at 1.0 GHz. The rows of ``vxb_top`` and
``vxb_top_eco`` are still release 1.0's, because their runs had not ended.

4 Project checks
================

The checks that ``make signoff`` and ``make signoff-fast`` run after the
sign-off command were run by hand on the same builds, since make had held
them back behind the interrupted steps:

- ``make port-budgets`` and ``make port-budgets-fast``: 5,604 pins within
  their budgets at SS and FF under each grade's constraints.
- ``make check-targets GRADE=_fast``: SLVT 17.7% of 140,244 cells of the
  block as placed, outline, channels and pin sides passing, the drop not
  judged at this grade, pin orders matching.
- ``make eco-check-targets GRADE=_fast``: SLVT 18.2% of 141,784 cells,
  pin orders matching.
- ``make eco-flat-timing-func_fast``: fails, -23.2 ps setup on 52 ends, as
  listed.

The pin order check first failed on both builds: the floorplan stages now
place the pins of both levels in another order along their edges. ``make
pin-order`` wrote both files again from the build, the same from both
builds, and they were committed after b215ed5 (103bc74); the check then
passed. ``make check-targets`` at 1.0 GHz needs the top's report and was
not run. Flat timing of both levels passed in both builds before the
sign-off runs (the prerequisites of the sign-off targets), the ECO
revision's at 1.0 GHz too.

5 Against release 1.0
=====================

The table compares release 1.0 (the clean runs of 000830c and the trial
of its layouts at 909 ps) with this build and its closing runs.

====================================  ================================  ================================
Figure                                Release 1.0                       This build
====================================  ================================  ================================
Setup SS at 1.0 GHz, partition / top  +8.2 / +12.9 ps                   +95.4 / +100.8 ps
Setup SS at 1.1 GHz, partition / top  -82.8 / -78.1 ps                  +4.4 / +9.8 ps
Hold FF, partition / top              +5.1 / +3.4 ps                    +5.8 / +4.0 ps
Flat setup SS, 1.0 / 1.1 GHz          +0.2 / -90.8 ps                   +103.5 / +12.5 ps
Flat hold FF                          +5.4 ps                           +5.1 ps
clk_core insertion SS / FF,           212.9 / 125.9 ps                  208.7 / 125.0 ps
partition registers
clk_core insertion SS / TT / FF,      558.6 / 420.6 / 341.1 ps          553.5 / 410.9 / 329.9 ps
top registers (views)
Hold cells, partition                 2,388 (1,304 on the               2,415 (975 on the ``arith_``
                                      ``arith_`` and ``lsu_`` ports)    and ``lsu_`` ports, 1,289 on
                                                                        all ports)
Hold cells, top                       947                               1,911
SLVT share, block as placed           0%                                17.7% of 140,244 cells
Logic cells, partition / top          17,661 / 23,248                   17,623 / 23,440
Power TT at 1.0 GHz, partition        52.3 mW                           52.3 mW
Power TT at 1.1 GHz                   not measured                      not measured (pending)
Gather latency                        12 cycles                         12 cycles at both grades
Stream rate                           4.39                              4.39 at 1.0 GHz, 4.31 at 1.1 GHz
====================================  ================================  ================================

The hold cells are those of ``make hold-report`` on the closing runs'
layouts. The top's insertions are those that its views' sessions
reported in the clean run. It was not shortened: the trial found a later
branch point worth about 5 ps, and the levers taken were elsewhere. The
1.1 GHz rates are those of ``make fast-bench`` in the project's simulator;
the stream rate depends on how the 200 MHz ring clock falls against the
core clock, and stays above the 4.0 of the specification.
