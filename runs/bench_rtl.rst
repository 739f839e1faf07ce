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

3 Better tests for the top's survivors
======================================

The bench gained exact counter checks, zero-slot pressure, a snapshot guard
check and cut-snapshot sweeps (commits 2734394 and ce6899d), and the top's
checks were run again:

::

    signoff run signoff/vxb_top.toml --only bench,coverage,mutants --out build/signoff/tb2_check

All bench items passed with the same figures (latency 12, rate 4.41,
identity 50, bench cycles 5,201). Coverage stayed at 100% of lines and
99.3% of branches; the branches missed are the test_mode arms of the reset
synchronizers. Mutants caught rose to 29 of 30 (96.7%) over all modules and
19 of 20 (95.0%) in control logic. Survivors 6, 19 and 97 are now caught by
the gather, ring and core_reset runs. Two remain, and neither changes
anything at the top's ports under any input that the specification allows:

- Survivor 9 widens the element mask of one lane's response output at SEW
  below 64, which leaves bits of the next source element above the element
  in the partition's response payload. The top's response crossbar copies
  only the element's own SEW bits into every slot before the byte-masked
  buffer write, so the extra bits reach no buffer, bank or port. Only a
  bench of the partition alone could see it.
- Survivor 98 holds one partition's record of the top's alive signal at 1.
  Both levels leave reset through identical synchronizers of the shared
  reset pin, so the only effect is that the partition's first credit pulses
  leave two edges earlier, well before the first request arrives.

The partition's draw (section 2) was not run again with the new bench, and
its seven survivors have no better test yet.

4 Better tests for the partition's survivors
============================================

The partition's draw was run again with the bench of commits 00cacc9 and
8078bed (``signoff run signoff/vxb_lane_pair.toml --only mutants``, into
``build/signoff/tb3_check`` and ``tb3_check2``). With the exact counter
checks, survivors 12, 108 and 110 were already caught, and a new step of
the ring run (a CONTROL write held at a full ring through a counted gather)
catches 93; a direct check that a CONTROL write changes only its own node
was added for 108. The second draw caught 43, hung 4 and found 2
equivalent; three survive:

- Survivor 8 drops the reset of one lane's response output valid. The
  port gate holds the output low through the reset, and the register's
  inputs are cleared registers, so it is clear again by the second edge of
  any reset; nothing else reads it.
- Survivor 25 changes the last-word flag of a lane with no elements, which
  never sees a word, and the next command rewrites the flag first.
- Survivor 9 clears the ring synchronizer's second stage only by the clock,
  so the partition's ring logic enters reset one ring edge late. No packet
  moves in that edge, but COUNT_ENABLE = 0 reaches the core up to one ring
  period later. The interface gives no bound on that delay, so the bench
  has nothing to hold it to.
