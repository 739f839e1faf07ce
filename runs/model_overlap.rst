==========================================================
Run Record: Overlapped Gathers in the Link Protocol Models
==========================================================

1 Purpose
=========

Independent gathers are to overlap, with the running command and the next
one in flight at once. The next gather's index reads follow the running
one's last, a generation bit on every message names the command, and the
response buffer keeps one entry per destination word, so that entry k is
reused by the next gather once word k of the running one is complete in
that lane. Lanes and the sequencer report completions in issue order, and a
core reset clears both command slots. These rules were added to both link
protocol models at the models' smallest size, from the design's decisions,
while the RTL of the overlap was written in parallel. The size,
properties and limits are described in the model folder's README (Gather
Models, section 2).

2 Runs
======

The models of commit 9fb462a were run on that commit. ``make -j4 -C model
murphi`` built the four verifiers with rumur and gcc (-O2 -mcx16), four at
a time, and ran them one after another on four threads each. It took 14
minutes 4 seconds, of which about three went to compiling the four
verifiers side by side, and exited 0::

  murphi: link_messages passed: 3636918 states, 25447275 rules fired, 165 s
  murphi: link_messages_serial passed: 3662836 states, 24991246 rules fired, 179 s
  murphi: link_pipeline passed: 1302488 states, 15290158 rules fired, 141 s
  murphi: link_pipeline_serial passed: 611944 states, 7082314 rules fired, 174 s

Every cover of the overlapped runs was hit. The lines below are from the
message model's log::

  cover "two gathers in one lane" hit 862508 times
  cover "next gather reads a word that the running one has completed" hit 194104 times
  cover "blank command waits behind a running gather" hit 449086 times
  cover "lane holds the completion of the next gather" hit 721626 times

In the pipeline model the first, second and fourth were hit 531,438,
59,844 and 319,946 times. In the serial runs the covers hold trivially.

``make -C model murphi-faults`` at commit 58ceaec then built the 25
mutants four at a time with one compiler each, and ran each verifier alone
on four threads. It took 27 minutes 21 seconds and exited 0::

  murphi-faults: no_peer_rule rejected: invariant "request stage credits conserved" failed
  murphi-faults: no_queue_credit rejected: invariant "queue credits conserved" failed
  murphi-faults: no_buffer_write rejected: element misplaced or stale in vd
  murphi-faults: credits_before_alive rejected: invariant "queue credits conserved" failed
  murphi-faults: chunk_resent rejected: chunk delivered twice
  murphi-faults: chunk_skipped rejected: deadlock
  murphi-faults: source_at_new_width rejected: chunk misplaced or stale in vd
  murphi-faults: drain_own_buffer rejected: invariant "nothing forwarded while collecting" failed
  murphi-faults: chunks_short rejected: vd written before the last source read
  murphi-faults: chunk_not_written rejected: chunk misplaced or stale in vd
  murphi-faults: drain_before_full rejected: chunk arrived after the drain started
  murphi-faults: chunk_takes_credit rejected: invariant "word credits conserved" failed
  murphi-faults: drain_reversed rejected: word written out of order
  murphi-faults: drain_kept_by_reset rejected: invariant "link idle between commands" failed
  murphi-faults: gate_dropped rejected: element arrived at an entry of the other gather
  murphi-faults: gate_word_behind rejected: element arrived at an entry of the other gather
  murphi-faults: owner_ignores_gen rejected: element misplaced or stale in vd
  murphi-faults: destination_ignores_gen rejected: word written after its last element
  murphi-faults: completion_out_of_order rejected: completion out of issue order
  murphi-faults: gen_kept_by_reset rejected: [...] read of undefined value in pair_gen [...]
  murphi-faults: pipeline_gate_dropped rejected: element arrived at an entry of the other gather
  murphi-faults: pipeline_gate_word_behind rejected: element arrived at an entry of the other gather
  murphi-faults: pipeline_owner_ignores_gen rejected: element misplaced or stale in vd
  murphi-faults: pipeline_destination_ignores_gen rejected: word written after its last element
  murphi-faults: done_out_of_order rejected: done out of command order

The first ten mutants of the old list were carried over with the patterns of
the new code, and those of the reshuffle now run on the serial models. In a
first attempt every mutant ran on one thread beside three others, and
source_at_new_width timed out at 300 s with 3.58 million states explored and
no error, because its error lies at the far end of the search. The target
was then changed to build side by side and run one mutant at a time on four
threads, and it rejected the mutant as above. The first attempt was stopped
after its first ten verdicts.

gen_kept_by_reset was rejected for the wrong reason. Its first form deleted
the clearing of the partition's generation, which also left it undefined at
power-on, so the verifier stopped on an undefined read before any reset. The
mutant now keeps the generation only once it is defined. At commit 460526c,
``make -C model murphi-faults MUTANTS=gen_kept_by_reset`` took 3 minutes 45
seconds::

  murphi-faults: gen_kept_by_reset rejected: invariant "link idle between commands" failed

After a core reset that follows an odd number of dispatched commands the
two levels' generations differ, which the idle check finds between
commands.

3 Cut Down
==========

The first overlapped message model took vl of 1 to 3, both widths, both
tail policies, every index in both generations and the reshuffle. It was
cut down in the steps of the table below before the runs above. The trial
runs had their C built with -O0 or -O1 and were stopped by hand or by a
time-out, as the table gives.

=============================================  =======  =====================  =======
Overlapped message model                       Threads  States                 Time
=============================================  =======  =====================  =======
vl 1 to 3, both widths and tail policies,      4        6.46 million, stopped  300 s
every index, reshuffle
The same without the reshuffle                 4        19.4 million, stopped  600 s
vl of 1 or 3, tail policy by generation,       4        13.6 million, stopped  about
blank command only behind a running one                                        380 s
Wide only at vl = 3, out-of-range index in     2        12.3 million, stopped  600 s
generation 1 only
Generation 0 of three elements, generation 1   2        3,636,918, finished    195 s
of one
=============================================  =======  =====================  =======

The interleavings of two gathers of three elements, each read from one of
three indices, set the size. The last step keeps every case that the
overlap rules guard. A wide gather of two elements in lane 0 runs next to a
narrow one in either order, so the next gather reads word 0 while the
running one still waits for word 1, and a lane with no element of the next
gather holds its completion behind the running one. The pipeline model took
the same steps, from over 4.0 million states stopped at 550 s on two threads
to 1,302,488.

The serial message run, with reshuffles, blank commands and both reshuffle
directions in both generations, was stopped at 14.0 million states after
600 s on two threads. The blank commands were moved to the overlapped run
and each generation was given one reshuffle direction, which brought it to
3,662,836 states in 206 s on four threads.

In the first ``make`` run the overlapped pipeline model explored its
1,302,488 states in about two minutes on four threads, and its liveness
proof then proved fewer than a thousand states a second with 1.2 million
left, so the run stopped at the limit of 300 s. A trial with release skews
of none and two edges only explored about the same 1.3 million states and
was not kept. The liveness properties were then made to hold in the
overlapped pipeline run, which therefore checks only for stuck states. The
message model proves liveness for the overlapped gathers.

4 Findings
==========

Normal operation as the design decisions give it showed no element written
into an entry that the other gather held, no element or tail of one gather
in a word of the other, no done pulse given to the wrong command, no
completion out of issue order, no credit lost across a reset with two
gathers in flight and no deadlock. The overlap rules gave no counterexample.

The models had to settle the points below, which the design left open, and
the specification now states them (*Spadebill-VXB Specification*, section
14.3).

* A gather owns the entry of word k from its first index read of that word
  to the vd write of the word's last element.
* A zero element carries the generation, because it passes through the
  buffer entry.
* The next gather's tail read needs no gate, because it reads its own vd.
* A lane reports one completion a cycle in command order and holds the next
  gather's completion while the running one is open, so the done pulse
  needs no generation.
* A command that completes at once takes no generation and is reported
  after the running one.

Because lanes report in order, the sequencer can never hold every lane's
completion of the next gather before the running one's. The first form of
the third cover asked for that state, and it was not hit in either
overlapped run. The cover was replaced by the lane holding the next
gather's completion, and the sequencer's own order rule is shown by the
blank command, which the completion_out_of_order mutant reports first.

The mutants show how each overlap rule fails. Without the gate, or with the
gate of word k waiting for word k - 1, lane 0 reads the next gather's index
right after the running one's last and its element reaches entry 0 while
the running gather's word 0 still waits for an element. An owner that takes
vs2 from its own oldest command reads for the wrong command as soon as its
own lane has finished, which a single wide gather already shows, since lane
1 completes its one element while lane 0's request to owner 1 is still
queued. A destination that writes into its oldest command puts the next
gather's word into the running one's vd. A lane that reports its next
command first, because it has no element of it, hands the sequencer a done
pulse for the wrong command. A sequencer that reports any finished entry
reports a blank command before the gather in front of it.

5 Tests for the Testbench
=========================

No counterexample was found, so the tests below come from the mutant traces
and from the reset case. The overlap steps of the testbench (*Spadebill-VXB
Specification*, section 15.1) run cases of the same kinds. They are listed
with the earlier ones in the model folder's README (Gather Models, section
2.6) as items 3 to 8.

3. Entry reuse behind an open word (gate_dropped, gate_word_behind). A
   gather A of vl = 3 puts two elements into word 0 of lane 0, and an
   independent gather B of vl = 1 follows with an index at or above VLMAX.
   Without the gate, lane 0 reads B's index right after A's last, and B's
   zero element reaches entry 0 before A's second element. Test: issue A at
   SEW 64 with both index words of lane 0 pointing at one owner whose vs2
   bank is held by arithmetic reads in three of four cycles, then B with
   every index at or above VLMAX. Check that no index read of B for
   destination word k in a lane comes before the vd write of A's word k in
   that lane, and that both vd registers end as expected.
4. Owner after its own part is done (owner_ignores_gen). In a single wide
   gather of vl = 3, lane 1 completes its own element while lane 0's request
   to owner 1 is still queued, and an owner that takes vs2 from its oldest
   command reads for the wrong command. Test: issue A at SEW 64 with lane
   0's indices on owner 1 and owner 1's bank held as in test 3, then an
   independent B at SEW 8 with another vs2. Check A's vd against vs2 of A at
   SEW 64.
5. Word of the next gather at the destination (destination_ignores_gen). A
   is wide with words 0 and 1 in lane 0, B narrow with one element. Once A's
   word 0 is complete, B's word 0 reaches lane 0 while A's word 1 is still
   open. Test: A at SEW 64 with tail agnostic off, B at SEW 32 with vl = 1 and
   tail agnostic on, A's word-1 element delayed as in test 3. Check both vd
   registers, B's tail as all ones and A's untouched.
6. Completion order at a lane (done_out_of_order). A has an element in lane
   1 and B has none, so lane 1 could report B before A. Test: issue A with
   vl = 3 and lane 1's element delayed, then B with vl = 1. Check that
   issue_done_valid reports A before B and that A's vd is complete when its
   done is reported.
7. Completion behind a running gather (completion_out_of_order). Test: issue
   a gather with vl = VLMAX and then at once a command that completes on
   acceptance (reserved encoding or vl = 0). Check that its completion comes
   after the gather's.
8. Reset with two gathers in flight (no counterexample, gen_kept_by_reset).
   Test: assert rst_core_n after the second gather's first index read,
   release it, and run a gather in the first cycle that accepts one. Check
   that neither old gather reports done, that the new gather completes with
   the expected vd and that a second one overlaps it correctly, which needs
   both levels' generation back at 0.

6 Not Checked
=============

Two wide gathers in flight, two gathers with one tail policy, an index at
or above VLMAX in the larger gather of a pair, vl = 2 and vl = 4, the issue
port, the holding slot and the sequencer's dependence check were not
checked. A pair in flight stands for two independent gathers, and the
interlock of dependent gathers only removes cases. The overlapped pipeline
run did not prove liveness, and no mutant of the gate's timing was run. The
gate opens after the running word's vd write, and the next gather's first
element reaches the entry at least seven edges after its index read, so a
gate that opened an edge or two early would not be seen. Neither model
follows the RTL's registers. The verifiers run on several threads,
so a mutant that breaks more than one check can be reported through another
of them in a later run.
