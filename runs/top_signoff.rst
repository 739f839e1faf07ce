=================
Top sign-off runs
=================

The top was signed off with ``signoff run signoff/vxb_top.toml --record``,
whole and alone on the machine, six times. Each run took the layout
that the record `top_layout <top_layout.rst>`_ describes at the commit in
the table, and the partition's routed views and GDS of commit c9dab40,
whose own whole run said SIGNOFF PASS on the same GDS before the second
run.

1 Runs
======

The table gives the verdict and the checks that did not pass in each run.

=====  ========  =======  =========================================================
Run    Layout    Verdict  Checks that did not pass
=====  ========  =======  =========================================================
1      a5816ff   FAIL     parasitics and the nine checks that read them, crossings,
                          levels
2      82276f3   FAIL     ir
3      da368e9   FAIL     slack
4      afaf4ac   FAIL     none but the stale pending row vxb_top:slack
5      3cd33a0   PASS     none (with --record)
6      fc2ec48   PASS     none (make signoff from a clean checkout)
=====  ========  =======  =========================================================

2 First run
===========

The command's extraction wrote the buffer macros' clock nets, named from
the macros' escaped instance paths, into its SPEF and could not read them
back::

  error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 27642, syntax error

So parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
corners, power and ir did not run. The flow names these buffers in plain
characters since commit 82276f3. Crossings failed for want of the top's
``[[crossing]]`` entries, which the configuration has listed since commit
a6d1ccc, and levels because the partition's run of that hour said FAIL.
DRC (231 of 1,152 windows), LVS, routing, the bench, equivalence and the
gate-level runs passed.

3 Second run
============

Every check but the static drop passed, 28 in all, with 2.2 ps of setup
slack and 7.2 ps of hold slack over both modes and corners, against 5.8 ps
and 8.5 ps in the flow's own reports. The drop on each rail was eight times
the top's share of the limit::

  fail drop/VDD: 12.364 % (at most 1.5), 86.5 mV at g_buffer[1].u_buffer.u_high_ram.u_ram (314.512, 97.104)
  fail drop/VSS: 12.417 % (at most 1.5), 86.9 mV at g_buffer[6].u_buffer.u_low_ram.u_ram (320.614, 79.056)

Total power was 323.5 mW, of which the four partitions count 51.5 mW each
from their own run. The grid changes of section 4 of the layout record
followed, and a run of power and drop alone on the next layout read
1.90% on VDD before the last of them.

4 Third run
===========

The drop now passes, 1.19% on VDD (8.3 mV at a buffer macro) and 0.94% on
VSS, and so do 27 other checks. Setup at SS missed by 1.8 ps on six ends,
all from the far partition's response outputs through arbitration on
arrival to another owner's stage::

  fail setup/func/SS: -0.001772 ns (at least 0), u_pair3/xbar_rsp_out_valid[0] to u_rsp_xbar.g_owner[7].u_stage.write_ptr[0]$_DFFE_PP_/D; 6 of 19019 endpoints miss

The route stage had read +6.2 ps on the same layout, so sign-off's
extraction puts these paths about 8 ps later. The table gives the run's
other figures.

===========================  ===========================
Figure                       Value
===========================  ===========================
Setup, func SS / TT / FF     -1.8 / +134.8 / +195.6 ps
Setup, shift SS              +744.2 ps
Hold, func and shift FF      +6.4 ps
Clock latency, skew          563.0 ps, 49.2 ps
Port skew, clock slew        18.6 ps, 24.6 ps
Power                        323.6 mW (310.4 mW in macros)
Static drop, VDD / VSS       1.19% / 0.94%
DRC beyond stock rules       0 (231 windows)
Router violations            0
===========================  ===========================

The macro power counts each partition at its own run's 51.5 mW and each
buffer macro at its typical view's power plus 1 mW, so power and drop are
estimates. The routed repair now aims at 15 ps, which left 13.2 ps in the
route stage's reading of the next layout.

5 Fourth run, from a clean checkout
===================================

``make signoff`` was run on a clean clone of commit afaf4ac (flow of
531427f), with an empty build folder and no copy of the locked limits
beside it, so the lock check did not apply. It rebuilt both levels from
synthesis to GDS, ran the scan shift and four-state runs on both final
netlists, flat timing, and the sign-off command on each level, in 85
minutes. The partition ended ``SIGNOFF PASS`` (27 checks). The top ended::

  FAIL  slack        45 of 46 items passed, 1012 s
          fail pending/*: nothing fails under the pending row vxb_top:slack: remove the row
  SIGNOFF FAIL vxb_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults

Every timing item passed, and the one failure is the pending row that the
third run had left, which the command refuses once nothing fails under it.
The row was removed. ``make check-targets`` was then run on the same build
and passed: SLVT 0.0% of 68,554 cells, aspect 3.73:1 and center 101.3 um,
and the drop summed over the levels at 1.53% on VDD and 1.28% on VSS. The
table gives the run's figures for the top.

===========================  ===========================
Figure                       Value
===========================  ===========================
Setup, func SS / TT / FF     +8.7 / +134.6 / +195.6 ps
Setup, shift SS              +744.2 ps
Hold, func and shift FF      +6.4 ps
Clock latency, skew          563.0 ps, 49.2 ps
Port skew, clock slew        18.5 ps, 24.5 ps
Power                        323.6 mW (310.4 mW in macros)
Static drop, VDD / VSS       1.19% / 0.94%
Mutants                      29 of 30, control 19 of 20
Coverage                     100% lines, 99.3% branches
DRC beyond stock rules       0 (231 windows)
Router violations            0
===========================  ===========================

The bank and buffer macros have typical views only, so the timing, power
and drop figures are estimates. The run was made on the RTL before the
reshuffle command (section 6.4 of the *Spadebill-VXB Specification*),
which changed both levels after it, so its layouts are not those of the
current RTL.

6 Fifth run, reshuffle RTL
==========================

The reshuffle and the two-width reservation changed the RTL of both levels
(*Spadebill-VXB Specification*, section 16), and the layouts were rebuilt
(record *Top rebuilt after the reshuffle*). ``make signoff`` was run on a
clean clone of commit 3cd33a0 with a copy of the locked limits beside it.
It rebuilt both levels, passed the late-release bench, the scan shift and
four-state runs and flat timing, and stopped at the partition's sign-off
run, which failed only its record check::

  fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_phase_gather_rate
  fail excepted_endpoints: 1624, recorded as 1588 (within 0.02)

The new figure is the phase_rate run's, and the exceptions now cover 36
more ends, those of the chunk address registers. Both levels were then
signed off on the same build with ``--record``, which wrote the figures now
in ``runs/signoff.csv``, and ``make check-targets`` followed::

  SIGNOFF PASS vxb_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS vxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  check_vt_share: PASS SLVT share 0.0% of 70952 cells, limit 25%
  check_ir_sum: VDD partition 0.34% + top 1.19% = 1.53% ok

The table gives both levels' figures from these runs.

============================  =========================  ============================
Figure                        vxb_lane_pair              vxb_top
============================  =========================  ============================
Setup, func SS / TT / FF      +74.5 / +200.6 / +244.2    +20.1 / +155.3 / +213.8
Setup, shift SS               +744.2                     +765.5
Hold, worst (FF)              +7.3                       +5.4
Clock latency, skew           228.7, 19.4                582.8, 28.2
Power                         51.6 mW                    323.9 mW (310.6 in macros)
Static drop                   0.34%                      1.19% VDD, 0.92% VSS
Synthesized cells             14,560                     22,131
Coverage, lines / branches    100% / 99.2%               100% / 99.4%
Mutants, all / control        90% / 100%                 96.7% / 95%
DRC beyond stock rules        0                          0 (231 windows)
Router violations             0                          0
============================  =========================  ============================

Slacks and clock figures are in ps. The bank and buffer macros have typical views only, so
timing, power and drop are estimates. A whole ``make signoff`` with the
recorded figures committed is the run that signs the design off; its
outcome is in the README.

7 Sixth run, make signoff from a clean checkout
===============================================

``make signoff`` was run on a clean clone of commit fc2ec48, which holds
the figures that section 6 recorded, with an empty build folder and a copy
of the locked limits beside it. It rebuilt both levels from synthesis to
GDS, passed the late-release bench, the scan shift and four-state runs and
flat timing, and ended in 1 hour 20 minutes with::

  SIGNOFF PASS vxb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS vxb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  check_floorplan: vxb_top PASS
  check_ir_sum: VDD partition 0.34% + top 1.19% = 1.53% ok
  check_ir_sum: PASS, limit 3.0% per rail

The record checks passed at both levels, so the rebuilt layouts gave the
figures of section 6 within their tolerances. This is the run that signs
off the base revision. Its timing, power and drop rest on typical-only
views of both memories and are estimates.
