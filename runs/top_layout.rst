=====================================
Top from placement to routed GDS
=====================================

The top was taken from synthesis to its routed GDS with ``make
final-vxb_top gds-vxb_top flat-timing`` on six threads, with the flow of
commit a5816ff and the constraints of commit a8c26eb. The partition enters
as the routed layout, GDS and one-corner timing views of its own flow at
commit c9dab40 (SS view sha256 4eb3b986d8ba, FF view e730c697bd19, GDS
bcccc8c02079). Both memories have typical views only, so every slack below
is an estimate. Timing is on extracted wires with the layout constraints
(``scan_en`` free), and in the flat runs with the sign-off modes. The
earlier runs of sections 3 and 4 were made on working copies of the same
scripts, each differing from commit a5816ff as its row says.

1 Outline
=========

The floorplan now takes the plan's 45 um corridor. The table compares the
outline with that of the record `top_placement <top_placement.rst>`_.

=============================  =====================  ====================
Item                           Corridor from its cut  Plan's corridor
=============================  =====================  ====================
Die and core (um)              634.824 x 163.080      635.256 x 170.100
Aspect                         3.89 : 1               3.73 : 1
Corridor                       141 rows, 38.07 um     167 rows, 45.09 um
Corridor cut, share of tracks  70%                    59.1%
=============================  =====================  ====================

The cut holds 971 wires, and M4 and M6 give 36.5 tracks per um, so 45 um
puts them at 971 / (36.5 x 45.09) = 59.1% of the tracks. At 38 um the
global route at the platform's 25% derating had overflowed by 88 tracks at
the center's corners, where the wires turn down and the cut count does not
see them.

2 Constraints and checks
========================

The reset bounds end at the top's synchronizer clears and the partitions'
reset pins. The scan ports have 100 ps each way in func mode. The
floorplan's constraint check then listed only two of the timer's own
warnings, which the constraints cause by design::

  [WARNING STA-7709] u_pair0/rst_core_n is in the -to of a path delay and paths go on from it
  [WARNING STA-3793] tied pins may make gates within a model switch as one, unseen here: u_pair0/pair_id[0], ...

The check now accepts a warning only by its code and the pins that the
stage names. It was run on the floorplan with either entry left out, and
failed both times. The reset path to ``u_pair3/rst_core_n`` meets its bound
by 37.9 ps in the final run. The partition's view leaves the top about
450 ps of the cycle there, since the partition's own bound takes the rest
for its reset wiring behind the pin.

3 Global route and the center
=============================

The router stops once no gcell edge is short of real tracks, and leaves
some edges over the derated capacity, which its report lists. The stage
fails on the first and counts the second. The table gives the runs that
decided the placement, all at the 25% derating, before the clock and
repair changes of section 4.

=======================================  ===================  ============
Placement                                Over derated (trk)   WNS (ps)
=======================================  ===================  ============
Density 0.60                             206 (196 corridor)   -117.2
Density 0.45                             117 (110 corridor)   -37.1
0.45, soft blockage over the corners     421 (403 corridor)   -6.0
0.45, M4 to M7 derated by 0.15           256 (247 corridor)   -63.0
=======================================  ===================  ============

At 0.60 the corridor's lowest rows above the center came out 70 to 78%
full after repair, which is where the turning wires overflowed, so the
placement density is 0.45. The soft blockage pushed the cells up the
corridor and made it worse, and a lighter derating of the upper layers
gave no gain. The same figure moves between 108 and 555 tracks on reruns
of one setup, since the router stops as soon as the real tracks suffice.
No run overflowed the real tracks. The final run crossed the cuts beside
the center as follows (design review R8).

======  =====  =====  ======  =====
Cut     Layer  Nets   Tracks  Use
======  =====  =====  ======  =====
West    M2     531    1,252   42.4%
West    M4     497    939     52.9%
West    M6     325    704     46.2%
East    M2     454    1,252   36.3%
East    M4     471    939     50.2%
East    M6     293    704     41.6%
======  =====  =====  ======  =====

It left 108 tracks on 84 gcell edges in the corridor, and 10 on 10 edges
elsewhere, over the derated capacity. The center between the partitions
(101.3 x 125.0 um) is at 26.5% utilization after placement and 28.6% in
the final layout, macros and taps included (design review R9).

The first detailed route left 22 M6 spacing markers, each where a core M6
strap ended at a partition's edge beside the end of the partition's own
strap of the other net. The core grid now stops 1.08 um short of each
partition, and every later route was clean.

4 Clock trees and timing
========================

The tree builder balances each partition's clock pin against the latest
register behind it (the view's largest clock tree path, 240 ps at SS),
which left the partitions' registers 16 to 37 ps ahead of the top's mean at
SS and 23 to 42 ps at FF. The top alone met, but flat timing, which counts
port budgets from the mean of all registers, failed::

  func  slow  setup worst    -19.1 ps,     11 failing ends
  func  fast  hold  worst    -17.9 ps,    515 failing ends

Each clk_core pin now gets one delay buffer. Hold repair then padded the
partitions' ``arith_`` outputs with delay cells, which take about three times
their fast-corner delay at SS, and cost 170 ps of setup there. The top pads
hold with buffers alone. The last misses ran from the far partitions'
response outputs, through arbitration on arrival, into other owners'
stages, and closed with repair at high effort. The table gives the worst
slack of the top alone after detailed routing.

=========================================  ========  ========
Run (top alone, extracted)                 Setup SS  Hold FF
=========================================  ========  ========
Partitions on their latest register        +6.4      +8.5
One delay buffer, delay cells for hold     -37.5     +9.2
Buffers alone for hold                     -22.3     +9.4
Routed repair for any gain                 -12.9     +9.4
High effort in global route repair         -5.2      +9.3
High effort in every repair (final)        +5.8      +8.5
=========================================  ========  ========

The final run's clock balance, from ``clock_balance.rpt``, puts the
partitions' registers 6 to 16 ps after the top's mean of 553.9 ps at SS,
and 11 to 21 ps ahead of it (336.4 ps) at FF. On clk_ring they lie 10 to
12 ps after the top's mean at SS and 14 to 16 ps ahead at FF.

5 Final figures
===============

The table gives the final run's figures.

==============================  =============================================
Figure                          Value
==============================  =============================================
Setup, top alone                +5.8 ps SS, +212.7 ps FF
Hold, top alone                 +32.3 ps SS, +8.5 ps FF
Flat, func                      +5.8 / +34.8 ps SS, +211.7 / +8.5 ps FF
Flat, shift                     +760.9 / +34.8 ps SS, +887.8 / +8.5 ps FF
Router violations               0
Limits (slew, capacitance)      none broken
Cells, less fill and taps       51,358 (7,014 um2 with the 20 macros aside)
Hold buffers                    7,042
Scan chains of the top          4 x 1,863 flops on clk_core, 125 on clk_ring
==============================  =============================================

Flat figures are setup / hold. The flat script reads each level's final
netlist, and each partition copy's SPEF under its instance path; it was
seen to stop on a missing SPEF, and on the 16 scan output nets whose
bracketed names the SPEF writer leaves unescaped, which it now escapes.
Stage times were 15 s placement, 91 s clock tree, 67 s global route, 49 s
detailed route and 8 s final, with 40 s for the GDS and about 40 s a mode
for flat timing.

6 Open and unchecked
====================

- Static IR drop, DRC and LVS of the GDS and the rest of sign-off are left
  to the sign-off run.
- The partition's views are of commit c9dab40; a newer partition layout
  needs the top run again.
- The partitions' registers lie up to 21 ps off the top's mean, in opposite
  directions at SS and FF, since one buffer delay scales differently from
  the tree's.
- Setup at SS is met by 5.8 ps on the response arbitration paths, about the
  spread between reruns.
