==========================
Scan shift test of the top
==========================

The 25 scan chains of the routed top were shifted in the simulator with
``make scan-flush-vxb_top`` at commit fcf70a3, on the final netlist of
the top's layout of commit a5816ff (sha256 46e45ca79469), with the final
netlist of the partition's layout of commit c9dab40 (sha256 d8e0ce7193e1)
as the model of its four instances. The method is that of the partition's
own test: random bits enter every chain on each edge of the 100 MHz shift
clock, with scan_en and test_mode high and both resets released, and each
chain's output is compared with the bit that entered it exactly its length
of edges before. An unknown output counts as wrong. The lengths come from
the orders that the placement stages of the two levels wrote.

1 Chains
========

The top's scan ports carry its own five chains and then the five chains of
each partition instance, as the table shows.

==========  ==========  ========  =======  ===============
Port bits   Level       Clock     Flops    Bits compared
==========  ==========  ========  =======  ===============
[3:0]       vxb_top     clk_core  1,863    256 each
[4]         vxb_top     clk_ring  125      1,994
[7:5]       u_pair0     clk_core  1,019    1,100 each
[8]         u_pair0     clk_core  1,020    1,099
[9]         u_pair0     clk_ring  125      1,994
==========  ==========  ========  =======  ===============

The ports of u_pair1 to u_pair3 ([10] to [24]) repeat those of u_pair0.
No bit was wrong on any chain, and the run took about seven seconds.

2 Bad inputs
============

The test was run once on each of two broken inputs, made in a scratch
folder and not committed. Both runs failed, on the chain that was broken
and on no other, as the table shows.

==========================================================  =====  ==============
Broken input                                                Port   Wrong bits
==========================================================  =====  ==============
Scan input of the 501st flop of top chain 2 tied low        2      130 of 256
Length of chain 2 of u_pair0 given as 1,018                 7      552 of 1,101
==========================================================  =====  ==============

::

    chain 2, edge 1863: scan_out 0, expected 1
    chain 2: 1863 flops, 256 bits compared, 130 wrong

3 Not covered
=============

As in the partition's test, only shifting is simulated, without capture
and with the cells' timing checks off, and the flops are the test's own
models with a 5 ps output delay. The partitions are simulated from the
netlist, not from their abstract views, so a difference between the two
would not be seen here.
