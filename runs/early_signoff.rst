==================================
Early sign-off of both levels' SDC
==================================

The sign-off command's early checks were run on the partition's placed DEF
and on the top's synthesized netlist of commit 5c81ea7, with the sign-off
configurations as drafted at that time and design descriptions written for
this run alone, which are not in the repository. The lock was not compared,
as the run stood outside the project's folder.

1 First run
===========

At both levels the checks constrained, exceptions and, at the partition,
taps passed. The check sdc failed because no port entry of the sign-off
limits named a budget for the partition's ports, nor for the top's scan
ports in functional mode and all its ports in shift mode. The first lines
of the partition's report read as follows.

::

    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 99 s
    PASS  constrained  19 of 19 items passed, 100 s
    FAIL  sdc          13 of 21 items passed, 101 s
          fail input_delay/func: arith_rd_addr[0], ... no [[timing.port]] gives input_ns

2 Entries added
===============

The port entries below were added to the drafts for the second run. They
repeat the constraints' budgets, and the sign-off limits take them as the
least that the SDC may give.

=================  =========  ==========  ===========  ====================
Ports              Mode       Input (ns)  Output (ns)  Level
=================  =========  ==========  ===========  ====================
``arith_*``        func       0.400       0.400        vxb_lane_pair
``lsu_*``          func       0.450       0.450        vxb_lane_pair
``xbar_*``         func       0.500       0.600        vxb_lane_pair
``seq_*``          func       0.500       0.600        vxb_lane_pair
``pair_id*``       func       0.500       \-           vxb_lane_pair
``ring_*``         func       3.0         3.0          vxb_lane_pair
``scan_*``         func       0.500       0.500        both
``*``              shift      3.0         3.0          both
=================  =========  ==========  ===========  ====================

The partition also takes the top's driver (BUFx4_ASAP7_75t_R) and load
(5 fF) on every port.

3 Second run
============

Both levels then ended PARTIAL with no failure, as the early checks allow
no better, after about 1 minute 45 seconds each.

::

    PASS  placement    2 of 2 items passed, 5 s
    PASS  constrained  19 of 19 items passed, 103 s
    PASS  exceptions   3 of 3 items passed, 104 s
    PASS  sdc          21 of 21 items passed, 105 s

At the top the partition had no timing view yet, so paths into and out of
it, and its unconstrained endpoints, were not judged.
