..  ===========================================================================
..  signoff_overlap.rst
..  Clean sign-off of the overlapped-gather revision
..  ===========================================================================

==================================
Sign-off of the overlapped gathers
==================================

``make signoff`` ran on a clean checkout of commit 7721d65, with an empty
build folder and a copy of the locked limits beside the checkout. It
rebuilt both levels from the RTL with overlapped gathers (*Spadebill-VXB
Specification*, section 6.5), the per-bus port budgets that the top's
layout is held to (section 12), and the top's clock and hold repair
changes (section 10.1), and ended with the project's own checks and the
port budget check. Both memories have typical-only timing views, so every
slack, power and drop figure below is an estimate.

1 Result
========

The sign-off command's verdicts read::

  SIGNOFF PASS vxb_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  record       23 of 24 items passed, 0 s
          fail power_mw: 327.59, recorded as 118.43 (within 2.37)
  SIGNOFF FAIL vxb_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The figures that both levels record were written to ``runs/signoff.csv``
by figure runs with ``--record`` and ``--only`` on a build of the same
sources. Every figure matched within 2% but the top's power: 118.4 mW in
the figure run against 327.6 mW in the whole run, in line with the
323.9 mW of commit fc2ec48. The figure run's power note named
``vxb_lane_pair`` among the macros whose power is only what Liberty states,
and the whole run's did not, so the partitions' own power appears to be
counted only when the levels check runs, which ``--only`` left out. Commit 2e4b69d records 327.6 mW.
Every other check of the top passed. The clean run of section 5, with
that record, ended ``SIGNOFF PASS`` at both levels.

2 Before and after
==================

The table compares the sign-off of commit fc2ec48 (*Top sign-off runs*,
section 7) with this one.

==============================  ==============  ==============
Figure                          fc2ec48         7721d65
==============================  ==============  ==============
Partition setup, SS             +74.5 ps        +8.2 ps
Partition hold, FF              +7.3 ps         +5.1 ps
Top setup, SS                   +20.1 ps        +12.9 ps
Top hold, FF                    +5.4 ps         +3.4 ps
Flat setup, SS, func            +22.7 ps        +0.2 ps
Flat hold, FF, func             +7.6 ps         +5.4 ps
Partition power, TT             51.6 mW         52.3 mW
Top power, TT                   323.9 mW        327.6 mW
Partition cells, synthesis      14,560          17,661
Top cells, synthesis            22,131          23,248
Drop, partition, VDD            0.34%           0.34%
Drop, top, VDD                  1.19%           1.19%
Coverage, top, lines/branches   100%/99.4%      100%/99.4%
Mutants, top, all/control       29/30, 19/20    28/30, 19/20
Gather stream rate              3.21            4.39
Identity SEW 64 issue interval  53 cycles       37 cycles
Top hold cells                  7,060           947
Partition hold cells            1,781           2,388
Partition pins over budget      3,349           0
==============================  ==============  ==============

The partition's setup slack fell from +74.5 to +8.2 ps because its ports
now carry budgets that leave it only its own share of each cycle, where
before they left it more than the top used. The flat setup slack of
+0.2 ps lies on a path through both levels that each level's own sign-off
meets with its budget.

3 Project checks
================

The late-release bench gave C 457 and 49 for every release order in both
simulators, as before. The scan flush passed every chain of both final
netlists with no wrong bit, and the four-state runs of both levels ended
with every control output known 280 cycles after reset. ``make
check-targets`` and ``make port-budgets`` did not run in ``make
signoff``, which stopped at the top's verdict, and were run by hand in the
same checkout and build. They read::

  check_vt_share: PASS SLVT share 0.0% of 69734 cells, limit 25%
  check_floorplan: vxb_top PASS
  check_ir_sum: VDD partition 0.34% + top 1.19% = 1.53% ok
  check_ir_sum: VSS partition 0.34% + top 0.92% = 1.26% ok
  pin_order: doc/pins/vxb_top.csv matches build/vxb_top/final/vxb_top.def
  PORT BUDGET PASS: 5604 pins within their budgets at SS and FF

4 What failed on the way
========================

The first ``make signoff``, on commit 66ad984, stopped at the four-state run
of the partition: its bench declared the crossbar payloads with fixed
widths, which the generation bits had grown by one bit per lane. Commit
7721d65 widened them, and the same checkout, brought to that commit, ran
again from the build folder it had made, whose stages matched their
inputs and were not repeated.

5 Clean run of commit f6375ab
=============================

``make signoff`` ran again on a clean checkout of commit f6375ab, with an
empty build folder and a copy of the locked limits beside the checkout. The
commits after 7721d65 change documents, the recorded figures and the ECO
revision's files only, so both levels were rebuilt from the same RTL,
constraints and scripts. The run took 80 minutes and ended with both
verdicts passing::

  SIGNOFF PASS vxb_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS vxb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of the run on commit 7721d65 in section 2, and
the top's power record of 327.6 mW now holds. The project's checks, this
time reached by ``make signoff`` itself, read::

  check_vt_share: PASS SLVT share 0.0% of 69734 cells, limit 25%
  check_floorplan: vxb_top PASS
  check_ir_sum: VDD partition 0.34% + top 1.19% = 1.53% ok
  check_ir_sum: VSS partition 0.34% + top 0.92% = 1.26% ok
  pin_order: doc/pins/vxb_lane_pair.csv matches build/vxb_lane_pair/final/vxb_lane_pair.def
  pin_order: doc/pins/vxb_top.csv matches build/vxb_top/final/vxb_top.def
  PORT BUDGET PASS: 5604 pins within their budgets at SS and FF

Flat timing gave +0.2 ps setup at SS and +5.4 ps hold at FF in func mode,
and +748.0 ps and +5.4 ps in shift mode. The late-release bench, the scan
flush of every chain of both levels and both four-state runs passed as in
section 3.

