=================================================
Run Record: Reshuffle in the Link Protocol Models
=================================================

1 Purpose
=========

The reshuffle's collection, drain, credit and in-place rules (*Spadebill-VXB
Specification*, section 6.4) were added to both link protocol models after
its RTL, at the models' smallest size. A command is now a gather or a
reshuffle, vd has two words a lane, and a reshuffle converts it between a
narrow and a wide layout in chunks of one unit. The size, properties and
limits are described in the model folder's README (Gather Models,
section 2).

2 Runs
======

Both runs used the models at commit c576ac4. ``make -C model murphi``
built both verifiers with rumur and gcc (-O2 -mcx16) and ran them on two
threads. It took 8 minutes 55 seconds, of which about four minutes went to
compiling the generated C, and exited 0.

::

  murphi: link_messages passed: 3567440 states, 24897396 rules fired, 173 s
  murphi: link_pipeline passed: 341484 states, 3930746 rules fired, 128 s

``make -C model murphi-faults`` then ran fourteen mutants, four of the
gather rules and ten of the reshuffle rules, in 29 minutes 35 seconds, and
each was rejected::

  murphi-faults: no_peer_rule rejected: invariant "word credits conserved" failed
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

The no_peer_rule mutant was reported through the word credit invariant in
this run and through the request stage one in an earlier run of the same
mutant during this work, because either of the two threads can reach its
failing state first. The first four mutants were not changed, apart from the
buffer index in the pattern of no_buffer_write.

The table below compares the models of commit b06fe71, run on the same
machine with the same command, with those of commit c576ac4. Building both
verifiers took about two minutes before and four after.

============== ================ ================ ======== ========
Model          States, gather   States, both     Time     Time
               only             commands         before   after
============== ================ ================ ======== ========
link_messages  1,031,496        3,567,440        34 s     173 s
link_pipeline  318,886          341,484          87 s     128 s
============== ================ ================ ======== ========

3 Cut Down
==========

Nothing was cut. Each lane receives four chunks, two of them from the other
lane, which the message model interleaves freely with the credits of every
link, and its run grew about fivefold. It stays within the five-minute limit
on two threads. A register of one word a lane was not taken, because its
buffer would hold a single entry, so neither the drain order nor a second
word credit would be exercised.

4 Findings
==========

Normal operation as the specification gives it showed no lost, duplicated
or misplaced chunk, no word credit spent on a chunk, no word forwarded while
chunks were collected, no write of vd before the last source read and no
deadlock. This holds at every interleaving of the message model, at every
stall and release skew of the pipeline model, for both directions, for a
reshuffle between gathers and for a core reset cut in at any step or edge of
a reshuffle. After every completion and every reset the stages, queues and
FIFOs were empty and the buffers held no chunk count and no drain.

The models had to take three rules that the specification leaves open,
and the RTL follows each of them. A chunk write waits for a word credit at
its destination but takes none. A chunk's zero slot comes back at the edge
after its request register is loaded, since a chunk has no decode. A write
of vd in the same edge as the last source read is allowed, because it falls
in another lane or bank. The specification now states them
(*Spadebill-VXB Specification*, section 14.3).

The mutants found one weakness of the models themselves. In its first form
the placement check compared the kind of a unit of vd but not its number,
so any unit passed for any other. In the first run of the mutants, before
the models were committed, source_at_new_width survived it with exactly the
state count of the unmutated model. The check now compares the number, as it
did already for gather elements.

====================  ==================================  ==========================================
Mutant                First placement check               Corrected check
====================  ==================================  ==========================================
source_at_new_width   Not rejected, 3,567,440 states      Rejected: chunk misplaced or stale in vd
====================  ==================================  ==========================================

The drain_before_full mutant is rejected by the arrival of a late chunk, not
by the in-place check, because a chunk still in flight reaches the top long
before a drained word reaches vd. The in-place check itself is shown by
chunks_short, in which lanes and buffers both stop one chunk short, so that
no chunk is left to arrive. Its trace runs a gather and then a narrowing
reshuffle, in which each lane sends three chunks. Once both buffers hold
three, the drain starts, and lane 0 writes word 0 of vd with two source
reads still to come. In the trace of drain_kept_by_reset a core reset cuts
a narrowing reshuffle just after both buffers began to drain, and at the
edge at which both levels first report alive again the drain flags are
still set, with no command running.

No counterexample was found, so the reshuffle adds no test to the list in
the model folder's README (Gather Models, section 2.6).

5 Not Checked
=============

Chunks wider than the narrowest layout width, widths four or eight times
apart (where four or eight lanes ask one owner at once), a reshuffle with
equal widths, the reshuffle's counter event and a gather that reads a
reshuffled register were not checked. Operand traffic is modelled only as a
bank stall in one lane a cycle, as before. These cases are run by the
testbench's layout+reshuffle and random runs instead (*Spadebill-VXB
Specification*, section 15.1). The verifiers run on two
threads, so a mutant that breaks more than one check can be reported
through another of them in a later run.
