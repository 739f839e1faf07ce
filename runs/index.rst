====
Runs
====

Each row below is a run of the flow that decided something. Its record,
named in the first column, gives the cause, the fix and the figures.
Timing is read at the slow corner (SS, 0.63 V, 100 C) with the derates and
uncertainty of the constraints, on ideal clocks and with wires estimated
from placement. Bank timing rests on the typical-only view of
``fakeram_256x64`` and is an estimate. A dash marks a figure that the run
did not reach.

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
==========================  ==============  ========  ===========  ========  ========  =========  ========  =====  ===========

Area is the cell and macro area of the level: after placement for the
partition, and of the synthesized netlist for the top, without the
partitions. Hold is read on ideal clocks before any hold repair. Overflow
and DRC need global and detailed routing, which no run has reached yet.

.. _reset_bounds: reset_bounds.rst
.. _equivalence_first: equivalence_first.rst
.. _ci_checks: ci_checks.rst
.. _first_placement: first_placement.rst
.. _early_signoff: early_signoff.rst
