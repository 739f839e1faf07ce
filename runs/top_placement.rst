=========================================
Top floorplan, placement and global route
=========================================

The top was taken from synthesis through floorplan, power grid, timing-driven
global placement and global route with ``make abstract-vxb_lane_pair`` and
``make groute-vxb_top`` on four threads. The scripts are those of commit
1046383, and the top's RTL is that of commit 1386f39, which later commits
have not changed. The partition enters as its abstract LEF and slow timing
view, written from the partition's placed database of commit b8ec1c0
(130.896 x 120.960 um, no clock tree). Its clock-to-output times are those
of ideal clocks, and the buffer macro has a typical view only, so every
slack below is an estimate.

Two things differed from the checkout in these runs, and both are open
(section 7). The reset bound was ended at the reset synchronizers' clears
and the partitions' reset pins (``-to``), and the constraint check of each
stage wrote its report without stopping the stage. Section 4 also gives the
run with the committed reset bound.

1 Outline
=========

The floorplan stage derives every size from the netlist and the partition's
LEF. The table gives the result.

==========================  ==========================================
Item                        Figure
==========================  ==========================================
Die and core                634.824 x 163.080 um, 103,527 um2
Aspect                      3.89 : 1
Partitions                  x = 0, 136.080, 367.848 (MY), 503.928 (MY)
Channels                    5.0 to 5.2 um, no rows
South band                  4.05 um (15 rows, 11 free of the halo)
Corridor                    38.07 um (141 rows)
Center, rows                90.720 x 125.010 um
Center, between partitions  100.872 x 125.010 um
Buffer macros               2 columns of 4 lanes, channels 33.20 um
Edge pins                   3,592 ``arith_``, ``lsu_`` on M5; 146 on M4
==========================  ==========================================

Every ``arith_`` and ``lsu_`` pin lies on the M5 track of the partition pin that it
feeds, with no offset, so the partitions' lane order and the mirroring of
``u_pair2`` and ``u_pair3`` carry over to the die edges. The power grid
passed the supply and macro checks of the stage.

2 Corridor
==========

The corridor is sized at the cut beside the center. Before placement, 971
nets join ``u_pair0``, ``u_pair1`` or a west-edge port to a cell elsewhere
(the plan estimated about 1,150). M4 and M6 give 36.5 tracks per um, so at
70% use the corridor needs 971 / (36.5 x 0.70) = 38.0 um, or 141 rows.

The global route of the final run crossed the two cuts as follows, counted
as nets with a route on the layer across the cut, within the corridor.

======  =====  =====  ======  =====
Cut     Layer  Nets   Tracks  Use
======  =====  =====  ======  =====
West    M2     408    1,057   38.6%
West    M4     434    793     54.7%
West    M6     301    594     50.7%
East    M2     370    1,057   35.0%
East    M4     427    793     53.8%
East    M6     294    594     49.5%
======  =====  =====  ======  =====

The router reported no overflow, in the corridor or elsewhere, at its full
track capacity. With the platform's usual 25% derating of every layer, the
same placement overflows by 112 tracks on 105 gcell edges, 88 tracks of
them in the corridor near the center's corners, where the wires turn down.
Detailed routing has not been run, so the corridor's margin is not known
beyond these two readings.

3 Center
========

The center holds the top's cells at their scan size (4,257 um2) and the
buffer macros (1,634 um2) at the partitions' 52%, over the partitions'
height and the south band: 5,891 / 0.52 / 125.01 = 90.6 um, rounded up to
90.72 um. After placement the cell and macro area lies as below.

=================================  ========
Region                             um2
=================================  ========
Center, between the partitions     3,679
Corridor above the center          1,234
Corridor above the partitions      2,521
South band                         17
=================================  ========

The center between the partitions is at 29.2% utilization, macros and taps
included. The placer keeps the crossbar stages near the partition pins and
the arbiters near the corridor, and leaves the lower center nearly empty.
The cell density picture of this run is no longer kept; ``make
picture-vxb_top`` now draws the routed top (`top_layout <top_layout.rst>`_).
Placement added 14,295 repair buffers
(1,410 um2) to the 21,223 cells of synthesis.

4 Timing at the slow corner
===========================

Timing is on ideal clocks with the global routes' layers. The figures
"between registers" leave out the port paths; the partitions and buffer
macros count as registers. The table compares the final run with the run
that kept the committed reset bound.

=======================  =================  ===============
Figure (ps)              Reset to clears    Committed bound
=======================  =================  ===============
clk_core, registers      -32.2              -347.3
clk_core, all            -286.2             -426.6
clk_ring, all            +906.8             +845.8
Reset bound, worst       -152.5             \-
Hold at placement        +47.5              +40.7
=======================  =================  ===============

The worst clk_core paths of the final run end at the ports of the far
partitions' scan chains (``scan_out[21]`` from ``u_pair3``, ``scan_in[22]``
to ``u_pair2``), which run 500 to 600 um of wire against 500 ps port
delays. Between registers the worst path runs from
``u_pair0/xbar_rsp_out_valid[1]``, which the partition's view gives at
226 ps, along the corridor to the response arbiters and down to a buffer
macro four slots below the corridor. The worst reset path reaches
``u_pair3/rst_core_n`` 671 ps after the port, where the partition's view
asks for 518.

With the committed bound, which runs on from the reset ports through the
partitions' reset arcs into the crossbar logic, setup repair spends itself
on those paths and the crossbar logic stays 347 ps short.

5 Decisions
===========

Each decision below was compared over three placement draws on the same
netlist and partition view; a single draw moved by up to 100 ps.

Wire estimates. At the platform's average signal values, placement repair
chained a buffer every 20 um along the corridor wires (a path from
``u_pair0`` crossed 173 um in 325 ps through twelve buffers). Estimates at
the M4 and M5 values, which these wires take, gave the worst slack below
(commit 82e55df, before the scan chains had arcs in the partition's view).

=========================  ======  ======  ======
Columns, estimate (ps)     Draw 1  Draw 2  Draw 3
=========================  ======  ======  ======
3, platform average        +1.0    +15.5   -122.0
3, M4 and M5               -6.6    +22.8   -96.4
2, platform average        -80.6   -43.5   -63.8
2, M4 and M5               -5.2    +6.6    -3.3
=========================  ======  ======  ======

Buffer columns. The macros first hung in three columns, three lanes deep,
so that no lane lay more than three slots below the corridor. Two columns
of four lanes, by destination side, did as well or better in every
comparison, on both sets of inputs (the second at commit 7db733d, slack
between registers).

==================  ======  ======  ======
Columns (ps)        Draw 1  Draw 2  Draw 3
==================  ======  ======  ======
3                   -66.0   -54.0   -31.3
2                   -52.5   -57.0   -9.0
==================  ======  ======  ======

Repair past the port paths. Setup repair stopped at the scan ports' paths,
which it cannot reach. Told to close the reachable ends
(``set_opt_config -close_reachable 1``), it gained in every draw.

==================  ======  ======  ======
Repair (ps)         Draw 1  Draw 2  Draw 3
==================  ======  ======  ======
Stops at worst end  -52.5   -57.0   -9.0
Closes reachable    -32.2   -38.5   +8.4
==================  ======  ======  ======

Three tries were dropped. Holding all of the top's logic in the center, on
one draw at the platform's estimate and three columns, took the worst slack
from -85.9 to -199.4 ps and left 19,895 tracks of overflow. On the inputs
of the first table (three columns, M4 and M5), holding only the crossbar
stages' control there doubled the nets at the west cut (120% of M4) and
gave -347 ps in each draw, and a higher price of period in repair
(``-area_per_period 10``) gave -205 to -274 ps.

6 Wires to the partition pins
=============================

For every crossbar, sequencer and ring pin of each partition, the worst
clocked path through it gives the top's register or macro at the other end.
The table gives the distance along x and y from the pin to that cell, and
the largest share of the period that the top takes there, from which the
partition's port budgets follow (the period less that share).

=========  ==============  =====  ======  ======  ======  =======
Partition  Interface       Pins   Min um  Med um  Max um  Top ps
=========  ==============  =====  ======  ======  ======  =======
u_pair0    xbar_req_out    52     244.4   358.6   379.4   810.0
u_pair0    xbar_req_in     52     244.4   317.4   335.6   662.0
u_pair0    xbar_rsp_out    154    211.7   304.7   343.9   812.3
u_pair0    xbar_word_in    142    121.8   147.2   294.7   585.3
u_pair0    seq             37     87.2    95.1    279.0   653.2
u_pair0    ring            55     127.0   136.1   212.4   2747.2
u_pair1    xbar_req_out    52     108.3   221.7   243.3   704.4
u_pair1    xbar_req_in     52     108.3   184.6   201.0   511.1
u_pair1    xbar_rsp_out    154    75.6    168.6   207.8   690.8
u_pair1    xbar_word_in    142    78.8    87.9    150.7   497.1
u_pair1    seq             37     95.4    177.3   184.1   512.2
u_pair1    ring            55     76.4    136.1   149.7   685.7
u_pair2    xbar_req_out    52     132.9   153.0   252.8   690.2
u_pair2    xbar_req_in     52     132.9   162.4   252.8   466.1
u_pair2    xbar_rsp_out    154    75.8    123.4   252.8   858.9
u_pair2    xbar_word_in    142    99.7    120.8   252.8   467.1
u_pair2    seq             37     120.4   409.1   415.9   635.6
u_pair2    ring            55     136.1   244.2   290.7   884.7
u_pair3    xbar_req_out    52     269.0   285.1   388.9   802.6
u_pair3    xbar_req_in     52     290.0   296.5   388.9   677.9
u_pair3    xbar_rsp_out    154    211.8   281.4   388.9   866.7
u_pair3    xbar_word_in    142    130.6   160.4   388.9   697.0
u_pair3    seq             37     248.5   545.2   551.9   778.9
u_pair3    ring            55     136.1   426.8   636.0   3743.2
=========  ==============  =====  ======  ======  ======  =======

Ring pins are on clk_ring, whose period is 5 ns.

7 Open and unchecked
====================

The items below failed, were not run or rest on something not yet final.

- The constraint check of every top stage stops on eight partition reset
  pins (``u_pair*/rst_core_n``, ``rst_ring_n``), which the partition's view
  leaves without a clocked check. These runs went on past it.
- The committed reset bound runs through the partitions' reset arcs into
  the crossbar logic (section 4). These runs ended it at the clears.
- The scan ports of the far partitions miss their 500 ps delays by up to
  286 ps across the strip.
- The reset wire to ``u_pair3`` misses its bound by 152.5 ps.
- The aspect is 3.89 : 1 against about 3.7 : 1; the partition's height was
  derived from a corridor other than this one.
- No clock tree, hold repair, detailed route or static drop analysis has
  been run at the top, and its scan chains are not yet stitched.
- The partition view is of a placed partition without its clock tree.
