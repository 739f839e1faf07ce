=====================================
Top from placement to routed GDS
=====================================

The top was taken from synthesis to its routed GDS with ``make
final-vxb_top gds-vxb_top flat-timing`` on six threads, with the flow of
commit 531427f and the constraints of commit a8c26eb. The partition enters
as the routed layout, GDS and one-corner timing views of its own flow at
commit c9dab40 (SS view sha256 4eb3b986d8ba, FF view e730c697bd19, GDS
bcccc8c02079). Both memories have typical views only, so every slack below
is an estimate. Timing is on extracted wires with the layout constraints
(``scan_en`` free), and in the flat runs with the sign-off modes. The
earlier runs of sections 3 and 4 were made on working copies of the same
scripts, each differing from the final flow as its row says.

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
by 64.8 ps in the final run. The partition's view leaves the top about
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
West    M2     506    1,252   40.4%
West    M4     471    939     50.2%
West    M6     321    704     45.6%
East    M2     453    1,252   36.2%
East    M4     485    939     51.7%
East    M6     298    704     42.3%
======  =====  =====  ======  =====

It left 146 tracks on 135 gcell edges in the corridor, and 70 on 70 edges
elsewhere, over the derated capacity. The center between the partitions
(101.3 x 125.0 um) is at 26.6% utilization after placement and 28.7% in
the final layout, macros and taps included (design review R9).

The first detailed route left 22 M6 spacing markers, each where a core M6
strap ended at a partition's edge beside the end of the partition's own
strap of the other net. The core grid now stops 1.08 um short of each
partition, and every later route was clean.

4 Power grid
============

Sign-off's second run read a static drop of 12.4% on VDD at the buffer
macros, against 1.5% for the top::

  fail drop/VDD: 12.364 % (at most 1.5), 86.5 mV at g_buffer[1].u_buffer.u_high_ram.u_ram

Each macro draws about 6.5 mW at sign-off's activity, and was fed by one
thin M5 strap of each net that met the core's M6 straps once or twice. The
macro grid now joins the macros' M4 bars to two M5 straps of each net and
M6 straps every 2.16 um, and the core's M7 straps repeat every 5.4 um, so
that both nets cross every macro. A check of power and drop alone then
read 1.90% on VDD, at the ends of rows that stop at the macros' halo and
were fed by an M5 strap on one side only; the core's M5 straps now repeat
every 5.4 um too. M6 keeps its 10.8 um pitch for the corridor's tracks.

5 Clock trees and timing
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
High effort in every repair                +5.8      +8.5
Denser grid of section 4, BUFx2 delay      -24.1     +5.1
Denser grid, BUFx4 delay                   +6.2      +6.3
Routed repair aiming at 15 ps (final)      +13.2     +6.3
=========================================  ========  ========

With the denser grid, the BUFx2 delay buffers overshot by up to 15 ps at
the tree, and routing moved the far partitions' pins a further 10 to 25
ps later, onto the response paths: 98 ends missed. A BUFx4, about 25 ps,
takes their place. Sign-off's extraction then read the response paths 8 ps
later than the route stage's own (record `top_signoff <top_signoff.rst>`_),
so the routed repair aims at 15 ps; the stages before it are unchanged. The final run's clock balance, from
``clock_balance.rpt``, puts the partitions' registers 4 to 24 ps after the
top's mean of 550.3 ps at SS (pins read at their late arrival), and 6 to
21 ps ahead of it (338.7 ps) at FF. On clk_ring they lie 4 to 22 ps after
the top's mean at SS and 5 to 18 ps ahead at FF.

6 Final figures
===============

The table gives the final run's figures.

==============================  =============================================
Figure                          Value
==============================  =============================================
Setup, top alone                +13.2 ps SS, +194.4 ps FF
Hold, top alone                 +31.4 ps SS, +6.3 ps FF
Flat, func                      +11.0 / +33.2 ps SS, +184.2 / +6.4 ps FF
Flat, shift                     +741.9 / +33.2 ps SS, +881.9 / +6.4 ps FF
Router violations               0
Limits (slew, capacitance)      none broken
Cells, less fill and taps       49,986 (6,910 um2 with the 20 macros aside)
Hold buffers                    5,355
Scan chains of the top          4 x 1,863 flops on clk_core, 125 on clk_ring
==============================  =============================================

Flat figures are setup / hold. The flat script reads each level's final
netlist, and each partition copy's SPEF under its instance path; it was
seen to stop on a missing SPEF, and on the 16 scan output nets whose
bracketed names the SPEF writer leaves unescaped, which it now escapes.
Stage times were 16 s placement, 71 s clock tree, 49 s global route, 57 s
detailed route and 5 s final, with 40 s for the GDS and about 40 s a mode
for flat timing.

7 Open and unchecked
====================

- Sign-off's own figures for this layout are in the record `top_signoff
  <top_signoff.rst>`_.
- The partition's views are of commit c9dab40; a newer partition layout
  needs the top run again.
- The partitions' registers lie up to 24 ps off the top's mean, in opposite
  directions at SS and FF, since one buffer delay scales differently from
  the tree's, and routing moves the pins' arrival by 10 to 25 ps after the
  buffers are chosen.
- Setup at SS is met by 13.2 ps on the response arbitration paths, little
  more than the spread between reruns of small changes (section 5).
- The flow's own constraint check sees the timer's warnings at the
  floorplan only, where the check is the first timing step.
