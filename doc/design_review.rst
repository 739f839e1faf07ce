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
fix now in the plan, and the test or run that covers it. Testbench runs are
named as in the *Spadebill-VXB Specification* (section 15), whose section
15.2 gives the run that made their figures. Where part of the coverage is
missing, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - No.
     - Failing case
     - Severity
     - Fix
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
     - Testbench runs identity64 (50 cycles) and workload (4.41 elements per
       cycle). Cycle model at 8 queue entries (*Gather Models*, section 1.4).
   * - R2
     - Eight open words in the destination lane cap SEW 64 at 8 elements in
       flight per lane, 8/13 per cycle, and leave 3 cycles for all queueing
       at 4.0.
     - High
     - Assembly in the response buffer, one entry per destination word,
       written under the macros' write mask. No open-word limit remains.
     - Testbench run workload at SEW 8. Cycle model at SEW 32 and 64
       (*Gather Models*, section 1.4). No testbench run measures the rate at
       SEW 32 or 64.
   * - R3
     - The 16-cycle bound at SEW 8. One index word read at edge 0 fed
       requests at edges 1 to 8, and the word was written only when
       complete, at edge 20 or 21. SEW 16 gave 17.
     - High
     - The index word is read again for each element, and each arriving
       element's word is written to vd at once. The stage table ends at
       edge 12.
     - Testbench run latency, 12 cycles at every SEW and both index widths.
   * - R4
     - Overlapping gathers. A = vrgather v8, v1, v2, then
       B = vrgather v2, v3, v4. Lane 3 starts B and writes word 0 of v2 while
       lane 6 still has an A request for that word, so A reads B's result.
     - High
     - The sequencer holds a gather whose vd overlaps a running gather's
       registers, or whose sources overlap the running gather's vd.
     - Testbench run dependent, in both orders, against the reference model.
   * - R5
     - Four identical partitions cannot own distinct ring addresses or lane
       numbers. A counter read in u_pair2 is answered by u_pair0, and the
       per-lane element counts at vl = 13 are wrong.
     - Medium
     - A two-bit ``pair_id`` input on the partition, tied at the top, gives
       the ring node number and the lane numbers.
     - Testbench runs ring (every node) and gather (vl = 13).
   * - R6
     - vl below 8 never completes. With vl = 3, lanes 3 to 7 have no last
       word and the completion hangs. vl = 0 writes nothing and never
       completes.
     - High
     - Each lane computes its own element count and reports done at once
       when it is zero. vl = 0 completes at the sequencer.
     - Testbench runs gather and reserved, at vl 0, 1, 3 and 7 and with
       partial last words, tails checked.
   * - R7
     - Ports accept transfers at the reset edges. An ``lsu_`` write presented
       as rst_core_n asserts is retired by the unit and cleared by the
       partition. A ring write in the first ring cycle after rst_ring_n is
       dropped by a node still in reset, with no ready on the ring.
     - Medium
     - Every ready and output valid is gated by its level's synchronized
       reset. ring_in_ready stays low until every node is out of reset.
     - Testbench runs core_reset and ring_reset.
   * - R8
     - The corridor at the cut beside the center. About 1,150 wires pass
       there (two partitions and the west-edge interfaces) against 728
       tracks of M4 and M6 in 20 um at full use.
     - High
     - Corridor sized at that cut, about 45 um at 70% use, and the outline
       recomputed.
     - Top's final layout, corridor of 45.09 um (*Top from placement to
       routed GDS*, sections 1 and 3). The global route used 52.9% of M4,
       46.2% of M6 and 42.4% of M2 at the west cut, and 50.2%, 41.6% and
       36.3% at the east cut, with no overflow of the real tracks. At 25%
       derating 108 tracks on 84 gcell edges of the corridor stay over
       capacity, a figure that moved up to 555 on reruns of one setup. The
       detailed route has no violations.
   * - R9
     - The center at 40 x 136 um holds 16 buffer macros and 16,000 cells at
       80%, and its 60 um opening has 2,188 tracks on M5 and M7 for about
       2,200 wires.
     - High
     - Center of about 75 x 130 um, at the partitions' utilization or
       below, with the buffer macros in facing pairs.
     - Top's final layout, center 101.3 x 125.0 um at 26.5% utilization
       after placement and 28.6% in the final layout, macros and taps
       included, with no overflow of the real tracks (*Top from placement
       to routed GDS*, section 3).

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
       leave its reset value. A level does not clear its link state when
       its peer alone is reset, because both levels share rst_core_n
       (*Spadebill-VXB Specification*, section 14.3).
   * - R8, R9
     - The final port lists give about 1,000 wires at the corridor cut and
       1,860 at the center opening, below the plan's estimates. The
       floorplan counts 971 nets at the cut. A corridor of 38.07 um, sized
       for them at 70% use, overflowed the derated capacity at the center's
       corners, so the corridor is built at the plan's 45 um (45.09 um, 59.1%
       of the M4 and M6 tracks at the cut). The area of the top's cells and
       buffer macros at 52% sets the center's width, not the opening, and
       the center between the partitions is 101.3 um wide
       (*Spadebill-VXB Specification*, section 11.3). The buffer macros hang
       in two columns of four lanes, by destination side, which gave a
       better worst slack than three columns in two of three placement draws
       (*Top floorplan, placement and global route*, section 5).

3 Second review of the plan
===========================

A second review of the plan worked four more cases. Three of them held for
the plan as the architecture wrote it, and are listed below with the design's
answer and the run that covers each. The fourth, a rate of about 3.56
elements per cycle at SEW 8 when vd = vs1 + 1 (mod 4), did not hold: the
cycle model gives at least 4.327 whole and 4.655 steady over every phase of
vd, vs1 and vs2 (*Run Record: Register Phases in the Cycle Model*), and the
testbench's phase_rate run gives 4.43.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The register layout depends on SEW. v2 written at SEW 32 (element 0
       = 0x33221100, element 1 = 0x77665544) holds RVV byte 1 = 0x11 in
       lane 0, but a gather at SEW 8 reading index 1 finds 0x44 in lane 1.
       A tail kept with vta = 0 is misplaced in the same way, and a
       reference model built from the same element formula agrees with the
       wrong result.
     - High
     - Each register's layout width is part of its state, kept by the
       vector core's dispatcher. A reshuffle command converts a register
       in place through the crossbars before any access at another width,
       vd included (*Spadebill-VXB Interface*, sections 4.1 and 4.6).
     - Testbench run layout+reshuffle: the example above returns 0x11, and
       every (t, s) pair is read back in full. The reference model holds a
       layout width per register and numbers bytes as RVV does.
   * - R11
     - Initial credits lost when a receiver leaves reset after its sender.
       With the top released before u_pair3, the top's initial credits for
       lanes 6 and 7 arrive while their counters are held at zero, and the
       first gather hangs.
     - High
     - Already answered by the design (R7 of section 2): a receiver sends its
       initial credits only after the peer's alive signal, and issue_ready
       needs every partition's command ready.
     - Late-release bench (``make reset-skew``, in CI): u_pair3 or the top
       released 2 or 5 edges late, both orders, in both simulators, with
       the same gather cycle counts as an aligned release.
   * - R12
     - With vta = 1, tail bytes of the last partial word take stale data
       from an earlier gather, because the buffer entry is written whole.
       RVV allows an agnostic tail only to keep its value or become all
       ones.
     - Medium
     - Already answered by the design: the destination lane fills the tail
       bytes of the last partial word with all ones when vta = 1
       (*Spadebill-VXB Interface*, section 4.2).
     - Testbench run gather+stale_tail: after a gather that leaves 0x5A in
       the entry, vl = 1 gives ff..ffd0 with vta = 1 and the old bytes with
       vta = 0, at SEW 8, 16 and 32.

4 Review of the reshuffle
=========================

The layout width and the reshuffle change the architecture, so they were
reviewed in the same way before the layouts were rebuilt. The review found
the chunk addresses, the in-place order, the credits, the counters and the
resets to hold, and the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - vrgatherei16.vv at SEW 32 with vs2 = vs1 reads one register at
       width 32 as data and at width 16 as indices. No layout width serves
       both, and the gather completed without error.
     - High
     - Reserved, as RVV 1.0 reserves a register read at two widths by one
       instruction: at SEW 8, 32 and 64 with vs2 in the index group
       (*Spadebill-VXB Interface*, section 4.3).
     - Testbench run reserved.
   * - R14
     - The reshuffle had no testbench run, three mutants survived in its
       logic, and its new issue ports were left unconnected in the bench.
     - High
     - Testbench runs for the reshuffle, written from the interface.
     - Testbench run layout+reshuffle and the random runs, which issue
       reshuffles as the dispatcher would. Mutant survivors are listed in
       the *Spadebill-VXB Specification*, section 15.3.
   * - R15
     - The reshuffle changed the crossbar's credit rules (buffer writes
       without word credits, then a drain) without a protocol model.
     - Medium
     - The link protocol models take the reshuffle (*Gather Models*).
     - ``make model``: both models check gathers and reshuffles with no
       counterexample, and all ten new mutants are rejected (*Run Record: Reshuffle in the Link Protocol Models*).
   * - R16
     - The flow sized both outlines from cell area, so the added cells
       widened the die from 635.256 to 638.280 um after the freeze.
     - Medium
     - The floorplans keep the frozen outline, and the utilization moves.
     - Partition 52.1% and center 52.6% at the floorplan of the rebuilt
       layouts.
   * - R17
     - The rules left open what vd holds after a core reset cuts a
       reshuffle, whether access to vd is allowed while one runs, and the
       layout width of a mask.
     - Low
     - Stated in the interface (sections 4.1, 6.2 and 7).
     - Testbench run layout+reshuffle cuts three reshuffles with a core
       reset.
   * - R18
     - The rule asked for a reshuffle of vd even at vl = VLMAX, where the
       gather writes every word of vd.
     - Low
     - vd needs no reshuffle when vl = VLMAX.
     - Interface section 4.1.
   * - R19
     - The stage table gives 256/U + 48 cycles for a reshuffle, three fewer
       than the specification's count of 256/U + 51.
     - Low
     - The specification accounts for two of the three cycles and states
       that the third was measured and not traced.
     - Testbench run layout+reshuffle holds every pair to the measured
       count.

5 Budgets recomputed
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
