==================================================
Known control outputs of the final netlists
==================================================

Both final netlists were run four-state in the simulator with ``make
xcheck`` at commit e852755, from an unknown start and with the cells'
timing checks off. The partition's netlist is that of the layout of
commit c9dab40 (sha256 d8e0ce7193e1), and the top's that of the layout of
commit a5816ff (sha256 46e45ca79469), with the partition's netlist as the
model of its four instances. The combinational cells are the kit's models,
the flops and clock gates those of the scan shift test, and the memories
the models of the RTL.

The clocks run at 1 GHz (clk_core) and 200 MHz (clk_ring) with their
edges 0.3 ns apart, scan_en and test_mode are low, every valid and data
input is 0 and every ready input is 1. Both resets are held low for 20
ring cycles and released together between clock edges, and the run goes
on for 40 ring cycles after the release. The partition's seq_top_alive
input rises at the third core edge after the release, as the top's would.

1 Checks
========

From the fourth ring edge of the reset to the end of the run, every
falling core edge samples the control outputs listed below. Each must be
0 or 1, and those whose names end in ``valid`` or ``_ready`` must be 0
while the resets are held. At the end, every arith_rd_ready,
arith_wr_ready and lsu_req_ready must be 1, which shows that the release
was taken.

==============  ==============================================================
Level           Control outputs
==============  ==============================================================
both            arith_rd_ready, arith_rd_rvalid, arith_wr_ready,
                lsu_req_ready, lsu_rsp_valid, ring_in_ready,
                ring_out_valid, ring_out_write
vxb_top         issue_ready, issue_done_valid, issue_done_error
vxb_lane_pair   seq_cmd_ready, seq_done, seq_pair_alive, ring_alive,
                xbar_req_in_credit, xbar_req_out_valid, xbar_rsp_out_valid,
                xbar_word_in_credit
==============  ==============================================================

ring_out_write is checked only while ring_out_valid is high. It is a field
of the packet (``As entered`` in the ports of the register ring), and the
ring's queues do not reset their data, so it was unknown in all 280
sampled cycles of the first partition run, with no packet out. Every other
port is checked in every cycle.

2 Result
========

Both levels passed, each in 280 sampled cycles, and each run took about
a second.

::

    XCHECK PASS: every control output known in 280 cycles

A copy of the bench with the settling point at the start of the reset
failed on ring_alive, ring_in_ready and ring_out_valid in the two cycles
before the first ring edge, which shows that the run starts unknown.

3 Bad inputs
============

The bench was run on three broken inputs, made in a scratch folder and not
committed. Each run failed, naming the broken port and no other, as the
table shows.

==========================================================  ===============  ==============
Broken input                                                Port named       Failed cycles
==========================================================  ===============  ==============
Partition, D of the lane 0 lsu_rsp_valid flop undriven      lsu_rsp_valid    197 of 280
Top, with that partition as the model of its instances      lsu_rsp_valid    197 of 280
Partition, arith_wr_ready[0] output buffer tied high        arith_wr_ready   81 of 280
==========================================================  ===============  ==============

The first two fail from the release on, since the output is gated low in
reset, and the third fails in every sampled cycle of the reset.

::

    xcheck: lsu_rsp_valid = 0x unknown at 102.0 ns
    xcheck: lsu_rsp_valid failed in 197 of 280 cycles
    xcheck: arith_wr_ready = 01 high in reset at 18.0 ns

4 Not covered
=============

The run is idle. No transfer, gather or ring packet enters, so the
outputs are checked only in their idle state, and data outputs are not
checked. Each reset is not applied alone, and no reset is applied in
mid-traffic here. The simulation has zero delay, so glitches between
clock edges are not seen.
