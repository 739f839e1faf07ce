===============================
Run Record: Gather Cycle Model
===============================

1 Purpose
=========

The cycle model of the gather path was run to decide the three credited stage
depths of the crossbars and to check the specification's rate of 4.0 elements
a cycle at 8 request queue entries before the crossbar RTL is written. The
model and its conventions are described in the model folder's README
(Gather Models, section 1).

2 Runs
======

Both runs below used the model at commit 8b34caf, on two threads.

* ``make -C model rate``, with the depths read from the RTL package (request
  stage 4, response stage 4, word FIFO 8, queue 8). It took 73 seconds and
  exited 0.
* ``gather_model rate --req 10 --rsp 15 --word 7 --seeds 50``, the depths
  that the sweep of the first run chose.

``make -C model faults`` was also run. It injects a lost element and a
misplaced element, and both were reported::

  faults: drop detected: ... no completion (deadlock)
  faults: placement detected: ... lane 0 word 16 slot 0 holds 13, expected 12

3 Findings
==========

At the start depths the steady rate at 8 queue entries is 4.24 to 4.36, so the
target holds within a gather. The request and response stages are shallower
than their credit round trips of 5 cycles, so a lane can stream at most 0.8
elements a cycle, and these two stages are where most waiting happens. The
lines below are the waits per run at SEW 8 (vrgather.vv) from the first run.
Word FIFO credits never ran out.

::

  SEW  instruction        req_loss   rsp_loss  bank_wait   req_cred queue_cred   rsp_cred  word_cred
  8    vrgather.vv            1319        689        563       1361        100        569          0

The sweep found REQ_STAGE_DEPTH = 10, RSP_STAGE_DEPTH = 15 and
WORD_FIFO_DEPTH = 7 as the smallest depths that keep every case within 1% of
the rate with all stages 32 deep (worst share 0.9906). The table below
compares the steady rate at 8 queue entries before and after.

================ ===== ============== ==============
Instruction      SEW   Depths 4/4/8   Depths 10/15/7
================ ===== ============== ==============
vrgather.vv      8     4.240          4.758
vrgatherei16.vv  8     4.257          4.789
vrgather.vv      16    4.305          4.778
vrgather.vv      32    4.356          4.744
vrgatherei16.vv  32    4.346          4.741
vrgather.vv      64    4.320          4.618
vrgatherei16.vv  64    4.308          4.610
================ ===== ============== ==============

The response stage carries 64 data bits an entry, so 15 entries on 8 owners
cost about 9,000 flip-flops at the top. A request stage of 6 and a response
stage of 8 keep the worst case at 4.595, within 0.3% of the deep reference for
SEW 64 but about 3% below it for SEW 8.

The whole-gather rate, from issue to completion, is below 4.0 at SEW 32 and 64
at every depth (3.35 at SEW 64 with all stages 32 deep). About 17 cycles of
issue, pipeline and completion are paid by every gather, and one gather runs at
a time.

4 Not Checked
=============

Operand and load-store traffic, reset and the initial credit pulses,
back-to-back gathers and the handshake between them were not modelled. The
figures depend on the model's reading of the credit counters (a credit is
spent from the counter register only). With a credit that can be spent from
the input register in the cycle it arrives, every round trip is one cycle
shorter, and the sweep then chose 8, 15 and 6. That variant is an option of
the model and not a decision of the specification.
