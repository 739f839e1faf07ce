====================================
Top rebuilt after the reshuffle
====================================

The top was rebuilt with ``make final-vxb_top gds-vxb_top flat-timing`` on
eight threads after the reshuffle and the two-width reservation had changed
the RTL (commits aac1369 to 6d1f875), with the partition of the same RTL
and both outlines held at the freeze (commit 7656fd2). The first rebuild,
at commit 6d1f875, did not route. The scan enable's constraint caused it,
and the second rebuild, with the fix below, routed clean and met timing.
The memories have typical views only, so all slacks are estimates.

1 Failing rebuild
=================

Global route's setup repair stopped at -139.6 ps on 150 ends, all from
scan_en to the SE pins of the top's ring flops::

  Startpoint: scan_en (input port clocked by clk_core)
  Endpoint: ring_open_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_ring)
  802.1   input external delay
  1110.1  data arrival time
  1000.0  max_delay
  -151.6  slack (VIOLATED)

The layout constraints let scan_en switch and give it an input delay of 0
at the core clock's mean arrival. Its paths to the ring's flops therefore
fell under the 1,000 ps bound that the crossings from clk_core to clk_ring
get, counted from that arrival of about 800 ps, which left some 150 ps for
a tree that spans the strip. The repair could not close it, and its last
step sized 3,847 cells for speed, 1,287 of them to a faster threshold.
That made 1,688 ends miss hold, and 12,649 hold buffers followed. The
incremental route then overflowed on 1,106 gcell edges by 1,825 tracks,
dropped the wide rule of three clock nets, and moved the top's registers
to a mean clock arrival near 800 ps. Detailed routing left 167 violations
after eight rounds, at passages beside the partitions' south edge.

Earlier layouts had met this bound by a few picoseconds, so it had gone
unnoticed.

2 Fix
=====

The ring's flops now take scan_en on clk_ring, with its own input delay of
0, and scan_en's paths from one clock's delay to the other clock's flops
are false (constraints of the top's layout, section Scan enable). scan_en
is one static pin, not data crossing between the domains. The sign-off
modes hold it constant, so they are unchanged.

3 Result
========

The table gives the two rebuilds' figures, with slacks in ps. Hold is at
FF and setup at SS.

=====================  ================  ================
Figure                 Failing rebuild   Rebuild with fix
=====================  ================  ================
Setup after groute     -181.5            -18.2
Hold buffers, groute   12,649            5,913
Overflow after repair  1,825 tracks      793 tracks
Router violations      167 (stopped)     0
Setup, final           \-                +21.8
Hold, final            \-                +7.4
Flat, func             \-                +22.7 / +7.6
Flat, shift            \-                +741.1 / +7.6
=====================  ================  ================

At the frozen outline the floorplans of this RTL put the partition at
52.1% and the center at 52.6% utilization, counting cells at their scan
size::

  floorplan: cells 2627.9 um2 (scan size), banks 5617.9 um2, die 130.896 x 120.960 um, utilization 52.1%
  floorplan: center at 52% would be 92.290 um wide, frozen at 91.152 um (52.6%)

Overflow counts tracks over the platform's derated capacity, and every
gcell edge still had free tracks. The partition of the same RTL routed
with no violation at +68.9 ps of setup at SS and +6.8 ps of hold at FF.
The sign-off command has not yet been run on either level of this RTL.
