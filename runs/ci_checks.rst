===============================
Flow checks seen on bad inputs
===============================

The partition's stages stop on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro and an unconnected supply pin (the procs
of ``flow/common/checks.tcl``). Each check was run once on an input broken
on purpose, in a scratch copy of the repository, and each stopped its
stage with the error below. The flow was that of commit 65f81a7 for cases
1a to 4a, ebbcb90 for 4b to 4d and 5c81ea7 for 1b. None of the broken
inputs was committed.

1 Cases
=======

The table lists the broken inputs, the stage that stopped, and the first
line of its error.

====  ==========================================  ==========  ====================================================
Case  Broken input                                Stage       Error
====  ==========================================  ==========  ====================================================
1a    No output delay on the load-store outputs   floorplan   ``There are 132 output ports missing set_output_delay``
1b    No clk_ring clock, nor its port delays      floorplan   ``There are 279 unconstrained endpoints``
2     ``get_ports {ring_in_* ring_input_bogus}``  floorplan   ``get_ports ring_input_bogus matches nothing``
3     Bank 0 of lane 0 at x = 0.01 um             floorplan   ``is off the site grid``
3     Bank 0 of lane 1 over bank 1 of lane 0      floorplan   ``u_lane1.u_bank0.u_ram overlaps u_lane0.u_bank1.u_ram``
3     Bank 3 of lane 1 half past the east edge    floorplan   ``u_lane1.u_bank3.u_ram lies outside the core``
4a    Bank VDD pin disconnected                   pdn         ``u_lane0.u_bank1.u_ram/VDD is unconnected``
4b    Bank VDD pin moved to a net ``VDD_CUT``     pdn         ``u_lane0.u_bank1.u_ram/VDD is on VDD_CUT``
4c    No bank grid (M4 bars not joined to M5)     pdn         power grid check: banks cut off from VDD
====  ==========================================  ==========  ====================================================

2 What changed
==============

Case 4b passed at first, because the check then asked only that every
supply pin be on some net. The check now requires every power pin on VDD
and every ground pin on VSS (commit ebbcb90), and 4b failed after that.

Synthesis passed cases 1 and 2, as it only warns on an empty match and
does not ask for every port delay, so the floorplan stage is the first to
stop. The
early sign-off checks (``make ci-early``) judge the same constraints again.
