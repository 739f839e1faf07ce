==============================
Hold buffers by endpoint group
==============================

The build of commit fc2ec48 carried 7,060 hold buffers at the top and
1,781 in the partition. ``make hold-report`` (``scripts/hold_buffers.tcl``,
run by the router on each level's final database) follows every cell that
repair named ``hold<N>`` forward to the timing ends it feeds, and groups it
by the worst of those ends. It then removes all hold cells in its session,
without writing the database, and times the same ends again on placement
estimates, which gives the slack that repair started from, on the final
tree and with the later setup sizing kept. The bank and buffer macros have
typical views only, so every slack here is an estimate.

1 Breakdown before the change
=============================

The table gives the cells and the ends they serve in the build of commit
fc2ec48. Slack is the worst before repair at FF, in ps, and "missed" counts
the ends under 0 ps before repair at either corner.

================================  ======  ======  ======  ============
Group                             Cells   Ends    Missed  Worst FF
================================  ======  ======  ======  ============
Top, partition pins               3,920   1,459   20      -5.5
Top, scan shift (SI)              2,083   1,473   114     -7.0
Top, buffer macro inputs          848     909     63      -39.0
Top, issue ports                  164     34      24      -22.8
Top, own registers                45      239     0       +19.6
Partition, bank inputs            739     589     211     -15.8
Partition, input ports            587     593     274     -29.3
Partition, scan shift (SI)        455     418     14      -14.0
================================  ======  ======  ======  ============

Of the top's partition group, 3,258 cells sat on the ``arith_`` outputs of
the partitions to the top's ports, and 555 on the top's ``arith_`` inputs to
the partitions. The partition's input ports split into ``arith_`` 231,
``xbar_`` 201, ``lsu_`` 106 and ``seq_`` 42.

2 Causes
========

Most cells served ends that met hold before repair. The repair without
``-hold_missed_only`` keeps slack in hand at ends that meet the margin of
5 ps: the partition's global-route repair reported two failing ends and
inserted 715 cells, and only 88 of the 418 scan ends that took cells in the
partition had been under the margin.

At the top, 5,913 of the 7,060 cells came from the repair on global routes.
There the top's clock tree reads far later than on placement estimates or
extracted wires, while the partitions' clock pins, whose insertion comes
fixed from the view, move less::

  stage    top mean SS / FF     u_pair0 pin SS / FF
  cts      588.5 / 355.1 ps     389.8 / 215.6 ps
  groute   685.4 / 429.7 ps     452.0 / 257.9 ps
  route    572.4 / 347.1 ps     362.4 / 199.7 ps

So on global routes the partitions' registers seemed 26 to 50 ps ahead of
the top's at FF, and the paths out of them, chiefly ``arith_`` outputs
against the top's output delay of 0, were padded. After routing those ends
held +13.4 ps at FF, and before any repair they were at worst -5.5 ps.
Why the global-route estimate of the clock nets runs so late was not
found.

The buffer macros' read and write clocks shared one BUFx4 driving 50 fF. It
clocked the macro about 70 ps after the read pointer and enable registers
at FF, and each macro input has a hold time of 50 ps in the typical view::

  g_buffer[1].u_buffer.read$_DFF_P_/CLK          337.3
  g_buffer[1].u_buffer.u_high_ram.u_ram/rclk     409.1
  library hold time                               50.0
  slack (VIOLATED)                               -39.0

The banks in the partition are hung the same way, about 46 ps after their
launching registers at FF, with the same 50 ps hold time.

The partitions' registers lay 4 to 24 ps off the top's mean in opposite
directions at SS and FF in ``clock_balance.rpt``. That report takes the
partition pin at its late arrival at SS and its early arrival at FF, which
adds about +18 ps and -10 ps. At the midpoint of early and late, as port
budgets count, the four copies lay 23 ps early to 3 ps late at SS and
16 ps early to 1 ps late at FF, since the tree stage balanced them at SS
alone and stopped within 15 ps.

The partition's ``arith_`` and ``lsu_`` inputs pass straight from the top's
ports, whose least input delay of 0 is the specification's. The report's
table of partition inputs puts their data 12 to 24 ps before the
partition's register mean, so the partition's own least delay of 0 there is
not pessimistic. The ``xbar_`` and ``seq_`` inputs come from the top's
registers and arrive at least 36 ps (``xbar_``) and 48 ps (``seq_``) after
the mean at FF. The derate of 10% on the typical-only macros scales their
clock-to-output only, and no hold cell served a path from a macro.

3 Changes
=========

At the top:

- Each partition clock pin takes delay buffers while its registers lie
  before the top's mean at both corners and a buffer brings the worse
  corner closer, from midpoint arrivals at SS and FF.
- Each buffer macro's read clock has a BUFx12 of its own, which puts
  ``rclk`` with the registers. The write clock keeps its late arrival on a
  BUFx2, since the write data from the response crossbar are the top's
  longest paths.
- Hold repair behind the tree and on global routes pads only the ends
  that miss the margin (``-hold_missed_only``). The routed repair did so
  already.

The partition's flow is unchanged (section 5).

4 Result
========

The top was rebuilt from its floorplan with ``make final-vxb_top`` on four
threads, with the RTL and the partition's views of commit fc2ec48 and the
flow of commit 7293f05. The table compares
the two final layouts. Flow figures
are the route stage's own extraction, and the sign-off figures are
``signoff run signoff/vxb_top.toml --only slack,electrical`` (before: record
*Top sign-off runs*, sixth run).

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
Hold cells, top                 7,060         2,267
  partition pins                3,920         1,439
  scan shift                    2,083         663
  buffer macro inputs           848           75
  issue ports                   164           90
  own registers                 45            0
Hold cell area, top             571.3 um2     181.6 um2
Cell and macro area, top        72,276 um2    71,718 um2
Setup SS, flow                  +21.8         +17.4
Hold SS / FF, flow              +31.4 / +7.4  +24.6 / +5.1
Setup SS, sign-off              +20.1         +13.2
Hold FF, sign-off               +5.4          +3.8
Power of the top's cells        9.16 mW       8.96 mW
Router violations               0             0
==============================  ============  ============

Slacks are in ps. Sign-off's hold at SS is +27.3 ps after the change, and
both of its runs passed slack and electrical. The hold cells came 1,143
from the tree stage, 1,115 from global routes and 19 from the routed
repair. Power is the router's ``report_power`` at SS with its default
activity, for the top's own registers, logic and clock tree, not
sign-off's workload power. The macros and partition views add 88.3 mW in
both layouts.

The tree stage left the partitions' registers 1 to 13 ps after the top's
mean at both corners, but after routing they lay 21 ps early to 12 ps late
at SS and 17 ps early to 6 ps late at FF (midpoints), much as before. So
the two-corner balance holds at the tree stage only.

5 Tried and not adopted
=======================

Two partition builds with ``-hold_missed_only`` in its tree and global-route
repair were made, one of them with a BUFx12 on each bank clock in place of
the BUFx4. The partitions themselves closed, and the bank buffer took three
quarters of the bank inputs' hold cells away, but each top rebuilt on those
views missed setup at SS.

=====================================  ========  ==========  =========
Partition build                        Cells     Setup SS    Top setup
=====================================  ========  ==========  =========
fc2ec48                                1,781     +68.9       +17.4
Missed ends only                       889       +79.1       -117.5
Missed ends only, BUFx12 bank clock    687       +62.7       -187.8
=====================================  ========  ==========  =========

The top's failures lay on the reset wire from ``rst_core_n`` to
``u_pair3``, which took 650 to 658 ps against 394 ps before, and on the
buffer macros' write data. Both tops used the top flow of section 3, which
met on the views of commit fc2ec48. The cause was not isolated, so the
partition's flow is left as it was. A first top run with no hold repair on
global routes ended at -189 ps on the BUFx12 views.

6 Open and unchecked
====================

- The top's repair on global routes still adds 1,115 cells against its late
  clock estimate.
- The partition's ``xbar_`` and ``seq_`` inputs arrive at least 27 and
  39 ps after its register mean at FF in the new top (36 and 48 ps
  before). A least input delay of about 20 ps there would take off part
  of the 243 cells on those inputs, which was not measured. The
  partition's sign-off configuration bounds the least input delay of
  those ports at 0, so the change waits on its port budgets and was not
  made.
- Neither level was run through the whole sign-off or flat timing on the
  new top, and the scan flush and four-state runs were not repeated.

7 Final layouts of the overlapped gathers
=========================================

``make hold-report`` on the final layouts of commit da327e4 (the RTL with
overlapped gathers, the top held to the port budgets, and the least delays
of -25 ps on the partition's ``arith_`` and ``lsu_`` inputs and -30 ps on
its outputs) gave the counts below. The top lost most of its padding, and
part of it moved into the partitions, whose ports now meet the negative
least delays that the top's layout measured (*Spadebill-VXB
Specification*, section 12.3).

==============================  ==========  ==========
Hold cells                      fc2ec48     da327e4
==============================  ==========  ==========
Top, partition pins             3,920       299
Top, scan shift                 2,083       425
Top, buffer macro inputs        848         116
Top, issue ports                164         105
Top, own registers              45          2
Top, total                      7,060       947
Partition, ports                587         1,304
Partition, bank inputs          739         619
Partition, scan                 455         465
Partition, total                1,781       2,388
Block, top and four partitions  14,184      10,499
==============================  ==========  ==========

The partition's port cells sit on the ``arith_`` and ``lsu_`` inputs, whose
least delay of -25 ps asks the partition to hold its own registers 25 ps
against data that arrives before its clock. Giving those ports the FF
arrivals that the top measured instead of a single figure for every copy
was not tried.
