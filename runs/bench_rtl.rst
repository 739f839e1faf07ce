======================================
Testbench, coverage and mutants on RTL
======================================

The sign-off command's function checks were run on both levels with the
testbench of commit 1548ad5 and the RTL of commit 1386f39 (unchanged since),
each into a folder of its own:

::

    signoff run signoff/vxb_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/lead_top_function
    signoff run signoff/vxb_lane_pair.toml --only lock,design,bench,coverage,mutants --out build/signoff/lead_pair_function

1 Results
=========

Every one of the twelve runs passed at both levels. The table gives the
figures that the command read.

==============================  ===========  ===============  ===========
Figure                          vxb_top      vxb_lane_pair    Limit
==============================  ===========  ===============  ===========
bench_gather_latency_cycles     12           12               at most 16
bench_gather_rate               4.41         4.41             at least 4.0
bench_identity64_cycles         50           50               none
Lines covered                   100.0%       100.0%           90%
Branches covered                99.3%        99.1%            90%
Mutants caught, all modules     90.0%        86.7%            85%
Mutants caught, control logic   90.0%        85.0%            70%
==============================  ===========  ===============  ===========

The top's run took 15 minutes, 8 of them in the mutant check; the
partition's took 18. The partition's verdict was FAIL only because its
pending rows for coverage and mutants no longer covered a failure; the rows
were removed afterwards.

2 Survivors
===========

The mutants below survived. Each is to get a better test.

::

    vxb_top  6   rtl/lane/vxb_index_unit.sv:139     zero_space_base[0] inverted
    vxb_top  9   rtl/lane/vxb_response_out.sv:59    bit 1 of the constant in '8 << cmd_sew'
    vxb_top  19  rtl/lane/vxb_lane.sv:291           conflict stuck at 0
    vxb_top  97  rtl/vxb_ring_node.sv:192           guard_done inverted
    vxb_top  98  rtl/vxb_lane_pair.sv:134           top_alive stuck at 1
    pair     8   rtl/lane/vxb_response_out.sv:160   reset of rsp_out_valid lost
    pair     9   rtl/vxb_reset_sync.sv:18           ring synchronizer stage2 never reset
    pair     12  rtl/vxb_fifo.sv:37                 in_ready reset value stuck at 1 (ring stage)
    pair     25  rtl/lane/vxb_dest_write.sv:208     plan_no_elements stuck at 0 in last_left
    pair     93  rtl/vxb_ring_node.sv:54            in_ready stuck at 1 in accept
    pair     108 rtl/vxb_ring_node.sv:88            hit stuck at 1 in control_write
    pair     110 rtl/lane/vxb_lane.sv:291           conflict stuck at 1

Several are reset values that the ports' reset gating hides (8, 9, 12) or
signals that differ only when the two levels leave reset apart, which the
block's shared reset pin prevents (98). The others show behaviour that the
bench does not yet check exactly: conflict counts (19, 110), the element
mask at every SEW on every lane (9), and ring writes that reach a node
other than their own (108, 93).
