==================================
Run Record: Link Protocol Models
==================================

1 Purpose
=========

The crossbar's credits, ordering and reuse of response buffer entries were
model-checked before their RTL, in a message model and a cycle-by-cycle
pipeline model. Their size, properties and limits are described in the model
folder's README (Gather Models, section 2).

2 Runs
======

Both runs used the models at commit ca15f8a. ``make -C model murphi`` built
both verifiers with rumur and gcc (-O2 -mcx16) and ran them on two threads.
It took 3 minutes 21 seconds, of which about a minute and a half went to
compiling the generated C, and exited 0.

::

  murphi: link_messages passed: 1031496 states, 6718264 rules fired, 35 s
  murphi: link_pipeline passed: 318886 states, 3670621 rules fired, 101 s

``make -C model murphi-faults`` then ran four mutants of the models, and
each was rejected::

  murphi-faults: no_peer_rule rejected: invariant "request stage credits conserved" failed
  murphi-faults: no_queue_credit rejected: invariant "queue credits conserved" failed
  murphi-faults: no_buffer_write rejected: element misplaced or stale in vd
  murphi-faults: credits_before_alive rejected: invariant "queue credits conserved" failed

The verifier runs on two threads, so the no_peer_rule mutant is reported
through whichever stage credit invariant a thread reaches first. A run at
commit 5a887be stopped at the response stage invariant. In an earlier form
the buffer mutant changed the cycle of the entry read instead. It was
rejected only by the word credit invariant, not by the data check, and was
replaced by the present one, which the data check rejects.

3 Cut Down
==========

The first message model, with four source elements, a parity bit on every
value and credits in flight on their own channels, was still growing at
12 million states when the five-minute limit stopped it. Three changes
brought it to about half a minute: values of an earlier gather are marked
stale or old when a gather completes, each owner holds one source element,
and credits reach their counter in one step. A vl of 4 still ran past two
minutes and was left out. Credits in flight are covered by the pipeline model,
which keeps every credit register. The first pipeline model, with two source
elements in each owner, did not finish within five minutes. With one source
element in each owner and an independent bank stall in each lane it took
4 minutes 30 seconds, and with one bank stall a cycle for the two lanes it
takes 101 seconds.

4 Findings
==========

Normal operation as the specification gives it showed no lost, duplicated or
misplaced element, no credit beyond its depth and no deadlock, at every
interleaving of the message model and every stall and release skew of the
pipeline model.

A reset of the partition alone, with the top running, loses credits. The
trace of the no_peer_rule run is the following: both levels leave reset, the
top sends its request stage credit to lane 0, the partition is reset alone
and released, and the top does not send the credit again, so lane 0 never
issues. The models therefore take the rule that a level clears its link state
toward a peer whose alive input is 0, abandons a running gather, and sends
its initial credits again when the alive input rises. With that rule both
models pass. The specification must state it.

The credits_before_alive trace shows why the initial credits wait for the
peer's alive. The partition leaves reset two edges before the top, sends its
first queue credit while the top is still in reset, and the credit is lost.
At one edge of skew the same mutant passed, because the credit output
register still holds the pulse when the top starts.

Both traces are written out as partition testbench cases in the README
(Gather Models, section 2.6).

5 Not Checked
=============

vl = 4 in the message model, register phases in which two of vs1, vs2 and vd
share a bank, bank stalls in both lanes in one cycle, more than one word a lane, the
issue and completion handshake, the register ring, the load-store port and a
second reset in one run were not checked. The liveness checks prove that
completion is reachable, not that arbitration is fair.
