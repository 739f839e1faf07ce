====================
Bounds on the resets
====================

The constraints first bounded both asynchronous resets to 1000 ps with
``set_max_delay -ignore_clock_latency``. The first synthesis of the top
(RTL at commit 539318b) then estimated the ring clock missed by 1596 ps,
on the path from ``rst_ring_n`` to ``ring_in_ready``. The log lines are
in ``tools/logs/reset_bounds.txt``.

1 Cause
=======

The ring reset clears ``ring_in_ready`` at once through its synchronizer's
clear, as the specification asks of every ready. That path ends at an
output whose delay is 2500 ps, so a bound of 1000 ps left it -1500 ps
before any logic.

2 Fix
=====

Each reset is now bounded to one cycle of its own clock: 1000 ps for
``rst_core_n`` and 5000 ps for ``rst_ring_n``, with hold still not checked
on either. The table compares the synthesis estimates of the two runs on
the same RTL.

=================  ===========================  ============================================
Constraint         Worst miss (estimate)        Path
=================  ===========================  ============================================
Both at 1000 ps    1596 ps at the ring clock    ``rst_ring_n`` to ``ring_in_ready``
Per clock          65 ps at the core clock      ring reset synchronizer to ``ring_in_ready``
=================  ===========================  ============================================

The second figure times the black-box partition's pins by a guess of
synthesis. Timed flat with both synthesized netlists and no wires, the
ring outputs keep about 2 ns of slack.
