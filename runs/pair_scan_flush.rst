================================
Scan shift test of the lane pair
================================

The five scan chains of the routed lane pair were shifted in the
simulator with ``make scan-flush-vxb_lane_pair`` on the final netlist of
commit c9dab40, four-state, from an unknown start. Random bits enter every
chain on each edge of the 100 MHz shift clock, with scan_en and test_mode
high and both resets released, and each chain's output is compared with
the bit that entered it exactly its length of edges before, for at least
256 edges. An unknown output counts as wrong. The lengths come from the
order that the placement stage wrote. The simulator's own lines are in
``tools/logs/pair_layout.txt``.

1 Chains
========

The placement stage stitched the chains below. Every chain of odd length
ends in an inverter before its output, so that each passes its input
through uninverted, and no chain begins or ends on a synchronizer flop.

=====  ========  =======  ===============  ================
Chain  Clock     Flops    Output inverter  Bits compared
=====  ========  =======  ===============  ================
0      clk_core  1,019    yes              257
1      clk_core  1,019    yes              257
2      clk_core  1,019    yes              257
3      clk_core  1,020    no               256
4      clk_ring  125      yes              1,151
=====  ========  =======  ===============  ================

No bit was wrong on any chain, and the run took one minute.

2 Bad inputs
============

The test was run once on each of two broken inputs, made in a scratch
folder and not committed. Both runs failed, on the chain that was broken
and on no other, as the table shows.

======================================================  =====  ==============
Broken input                                            Chain  Wrong bits
======================================================  =====  ==============
Scan input of the 501st flop of chain 2 tied low        2      131 of 257
Length of chain 1 given as 1,018                        1      129 of 258
======================================================  =====  ==============

::

    chain 2, edge 1019: scan_out 0, expected 1
    chain 2: 1019 flops, 257 bits compared, 131 wrong

3 Not covered
=============

The test shifts alone. It does not capture in functional mode between
shifts, so it says nothing of the scan enable's timing or of capture
paths, and it runs with the cells' timing checks off. The kit's flop
models were replaced by the test's own, which switch 5 ps after the clock,
because behind a zero-delay clock tree a deeper leaf would sample its
neighbour's new value.
