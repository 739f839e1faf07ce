==============================================
Clock tree and hold repair of the lane pair
==============================================

The clock tree stage was brought up in three runs on a scratch build of
the flow before commit 4ad236c, each from the same placed database with
stitched scan chains. Each run built the clk_core and clk_ring trees,
read the constraints again with the tree built, and repaired setup and
then hold at the slow and fast corners together. Timing is read on wires
estimated from placement. The tools' own lines are in
``tools/logs/pair_layout.txt``.

1 First run
===========

The tree was built of RVT buffers with the bank clock pins left out, and
each bank pin was then added to the nearest leaf net of the register tree.
Hold was repaired to a margin of 15 ps. The mean register arrival of
clk_core came out at 329 ps at the slow corner. The 5% derates then part
launch and capture by about 33 ps on every path that starts at a port,
since port delays count from the mean arrival.

Hold repair stopped at its buffer limit after 3,420 buffers and left
-26.7 ps at the slow corner and -22.3 ps at the fast one. Most buffers went
to scan hops, whose flop-to-flop path is about 15 ps at the fast corner and
so missed the 15 ps margin everywhere. Setup read -167 ps, on the pair
number's path from its port into the ring node, which the core-to-ring
bound of one core cycle covered together with the port's 500 ps input
delay and the tree's latency.

2 Second run
============

The tree was built of LVT buffers and the hold margin cut to 5 ps, and the
pair number's path into the ring node got a bound of its own of one ring
cycle. The mean arrival fell to 243 ps. Hold repair still reached its limit
(3,458 buffers). A classification of the ends under 5 ps before the hold
repair gave the table below, at the fast corner.

==========================  ======
Ends under 5 ps             Count
==========================  ======
Bank inputs                 471
Registers behind ports      695
Scan inputs                 64
==========================  ======

The bank clocks came out 115 ps after the registers' mean, because the
bank pins loaded the leaf nets that they had joined, up to 33 um away, and
the registers on those leaves were late with them.

3 Third run
===========

Each bank now gets a buffer of its own beside its clock pin, driven from
the net that feeds the nearest ungated leaf buffer. The kit's delay cells
(HB1xp67 to HB4xp67), which the don't-use list bars with the other small
cells, were freed for hold repair alone, as they give two to three times
the delay of a buffer of the same area. The table compares the three runs.

==================================  ==========  ==========  ==========
Figure (slow corner unless noted)   First       Second      Third
==================================  ==========  ==========  ==========
Mean register arrival, clk_core     329 ps      243 ps      243 ps
Bank clocks after the mean          \-          115 ps      40 ps
Hold buffers                        3,420 (1)   3,458 (1)   1,409
Setup WNS                           -167.3 ps   +2.9 ps     +24.1 ps
Hold WNS, slow                      -26.7 ps    -23.5 ps    +8.8 ps
Hold WNS, fast                      -22.3 ps    -10.7 ps    +6.8 ps
Design area                         8,723 um2   8,748 um2   8,539 um2
==================================  ==========  ==========  ==========

(1) Stopped at the repair's buffer limit.

The banks stay about 40 ps late in the committed flow. That is margin for
the grant paths into the bank control pins, which are the tightest setup
paths behind the tree, and it costs hold buffers at the bank inputs, which
the third run shows to be affordable. After commit 4ad236c the ports also
got buffers of their own, and the same stage then added 779 hold buffers.

4 Insertion delay for the top
=============================

The top balances its clk_core tree against the mean arrival at the
partition's registers. The table gives it from the timing views of commit
c9dab40, which are written without a driving cell on the clock port, from
the final layout with its extracted parasitics.

======  ====================  ====================
Corner  clk_core mean (ps)    clk_ring mean (ps)
======  ====================  ====================
SS      202.8                 66.2
TT      150.7                 51.0
FF      120.6                 42.2
======  ====================  ====================

Sign-off reads 227.3, 164.7 and 129.4 ps for clk_core, because its
constraints drive the clock port with a BUFx4, whose delay the top's own
tree replaces. The registers on port paths lie within 7.9 ps of the mean at
every corner. The banks are clocked about 40 ps after the registers, and
the views carry their pins' timing as measured from the partition's clock
pin.
