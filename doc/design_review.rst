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
     - The block holds up to two commands, and independent gathers overlap
       (*Spadebill-VXB Specification*, section 6.5). Every request, response
       and word carries the generation bit of its command, and a lane reads
       no index of word k of vd until its elements of word k of the older
       command are written, so no element finds its response buffer entry in
       use by the other command. Any other pair of commands runs one after
       the other.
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

6 Review of overlapped gathers
==============================

Overlapped gathers change the architecture, so they were reviewed against
the requirements, the *Spadebill-VXB Specification* and the
*Spadebill-VXB Interface* of commit e39ff2d. The review read neither the RTL
nor the testbench nor the models, and it ran nothing, so every cycle count
below is derived from the documents. A is the older and B the newer command,
registers are given as (vd, vs2, vs1), and a section without a title is one
of the specification. Rows R20 to R33 are faults, where the specification is
wrong or silent, and rows R34 to R48 are cases that it handles, with the rule
that answers each. At that commit no recorded run had two commands in flight.
The answers to R20 to R33 changed no RTL, and the simulations named for R20,
R22, R23, R27 and R28 are those of tests kept outside the repository
(*Spadebill-VXB Specification*, section 6.5). The testbench runs named for
R25, R26 and R34 to R48 passed in the bench check of commit 08abcef, and the
partition testbench's steps with the testbench of commit cee51a5 (section
15.2).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - No.
     - Case
     - Result
     - Finding and fix, or the rule that holds
     - Covered by
   * - R20
     - A waiting index read blocks the bank that its own wait needs. A
       (v8, v2, v1) and B (v9, v3, v6), both at SEW 64 with vl = 1 and
       index 0, are accepted at N and N+3. In lane 0, A's element reads its
       index at N+3 and its request for word 0 of v2 (bank 2) enters lane
       0's own queue at N+7. B's start cycle begins at N+5, and its first
       index read (word 0 of v6, also bank 2) waits on the count of word 0.
     - High
     - The specification does not say whether a read held by the word count
       asks for its bank. If it does, as the rank 5 access that the queue's
       bank-free rule sees, bank 2 is never free for A's request, the count
       never returns to 0 and both commands hang. Section 6.5 must state
       that a waiting read asks for no bank and is not higher-ranked traffic
       for the conflict count (*Spadebill-VXB Interface*, section 5.3).
     - The RTL already asks for no bank while the read waits, in the start
       cycle and after it, and the queue's bank-free rule and conflict count
       see only the registered request. Stated in sections 6.5 and 8 and in
       the interface (section 5.3). The pair ran to completion in both
       simulators, and the waiting read let the queue take bank 2.
   * - R21
     - The generation bit at the corridor cut. Four payloads grow by one bit
       per lane (``xbar_req_out``, ``xbar_req_in``, ``xbar_rsp_out`` and
       ``xbar_word_in``), which adds 8 pins to each partition, not the 6 of
       section 6.5. The west cut carried 977 wires at 59.4% of its tracks
       (section 16), and u_pair0 and u_pair1 bring it to 993, which is
       993 / (36.5 x 45.09) = 60.3%.
     - High
     - The floorplan stage stops above 60% (section 11.3), so by the
       specification's own rule the top cannot be rebuilt at the frozen
       outline. Six wires per partition would still give 989 and 60.1%. A
       corridor of 168 rows (45.36 um) gives 59.98% but changes the frozen
       outline by 0.27 um, and a higher stop needs a written reason from the
       routed congestion. Sections 6.5, 11.2 and 11.4 need 8 pins, 449 wires
       per partition and 408 ``xbar_`` pins.
     - The floorplan stage now stops above 61% (section 11.3). Counted by the
       stage's rule on the top's synthesized netlist of commit 565d0aa, the cut
       carries 993 wires, 60.4% of the corridor's M4 and M6 tracks at the
       stage's 36.46 tracks per um. The top's global route of that commit left
       no gcell edge over its tracks, which is the written reason for the
       higher stop (sections 6.5 and 11.3). Sections 6.5, 11.2 and 11.4 give 8
       pins, 449 wires and 408 ``xbar_`` pins per partition.
   * - R22
     - The first read of B after a wait. With A and B as in R20 but B's
       indices in v5 (bank 1), B's start cycle runs from N+5 to N+6, A's
       element is written at N+15, and B's first read can be made at N+15 at
       the earliest.
     - Medium
     - Section 6.5 says the first read is made in the start cycle, decoded
       from the command slot, and that the queue is held off only then. It
       does not say where a delayed first read comes from. Decoded from the
       slot outside a start cycle, it is not seen by the queue's bank-free
       rule, and the queue can grant the same single-port bank in that
       cycle. The specification must say that a waiting first read is taken
       from the registered request, or that the start cycle moves to the
       cycle of the first read. The conflict count depends on the same rule.
     - The RTL loads a first read that misses its start cycle into the
       registered request, which the queue sees, so the queue is held off in
       the start cycle alone. Stated in sections 6.5 and 8. The pair ran in
       both simulators with a monitor of banks taken twice, which a copy of
       the RTL whose queue ignores that request fails.
   * - R23
     - A dependent command accepted after the older completion has risen.
       A (v8, v2, v1) at SEW 64 and vl = 8 is accepted at N, and its
       issue_done_valid rises at N+17 (C = S + 16 with S = 1).
       issue_done_ready is held low. B (v9, v8, v3) reads A's vd and is
       accepted at N+20, because the holding slot is free.
     - Medium
     - The interface (section 4.4) dispatches B at the edge at which A's
       issue_done_valid rises, which is N+17 and already past, and runs B as
       if accepted at N+16. A reshuffle behind A meets the same rule. It
       should dispatch at the later of that edge and the edge after
       acceptance.
     - The RTL's sequencer already dispatches at the later of the two edges.
       The interface (section 4.4) now says so. A dependent gather and a
       reshuffle accepted after the older completion rose, with
       issue_done_ready held low, gave the C of each alone (section 6.5).
   * - R24
     - A partition's free slot while its lanes still own requests of that
       generation. During A (generation 0, SEW 8, vl = 2048) lanes 0 and 1
       write their last elements early, so u_pair0 frees slot 0 and raises
       seq_cmd_ready while lane 1, as owner, still queues requests of A from
       lane 6.
     - Medium
     - In the block no third command is sent before A's handover, so no
       request meets a changed slot. The partition's port
       (*Spadebill-VXB Interface*, section 8.3) gives seq_cmd_ready as the
       only condition, and a partition-level testbench (section 14.3) may
       then send a command of generation 0 whose SEW lane 1's response
       output would use for A's requests. Section 8.3 must add that a
       command for slot g is sent only after every lane of the block has
       reported generation g.
     - Rule added to the interface (section 8.3), with its reason in section
       6.5. The partition testbench (*Spadebill-VXB Specification*, section
       15.1) keeps it.
   * - R25
     - The link protocol of two commands in flight has no model. The
       generation bit, the shared buffer entries, the word counts and the
       in-order done change the ordering rules of the crossbar links, and
       section 6.5 states that the protocol models run one command at a
       time. The RTL of the change is already committed.
     - Medium
     - The requirements ask for the link protocol to be model-checked before
       its RTL. A pipeline model with two commands, the word counts and an
       index read and a source read of one lane on one bank is the smallest
       that reaches R20. Each counterexample becomes a test.
     - ``make -j4 -C model murphi`` at commit 9fb462a ran both link protocol
       models with two gathers in flight, the generation bit, the per-word gate
       and in-order completion. Both found no error and hit every cover, the
       message model proved liveness and the pipeline model found no stuck
       state, and ``make -C model murphi-faults`` rejected the eleven overlap
       mutants at commit 58ceaec (*Run Record: Overlapped Gathers in the Link
       Protocol Models*). No counterexample was found. The mutant traces give
       tests 3 to 8 (*Gather Models*, section 2.6). Tests 6 to 8 are run in
       kind by the partition testbench's step Two in flight and by runs
       immediate and pair_reset, and tests 3 to 5 are not run as written. The
       models were committed after the RTL and follow the specified rules, not
       its registers. They keep a gather's index and source reads on different
       banks, so the bank case of R20 is not in them.
   * - R26
     - The stream target and the testbench. Section 2 sets 4.0 elements per
       cycle over a stream of independent gathers at every SEW, but the
       cycle model does not overlap gathers (section 14.1) and no run of
       section 15.1 issues such a stream. The monitors of section 15.1 still
       require issue_ready to be low while a command runs and a command that
       is not dispatched to complete one edge after acceptance.
     - Medium
     - The interface (section 4.4) raises issue_ready at N+2 and completes a
       command that is not dispatched, behind a running one, at the edge
       after the older handover, so the monitors as described fail on a
       correct design. The stream figure (gather_stream_rate) needs a run
       and a pending row until then. Section 15.1 needs the monitors of
       section 4.4 and runs with the cases of R34 to R48.
     - Testbench run stream issues eight independent gathers back to back at
       VLMAX for every SEW and both index widths, and printed
       gather_stream_rate 4.39 at commit 08abcef (section 15.2). The top's
       sign-off limits hold that figure to 4.0 or more. The monitors of section
       15.1 now follow the interface (section 4.4), and runs reuse, interlock,
       immediate, pair_reset and pair_count carry the cases of R34 to R48 as
       their rows give. The figure is taken at the built 12 queue entries, and
       no testbench run measures the stream rate at 8.
   * - R27
     - Latency with a start cycle. A is at SEW 64 with vl = 16. An
       arithmetic read on another register holds lane 1's second index read
       (bank 2) until N+7, so lane 1's start cycle of B runs from N+7 to
       N+8. Lane 0's first element (index 9, source bank 3 of lane 1, read
       at N+3) enters lane 1's queue at N+7 and would be granted in that
       cycle.
     - Low
     - The queue is held off in the start cycle, so the element is written
       at N+16, 13 cycles after its index read, although none of its own
       banks or arbiters was taken. Section 6.2 gives 12, and the interface
       (section 4.4) says every element keeps its latency. An element meets
       at most one start cycle, so the bound of 16 still holds. The
       specification should count the start cycle as a conflict or give 13.
     - Section 6.5 gives at most 13 cycles in overlap and 12 for a single
       gather, and the interface (section 4.4) allows the one cycle. The
       latency run of the testbench copy on commit b41b50b printed
       gather_latency_cycles 12 in both simulators. The 13 cycles are
       derived and not measured.
   * - R28
     - Streams of short gathers. A third command is accepted only after the
       first one's handover, so a gather's first read comes R + S + 18 after
       the first read R of the gather two before it, for reads that span S
       cycles. With vl = 64 at SEW 64 (S = 8 at the peak) the lanes read no
       index for 10 cycles after every second gather.
     - Low
     - The stream target is defined at vl = VLMAX, where S is at least 32,
       so it is not affected. Sections 6.3 and 6.5 say without condition
       that a stream pays the fill and drain once, and should give the
       condition S of at least 18.
     - Condition of 18 cycles and its derivation in sections 6.3 and 6.5.
       A copy of the smoke test of section 6.5 gave 3.26 elements per cycle
       at vl = 64 and 4.35 at vl = 256, both at SEW 64.
   * - R29
     - COUNT_ENABLE between two commands. A is accepted with COUNT_ENABLE =
       1, a CONTROL write of 0 is sampled at ring_out, and B is accepted
       after it.
     - Low
     - The partitions stop counting A's source reads and conflict cycles at
       the edge at which they take B, and the top does not count A's
       completion (*Spadebill-VXB Interface*, section 5.3). A's events are
       split between the two values, where the interface's ordering table
       (section 7) says an earlier gather uses either value. The row should
       say so, and exact counts hold only with COUNT_ENABLE steady over both
       commands.
     - Interface, section 7 (row of COUNT_ENABLE). Documents only.
   * - R30
     - Done counts at the sequencer. Lane 0 reports A at W and B at W+3, and
       lane 7 reports A at W+20. Between W+3 and W+20 the sequencer must
       keep both reports of lane 0.
     - Low
     - Each lane needs three states (none, the older, both), 16 flip-flops
       for eight lanes, where the cost table of section 6.5 counts 8.
     - The RTL keeps 2 bits per lane (16 flip-flops), which replace the 8
       done flags of before, so the table's net 8 stands. Its derivation now
       shows both. Synthesis of commit 565d0aa found the table's 178
       flip-flops at the top (section 6.5).
   * - R31
     - The ECO's forced grant in a start cycle. Lane 3's oldest queued
       request of A reaches 16 cycles of waiting in lane 3's start cycle of
       B.
     - Low
     - The ECO (section 13) was planned when the held-off cycle found the
       queue empty. If the forced grant wins, it can take the bank of the
       first read, which comes from the command slot and is not seen by the
       queue. If the hold-off wins, a read port has dropped ready for
       nothing. Section 13 should name the start cycle and the ECO's design
       choose between them.
     - Section 13 states the base's side, in which the start-cycle hold-off
       keeps the queue off. In the ECO revision the forced grant wins: the
       forced cycle holds the index read off every bank, so the first read
       from the command slot cannot take the forced read's bank, and a start
       cycle with a request queued counts as a cycle of waiting. The request
       waits 16 cycles (section 17.3). The starvation test starts a second
       gather on the forced cycle and inside the count (section 17.8).
   * - R32
     - Generation sources that the unit table leaves out. Section 6.5 has
       every unit read a command's fields from the slot that gen names, but
       the top has no slots, and its response crossbar needs each
       generation's SEW, and for a reshuffle the chunk width u. A zero
       element has no queued request, from which the table takes the
       response output's generation.
     - Low
     - The specification should state that the top keeps the SEW and chunk
       width of each generation from dispatch until that generation's
       handover, and that a zero element carries the generation of its index
       read through the zero element buffer.
     - Unit table and the sequencer's copy of each generation's width in
       section 6.5, as the RTL keeps them. Documents only.
   * - R33
     - Text left from one command at a time. Section 2 of this document
       still answers R4 with one gather at a time and no generation bit.
       Section 16 says the RTL has changed once since freeze and records no
       run of this change. The interface (section 4.4) says issue_ready
       rises at N+2 when the command is dispatched, while its table
       registers the command at N+1 and the partitions take it at N+2.
     - Low
     - Update the answer to R4, record the change and its runs in section
       16, and say "taken" at N+2.
     - Answer to R4 in section 2, freeze record in the specification
       (section 16) and "taken" in the interface (section 4.4). Documents
       only.
   * - R34
     - Entry reuse by vrgather.vv at SEW 8, 16, 32 and 64. A (v8, v2, v1)
       and B (v12, v3, v4) at one SEW and vl = VLMAX. Lane 0 reads B's
       first element of word 0 after A's word 31, long after A's word 0 was
       written. With vl = 8 at SEW 64, B's only element in each lane waits
       about 12 cycles for A's.
     - Holds
     - The count of word k holds elements of A alone when B enters it, and
       B's first read of the word waits until it is 0, so no element finds
       its entry in use by the other command. At SEW 8, 16 and 32 B's first
       element leaves the bytes of 7, 3 or 1 elements of A in the word sent
       to vd, which B's later elements replace, and at SEW 64 the element
       fills the word. The 4-bit count holds the 8 elements of a word at
       SEW 8. A short B gains nothing from the overlap but stays correct.
     - Testbench run reuse. At every SEW, two identity gathers of one word a
       lane (vl = 8 at SEW 64) and then two of four must overlap, the second
       must complete 12 edges or more after the first (14 to 34, section 15.2),
       and both vd are read back. Run stream reads back every vd of its
       independent gathers at VLMAX. The wait on word k shows at the ports only
       as the second gather's completion edge.
   * - R35
     - vrgatherei16.vv, with the index pair at SEW 8. A (v8, v2, v4) at
       SEW 8 reads lane l's slots 0 to 127 from v4 and 128 to 255 from v5.
     - Holds
     - Destination words, counts and entries are those of SEW 8. The
       sequencer's record holds the pair flag, so B with vd = v5 waits as a
       write of A's index, and B whose pair contains v8 waits as a read of
       A's vd. At SEW 16, 32 and 64 the index group is vs1 alone.
     - Testbench run interlock, with the index pair v10 and v11 at SEW 8. A
       gather that writes v11 behind the pair's gather, and a pair gather
       behind one that writes v11, must each complete exactly C - 1 edges after
       the completion ahead, and every register is read back. Run stream
       overlaps independent gathers at SEW 8 with 16-bit index pairs. No run
       writes vs1 + 1 of a running gather at SEW 16, 32 or 64, which must
       overlap.
   * - R36
     - The last partial word. A at SEW 16 with vl = 1000 leaves lane 0 with
       125 elements, so word 31 holds one element and three tail positions.
       B at SEW 32 with vl = 290 ends lane 0 in word 18 with one element.
     - Holds
     - Each word carries its generation, and the destination write takes the
       last word, tail bytes and old last word from that generation's set,
       so A's merge applies to A's word 31 and B's to B's word 18. B's first
       element of word 31 waits for A's one element there.
     - Testbench run reuse overlaps random gathers at two widths, the first at
       VLMAX - 1 and the second at VLMAX/2 + 3 with the other tail policy, so
       that partial last words and tails of both are in flight together, and
       reads both vd back. The partition testbench's step Two in flight draws
       vl and tail policy at random. No run arranges for the second gather to
       enter the word that holds the first one's partial last word.
   * - R37
     - Consecutive gathers of different SEW. A at SEW 8 and B at SEW 64, and
       the reverse, both at vl = VLMAX.
     - Holds
     - The response crossbar takes the SEW, and with it the copies and byte
       mask, from each response's generation, so an element of B at SEW 64
       writes all 8 bytes of its entry while A's elements write one. With A
       at SEW 64, B's word k waits only while A's one element of word k is
       in flight.
     - Testbench run reuse overlaps random gathers at SEW 8 then 16, 16 then
       32, 32 then 64 and 64 then 8, and its stale-entry step puts gathers at
       SEW 8, 16 and 32 behind one at SEW 64. Runs pair_reset and pair_count
       hold gathers at VLMAX in flight at SEW 8 with 16 and 32, and at SEW 16
       with 32. Every vd is read back. SEW 8 followed by SEW 64 is not run at
       the top, and the partition testbench draws SEW at random.
   * - R38
     - The vta = 0 tail read of B while A writes. B (v9, v3, v4) at SEW 8,
       vl = 13 and vta = 0 reads word 0 of v9 in lane 0's start cycle.
     - Holds
     - A writes none of B's registers, because B with A's vd would be held
       as a write after write. A's word writes rank above the tail read
       (section 8) and can only delay it, and the old word is kept in B's
       set.
     - Testbench run reuse. In its stale-entry step a gather of one element at
       SEW 8, 16 or 32 with vta = 0 is accepted while a gather at SEW 64 runs,
       and word 0 of its vd in lane 0 must keep the old bytes (0x3C) beside the
       element. Its random pairs also put a gather with vta = 0 and a partial
       last word behind a running one. Whether A's word writes delayed the tail
       read is not seen at the ports.
   * - R39
     - The vta = 1 tail fill with A's bytes in the entry. B at SEW 8, vl = 1
       and vta = 1 follows A at SEW 64, which filled entry 0 of lane 0.
     - Holds
     - The destination write sets B's tail bytes to all ones from B's set,
       whatever A left in the entry.
     - Testbench run reuse, stale-entry step. A gather at SEW 64 leaves 0x5A in
       entry 0 of every lane, and a gather of one element at SEW 8, 16 or 32
       with vta = 1 is accepted while it runs. Word 0 of its vd in lane 0 must
       hold the element and 0xFF in every other byte, compared with that
       literal value and with the model.
   * - R40
     - A core reset with two commands. rst_core_n falls while A runs and B
       is dispatched, or while A's completion is shown and not taken.
     - Holds
     - Both commands are abandoned and issue_done_valid falls with the
       reset, so the dispatcher sees neither completion, not even one that
       it sampled, and treats both vd as lost (*Spadebill-VXB Interface*,
       section 6.2). Slots, generation bits, word counts, the sequencer's
       record, stages, queues, FIFOs and credit counts are cleared at both
       levels, and credits restart after the alive signals. The buffer
       macros keep data only, which are stale bytes as after any gather.
       Both levels share rst_core_n, so only their releases differ, and
       issue_ready waits for every level, which starts all at generation 0.
     - Testbench run pair_reset. Two independent gathers are cut by rst_core_n
       alone and with rst_ring_n, 10 edges after the second was accepted and
       while the first one's completion is held and the second runs. Both must
       be abandoned without a completion, two gathers must then overlap again,
       an identity gather at SEW 64 must take the C that it took before, and
       every counter and register must match the model. The partition testbench
       cuts two gathers in flight with a reset of the partition alone. A reset
       of the top alone is not run (section 15.3), nor a late release of one
       level with two commands in flight.
   * - R41
     - A ring reset with two commands.
     - Holds
     - The core keeps running and neither command changes. Each level counts
       with the sample of its last take, and events after a take with
       COUNT_ENABLE = 0 are not counted. The ring domain holds no slot or
       generation.
     - Testbench run pair_count checks the counting rule, with COUNT_ENABLE = 0
       reaching the partitions or the top between two commands in flight and
       every counter exact afterwards. A ring reset alone with two commands in
       flight is not run, because run ring_reset cuts one gather and pair_reset
       asserts rst_ring_n only together with rst_core_n, which abandons both.
   * - R42
     - A dependent gather behind A (v8, v2, v1). Read after write with B
       (v9, v8, v3) or (v9, v2, v8), write after read with B (v2, v5, v6) or
       (v1, v5, v6), and write after write with B (v8, v5, v6).
     - Holds
     - The record holds A's vd, vs2 and index registers, so B waits until
       every lane has written A's last element and is dispatched at A's
       completion D. Its first read is at D+2 at the earliest, after every
       read and write of A, and with vta = 0 its tail read sees A's result.
     - Testbench run interlock. Behind a gather at SEW 32, a gather that reads
       its vd as vs2 or as indices, or writes its vs2, index register or vd,
       must complete exactly C - 1 edges after the completion ahead rises, and
       every register is read back. Run dependent presents such pairs back to
       back at every SEW, with issue_done_ready low in 40% of the cycles, and
       reads both vd back. No run holds a gather with vta = 0 and a partial
       last word behind one that writes its vd, so the tail read of A's result
       is not checked.
   * - R43
     - A shared source. A (v8, v2, v1) with B (v9, v2, v3) or (v9, v4, v2)
       at the same SEW.
     - Holds
     - Neither writes what the other reads, so B overlaps, and nothing may
       write v2 before B completes (*Spadebill-VXB Interface*, section 7).
       Where v2 is needed at two widths, the dispatcher issues a reshuffle
       between them, which waits for A.
     - Testbench run stream. Its eight identity gathers at SEW 64 share vs2
       (v24) and the index register (v16), with vd alternating between v8 and
       v12, and were accepted 33 to 37 cycles apart from the fourth on (section
       15.2), fewer than the 50 cycles of one identity gather (run identity64),
       so each overlapped the one before. Both vd are read back. The two
       gathers of each identity pair of run reuse share their index register,
       and run interlock holds a reshuffle of the vs2 ahead until that gather
       completes. No run uses the vs2 ahead as an index register, and run
       stream does not fail when the overlap is lost.
   * - R44
     - A reshuffle behind a gather, and a gather behind a reshuffle.
     - Holds
     - A reshuffle and any other command run one after the other, so the
       buffers' collecting and draining never meet a gather's element, and
       a chunk waits only for word credits returning from the command
       before. A reshuffle to its own width is not dispatched and completes
       after the gather.
     - Testbench run interlock. A reshuffle of another register, of the vd
       ahead and of the vs2 ahead, each behind a gather at SEW 32, and a gather
       behind a reshuffle must complete exactly C - 1 edges after the
       completion ahead, with the C of section 6.4 for a reshuffle, and every
       register is read back. Run immediate holds a reshuffle to its own width
       behind a gather of 2,048 elements, which must complete at the edge after
       the handover ahead.
   * - R45
     - Credits with both gathers' elements interleaved.
     - Holds
     - Both commands share the request stage (6), request queue (12),
       response stage (8) and word FIFO (8), and the depths and round trips
       of section 7 do not change. A lane issues A's requests before B's,
       the queue grants the oldest entry on a free bank and both crossbars
       arbitrate round-robin, so B can delay A but not starve it. The
       elements that a word count waits for reach vd without an index read
       of the waiting lane, so the wait closes no cycle of credits, apart
       from the bank of R20.
     - ``make model`` (*Run Record: Overlapped Gathers in the Link Protocol
       Models*). With two gathers in flight both link models hold every credit
       in one place, the message model proves liveness and the pipeline model
       finds no stuck state. In the testbench every command must complete
       within the time-out, and the partition testbench's step Two in flight
       requires every credit back at the top's counters after the last gather.
       The models have queues of two entries and one credit on the other links,
       their liveness shows that completion is reachable and not that
       arbitration is fair, and they leave out the bank case of R20.
   * - R46
     - Reuse of the generation bit. A (generation 0), B (1) and a third
       command C (0).
     - Holds
     - C is accepted only after A's handover, when every element of A has
       been written, so no request, response or word of generation 0
       remains when C's fields enter slot 0 and the top's copy. R24 covers
       the partition's port alone.
     - Testbench run stream. From the third gather on, each is accepted only
       after the handover of the gather two ahead, so its generation is used
       again, and every vd is read back. The monitor of section 15.1 fails
       issue_ready while two commands are held. The partition testbench's step
       Two in flight sends each third gather after that handover, so that
       seq_cmd_ready falls and rises, and checks that every request and
       response carries the generation of a command in flight. A take at the
       edge at which a slot frees is not run (section 15.3).
   * - R47
     - Completion order and error flag behind a running gather. A runs, and
       B with vd = vs2 (reserved) or with vl = 0 is accepted at N+3.
     - Holds
     - B is not dispatched. issue_ready stays low until A's handover at H,
       and issue_done_valid falls at H and rises at H+1 for B, with
       issue_done_error = 1 for the reserved encoding and 0 for vl = 0. A
       third command can be accepted at H+1 and is dispatched at once. The
       top's COUNTER0 counts both completions as they rise and COUNTER3
       counts the reserved one.
     - Testbench run immediate. A reserved gather (vd = vs2), a gather with
       vl = 0 and a reshuffle to its own width are each held behind a gather of
       2,048 elements, a reserved gather sits between two gathers and a gather
       follows a reserved one, with issue_done_ready in half of the cycles.
       Each must complete at the edge after the handover ahead, in issue order
       and with its error flag, and issue_ready must rise when the holding slot
       frees. Run pair_count checks every counter exactly with a reserved
       gather and one with vl = 0 accepted behind two gathers.
   * - R48
     - issue_ready with two commands. A is accepted at N.
     - Holds
     - issue_ready rises at N+2 once every partition has taken A, B can be
       accepted at N+3 and is taken at N+5, and issue_ready stays low until
       A's handover and until B has been taken. Every partition then has a
       free slot, because A's slot was freed at the edge after its lanes
       reported. The ready stays registered and never depends on
       issue_valid.
     - The issue_ready monitor of section 15.1, in every run. It requires
       issue_ready low at every acceptance edge and while two commands are held
       or the one held has not been taken by every partition, and in runs
       reuse, interlock, immediate and pair_reset high on every other edge out
       of reset, whatever issue_valid does. These runs failed on the RTL before
       the change, as they must (section 15.2). That issue_ready comes straight
       from a register is not checked by a run.

7 Review of the ECO's forced grant in a start cycle
===================================================

The ECO's rule for a start cycle changes the architecture of the ECO
revision, so it was reviewed against the requirements, the *Spadebill-VXB
Specification* (sections 6.5, 8, 9, 13 and 17) and the *Spadebill-VXB
Interface* (sections 3.4, 4.4, 4.5, 5.3, 7 and 9) of commit 8c170f2. The
review read neither the RTL nor the patch nor the testbench, and it ran
nothing. It recomputed the bound of 17(k + 1) cycles and found it to hold
where a response credit is left in every cycle. Q is the edge at which the
first gather's request is queued in lane 0, N2 the acceptance edge of the
second gather, whose start cycle in lane 0 runs from N2+2 to N2+3.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R49
     - Stall in a start cycle. With N2 = N+19 the start cycle runs from Q+14
       to Q+15 with wait_count at 14. Section 17.6 gave the stall as
       grant_allowed and wait_count at 14, which is low in a start cycle, so
       the readies would stay high and the forced cycle would meet a read.
     - High
     - Section 17.6 was stale. The stall takes, without oldest_blocked, a
       start cycle with wait_count at 14, a credit and a queued entry, as
       section 17.1's count requires.
     - Starvation test, second gather at N+19 (start cycle from Q+14 to
       Q+15) and N+20 (start cycle in the stall cycle)
   * - R50
     - Section 17.8 still asked for the old waits (33 and 17 cycles) and
       section 17.9 gave figures of the patch before the change.
     - High
     - Sections 17.8 and 17.9 are written again from the runs of the
       changed patch.
     - Starvation test of the changed patch (section 17.8)
   * - R51
     - Short holds. With c = 14 and the start cycle from Q+14 to Q+15, the
       request is not granted in it and the readies fall at Q+15. With
       c = 16 and the start cycle in the stall cycle, the lane counts 15
       conflict cycles. Interface 9.1 said the table holds whatever the
       lane starts, and counted a start cycle before Q+15 only.
     - Medium
     - Interface 9.1 limits the table to holds of 16 or more and subtracts a
       conflict cycle for each start cycle that ends at an edge from Q+1 to
       Q+16, as section 17.4 does.
     - Starvation test, hold of 14 with the second gather at N+19 (wait
       15, readies low at Q+15, 14 conflict cycles), and holds of 40 with
       start cycles from Q+2 to Q+16
   * - R52
     - Credit lost after the stall edge. With one response credit left at
       wait_count 14, a younger entry granted in the stall cycle, or a zero
       element in the forced cycle, takes it. The forced cycle grants
       nothing, the count restarts, and the request waits 17 more cycles
       once credits return.
     - Medium
     - Not changed, because keeping a credit back for the forced cycle
       adds logic to the partition's 400 cells. Section 17.5 lists it with
       the bound's exceptions, and interface 9.1 grants in the forced cycle
       only if a credit is left.
     - Not run
   * - R53
     - Interface 5.3 counts no conflict cycle in a start cycle and counts
       the load-store head as higher-ranked traffic, while section 17.4
       counts a forced cycle as a conflict cycle only when the arithmetic
       write takes an entry's bank.
     - Medium
     - Interface 9.2 states section 17.4's rule for forced cycles.
     - Starvation test, conflict counters of every step
   * - R54
     - The 400-cell limit was shown only for the edit of the patch before
       the change.
     - Medium
     - The edit of the changed patch is counted on the routed base
       (section 17.7).
     - ``make eco-cell-check``
   * - R55
     - Readings left open: the credit "after the zero element" in the count
       table, "waited 15 cycles" since queued or since oldest, the bound's
       premise that "the queue may grant in every cycle", which a start cycle
       breaks, the reference run of the two-gather wait, the tail and chunk
       reads in a forced cycle, and interface 9.2's claim that section 7
       holds unchanged.
     - Low
     - Each is now stated: the credit after the zero element, since the
       request became the oldest, a credit in every cycle, the first
       gather run alone, index and tail reads held while chunk reads are
       source reads, and the forced source read ahead of load-store and
       destination traffic.
     - Not applicable
