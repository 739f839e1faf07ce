=================================================
Run Record: Register Phases in the Cycle Model
=================================================

1 Purpose
=========

The bank of word w of register r is (w + r) mod 4, so the phases of vd, vs1
and vs2 decide where a lane's index reads, source reads and destination
writes meet. For vrgather.vv at SEW 8 with vd = vs1 + 1 (mod 4), word w - 1
of vd is on the bank of word w of vs1. If the destination writes of a lane
ran exactly one word behind its index reads, that bank would take every index
read, every word write and a quarter of the source reads, about 2.25
accesses an element. A lane would then be held to 0.444 elements a cycle and
the block to 3.56, below the 4.0 of the specification. The rate suite
averages vd over four phases with vs1 = 0 and vs2 = 2, so such a phase could
hide in its mean. The model was therefore run over every phase of the three
registers (*Gather Models*, section 1.5).

2 Runs
======

The model of commit d56cb3b was run at commit ede55fd on four threads.

* ``make -C model rate`` read the RTL's depths (queue 12, request stage 6,
  response stage 8, word FIFO 8). It took 46 seconds with the model already
  built, 51 seconds with the build, and exited 0. The registers suite ran
  50 seeds in each of its 512 cases in about 5 seconds::

    registers: 512 cases, 0 misses, PASS

* ``gather_model registers --queue 8 --req 6 --rsp 8 --word 8 --seeds 50``,
  at the queue depth at which the specification states 4.0. It exited 0
  with 0 misses.
* The same suite with ``--target 5`` exited 1 with 640 misses, the steady
  rate of all 512 cases and the whole-gather rate of the 128 cases at SEW 8::

    MISS: SEW 8 vrgather.vv vd 24 vs1 8 vs2 16: steady rate 4.778 below 5.0
    MISS: SEW 8 vrgather.vv vd 24 vs1 8 vs2 16: whole-gather rate 4.462 below 5.0
    registers: 512 cases, 640 misses, FAIL

* A scratch copy of the model, not committed, took the bank of word w of
  register r as (w div 8 + r) mod 4, which puts eight words in a row on one
  bank. At the RTL's depths it exited 1 with 48 misses, all at SEW 8 and
  all in cases where vd is in the phase of an index register::

    MISS: SEW 8 vrgather.vv vd 24 vs1 8 vs2 16: steady rate 3.595 below 4.0
    MISS: SEW 8 vrgather.vv vd 24 vs1 8 vs2 16: whole-gather rate 3.320 below 4.0
    registers: 512 cases, 48 misses, FAIL

* A second scratch copy took the bank as w mod 4, without the register. It
  passed with 0 misses (lowest steady case 4.743 at SEW 8), because it puts
  every register in phase 0, the best phase at SEW 8. The suite does not
  catch a bank mapping that ignores the register number.
* Four ``single`` runs at the RTL's depths, seed 5 and SEW 8, with
  vd/vs1/vs2 of 24/10/17, 25/11/18, 26/8/19 and 27/9/16 (the same
  differences modulo 4) each gave 480 cycles, 4.267 whole and 4.550 steady,
  so only the differences matter.
* The latency, identity, rate, blocking and grid suites printed the same
  output as the model of commit 3593696, compared byte for byte, and
  ``make -C model faults`` still detected the lost and the misplaced
  element.

3 Findings
==========

Every case holds 4.0 in the steady rate, and every case at SEW 8 in the
whole-gather rate as well. The table below compares, at the RTL's depths,
the rate suite's mean over vd phases with the lowest case of the registers
suite (registers given as vd/vs1/vs2). At SEW 16 vrgatherei16.vv reads the
same index words as vrgather.vv, and its figures are the same.

=====  ================  ============  ============  =================  =================
SEW    Instruction       Phase mean,   Phase mean,   Lowest whole       Lowest steady
                         whole         steady
=====  ================  ============  ============  =================  =================
8      vrgather.vv       4.409         4.730         4.327 (25/8/16)    4.655 (24/10/17)
8      vrgatherei16.vv   4.416         4.728         4.384 (27/10/16)   4.697 (26/14/19)
16     vrgather.vv       4.230         4.752         4.193 (26/11/16)   4.699 (25/10/17)
32     vrgather.vv       3.894         4.732         3.844 (24/11/19)   4.688 (26/10/16)
32     vrgatherei16.vv   3.877         4.715         3.834 (26/10/18)   4.671 (26/10/18)
64     vrgather.vv       3.350         4.616         3.313 (25/9/16)    4.566 (26/8/16)
64     vrgatherei16.vv   3.333         4.592         3.280 (26/8/16)    4.527 (26/8/16)
=====  ================  ============  ============  =================  =================

The phase of vd against vs1 does show. At SEW 8 (vrgather.vv) the phases in
which a write falls on the bank of an index read one or two words ahead are
the slowest, as the means by phase from the report show::

  SEW  instruction      phase   whole  steady idx_wait  req_crd on_idx    lag
  8    vrgather.vv          0   4.453   4.779      6.6   1277.8  0.006   14.3
  8    vrgather.vv          1   4.360   4.690    721.5    666.2  0.443   13.4
  8    vrgather.vv          2   4.409   4.702    842.0    527.7  0.508   13.0
  8    vrgather.vv          3   4.449   4.771    123.6   1168.4  0.096   14.3

The collision does not persist, for two reasons. First, only about half the
word writes fall on the bank of the next index read (on_idx 0.44 and 0.51),
not every one. The 12-cycle path and the waits in the stages and queues keep
the written element about 13 index reads behind the index reads, between one
and two words at SEW 8, and elements return out of order. A write is
therefore one word behind for part of a word and two words behind for the
rest, and phases 1 and 2 each meet half of them. Second, the index unit is
held mostly by request credits, not by its bank. An index read that loses
its bank takes a cycle in which it would often have waited for a credit
anyway. Index reads lost to a write and cycles without a request credit add
up to 1,284 a run in phase 0 and 1,370 in phase 2 (summed over the eight
lanes), so about 840 lost grants add only some 86 cycles of waiting. The
lowest and highest cases of the report show the exchange::

  SEW  instruction      case    vd/vs1/vs2 idx_wait     bank  req_crd queue_crd  rsp_crd word_crd req_loss on_idx
  8    vrgather.vv      lowest  24/10/17        829      808      563       25      193        0     1233  0.505
  8    vrgather.vv      highest 24/8/19           6      505     1264       27      246        0     1297  0.005

The steady rate at SEW 8 falls by about 2% in these phases (4.69 and 4.70
against 4.78), not to 3.56. For vrgatherei16.vv at SEW 8 the index words hold
four indices, so the index reads cross the banks twice as fast as the writes
and every phase meets about 30% of them, with the same rate in each. At SEW
16 the lag is about three words and phase 3 is the slowest (4.717), and at SEW
32 and 64 the phases lie within 0.02 of each other.

At the queue depth of 8 entries the lowest cases at SEW 8 are 4.221
(vrgather.vv, 27/10/19) for the whole gather and 4.528 (vrgather.vv,
26/9/18) for the steady rate, again in phases 1 and 2. Every case there
holds 4.0 as well.

4 Not Checked
=============

The whole-gather rate at SEW 16, 32 and 64 is printed but not held to 4.0.
Its lowest cases are 4.193, 3.834 and 3.280, so SEW 32 and 64 stay under
4.0, as before, because one gather runs at a time. The check is on the mean
over the seeds of a case. Single seeds fall lower: at the RTL's depths the
lowest whole-gather run at SEW 8 is 4.000 and the lowest steady run at SEW
64 is 3.849, and at 8 queue entries the lowest whole-gather run at SEW 8 is
3.908. The steady window of a 256-element gather at SEW 64 is about 40
cycles, so its single-seed figure is coarse.

The suite runs distinct registers only. A vs1 equal to vs2, which RVV
allows and which puts every index read in the phase of the source reads, was
not run. Operand and load-store traffic, back-to-back gathers and the
initial credits remain outside the model (*Gather Models*, section 1.3). The
register phases were not run on the RTL testbench.
