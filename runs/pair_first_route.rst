==================================
First routes of the lane pair
==================================

The lane pair was routed first on a scratch build of the flow before
commit 4ad236c, from the clock tree stage of the third run in the clock
tree record. Global routing passed at once. Detailed routing did not, and
the causes lay in the floorplan. The tools' own lines are in
``tools/logs/pair_layout.txt``.

1 Global route
==============

The first routes overflowed 12,972 tracks on 4,598 gcell edges, and the
router's rounds brought that down to 5 edges that exceed the adjusted
capacity by one track each, with free tracks left. The table gives the use
of each layer after the rounds.

=======  ==========  =========
Layer    Usage       Worst
=======  ==========  =========
M2       12.4%       0
M3       34.8%       1
M4       23.5%       0
M5       25.3%       4
M6       16.8%       0
=======  ==========  =========

The fullest gcell (95.8, 79.8 um) lies in lane 1's grant channel at the
gap between the bank pairs, where 0.9% of the die is above what detailed
routing can fill. Setup after repair on global routes was +37.4 ps at the
slow corner.

2 Detailed route
================

Detailed routing stopped after 21 rounds with 189 violations, and the
router's checker found 440 more among cells, which the router does not
count but sign-off does. The table sorts all 629.

======================================================  =====  ================================
Marker                                                  Count  Place
======================================================  =====  ================================
Shorts, spacing and end of line on M5                   116    pins at the north and south edges
Corner spacing, end of line and min area on M3 and M4   71     the same pins' access
Spacing on M4 between bank supply bars                  442    the two lanes' inner banks
======================================================  =====  ================================

Every marker at the edges lay beside an M5 strap pair. The pins had been
placed in the floorplan, before the grid existed, and some stood on a
strap's track or beside the via stack that joins it to the edge rail::

    violation type: Short
        srcs: net:VSS net:arith_wr_wdata[59]
        bbox = (28.3560, 0.0000) - (28.4160, 0.0840) on Layer M5

The lanes' inner banks abutted at the middle of the die, and their M4
supply bars, which run to the bank edges, stood 20 nm apart::

    violation type: Metal Spacing
        srcs: inst:u_lane0.u_bank3.u_ram inst:u_lane1.u_bank2.u_ram
        bbox = (65.4280, 15.1200) - (65.4480, 57.1200) on Layer M4

3 Fixes
=======

The floorplan now keeps every pin 0.2 um clear of each M5 strap pair, and
sizes the north pin regions by the edge length that remains. The strap
sizes are shared by the floorplan and the grid. The inner banks stand 1.08
um apart, which narrows each grant channel by 0.54 um. The next route ended
with no violation.

Extraction then read three port registers' hold at 2.2 ps at the fast
corner, under the 5 ps that the earlier stages keep. A repair on the routed
wires padded 864 ends at a margin of 8 ps and 340 at 5 ps, since it also
kept slack in hand at ends that met the margin. Limited to the ends that
missed, it added three cells and reached 5.2 ps (commit ce1836a).

Last, the rows stopped one row short of the north and south edges (commit
c9dab40). The supply rails straddle the rows' outer edges, and with rows up
to the die's edge, rails and vias stood 23 nm outside the die and the
abstract LEF's obstructions came out larger than its outline.

4 Result
========

The table compares the first route with the route of commit c9dab40.

================================  =============  =============
Figure                            First route    c9dab40
================================  =============  =============
Router violations                 189            0
Markers among cells               440            0
Setup WNS, slow, extracted        \-             +53.3 ps
Hold WNS, fast, extracted         \-             +5.6 ps
Wire length                       \-             204,240 um
================================  =============  =============

The figures of commit c9dab40 are the flow's own, on extracted wires with
the flow's constraints, which also time scan_en. Sign-off's figures are in
the sign-off record.
