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
``<level>.func.sdc``, ``.shift.sdc``     Constraints by mode, functional at 1.0 GHz
``<level>.func_fast.sdc``                Functional constraints at 1.1 GHz
``vxb_lane_pair.budgets.tcl``            The partition's budget table, which its
                                         functional constraints read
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

The block has two asynchronous clocks. In func mode clk_core runs at
1.0 GHz, or at 1.1 GHz (909 ps) in the 1.1 GHz grade, and clk_ring at
200 MHz. Both run at 100 MHz in shift mode at either grade. One layout of
each level serves both grades. Each level has its own trees, and the top
balances its clk_core tree to the partitions' insertion delay at both
corners.

The mean register arrivals below are those that the views' sessions
(``insertion_SS.rpt``, ``insertion_TT.rpt`` and ``insertion_FF.rpt``)
reported for the layouts closed at 909 ps, in the clean ``make signoff``
of commit b215ed5 (run record *Sign-off of both grades*).

=========  ======  =============  =============
Clock      Corner  vxb_lane_pair  vxb_top
=========  ======  =============  =============
clk_core   SS      208.7 ps       553.5 ps
clk_core   TT      155.7 ps       410.9 ps
clk_core   FF      125.0 ps       329.9 ps
clk_ring   SS      63.8 ps        411.3 ps
clk_ring   TT      49.0 ps        314.4 ps
clk_ring   FF      40.5 ps        258.2 ps
=========  ======  =============  =============

The top's figures count from its clock ports and include the partitions'
own insertion for the partitions' registers. In the closing runs' final
top the partitions' registers, the pin's arrival plus the partition's mean,
landed 9.9 to 16.3 ps after the top's mean on clk_core at SS and 9.4 to
15.0 ps before it at FF. The 78 registers that capture issue inputs are clocked
16.7 to 30.1 ps after the top's mean at SS, which gives the issue inputs
back part of what the derates take (*Spadebill-VXB Specification*, section
12.5). Both clocks must run while either reset is asserted.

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
give the outside of the block this share of each cycle. The budgets are the
same in ns at both grades, so at 1.1 GHz the block keeps 91 ps less of each
core cycle.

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
top's layout holds its own side of every partition pin to it. One table
serves both grades, because the top's share at a partition pin does not
change with the period. The table and its derivation are in the
*Spadebill-VXB Specification*, section 12.5. ``make port-budgets`` and
``make port-budgets-fast`` measure the top's share at every pin of the
final layout against it, under each grade's constraints. Flat timing of
both levels, with each partition copy annotated by its own parasitics, is
run by ``make flat-timing`` as the cross-check, and by ``make
flat-timing-func_fast`` at 909 ps.

Each level has its constraint files by grade and mode, listed below.

======  ===================================  ========================================
Mode    1.0 GHz                              1.1 GHz
======  ===================================  ========================================
func    ``constraints/<level>.func.sdc``     ``constraints/<level>.func_fast.sdc``
shift   ``constraints/<level>.shift.sdc``    ``constraints/<level>.shift.sdc``
======  ===================================  ========================================

The 1.1 GHz file sets the period of clk_core to 909 ps and reads the
1.0 GHz file, whose one-cycle bounds on the core reset and the clock
crossings follow the period. The hand-off folders of section 1 carry the
files of both grades, and the partition's budget table.

The sign-off configurations of the 1.1 GHz grade (``signoff/*_fast.toml``)
run the locked testbench in the sign-off command's Verilator, and every
run fails there on a defect of that simulator. At a 909 ps clock it loses a
clk_core rise that falls 5 ps after a clk_ring fall, because the bench's
reset copy, woken by either clock's fall, waits again in that time step
and the simulator's hook then overwrites the rise. ``make fast-bench``
stands in for those runs. It runs every bench run of the grade's design
description in the project's simulator at 0.909 ns, where no edge is lost,
and fails unless each log ends with BENCH PASS (commit a4c57c0, "Run the
testbench at the 1.1 GHz grade's period in the simulator, where the
sign-off command's Verilator loses clock edges", and its Makefile rule).

7 ECO revision
==============

The ECO revision changes the partition only. Each lane's arithmetic read
ports can then drop arith_rd_ready for one cycle, at most once in 17
cycles and only while the lane's request queue holds a gather request that
has waited 16 cycles, a start cycle of the lane counting as a cycle of
waiting. The write port never stalls. The arithmetic lanes must therefore
honour arith_rd_ready on every read port, which the base revision already
requires but never exercises. The rule and the resulting bound on a queued
request's wait are given in the *Spadebill-VXB Specification*, section 17,
and *Spadebill-VXB Interface*, section 9. Its pins, outline, power grid and
the top's database are the base revision's.

The hand-off folder ``build/handoff/eco/`` holds the ECO laid out on the
base of ``build/handoff/base/``, with 372 cells added, 455 base cells
swapped to the low threshold and 149 to the super-low one in place (run
record *ECO revision closed at 909 ps*, clean build of commit 4310b83). In
its views the ECO partition's mean clock arrival at its registers is 0.2
to 0.4 ps later than the base's (209.1, 155.9 and 125.2 ps for clk_core
at SS, TT and FF), with its 10 new flip-flops on existing leaves, and its
SS view allows a clk_core period of 893.1 ps against 876.0 ps for the
base's. Its power at TT is 52.4 mW against 52.3 mW. The ECO top's setup
and hold slacks equal the base top's (+100.8 ps at SS, +4.0 ps at FF),
its power at TT is 329.0 mW against 328.5 mW, and its SLVT share is
18.6% of 141,732 cells (``make eco-check-targets``). Both revisions
are signed off at 1.0 GHz on that build, and the ECO revision meets setup
at 909 ps as well: the partition by 11.2 ps in sign-off, both levels flat
by 12.2 ps.

Release 1.0's ECO, laid out on release 1.0's base, is described in run
record *Sign-off of release 1.0* (commit 0623049).

8 Estimates
===========

Both memories have typical timing views only: the bank macro
``fakeram_256x64`` in the partition and the buffer macro
``fakeregfile_32x46`` at the top. Their delays are derated by 10% each way
at every corner. Every slack, power and drop figure of either level
therefore rests on those views and is an estimate, and so are the views
of section 1 at SS and FF.
