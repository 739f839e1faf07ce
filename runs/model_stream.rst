=================================================
Run Record: Streams of Gathers in the Cycle Model
=================================================

1 Purpose
=========

Independent gathers now overlap. The sequencer holds two gathers, sends the
next one to the partitions at once when it is independent of the running
one, and each lane starts the next gather's index reads after its last index
read of the running one. The response buffer keeps one entry per destination
word, so a lane reads no index of word k of the next gather until word k of
the running gather is complete at that lane. One gather at a time stays
below 4.0 elements a cycle at SEW 32 and 64 over a whole gather, because
each gather pays the fill and drain of the pipeline. The cycle model was
extended to run streams with these rules (*Gather Models*, section 1.6), to
show whether back-to-back independent gathers reach the stream rate of 4.0
at every SEW and how often the entry gate holds a lane.

2 Runs
======

The model of commit 0c3cd13 was run at that commit on four threads.

* ``make -C model stream`` read the RTL's depths (queue 12, request stage 6,
  response stage 8, word FIFO 8). It ran the stream suite at 8 and 12 queue
  entries, with 50 seeds in each of its 512 cases and 8 gathers a stream,
  then the identity streams, the hazard case and 400 mixed streams. It took
  98 seconds with the build and exited 0::

    stream: 512 cases, 0 misses, PASS
    Entry gate: 110 held index reads in 25600 runs; 51 runs with any, at most 9 in one run
    stream: 512 cases, 0 misses, PASS
    Entry gate: 3312 held index reads in 25600 runs; 893 runs with any, at most 33 in one run
    hazard: SEW 8 gather at one owner, then an identity gather at SEW 64: cycles 139, gate 522, ok
    mixed: 400 streams, 0 failed; 232 dependent neighbours, 1303 gathers sent beside a running one, 21173 gate waits

* ``make -C model faults`` detected the lost and the misplaced element as
  before, and the removed gate (``--fault gate``) in the hazard case and in
  the mixed streams::

    faults: gate detected: hazard: ... lane 1 buffer entry 0 taken by gather 1 while gather 0 fills it
    faults: gate detected in mixed streams: mixed: 400 streams, 82 failed; ...

* ``make -C model rate`` took 45 seconds and exited 0. Its report was the
  same, byte for byte, as that of the model of commit bd5a57a, before the
  change: latency 12 in all 24 cases, the identity gather, the rates, the
  512 register cases with 0 misses, the blocking counts, the sweep and the
  grid. ``gather_model registers --queue 8 --req 6 --rsp 8 --word 8 --seeds
  50``, ``gather_model rate --queue 8 --req 6 --rsp 8 --word 8 --seeds 20``
  and seven ``single`` runs (vl below VLMAX, vta = 0, out-of-range and
  reversed indices, credit bypass) were also the same.
* ``gather_model stream --queue 4 --req 6 --rsp 8 --word 8 --seeds 10``
  exited 1 with 512 misses, all of the rate.
* ``gather_model stream --queue 8 --req 6 --rsp 8 --word 8 --seeds 10
  --gathers 16`` exited 0.
* The stream suite with ``--fault gate`` and 5 seeds at 4, 8 and 12 queue
  entries: no run failed its checks, so uniform random streams at
  vl = VLMAX never wrote an entry that the other gather still filled.
* Scratch copies, not committed. With the entry check taken out, the hazard
  case without the gate still failed on the contents of vd::

    gather 0 lane 1 word 0 slot 0 holds 1 of gather 1, expected 0

  Three sequencer mutants were each rejected by the mixed streams: a held
  gather sent even when dependent (167 of 400 streams failed), the holding
  slot freed when its gather is sent, which lets a third gather in (309),
  and a completion not held behind the one before it (20).
* Two earlier forms of the hazard case, SEW 64 gathers whose elements took
  owner 0 (vl = 32, and vl = 16 with only each lane's first element there),
  held index reads with the gate but passed without it. A lane's request
  stage is in order, so the second gather's requests could not pass the
  first gather's at the source, and one owner drains its queue as fast as
  its arbiter fills it. The case taken has the source bank of owner 0 on the
  bank of lane 0's own index reads, so that owner 0's queue fills, and words
  of 8 elements at SEW 8 in the first gather.

3 Findings
==========

Every case holds 4.0 at both queue depths. The table below compares the
lowest whole-gather rate of one gather at a time (registers suite, same
commit) with the lowest stream rate, each over the 64 register phases of a
SEW and index width, with the registers of the lowest stream (vd/vs1/vs2).

=====  ================  =========  ==================  =========  ==================
SEW    Instruction       One at a   Stream,             One at a   Stream,
                         time, 8    8 entries           time, 12   12 entries
=====  ================  =========  ==================  =========  ==================
8      vrgather.vv       4.221      4.452 (24/11/19)    4.327      4.601 (24/11/16)
8      vrgatherei16.vv   4.290      4.547 (27/14/17)    4.384      4.641 (26/8/18)
16     vrgather.vv       4.152      4.528 (25/10/19)    4.193      4.617 (25/10/16)
16     vrgatherei16.vv   4.152      4.528 (25/10/19)    4.193      4.617 (25/10/16)
32     vrgather.vv       3.827      4.506 (26/11/16)    3.844      4.567 (25/8/16)
32     vrgatherei16.vv   3.811      4.492 (26/11/16)    3.834      4.565 (27/10/16)
64     vrgather.vv       3.310      4.390 (25/8/16)     3.313      4.452 (25/8/16)
64     vrgatherei16.vv   3.273      4.384 (27/9/17)     3.280      4.443 (26/9/19)
=====  ================  =========  ==================  =========  ==================

SEW 64 stays lowest. At 8 entries its mean steady rate over the phases is
4.69 and its mean stream rate 4.43. The first index read comes at edge 3,
and the last write at least 12 edges after the last index read, with 2 more
to the completion, so at least 17 of the stream's 460 or so cycles carry no
index reads. The lanes also wait for the next gather, 86 to 93 lane cycles a
stream on average at SEW 64 (about 11 cycles of each lane), 7 to 8 at SEW 32,
none at SEW 8 and 0.1 at SEW 16. From the third gather on, a gather is accepted 2
edges after the completion of the gather two ahead and makes its first index
read 3 edges later. That completion waits for the slowest lane, and at SEW 64
a lane makes its 32 index reads of a gather in about 55 cycles, so the
fastest lanes can run out of work. The lowest cases of the report show it
(column cmd_wait)::

  SEW  instruction      vd/vs1/vs2 idx_wait     bank  req_crd queue_crd  rsp_crd word_crd req_loss     gate cmd_wait
  32   vrgather.vv      26/11/16        609      943     2162        93      345        0     2758        0        9
  64   vrgather.vv      25/8/16         281      430     1008        40      156        0     1338        0      108

The entry gate held no index read at SEW 8, 16 and 32. A lane reads word k
of the next gather one gather's worth of index reads after word k of the
running one, which is 256 reads at SEW 8 but only 32 at SEW 64. The written
elements trail the index reads by 12 to 14 index reads on average (column
lag of the registers suite), so only at SEW 64 can a late element still hold
word k. The gate then held 110 index reads in 25,600 streams at 8 entries
and 3,312 at 12 entries, at most 33 in one stream. The larger count at 12
entries was not traced, and is taken to come from the longer waits that a
deeper queue allows. Its
cost to the rate is negligible. It is needed all the same. The hazard case
writes a buffer entry that the first gather still fills when it is removed,
and so do 82 of the 400 mixed streams, whose short gathers made the gate
hold 21,173 index reads.

The table below gives the identity streams at SEW 64 (8 gathers of 256
elements, vs1 = 0, vs2 = 2, 12 queue entries). The stream alternates vd
between the two registers given. The dependent stream writes the same vd in
every gather.

==========  ============  =============  ===========  ==========  ===========
vd          One gather    8 one at a     Stream       Stream      Dependent
                          time           interval     total       stream
==========  ============  =============  ===========  ==========  ===========
4 and 8     51            422            32           275         408
5 and 9     50            414            32           274         400
6 and 10    48            398            32           272         384
7 and 11    48            398            32           272         384
==========  ============  =============  ===========  ==========  ===========

Once the stream is full, a gather is accepted every 32 cycles, the peak of
one index read a lane and cycle, and 8 gathers move 2,048 elements at 7.53
elements a cycle::

  vd    stream        single   serial interval   period    total     rate  lat_max  check
  6/10  independent       48      398     32.0     32.0      272    7.529       12  ok
        accepted: 0 2 50 82 114 146 178 210

The dependent stream takes C cycles a gather, 2 fewer than one gather at a
time, because the model sends a held dependent gather at the handover of the
running gather's completion.

At 4 queue entries, the lowest depth that the plan allows, every case misses
4.0 and the lowest is 3.328 (SEW 8, vrgather.vv, 25/8/18). The request queue
credits hold it, with 4,495 stalls a stream against 475 at 8 entries for the
lowest SEW 8 case::

  SEW  instruction      vd/vs1/vs2 idx_wait     bank  req_crd queue_crd  rsp_crd word_crd req_loss     gate cmd_wait
  8    vrgather.vv      25/8/18        8915     9120    13118      4495        1        0    20525        0        0

With 16 gathers a stream at 8 entries (10 seeds) the lowest case rises to
4.481 (SEW 64, vrgatherei16.vv), because the fill and drain are shared by
more gathers.

4 Not Checked
=============

The suite holds the mean of each case to 4.0. Single streams fall lower, to
4.047 at 8 entries (SEW 64, vrgatherei16.vv). Reshuffles, vl = 0 and
reserved encodings are not modelled in a stream, so their completion in
issue order is not checked, nor are gaps in issue_valid, issue_done_ready
held at 0, a reset with two gathers in flight or the ring counters. Operand
and load-store traffic and the initial credits remain outside the model, and
its differences from the RTL (*Spadebill-VXB Specification*, section 14.5)
hold for the streams too. The figures rest on the model's own choices for
the points that the design leaves open (*Gather Models*, section 1.6): a
dependent gather sent at the handover, no queue hold-off when a partition
takes a gather, and no separate model of the partitions' command slots. A
vs1 equal to vs2 was not run. The RTL does not overlap gathers yet, so
nothing here has been run on the testbench.
