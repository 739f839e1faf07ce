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

5 The top held to the budgets
=============================

The budgets now stand in one table per bus, which the partition's
functional constraints and the top's layout constraints both read. The
top's layout gives every functional partition pin a delay from its bus's
largest delay, counted from the partition's mean register arrival, so that
its repair works to the budget rather than to the partition's view
(*Spadebill-VXB Specification*, section 12.4). The rebuilds of this
section ran on a branch that held these commits without the top's clock
and hold changes of commit 7293f05, so their top figures differ from the
main line's. A path through such a pin on the routed top of commit f80f700
of that branch reads::

  Startpoint: u_pair2/lsu_rsp_rdata[60]
   557.9  989.9 v input external delay
  -400.0 1199.2   output external delay
           21.2   slack (MET)

The input delay is the period less the budget of 625 ps and the 30 ps of
uncertainty, plus the partition's mean insertion of 212.9 ps at SS.

The least delays of the ``arith_`` and ``lsu_`` buses went below 0, so
that the top need not pad the wire between a partition pin and its port
buffer for the die's least delay of 0. They were set three times, each
time on a full rebuild of both levels from commit 331580d's RTL, with
``LAYOUT_THREADS=4``:

- Commit dcf959f gave the outputs -65 ps, an estimate from the global
  route, and left the inputs at 0. The top passed at SS on every pin, and
  its handshake outputs took 362 to 374 ps against up to 588.3 ps before,
  with no hold buffer between pin and port. At FF it gave down to -6.9 ps
  on 60 input pins::

    u_pair3/lsu_req_wdata[71]: top gives -6.9 ps at the fast corner, least 0 ps (lsu_req_wdata*)

- Commit da3cdf8 took the inputs to -10 ps and the outputs to -30 ps,
  from that layout. The rebuilt top moved its tree, so that u_pair1's
  registers were clocked at the top's mean at FF, and gave down to
  -22.5 ps on 266 input pins. This top also missed its own timing in the
  layout, by -71.4 ps on the core reset bound to u_pair3 and -41.2 ps on a
  buffer macro's write data, and took 570.3 ps on ``seq_cmd_valid`` of
  u_pair3 against 555 ps.
- Commit f80f700 took the inputs to -25 ps. The check passed::

    PORT BUDGET PASS: 5604 pins within their budgets at SS and FF

The table below compares the three rebuilds with the top of commit
1045f34. Slacks in the layout are the final stage's report, with both
corners loaded. Sign-off ran ``--only slack,electrical`` on commit f80f700
alone.

=====================================  =========  =========  =========  =========
Figure                                 1045f34    dcf959f    da3cdf8    f80f700
=====================================  =========  =========  =========  =========
Pins over the largest delay at SS      42         0          1          0
Worst excess or least margin at SS     -78.3 ps   +2.5 ps    -15.3 ps   +18.2 ps
Pins under the least delay at FF       187        60         266        0
Least margin at FF                     -13.7 ps   -6.9 ps    -12.5 ps   +3.5 ps
Partition setup slack, layout          not read   +0.8 ps    +1.3 ps    +3.3 ps
Top setup slack, layout                not read   +3.2 ps    -71.4 ps   -10.3 ps
Partition setup slack, sign-off        +7.0 ps    not run    not run    +8.2 ps
Partition hold slack, sign-off         +2.4 ps    not run    not run    +5.1 ps
Top setup slack, sign-off              +15.8 ps   not run    not run    -6.6 ps
Top hold slack, sign-off               +8.9 ps    not run    not run    +7.5 ps
Flat setup slack, func, SS             +17.9 ps   not run    not run    -16.6 ps
Flat hold slack, func, FF              +6.8 ps    not run    not run    +0.6 ps
=====================================  =========  =========  =========  =========

6 Open
======

- The top's share at FF on the ``arith_`` and ``lsu_`` buses follows the
  offset between the partition's registers and the top's mean at FF,
  which moved from +0.2 to -49.2 ps over three rebuilds, since the tree
  aligns the partitions at SS alone. The least delays cover the three
  rebuilds with 3.5 ps to spare on ``lsu_req_ready`` of u_pair2. A tree
  that also aligns them at FF would settle both.
- The layout does not hold the least delays, and reads the largest delays
  about 85 ps late at FF, for the reasons given in the specification
  (section 12.4).
- The top of commit f80f700 fails sign-off's setup by -6.6 ps, on one
  path of the top alone, from ``issue_valid`` to ``u_sequencer.ready_q``
  (-10.3 ps in the layout). Flat timing in func mode fails setup by
  -16.6 ps from ``u_core_reset_sync.stage3`` to ``issue_done_valid``, and
  in shift mode fails hold by -1.8 ps at FF on the removal of the top's
  core reset synchronizer from ``rst_core_n``. Neither path crosses a
  partition pin. The rebuild of commit da3cdf8 missed by far more, so a
  rebuilt top still varies.
- Neither the whole sign-off command nor ``make signoff`` was run on the
  rebuilt layouts, and the sign-off record of the top was not updated.

Flat timing in shift mode read +767.5 ps of setup at SS. A rebuild of the
top after the comments of its layout constraints changed gave the same
slack summary and the same port budget report.
