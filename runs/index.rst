====
Runs
====

Each row below is a run of the flow that decided something. Its record,
named in the first column, gives the cause, the fix and the figures.
Timing is read with the derates and uncertainty of the constraints. WNS
is read at the slow corner (SS, 0.63 V, 100 C), on ideal clocks and wires
estimated from placement up to placement, on the built tree after it, and
on extracted wires once routed. Hold is the worse of the slow and the fast
corner (FF) from the clock tree on. Bank timing rests on the typical-only
view of ``fakeram_256x64`` and is an estimate. A dash marks a figure that
the run did not reach.

1 Table
=======

The table lists the runs in the order in which they were made.

==========================  ==============  ========  ===========  ========  ========  =========  ========  =====  ===========
Record                      Level           Commit    Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
==========================  ==============  ========  ===========  ========  ========  =========  ========  =====  ===========
`reset_bounds`_             vxb_top         539318b   synthesis    \-        \-        \-         \-        \-     3,946
`equivalence_first`_        vxb_lane_pair   dfa7da6   placement    \-        \-        \-         \-        \-     \-
`ci_checks`_                vxb_lane_pair   65f81a7   floorplan    \-        \-        \-         \-        \-     \-
`first_placement`_          vxb_lane_pair   5c81ea7   placement    +56.4     0.0       -9.1       \-        \-     8,351
`first_placement`_          vxb_top         5c81ea7   synthesis    \-        \-        \-         \-        \-     5,026
`early_signoff`_            both            5c81ea7   placement    \-        \-        \-         \-        \-     \-
`pair_clock_tree`_          vxb_lane_pair   4ad236c   clock tree   -167.3    -11,429   -26.7      \-        \-     8,723
`pair_clock_tree`_          vxb_lane_pair   4ad236c   clock tree   +24.1     0.0       +6.8       \-        \-     8,539
`pair_first_route`_         vxb_lane_pair   4ad236c   routing      \-        \-        \-         0         629    \-
`pair_first_route`_         vxb_lane_pair   c9dab40   routing      +53.3     0.0       +5.6       0         0      8,655
`pair_signoff`_             vxb_lane_pair   c9dab40   sign-off     +61.7     0.0       +5.3       0         0      8,592
`pair_scan_flush`_          vxb_lane_pair   c9dab40   scan shift   \-        \-        \-         \-        \-     \-
`model_rate`_               gather path     0ce6614   cycle model  \-        \-        \-         \-        \-     \-
`model_murphi`_             link protocol   0b9dcfc   Murphi       \-        \-        \-         \-        \-     \-
`top_placement`_            vxb_top         1046383   global rte   -286.2    -3,212    +47.5      0         \-     7,646
`bench_rtl`_                both            1548ad5   RTL bench    \-        \-        \-         \-        \-     \-
`model_rate_built`_         gather path     8b34caf   cycle model  \-        \-        \-         \-        \-     \-
`top_layout`_               vxb_top         a5816ff   global rte   -117.2    -15,179   +5.9       0         \-     \-
`top_layout`_               vxb_top         a5816ff   routing      \-        \-        \-         0         22     \-
`top_layout`_               vxb_top         a5816ff   routing      +5.8      0.0       +8.5       0         0      72,114
`pair_gatesim_power`_       vxb_lane_pair   ecac2e8   sign-off     \-        \-        \-         \-        \-     \-
`xcheck`_                   both            e852755   four-state   \-        \-        \-         \-        \-     \-
`top_scan_flush`_           vxb_top         fcf70a3   scan shift   \-        \-        \-         \-        \-     \-
`top_signoff`_              vxb_top         a5816ff   sign-off     \-        \-        \-         \-        0      \-
`pair_signoff_pass`_        vxb_lane_pair   c9dab40   sign-off     +61.7     0.0       +5.3       0         0      8,592
`top_layout`_               vxb_top         531427f   routing      +13.2     0.0       +6.3       0         0      72,011
`top_signoff`_              vxb_top         82276f3   sign-off     +2.2      0.0       +7.2       \-        0      71,981
`top_signoff`_              vxb_top         da368e9   sign-off     -1.8      -4.0      +6.4       \-        0      71,876
`top_signoff`_              vxb_top         afaf4ac   sign-off     +8.7      0.0       +6.4       \-        0      71,877
`top_scan_enable`_          vxb_top         6d1f875   routing      -181.5    \-        \-         1,825     167    \-
`top_scan_enable`_          vxb_top         cb9ceb6   routing      +21.8     0.0       +7.4       793       0      72,276
`top_signoff`_              vxb_lane_pair   3cd33a0   sign-off     +74.5     0.0       +7.3       \-        0      8,621
`top_signoff`_              vxb_top         3cd33a0   sign-off     +20.1     0.0       +5.4       \-        0      72,142
`top_signoff`_              vxb_lane_pair   fc2ec48   sign-off     +74.5     0.0       +7.3       \-        0      8,621
`top_signoff`_              vxb_top         fc2ec48   sign-off     +20.1     0.0       +5.4       \-        0      72,142
`model_registers`_          gather path     ede55fd   cycle model  \-        \-        \-         \-        \-     \-
`model_reshuffle`_          link protocol   c576ac4   Murphi       \-        \-        \-         \-        \-     \-
`model_stream`_             gather path     0c3cd13   cycle model  \-        \-        \-         \-        \-     \-
`port_budgets`_             vxb_lane_pair   1045f34   sign-off     +7.0      0.0       +2.4       \-        \-     \-
`hold`_                     vxb_top         7293f05   routing      +17.4     0.0       +5.1       0         0      71,718
`port_budgets`_             vxb_lane_pair   f80f700   sign-off     +8.2      0.0       +5.1       \-        \-     \-
`port_budgets`_             vxb_top         f80f700   sign-off     -6.6      -6.6      +7.5       \-        \-     \-
`eco_layout`_               vxb_lane_pair   79b2e86   ECO route    +60.1     0.0       +6.8       \-        0      8,739
`eco_layout`_               vxb_lane_pair   52dc034   ECO route    -229.3    \-        +5.2       \-        \-     9,250
`model_overlap`_            link protocol   9fb462a   Murphi       \-        \-        \-         \-        \-     \-
`signoff_overlap`_          vxb_lane_pair   7721d65   sign-off     +8.2      0.0       +5.1       \-        0      9,142
`signoff_overlap`_          vxb_top         7721d65   sign-off     +12.9     0.0       +3.4       \-        0      71,750
`signoff_overlap`_          vxb_lane_pair   f6375ab   sign-off     +8.2      0.0       +5.1       \-        0      9,142
`signoff_overlap`_          vxb_top         f6375ab   sign-off     +12.9     0.0       +3.4       \-        0      71,750
`release`_                  both            f6375ab   release      +8.2      0.0       +3.4       \-        0      \-
`eco_layout`_               vxb_lane_pair   bb5ce49   ECO route    -166.6    -9,704    +6.2       \-        0      9,251
`eco_layout`_               vxb_lane_pair   bb5ce49   sign-off     -135.9    \-        \-         \-        0      \-
`eco_layout`_               vxb_lane_pair   2bf3634   ECO route    +6.4      0.0       +3.4       \-        0      9,253
`eco_layout`_               vxb_lane_pair   4d85a8d   sign-off     +13.8     \-        +2.0       \-        0      \-
`eco_signoff`_              vxb_lane_pair   3cd726b   sign-off     +13.8     0.0       +2.0       \-        0      9,189
`eco_signoff`_              vxb_top         3cd726b   sign-off     +12.9     0.0       +3.4       \-        0      71,750
`release`_                  both            3cd726b   release      +8.2      0.0       +2.0       \-        0      \-
`release_1_0`_              vxb_lane_pair   000830c   sign-off     +13.8     0.0       +2.0       \-        0      9,189
`release_1_0`_              vxb_top         000830c   sign-off     +12.9     0.0       +3.4       \-        0      71,750
`release_1_0`_              all four        000830c   release      +8.2      0.0       +2.0       \-        0      \-
`fast_trial`_               vxb_lane_pair   c367d54   sign-off     -82.8     -30,477   +5.1       \-        \-     \-
`fast_trial`_               vxb_top         c367d54   sign-off     -78.1     -44,409   +3.4       \-        \-     \-
`fast_trial`_               both            c367d54   flat timing  -90.8     -58,167   +5.4       \-        \-     \-
`fast_closure`_             vxb_lane_pair   ae655ea   sign-off     +4.4      0.0       +5.8       \-        \-     9,239
`fast_closure`_             vxb_top         ae655ea   sign-off     +9.8      0.0       +4.0       \-        \-     71,958
`fast_closure`_             both            ae655ea   flat timing  +12.5     0.0       +5.1       \-        \-     \-
`eco_fast_base`_            vxb_lane_pair   b215ed5   sign-off     +82.8     0.0       +0.8       \-        \-     \-
`signoff_grades`_           vxb_lane_pair   b215ed5   sign-off     +95.4     0.0       +5.8       \-        0      9,175
`signoff_grades`_           vxb_lane_pair   b215ed5   sign-off     +4.4      0.0       +5.8       \-        0      9,175
`signoff_grades`_           vxb_top         b215ed5   sign-off     +9.8      0.0       +4.0       \-        0      \-
`eco_start_cycle`_          vxb_lane_pair   a976450   sign-off     +95.4     0.0       +5.8       \-        0      9,175
`eco_start_cycle`_          vxb_top         a976450   sign-off     +100.8    0.0       +4.0       \-        0      71,825
`eco_start_cycle`_          vxb_lane_pair   a976450   sign-off     +68.4     0.0       +0.8       \-        0      9,220
`eco_start_cycle`_          vxb_top         a976450   sign-off     +100.8    0.0       +4.0       \-        0      71,825
`eco_fast_closure`_         vxb_lane_pair   4310b83   sign-off     +95.4     0.0       +5.8       \-        0      9,175
`eco_fast_closure`_         vxb_top         4310b83   sign-off     +100.8    0.0       +4.0       \-        0      71,825
`eco_fast_closure`_         vxb_lane_pair   4310b83   sign-off     +102.2    0.0       +0.5       \-        0      9,217
`eco_fast_closure`_         vxb_top         4310b83   sign-off     +100.8    0.0       +4.0       \-        0      71,825
`eco_fast_closure`_         vxb_lane_pair   4310b83   sign-off     +11.2     0.0       +0.5       \-        0      9,217
`eco_fast_closure`_         vxb_top         4310b83   sign-off     +9.8      0.0       +4.0       \-        0      71,825
`eco_fast_closure`_         both            4310b83   flat timing  +12.2     0.0       +5.1       \-        \-     \-
==========================  ==============  ========  ===========  ========  ========  =========  ========  =====  ===========

Area is the cell and macro area of the level: after the stage named for
the partition, and of the synthesized netlist for the top, without the
partitions. The sign-off row leaves out taps and fillers, the others count
taps. Up to placement, hold is read on ideal clocks before any hold repair.
The partition's clock tree rows are the first and third runs of their
record, on a scratch build of the files that commit 4ad236c then took.
The sign-off rows of ``eco_signoff`` and ``release_1_0`` give the ECO
revision's levels; the base levels of those runs gave the figures of the
last ``signoff_overlap`` rows again. A release row gives the worst slacks
of the configurations it names. The ``fast_trial`` rows time the layouts of
release 1.0 with clk_core at the 1.1 GHz grade's 909 ps, and their TNS
sums setup and output setup over the failing ends. The ``fast_closure``
rows give the layouts closed for that grade, timed at 909 ps. The
``eco_start_cycle`` rows give one clean build at 1.0 GHz: the base levels
first, then the ECO revision's levels with the mended patch. The
``eco_fast_closure`` rows give one clean build with the ECO's bank pins
mended at their last gates: the base levels and the ECO revision's
levels at 1.0 GHz, then the ECO partition and top in the 1.1 GHz
configurations and both ECO levels flat, timed at 909 ps. The
``eco_fast_base`` row gives the ECO partition on the base laid out for
909 ps, timed at 1.0 GHz, in a sign-off run of the frozen and slack checks
alone.
Overflow counts gcell edges over capacity with no free track after global
routing. DRC counts the router's markers after detailed routing, those
among cells included, and sign-off's DRC deck at the sign-off row.

.. _reset_bounds: reset_bounds.rst
.. _equivalence_first: equivalence_first.rst
.. _ci_checks: ci_checks.rst
.. _first_placement: first_placement.rst
.. _early_signoff: early_signoff.rst
.. _pair_clock_tree: pair_clock_tree.rst
.. _pair_first_route: pair_first_route.rst
.. _pair_signoff: pair_signoff.rst
.. _pair_scan_flush: pair_scan_flush.rst
.. _model_rate: model_rate.rst
.. _model_murphi: model_murphi.rst
.. _top_placement: top_placement.rst
.. _bench_rtl: bench_rtl.rst
.. _model_rate_built: model_rate_built.rst
.. _top_layout: top_layout.rst
.. _pair_gatesim_power: pair_gatesim_power.rst
.. _xcheck: xcheck.rst
.. _top_scan_flush: top_scan_flush.rst
.. _top_signoff: top_signoff.rst
.. _top_scan_enable: top_scan_enable.rst
.. _pair_signoff_pass: pair_signoff_pass.rst
.. _model_registers: model_registers.rst
.. _model_reshuffle: model_reshuffle.rst
.. _model_stream: model_stream.rst
.. _port_budgets: port_budgets.rst
.. _hold: hold.rst
.. _eco_layout: eco_layout.rst
.. _model_overlap: model_overlap.rst
.. _signoff_overlap: signoff_overlap.rst
.. _release: release.rst
.. _eco_signoff: eco_signoff.rst
.. _release_1_0: release_1_0.rst
.. _fast_trial: fast_trial.rst
.. _fast_closure: fast_closure.rst
.. _signoff_grades: signoff_grades.rst
.. _eco_start_cycle: eco_start_cycle.rst
.. _eco_fast_base: eco_fast_base.rst
.. _eco_fast_closure: eco_fast_closure.rst
