=====================================
First synthesis and placement at size
=====================================

The partition was synthesized from its full RTL at commit 5c81ea7, taken
through floorplan, power grid and timing-driven global placement, and
proved equal to its RTL. The top was synthesized at the same commit with
the partition as a black box. All ran with ``make ci-flow``,
``make equiv-vxb_lane_pair`` and ``make synth-vxb_top`` on four threads,
from an empty build folder. The tools' own lines are in
``tools/logs/first_placement.txt``.

1 Cell counts
=============

The first counts at full size are compared with the plan below. The
partition's count includes its eight banks, the top's its sixteen buffer
macros.

===============  ===========  =========  =========  ===========  ==========
Level            Plan         Cells      Registers  Clock gates  LVT share
===============  ===========  =========  =========  ===========  ==========
vxb_lane_pair    22,000       14,322     4,208      59           4.7%
vxb_top          16,000       21,198     7,583      129          9.5%
===============  ===========  =========  =========  ===========  ==========

No SLVT cell was offered to synthesis. The partition comes in at 65% of
the plan, and its cells take 2,173 um2 before the scan swap against the
plan's 3,800 um2. The top comes in at 1.3 times the plan. Six flops per
level keep their asynchronous clear in the reset synchronizers and get no
scan twin.

2 Floorplan
===========

The floorplan derives the core from the cell area at scan size (2,594 um2)
and the banks (5,618 um2) at 52% utilization, with the strip's height
fixed. The table gives the result.

=====================  ======================
Item                   Figure
=====================  ======================
Die and core           122.256 x 129.600 um
Core area              15,844 um2
Utilization            51.8%
Grant channels         27.688 um per lane
South band             15.12 um
Gap between pairs      6.60 um
North band             23.88 um
Pins                   1,408 on M5, 2,516 slots
Taps and end caps      646 and 1,616
ECO room per lane      9.72 x 5.40 um
Scan flops swapped     4,202
=====================  ======================

The north pair of banks is flipped upside down, so that the address,
enable and clock pins of all four banks of a lane lie within 5 um of the
gap between the pairs, where the grant logic sits. The picture
``vxb_lane_pair_placed.png`` beside this record was drawn from this run's
placed DEF by ``make picture``.

3 Placement timing
==================

Timing-driven global placement spread the cells at a target density of 0.6,
added 2.9% of cell area in sizing and buffering, and legalized with a
largest move of 10.4 um. The summary of the placed database follows.

::

    worst slack max 56.4
    worst slack min -9.1
    tns max 0.0
    Design area 8351 um^2 53% utilization.

The worst endpoints are the bank address and enable pins and the gather
queue's credit count, as the report shows.

::

    u_lane1.u_bank3.u_ram/addr_in[2] (fakeram_256x64)  920.0  863.6   56.4 (MET)
    u_lane0.u_queue.u_credit.owed[1]$_SDFFE_PP0P_/D     936.2  876.7   59.5 (MET)
    u_lane0.u_index.request_row[6]$_DFF_P_/D            936.2  875.4   60.9 (MET)
    u_lane0.u_bank2.u_ram/ce_in (fakeram_256x64)        920.0  857.9   62.1 (MET)
    u_lane0.u_bank1.u_ram/ce_in (fakeram_256x64)        920.0  856.9   63.1 (MET)

The worst path starts at the load-store buffer's read pointer, selects the
head entry's bank through the pointer, compares it with the arithmetic
banks of the cycle and ends at a bank's address pin, 13 cells deep. The
second starts at the same buffer's count and reaches the request queue's
credit through the grant. The third starts at the registered pair number,
which enters the index unit's owner and row arithmetic. All three are RTL
structure rather than placement: the head's bank could be kept decoded in
a register beside the buffer, and the pair number's terms could be formed
once after reset. The grant path holds 56 ps before the clock tree and
routing, which leaves little for the term that the ECO adds there.

Hold reads -9.1 ps on the scan inputs of port registers, whose SI pins sit
on their own D nets until the chains are stitched. No hold repair has run.

4 Runtimes
==========

The stage times below were measured with the build folder empty.

============================  ===========
Target                        Wall time
============================  ===========
Partition synthesis to place  19.6 s
Equivalence of the partition  8.5 s
Top synthesis                 11.6 s
Picture                       3.3 s
============================  ===========

5 Not run
=========

No clock tree, global or detailed route was run, so overflow, DRC,
propagated clock timing and the fast corner are open. The shift mode was
not timed in the flow. The scan chains are not stitched.
