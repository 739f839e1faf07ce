=================================
Partition port budgets on the top
=================================

The partition signed off against input and output delays of 500 and
600 ps on its crossbar and sequencer pins and 3.0 ns on its ring pins,
which the top did not honour. ``make port-budgets`` now measures the top's
share of the cycle at every functional partition pin on the top's final
layout, at SS and FF, and fails where a share lies outside the partition's
budgets. The layouts of commit fc2ec48 were measured first, and both levels
were then rebuilt twice with budgets derived from the measurement. These rebuilds ran on the RTL of
commit fc2ec48, before the overlapped gathers, with the constraints of the
commits named below. All
timing rests on the typical-only views of both memories, so every figure
here is an estimate. The derivation and its tables are in the
specification (*Spadebill-VXB Specification*, section 12.3).

1 The budgets in force
======================

On the layouts of commit fc2ec48 the top took more than the partition's
budget on 3,349 pins at SS, and less than the least delay of 0 on 61 pins
at FF. The worst shares were 741.4 ps on ``xbar_rsp_out_payload`` of
u_pair2 against 600 ps, 698.9 ps on ``xbar_req_in_payload`` of u_pair3
against 500 ps and 3,900.2 ps on the ring outputs of u_pair3 against
3.0 ns. The ``arith_`` and ``lsu_`` pins reach the die's ports through
buffers alone, and took up to 582.9 and 596.4 ps against 400 and 450 ps.
The check's own test runs it on these budgets on every layout, with a
least ring input delay of 0.3 ns added (``tests/cases/``), where it must
fail. On the layouts of commit fc2ec48 and of commit 1045f34 it read::

  PORT BUDGET FAIL: 3517 pins
  PORT BUDGET FAIL: 4493 pins

2 First budgets
===============

The first budgets gave each bus the top's worst share plus 20 ps
(commit c3fcd62). The partition rebuilt on them met them in sign-off with
49.3 ps of setup slack. The top rebuilt on that partition then took up to
135 ps more on 39 pins. The worst was ``xbar_req_in_valid`` of u_pair0,
reached from the core reset synchronizer through the valid gating::

  u_pair0/xbar_req_in_valid[1]: top takes 795.1 ps, budget 660 ps (xbar_req_in_valid*)

The top's flow times the partition pins against the partition's view, so
where the partition became faster the top's placement and repair spent the
difference. The flow's final report of this top read -10.1 ps at
``issue_done_valid``, a path of the top alone, in its session with both
corners loaded. A session with the slow corner alone read +20.6 ps on the
same path. This top was not signed off.

3 Second budgets
================

The budgets of commit 1045f34 come from the second top and its partition.
For each bus they give the top its worst share and half of what the period
leaves after both levels' worst shares and the uncertainty. Two buses had
nothing left (``xbar_req_in_valid``, -14.3 ps, and ``xbar_rsp_out_payload``,
-4.0 ps), and their budgets split the shortfall. The partition rebuilt on
these budgets meets them. The top rebuilt on it passes its own sign-off and
flat timing, but exceeds the budgets on 42 pins, by up to 78.3 ps::

  arith_rd_rvalid*   out u_pair0   6   588.3   510  -78.3   ...  port through buffers
  xbar_rsp_out_payload*  out u_pair1  150  796.8  785  -11.8  ...  register through logic

Most of the excess is on the ``arith_`` handshake outputs of u_pair0 and
u_pair1, where the top's hold repair for the die's least output delay of 0
put six buffers, about 200 ps at SS, between the partition pin and the
port. ``make port-budgets`` therefore fails on the rebuilt top.

4 Before and after
==================

The table below compares the sign-off slack and the port budget check of
the three builds. Sign-off ran ``--only slack,electrical`` on the two
rebuilt builds, and the whole command on commit fc2ec48 (*Top sign-off
runs*).

=====================================  =========  =========  =========
Figure                                 fc2ec48    c3fcd62    1045f34
=====================================  =========  =========  =========
Partition setup slack, sign-off        +74.5 ps   +49.3 ps   +7.0 ps
Partition hold slack, sign-off         +7.3 ps    +7.5 ps    +2.4 ps
Top setup slack, sign-off              +20.1 ps   not run    +15.8 ps
Top hold slack, sign-off               +5.4 ps    not run    +8.9 ps
Flat setup slack, func, SS             +22.7 ps   not run    +17.9 ps
Flat hold slack, func, FF              +7.6 ps    not run    +6.8 ps
Pins over the largest delay at SS      3,349      39         42
Pins under the least delay at FF       61         393        187
=====================================  =========  =========  =========

Electrical passed at both levels in both rebuilt builds. Flat timing in
shift mode read +767.6 ps of setup and +6.8 ps of hold at commit 1045f34.

5 Open
======

- The top's flow does not hold its side to the budgets, so a rebuilt top
  must pass ``make port-budgets`` again. Timing the top's layout against
  the budgets at the partition pins needs a change to the top's stage
  rules or constraints, which this work did not make.
- At FF the top gives less than the least delay of 0 on 187 pins
  (``arith_`` and ``lsu_`` inputs down to -13.7 ps, ``seq_done`` -7.9 ps).
  The least delays and the hold repair at the die's ports were left as
  they were.
- The partition's hold slack fell to +2.4 ps, against the 4 to 6 ps by
  which flat timing can read hold inside a block worse.
- Neither the whole sign-off command nor ``make signoff`` was run on the
  rebuilt layouts.
