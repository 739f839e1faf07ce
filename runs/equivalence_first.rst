==========================
First equivalence checks
==========================

The placed netlist of the partition was checked against its RTL for the
first time while the lane RTL was still being committed. The reference was
written from the working files some minutes after the netlist had been
synthesized, and the index unit had changed in between (its next-request
paths, later commit 189adb9). The checker's lines are in
``tools/logs/equivalence_first.txt``.

1 Failing runs
==============

With registers paired one to one by name, the check found registers that no
name pairs and a trace that differs. With registers free and the synthesis
stages as hints, it still found a difference, and the synthesized netlist
alone failed the same way. The register without a partner was
``u_lane0.u_index.word_stay``, which the newer RTL has and the netlist did
not.

2 Fix and result
================

The reference and the netlist now come from one checkout in one make run
(``make equiv-vxb_lane_pair``), and registers stay free, because the
reference names the RTL's arrays by cell and the netlist by bit. A paired
run on matching inputs gave no answer for that reason. The table gives the
runs on matching inputs.

=========================  =============  ============  ===========
Netlist                    Registers      Result        Wall time
=========================  =============  ============  ===========
Synthesized                free           equal         7.4 s
Synthesized                paired         no answer     55 s
Placed, with scan flops    free           equal         8.0 s
=========================  =============  ============  ===========

The proof holds ``scan_en`` low, lets an x of the RTL take any value (the
reference names one constant x), and does not look for glitches on clocks
and resets, as there are two clocks. Taps and end caps are left out.
