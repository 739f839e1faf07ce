.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their coverage
.. ============================================================================

============================
Spadebill-VXB Design Review
============================

1 Findings
==========

The plan was reviewed before design work against the requirements alone. Each
finding below comes with a case that fails under the plan as it stood, the
fix now in the plan, and the test or run that must cover it. The last
column names the test or run that covers the finding so far, and reads open
where none exists yet or where a part of the required coverage is still
missing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 18 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Coverage required
     - Covered by
   * - R1
     - Two-entry crossbar stages against credit loops of 4 and 5 cycles. An
       identity gather at SEW 64 launches at edges 1, 2, 5, 6, 9 and so on,
       0.5 requests per cycle and lane, and responses cap at 0.4 per cycle and
       owner, 3.2 for the block. The 256-element gather needs 64 to 80
       cycles instead of 32, and 4.0 under random indices is out of reach.
     - High
     - Arbitration on arrival in both crossbars. Every credited receiver
       buffer at least as deep as its round trip plus the margin that the
       cycle model shows, with every hop and credit latency in the model.
     - Cycle model at 8 entries. Testbench identity gather at SEW 64 with its
       cycle count printed. Rate of the workload run.
     - Cycle model (*Gather Models*, section 1.4) and *Run Record: Gather
       Cycle Model*. Testbench runs open.
   * - R2
     - Eight open words in the destination lane cap SEW 64 at 8 elements in
       flight per lane, 8/13 per cycle, and leave 3 cycles for all queueing
       at 4.0.
     - High
     - Assembly in the response buffer, one entry per destination word,
       written under the macros' write mask. No open-word limit remains.
     - Workload runs at SEW 32 and 64. Cycle model.
     - Cycle model (*Gather Models*, section 1.4). Workload runs open.
   * - R3
     - The 16-cycle bound at SEW 8. One index word read at edge 0 fed
       requests at edges 1 to 8, and the word was written only when
       complete, at edge 20 or 21. SEW 16 gave 17.
     - High
     - The index word is read again for each element, and each arriving
       element's word is written to vd at once. The stage table ends at
       edge 12.
     - Testbench latency runs at SEW 8, 16, 32 and 64 and both index widths,
       printing the largest latency.
     - Cycle model, 12 cycles (*Gather Models*, section 1.4). Testbench
       runs open.
   * - R4
     - Overlapping gathers. A = vrgather v8, v1, v2, then
       B = vrgather v2, v3, v4. Lane 3 starts B and writes word 0 of v2 while
       lane 6 still has an A request for that word, so A reads B's result.
     - High
     - The sequencer holds a gather whose vd overlaps a running gather's
       registers, or whose sources overlap the running gather's vd.
     - Testbench runs of dependent back-to-back gathers in both orders,
       checked against the reference model.
     - open
   * - R5
     - Four identical partitions cannot own distinct ring addresses or lane
       numbers. A counter read in u_pair2 is answered by u_pair0, and the
       per-lane element counts at vl = 13 are wrong.
     - Medium
     - A two-bit ``pair_id`` input on the partition, tied at the top, gives
       the ring node number and the lane numbers.
     - Testbench ring access to every node. Gather at vl = 13.
     - open
   * - R6
     - vl below 8 never completes. With vl = 3, lanes 3 to 7 have no last
       word and the completion hangs. vl = 0 writes nothing and never
       completes.
     - High
     - Each lane computes its own element count and reports done at once
       when it is zero. vl = 0 completes at the sequencer.
     - Testbench runs at vl 0, 1, 3 and 7 and with a partial last word, with
       the tail words checked.
     - open
   * - R7
     - Ports accept transfers at the reset edges. An ``lsu_`` write presented
       as rst_core_n asserts is retired by the unit and cleared by the
       partition. A ring write in the first ring cycle after rst_ring_n is
       dropped by a node still in reset, with no ready on the ring.
     - Medium
     - Every ready and output valid is gated by its level's synchronized
       reset. ring_in_ready stays low until every node is out of reset.
     - Testbench runs that assert each reset alone with valid held on every
       port, and an access in the first cycle after each reset.
     - open
   * - R8
     - The corridor at the cut beside the center. About 1,150 wires pass
       there (two partitions and the west-edge interfaces) against 728
       tracks of M4 and M6 in 20 um at full use.
     - High
     - Corridor sized at that cut, about 45 um at 70% use, and the outline
       recomputed.
     - Top global route without overflow at the corridor, recorded in the
       run records.
     - open
   * - R9
     - The center at 40 x 136 um holds 16 buffer macros and 16,000 cells at
       80%, and its 60 um opening has 2,188 tracks on M5 and M7 for about
       2,200 wires.
     - High
     - Center of about 75 x 130 um, at the partitions' utilization or
       below, with the buffer macros in facing pairs.
     - Top placement and global route, with the center's utilization and
       overflow recorded in the run records.
     - open

2 Answers that differ from the plan
===================================

The design answers six findings in its own way, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Design answer
   * - R1
     - The stage depths are parameters that the cycle model sets. With the
       credit timing of the *Spadebill-VXB Specification* (section 7), the
       request and response stages have a round trip of 5 cycles. Their
       start depth of 4 was one short of it, and the cycle model set them to
       6 and 8 entries (*Run Record: Gather Cycle Model*, section 3). The
       request queue is built with 12 entries, the top of the plan's range.
   * - R2
     - The response buffer keeps data only, with no byte valids. Each
       element write is followed by a read of its entry, and the word is
       written whole to vd. Bytes that have not arrived are replaced by the
       word's later writes, and the tail bytes are merged in the destination
       lane.
   * - R4
     - One gather runs at a time. issue_ready stays low from acceptance until
       the completion is handed over, so the case cannot arise for any pair
       of gathers, and the response buffer needs no generation bit.
   * - R7
     - Each level also reports that it is out of reset to the other
       (seq_pair_alive, seq_top_alive, ring_alive), and a receiver gives out
       its initial credits only after its own reset and the peer's report.
       The ports are gated by a third stage of the reset synchronizer, which
       opens them at the edge at which the first register behind a port can
       leave its reset value.
   * - R8, R9
     - The final port lists give about 1,000 wires at the corridor cut and
       1,860 at the center opening, below the plan's estimates. With the
       plan's 16,000 top cells the center's width is set by its opening,
       because its area at 52% would give only 64 um. The top's trial
       synthesis gave 21,924 cells, for which the area at 52% gives about
       79 um, so the area sets the width (*Spadebill-VXB Specification*,
       section 11.2).

3 Budgets recomputed
====================

Three budgets were recomputed in the review and found to close. These
figures come from the review's arithmetic, not from a run, and the first is
an estimate because the bank macro has a typical timing view only.

==========================================  =================================
Budget                                      Figure
==========================================  =================================
Bank grant loop at the slow corner          About 750 ps of 1,000 ps
Long hop of 400 um, flip-flop and arbiter   About 550 ps
Static drop of the partition                About 2 to 3 mV of about 10 mV
==========================================  =================================
