..  ===========================================================================
..  integration.rst
..  Integration notes for the chip
..  ===========================================================================

===============================
Spadebill-VXB Integration Notes
===============================

Spadebill-VXB is delivered as one hard block, ``vxb_top``, which holds four
instances of the hardened partition ``vxb_lane_pair``. The chip places
``vxb_top`` only. The partition views are handed over as well, because the
top's views are written from them and the flat timing of section 6 reads
both levels. Everything that is timed rests on the typical-only views of
both memories (section 8).

1 Deliverables
==============

``make handoff`` writes one folder for each revision, ``build/handoff/base/``
and ``build/handoff/eco/``, with the files below for each level. In the ECO
revision's folder the partition's files are the ECO layout's. The top's GDS
holds the ECO partition, and its LEF and timing views are written from the
base top with the ECO partition's views, while its netlist and SPEF are the
base's, because the ECO leaves the top's database as it is.

=======================================  ==================================================
File                                     Content
=======================================  ==================================================
``<level>.gds``                          Layout, kit cells and the partition merged in
``<level>.lef``                          Abstract with pins, obstructions and supply pins
``<level>_SS.lib``, ``_TT.lib``,         Timing views, one corner each, written in a
``_FF.lib``                              session of their own
``<level>.v``                            Final netlist, scan stitched
``<level>.spef``                         Extracted parasitics of the final layout
``<level>.func.sdc``, ``.shift.sdc``     Constraints by mode
``sha256.txt``, ``contents.txt``         Checksums and listing of the folder
=======================================  ==================================================

The SDC files source the sign-off command's helper for the mean register
arrival (``at_mean_arrival``). A chip flow without that helper must replace
those lines with the insertion delays of section 4.

2 Outline and pins
==================

``vxb_top`` is 635.256 x 170.100 um and ``vxb_lane_pair`` 130.896 x
120.960 um. The outlines have been frozen since RTL freeze. The pin order of
each level, edge by edge with layer and location, is committed in
``doc/pins/vxb_top.csv`` and ``doc/pins/vxb_lane_pair.csv``. Both files are
written from the final layouts by ``make pin-order``, and ``make
check-targets`` fails when a committed order differs from the layout. The
pins per edge are summarized below.

==============  =====  ==========  =======================================================
Level           Edge   Layers      Ports
==============  =====  ==========  =======================================================
``vxb_top``     South  M5, M7      ``arith_``
``vxb_top``     North  M5, M7      ``lsu_``
``vxb_top``     West   M4, M6      ``issue_``, ``ring_``, clocks, resets and test
``vxb_top``     East   none
Partition       South  M5          ``arith_``
Partition       North  M5          ``lsu_``, ``xbar_``, ``seq_``, ``ring_``, clocks,
                                   resets, test and ``pair_id``
==============  =====  ==========  =======================================================

3 Power
=======

The block has one supply, VDD and VSS at 0.7 V nominal. ``vxb_top``
carries its supply pins as vertical M7 straps at a 5.4 um pitch across the
whole strip, and the chip feeds them from its M8 straps. The top joins the
partitions' M6 straps from its M7 straps. The static drop limit of 3% per
rail is split between the levels, 1.5% in the partition and 1.5% at the
top, because the two drops add. The drops measured by sign-off are given in
the README's targets table, and ``make check-targets`` adds them per rail.

4 Clocks
========

The block has two asynchronous clocks, clk_core at 1.0 GHz and clk_ring at
200 MHz in func mode, both 100 MHz in shift mode. Each level has its own
trees. The top balances its clk_core tree to the partitions' insertion
delay at both corners. The mean register arrivals below are those that the
views' sessions reported in the clean ``make signoff`` of commit 7721d65
(run record *Sign-off of the overlapped gathers*).

=========  ======  =============  ============
Clock      Corner  vxb_lane_pair  vxb_top
=========  ======  =============  ============
clk_core   SS      212.9 ps       558.6 ps
clk_core   TT      157.8 ps       420.6 ps
clk_core   FF      125.9 ps       341.1 ps
clk_ring   SS      58.1 ps        406.7 ps
clk_ring   TT      43.8 ps        302.6 ps
clk_ring   FF      35.6 ps        242.6 ps
=========  ======  =============  ============

The top's figures count from its clock ports and include the partitions'
own insertion for the partitions' registers. Both clocks must run while
either reset is asserted.

5 Resets
========

rst_core_n and rst_ring_n are asynchronous and active low. They assert at
once and release through a synchronizer per level and clock, whose third
stage gates the ports one edge after the logic leaves reset. A reset must
be held for at least two cycles of its own clock. The ports are closed
while either reset of their domain is low, so the core's dispatcher and the
ring may keep driving them. A core reset abandons both commands in flight,
and the words of their destination registers are undefined afterwards. The
full rules, the first cycles after a release and a reset of one domain alone
are given in *Spadebill-VXB Interface*, section 6. test_mode hands the reset
pins straight to the logic for scan.

6 Timing budgets
================

The top-level ports have the budgets of the specification's limits, which
give the outside of the block this share of each cycle.

=====================  ============  ============
Ports                  Input delay   Output delay
=====================  ============  ============
``arith_``             350 ps        350 ps
``lsu_``               400 ps        400 ps
``issue_``             550 ps        550 ps
``ring_``              2.5 ns        2.5 ns
=====================  ============  ============

Every input is driven by a BUFx4 and every output loads 5 fF in sign-off.
Inside the block, each partition pin has a budget per bus that both levels
honour: the partition's constraints read it as its port delays, and the
top's layout holds its own side of every partition pin to it. The table of
budgets and its derivation are in the *Spadebill-VXB Specification*,
section 12, and ``make port-budgets`` measures the top's share at every
pin of the final layout against it. Flat timing of both levels, with each
partition copy annotated by its own parasitics, is run by ``make
flat-timing`` as the cross-check.

7 ECO revision
==============

The ECO revision changes the partition only. Each lane's arithmetic read
ports can then drop arith_rd_ready for one cycle, at most once in 17
cycles and only while the lane's request queue holds a gather request that
has waited 16 cycles. The write port never stalls. The arithmetic lanes
must therefore honour arith_rd_ready on every read port, which the base
revision already requires but never exercises. The rule and the resulting
bound on a queued request's wait are given in the *Spadebill-VXB
Specification*, section 17, and *Spadebill-VXB Interface*, section 9. Its
pins, outline, power grid and the top's database are the base revision's.

In the views of the clean build of both revisions (run record *Sign-off
of both revisions*), the ECO partition's mean clock arrival at its
registers is 0.3 to 0.6 ps later than the base's (213.5, 158.1 and
126.2 ps for clk_core at SS, TT and FF), with its 10 new flip-flops on
existing leaves. Its power at TT is 52.4 mW against 52.3 mW, and the top's
slacks are the same in both revisions. The low-threshold share of one
partition's and the top's cells rises from 35.1% to 37.0%, because 1,118
cells of each partition were swapped in place.

Both revisions are signed off at both levels, in one clean ``make
signoff`` of commit 000830c, and pass the sign-off command's release bars
on its build. The ECO top's frozen check compared its DEF with the base
top's database and found no change (run record *Sign-off of release
1.0*).

8 Estimates
===========

Both memories have typical timing views only: the bank macro
``fakeram_256x64`` in the partition and the buffer macro
``fakeregfile_32x46`` at the top. Their delays are derated by 10% each way
at every corner. Every slack, power and drop figure of either level
therefore rests on those views and is an estimate, and so are the views
of section 1 at SS and FF.
