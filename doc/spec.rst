.. ============================================================================
.. spec.rst
.. Block specification, floorplan and clocking
.. ============================================================================

===========================
Spadebill-VXB Specification
===========================

1 Design
========

Spadebill-VXB is the vector register file and register-gather crossbar of one
vector core of a long-vector HPC processor. Each of the die's 16 vector cores
carries one. It holds 32 registers of 16,384 bits in eight lanes, the register
length and lane count of the vector unit in "Short reasons for long vectors in
HPC CPUs" (section 2, Experimental Setup). Each lane keeps its own slice of
every register, and lanes exchange data only for gathers, as in the vector
execution unit of "Tarantula: a vector extension to the Alpha architecture"
(section Vector Execution Unit).

The block serves the arithmetic lanes with up to three 64-bit reads and one
write per lane and cycle, and the load-store unit with one read or write per
lane and cycle. It executes unmasked vrgather.vv and vrgatherei16.vv (RVV
1.0, LMUL 1, SEW 8 to 64). Each owning lane gives every bank that operand
traffic leaves free to the oldest queued request that does not conflict,
which is the packing of non-conflicting requests into one cycle that
Tarantula applies to gathers (section Gathers and Scatters).

The block is built in ASAP7 from four copies of the partition
``vxb_lane_pair`` (two lanes and eight banks each) and the top level
``vxb_top``, which holds the sequencer, the two 8x8 crossbars, the response
buffers and one ring node. It comes in two grades, 1.0 GHz and 1.1 GHz, from
one layout of each level. The ports, transfer rules and registers are given
in *Spadebill-VXB Interface*.

2 Targets
=========

The block is designed to the targets below, at the SS corner (0.63 V,
100 C) with hold also checked at FF.

==============================  ===========================================================
Target                          Value
==============================  ===========================================================
Core clock                      1.0 GHz (1000 ps), or 1.1 GHz (909 ps) in the 1.1 GHz grade
Ring clock                      200 MHz, asynchronous to the core clock
Scan shift                      100 MHz, full scan and clock gating
Clock uncertainty               30 ps setup, 8 ps hold
On-chip variation               5% derate with extracted parasitics
Port delay, ``arith_``          350 ps in and out, south edge
Port delay, ``lsu_``            400 ps in and out, north edge
Port delay, ``issue_``          550 ps in and out, west edge
Port delay, ``ring_``           2.5 ns in and out, west edge
Port driver and load            BUFx4_ASAP7_75t_R, 5 fF
Outline                         Strip of about 3.7:1
Partition utilization           52% at the start
Channels between partitions     10 um at most
Routing layers                  M1 to M6 in the partition, M1 to M7 at the top
SLVT cells                      25% of cells at most
Static IR drop                  3% per rail (3 mW per bank, 1 mW per buffer macro)
Gather latency                  16 cycles at most from an element's index read to its destination bank write, absent conflicts
Gather peak rate                8 elements per cycle
Gather rate, random indices     4.0 elements per cycle at least over a whole gather at SEW 8, 8 queue entries, no operand traffic
Gather rate, stream             4.0 elements per cycle at least over a stream of independent gathers at every SEW
Size, partition                 14,322 cells at 12 queue entries and 8 bank macros (first synthesis)
Size, top                       21,198 cells and 16 buffer macros (first synthesis)
ECO                             400 cells added or moved per partition at most
==============================  ===========================================================

The two grades differ only in the period of clk_core and in the bounds of
one core cycle that follow it, on the core reset and on the crossings
between clk_core and clk_ring. Every other target of the table holds at both
grades, and the port delays keep their values in ps, so the 1.1 GHz grade
leaves the block 91 ps less of each core cycle. One layout of each level is
closed at 909 ps and is judged at both grades (section 12.5).

The plan estimated 22,000 cells for the partition and 16,000 for the top.
The sizes in the table are those of the flow's first synthesis at full size
(*First synthesis and placement at size*, section 1, commit 5c81ea7), with
12 request queue entries in the partition and stages of 6, 8 and 8 entries at
the top. Each count includes the level's macros. The request queue is built
with 12 entries, because the partition came out well below its planned size
(section 7). The floorplans as built are given in section 11.3.

3 Register file
===============

Lane l holds every element i with i mod 8 = l. Element i of a register at SEW
s sits in slot k = i div 8 of its lane, in word w = k div (64/s), at byte
offset (k mod (64/s)) * s/8. A register has 32 words in each lane. The width
that places its bytes is its layout width, the element width of the access
that last wrote it, which the vector core's dispatcher keeps and the block
does not. A reshuffle (section 6.4) moves a register to another layout width
in place. Each lane keeps its slice in four single-port banks
(``fakeram_256x64``, 256 rows of 64 bits, no write mask), mapped as below.

========================  ============================
Item                      Value
========================  ============================
Bank of word w of reg r   (w + r) mod 4
Row                       8r + (w div 4)
Operand address           {r[4:0], w[4:0]}
Storage per lane          4 banks x 256 x 64 bits
========================  ============================

A sequential stream of words touches the four banks in turn, and each
register starts on a different bank, so that the three reads and one write
that the arithmetic lanes present in a cycle can fall on distinct banks.
Per cycle and lane the banks can be asked for up to four operand accesses,
one load-store access and three gather accesses (an index read, a source read
and a destination write). Their order is set by the bank grant (section 8).

4 Partition
===========

4.1 Units
---------

Each lane of ``vxb_lane_pair`` contains the units below. The partition adds
one ring node, one reset synchronizer per clock and the two command slots
that both lanes share.

======================  ==========================================================================
Unit                    Function
======================  ==========================================================================
Operand ports           Port registers of three reads and one write, output registers of read data
Load-store port         Two-entry request queue, in-order response pipe
Banks                   Four ``vxb_bank`` wrappers of ``fakeram_256x64``
Bank grant              Per-bank priority, bank multiplexers and the grant loop of section 8
Gather plan             Element count n_l, last word and VLMAX from the command and the lane number
Index unit              Tail read, one index read per element, decode, request toward the top, reshuffle chunk requests
Request queue           REQUEST_QUEUE_DEPTH entries of requests for which this lane is the owner
Response output         Element and chunk extraction, four-slot zero element buffer, response register toward the top
Destination write       Word FIFO, tail merge, whole-word writes to vd, written count and done
======================  ==========================================================================

The operand pipeline is the one of *Spadebill-VXB Interface* (section 3.3).
Its port registers sit in the south band of the partition, next to the
``arith_`` pins, and the bank grant and multiplexers sit in the channel
between the lane's facing banks.

4.2 Index decode
----------------

The index unit reads the index word again for every element that it issues,
at most one element per cycle. An index at or above VLMAX becomes a zero
element, which enters the lane's own response output and makes no request.
Any other index idx is split as below, with s the SEW of vs2 and r the
number of vs2.

================  ==========================================
Field             Value
================  ==========================================
Owner lane        idx mod 8
Slot              k = idx div 8
Word              w = k div (64/s)
Byte offset       (k mod (64/s)) * s/8
Bank              (w + r) mod 4
Row               8r + (w div 4)
================  ==========================================

With vta = 0 and a partial last word, the lane first reads the old last word
of vd and keeps its tail bytes for the merge.

5 Top
=====

The top level contains the units below.

======================  ==========================================================================
Unit                    Function
======================  ==========================================================================
Sequencer               Issue register, encoding checks, command broadcast, completion, reshuffle phases
Request crossbar        Eight input stages (one per source lane), eight 8:1 round-robin arbiters
Response crossbar       Eight input stages (one per owner lane), eight 8:1 round-robin arbiters
Response buffers        Two ``vxb_rsp_ram`` wrappers of ``fakeregfile_32x46`` per destination lane, reshuffle write count and drain
Ring node               Node 4 with the top's counters
Reset and alive         One reset synchronizer per clock, alive registers toward the partitions
======================  ==========================================================================

Both arbiters of each crossbar arbitrate on arrival. A request or response
that arrives when its input stage is empty competes in the cycle of its
arrival, and only a loser is written into the stage. Each response buffer
entry holds one destination word, with its 64 data bits split across the two
macros. An element is written into its word's entry under the byte mask of
its SEW and offset, the entry is read in the next cycle, and the accumulated
word goes to the destination lane. The entries keep data only. Bytes that
have not arrived hold stale data, which the word's later writes replace, and
the tail bytes are merged in the destination lane. In a reshuffle the
buffers hold their entries until every chunk has arrived (section 6.4).

6 Gather path
=============

6.1 Stages
----------

The table below follows one element through the block. Edge 0 is the edge at
which the bank captures its index read. The four long hops between a
partition and the top are marked, and each takes one register-to-register
cycle.

=====  =========  =============================================================
Edge   Level      Event
=====  =========  =============================================================
0      Partition  Index word read captured by the bank (destination lane)
1      Partition  Index decoded, request registered toward the top
2      Top        Request arbitrated on arrival, registered toward the owner (hop 1 to 2)
3      Partition  Request captured by the owner's port register (hop 2 to 3)
4      Partition  Request written into the queue
5      Partition  Source word read captured by the bank (grant)
6      Partition  Element extracted and registered toward the top
7      Top        Response arbitrated on arrival, written into the response buffer (hop 6 to 7)
8      Top        Response buffer entry read
9      Top        Accumulated word registered toward the destination
10     Partition  Word captured by the destination's port register (hop 9 to 10)
11     Partition  Word in the word FIFO, granted its bank
12     Partition  Word written whole to vd
=====  =========  =============================================================

6.2 Latency
-----------

An element reaches its destination bank 12 cycles after its index read when
no other traffic takes its banks and no other element wins its arbiters. The
bound of section 2 leaves 4 cycles of margin, which covers one extra register
on each of the four long hops if the top floorplan needs one.

The bound holds at every SEW and both index widths because every element has
its own index read and every arriving element's word is written to vd at
once. Reading one index word for several elements, or writing a word only
when all its elements had arrived, would push the last element of a word
past the bound at SEW 8 and SEW 16. The fixed overheads seen at the issue
ports, and how the latency figure is taken from them, are given in
*Spadebill-VXB Interface* (section 4.5).

6.3 Rate
--------

At peak, every lane issues one element per cycle, so the block moves eight
elements per cycle and a 256-element gather at SEW 64 streams in 32 cycles.
A lane then makes up to three bank accesses per element (its index read, a
source read as owner and a destination write), and the peak holds where these
streams fall on distinct banks. Both crossbars are input-queued, so uniform
random indices lose rate to head-of-line blocking at both arbiters. The cycle
model of section 14 must show the random-index rate of section 2 for this
case.

A gather that runs alone pays the fill and drain of the pipeline. When its
index reads span S cycles it takes C = S + 16 cycles from acceptance to the
rise of issue_done_valid (ISSUE_TO_INDEX, S - 1 cycles of index reads, 12
cycles of path and WRITE_TO_DONE). Two commands can be in flight (section
6.5). An independent gather starts in each lane in the cycle after that
lane's last index read of the gather before it. A stream of independent
gathers whose index reads span at least 18 cycles each therefore pays the
fill and drain once and runs at the rate of the index reads within a gather
(section 6.5). A gather that depends on the one before waits for it, and
runs as one alone.

The rate target applies to the whole-gather rate, which is the rate figure
of *Spadebill-VXB Interface* (section 4.5). It is taken over C for gathers
of 2048 elements at SEW 8, the case of the testbench's workload run. Such a
gather meets 4.0 with C of at most 512, so its index reads must stream at
about 4.13 elements per cycle (2048 in 496 cycles). At SEW 32 and 64 the
same fixed cost of about 17 cycles weighs on single gathers of 512 and 256
elements, and their whole-gather rate stays below 4.0 at every queue and
stage depth that the cycle model ran. The stream rate figure, defined in the
same section of the interface, covers every SEW. Over a stream of independent gathers the
fixed cost is paid once, and the rate approaches the steady rate within a
gather, which the cycle model puts at 4.24 or more at every SEW with 8
queue entries. The model's figures are given in section 14.1 and the
testbench's in section 15.2.

6.4 Reshuffle
-------------

A reshuffle rewrites register vd from layout width t (issue_old_sew) to
layout width s (issue_sew) through the gather path, in chunks of
u = min(s, t) bits. A chunk is contiguous and aligned in both layouts, so it
comes from one source word and goes into one destination word. A reshuffle
has no reserved encoding. With t = s it completes at the edge after
acceptance and sends no command. Otherwise the sequencer broadcasts it, and
each partition takes vl as 0, so that its lanes read no index. Each lane
then requests the 256 bytes of its own slice of vd at width s, in 256/U
chunks of U = u/8 bytes, one per cycle while it holds a request credit. A
chunk holds a request credit and a zero slot as an index read does.

The table below gives the request of chunk c in destination lane d. Here a
and b are the codes of s and t (0 to 3, as issue_sew), and B is the 11-bit
number of a byte of the register.

=============================  ======================================================
Field                          Value
=============================  ======================================================
Destination position P         c * U, the byte of vd in lane d at width s
Destination word and offset    P div 8 and P mod 8
Register byte B                P with the bits of d inserted at bits a+2 to a
Owner lane                     Bits b+2 to b of B
Source position Q              B with bits b+2 to b removed
Source word and offset         Q div 8 and Q mod 8
Bank and row                   (Q div 8 + vd) mod 4 and 8 * vd + Q div 32
=============================  ======================================================

The owner queues the request, reads it as any source request (rank 6 of
section 8) and extracts u bits. The response crossbar writes each chunk
into its destination's buffer entry under a byte mask of width u. Every lane
receives exactly 256 bytes, so every entry of every buffer is written whole,
and each buffer counts its writes up to 256/U. While the reshuffle collects
its chunks, a buffer write takes no word credit and its entry is not read,
so nothing is forwarded. Once all eight buffers are full, each reads its 32
entries in order, one per word credit, and sends them as words. The
destination lane writes each word whole, without a tail merge, and raises
seq_done after its 32nd write.

The buffers forward nothing until the last chunk has arrived, because a
word of vd must not be written while another lane may still have to read
its old bytes. A chunk reaches the top only after its source read, so every
source read has been made once all buffers are full. A chunk's source read
counts as a source read, a chunk that loses an arbiter counts as a crossbar
loss, and the top's COUNTER0 counts the reshuffle when it completes.

With no operand or load-store traffic, C (from acceptance to the rise of
issue_done_valid, as in *Spadebill-VXB Interface*, section 4.5) is
256/U + 51 cycles. The fixed part covers ISSUE_TO_INDEX, the last chunk's
path to its buffer as in section 6.1, the drain of 32 entries at one per
cycle, the words' path to vd and WRITE_TO_DONE, which the stage table puts
at 48 cycles. Of the other three, two are the sequencer's register of the
buffers' full flags (drain_start) and each buffer's drain state, which let
the first drained entry be read two edges later than a gather's entry would
be. The third was measured and has not been traced. Where s/t or t/s is 4 or 8,
four or eight lanes ask one owner in the same cycle at the start, and the
crossbar spreads them out within the first chunks at a cost of 2 or 6
cycles.

The table below gives C for every pair, one row per old width t. It was
measured on the RTL of commit 14ed633 by a smoke test that is kept outside
the repository, in the bench's simulator and in the four-state simulator. The test wrote random contents through the arithmetic write
ports, issued each reshuffle with random values in the ignored fields, and
read every word back through the read ports. It also checked that the next
register kept its contents, that no word of vd was written before the last
source read, that a gather at SEW 8 after a reshuffle of its source returned
the right bytes, and that the block ran correctly after a core reset cut a
reshuffle. The counts did not change with vd or the contents.

=======  ======  ======  ======  ======
t        s = 8   s = 16  s = 32  s = 64
=======  ======  ======  ======  ======
8        1       307     309     313
16       307     1       179     181
32       309     179     1       115
64       313     181     115     1
=======  ======  ======  ======  ======

Operand and load-store traffic on other registers takes banks ahead of the
chunk reads. With an arithmetic read on another register in three of four
cycles per lane, the same test measured C from 140 (t = 32, s = 64) to 478
(t = 8, s = 64) over three seeds. The testbench's reshuffle run (section
15.1) holds every pair to the table above, and the protocol models of
section 14.2 include the reshuffle at their smallest size.

6.5 Overlapped gathers
----------------------

The block holds up to two commands, the running one and the next. A gather
that is independent of the running one is sent to the partitions at once,
and each lane starts its index reads in the cycle after its own last index
read of the running gather. The running gather drains while the next one
fills the path, so a stream of independent gathers pays the fill and drain
of section 6.3 once, as long as each gather's index reads span at least 18
cycles.

A third command is accepted only after the first one has been handed over.
With issue_done_ready held high, the first index read of a gather therefore
comes at the earliest at R + S + 18, where R is the first index read of the
gather two ahead of it, whose reads span S cycles. That gather's completion
rises S + 13 edges after R (C = S + 16, less ISSUE_TO_INDEX), and the
handover, acceptance, dispatch, take and start cycle add 5. The gather in
between ends its reads at R + 2S - 1 at the earliest, so with gathers of
equal S below 18 the lanes read no index for 18 - S cycles after every
second gather. The stream rate figure is taken at vl = VLMAX, where S is at
least 32. In a copy of the smoke test described below, run in the bench's
simulator on commit b41b50b, eight independent gathers at SEW 64 with
uniform random indices took 157 cycles at vl = 64 (3.26 elements per cycle)
and 471 cycles at vl = 256 (4.35).

The sequencer keeps the newest command in its issue register, which is also
the broadcast payload, and a record of the older one with the fields that
the dispatch rule compares (vd, vs1, the index pair flag, vs2 and the
reshuffle flag). A command is accepted only when the sequencer holds at most
one other command and that one has been taken by every partition or has
completed without dispatch, so the issue register is never overwritten
during a broadcast. Each partition holds two command slots, and slot g holds
the command of generation g. The generation is one bit, kept by the
sequencer and by each partition, 0 after reset and toggled by every command
that the sequencer dispatches and that the partition takes. Both levels see
the same commands in the same order, so their bits agree and no pin carries
them. Each request, response and word carries the generation of its command
in its field gen, and every unit that needs a field of the command reads it
from the slot that gen names, as listed below.

==================  =========================  ====================================================
Unit                Generation taken from      Fields used
==================  =========================  ====================================================
Index unit, reads   The lane's read pointer    vs1, SEW, ei16, vl, vta, vd and the reshuffle fields
Index unit, decode  The read being decoded     vs2, SEW, ei16
Zero element        The index read             None, the zero element buffer keeps the generation
Response output     The queued request or the  SEW, or the chunk width u of a reshuffle
                    zero element
Response crossbar   The response               SEW or u, from the owner stage's copy
Destination write   The word                   vd, vta, last word, tail bytes and old last word
==================  =========================  ====================================================

The top has no command slots. The sequencer keeps the SEW of each
generation, or u for a reshuffle, from the dispatch of its command until the
next dispatch of the same generation, which comes after that command's
handover. Each owner stage of the response crossbar keeps its own copy of
both widths, loaded one edge after the sequencer's, and reads the width of
each response from it. The copies sit beside the stages, off the arrival
path, which the sequencer's single pair reached across the center (-85.6 ps
at the top's global route of commit 565d0aa). A command's first response
reaches the top at least five edges after its dispatch, so no response sees
a copy that has not caught up.

The held command is dispatched when it is independent of the older one, and
otherwise when every lane has finished the older one. The table below gives
the rule. Both registers of an index pair (vrgatherei16.vv at SEW 8) count
as read.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Held command and older command
     - Dispatch of the held command
   * - No older command, or the older one completed without dispatch
     - At once
   * - Two gathers, and no register written by one is read or written by
       the other
     - At once
   * - Two gathers, and the held vd is the older vd, vs2 or an index
       register, or the older vd is the held vs2 or an index register
     - When every lane has written its last element of the older gather
   * - A reshuffle and any command
     - When every lane has finished the older command
   * - A held command that completes at once (reserved encoding, vl = 0,
       reshuffle to its own width)
     - Not dispatched. It completes after the older one.

A lane reads the indices of one command at a time, in the order of
dispatch. Its first read of a command is made in a start cycle, which
begins at the later of the edge at which the partition takes the command
and the edge that captures the lane's last index, tail or chunk read of the
command before. In the start cycle the first read is decoded from the
command slot rather than from the index unit's registered request, and the
lane's request queue is held off (section 8). A command without elements in
the lane ends its reads in its start cycle.

A first read that is not made in the start cycle, because it waits for a
request credit or for its word count or because its bank is taken, is
loaded into the registered request at the end of the start cycle and made
from there, where the queue sees it as any other index read. The queue is
held off in the start cycle alone.

The response buffer keeps one entry per destination word, and both commands
share it. Each lane therefore counts, for each of its 32 words of vd, the
elements whose index it has read and which it has not yet written to its
bank. An index read for the first element of word k waits until the count of
word k is 0. While it waits, the read asks for no bank, so it is neither
granted nor higher-ranked traffic for the queue and its conflict counter.
The elements that the count waits for can therefore take every bank,
including the one that the waiting read will use. A lane enters word k of a
command only after all its reads of the command before, so the count then
holds elements of the command before alone, and the wait ends when that
command's word k is complete in the lane. No element ever finds its buffer
entry in use by the other command, and stale bytes of the command before
reach vd only as they do between single gathers (section 5). Reshuffle words
do not enter the counts, because a reshuffle runs alone.

The owner's start cycle can hold a queued request of the command before
for one cycle. An element meets at most one such cycle, because a third
command is accepted only after the first one's handover, so without
conflicts an element of overlapped gathers reaches vd at most 13 cycles
after its index read, within the bound of section 2. A single gather is
not affected, because every lane's start cycle comes before its first
request reaches an owner. The latency figure is taken on single gathers
(*Spadebill-VXB Interface*, section 4.5), and the latency run of the
testbench copy described at the end of this section gave 12 cycles at
every SEW and both index widths on commit b41b50b, in both simulators.

Each lane counts its written words per generation and raises seq_done once
per command, for one cycle, in the order of dispatch. A command that
finishes in a lane before the older one waits there for it. A partition
frees slot g when both its lanes have reported generation g, and its command
ready shows a free slot. Its lanes can still hold requests of generation g
as owners at that point, and their responses take the element width from
slot g, so the slot is written again only after every lane of the block has
reported g (*Spadebill-VXB Interface*, section 8.3). The sequencer counts
the done pulses of each lane for the dispatched commands that it holds, and
reports the oldest command once every lane has reported it. issue_done_valid
falls for at least one cycle after each handover, so two completions never
merge into one.

A core reset clears both slots, both generation bits, the word counts and
the sequencer's records at both levels. The commands in flight are
abandoned and never complete, and the credits restart as in section 7.

The counters keep their events (*Spadebill-VXB Interface*, section 5.3).
With two commands in flight, a level counts an event in a cycle when the
last command that it took was taken with COUNT_ENABLE = 1. The top samples
COUNT_ENABLE at each acceptance and each partition when it takes a command.
The top counts a completion when it reports it.

The change adds the flip-flops below. The word counts (4 bits for up to 8
elements a word at SEW 8) and the second old last word are most of them.

====================================================  ===========================  =====
Item                                                  Derivation                   Flops
====================================================  ===========================  =====
Word counts, per lane                                 32 x 4                       128
Second set of the destination write, per lane         5 + 8 + 64 + 9 + 1 + 4 + 5   96
gen in the FIFOs, queue and registers, per lane       7 + 13 + 4 + 4               28
Read and decode pointers, start and wait, per lane    4                            4
Second slot and slot state, per partition             34 + 7 - 4                   37
Partition                                             2 x 256 + 37                 549
gen in the stages and buffer pipelines, top           8 x (6 + 1 + 8 + 3)          144
Sequencer record, generation, widths, done counts     21 + 1 + 4 + (16 - 8)        34
Top                                                   144 + 34                     178
====================================================  ===========================  =====

In the destination write the second set is the last word, tail bytes, old
last word, word count and last flag, four flags of the in-order done and the
number of the word being written, which the word counts need. The partition
loses the registers of its single-command state (4), and the sequencer's two
state flags replace two of before. Each lane's done count at the sequencer
takes 2 bits, for none, the older or both commands reported, and these 16
bits replace the 8 done flags of before. Synthesis (``make
synth-vxb_lane_pair synth-vxb_top``) of commit 565d0aa found exactly these
counts, as the table below shows against commit bd5a57a, the last one before
the change.

=================  ============  ===========  ============  ===========
Level              Cells before  Cells after  Flops before  Flops after
=================  ============  ===========  ============  ===========
``vxb_lane_pair``  14,568        17,678       4,229         4,778
``vxb_top``        22,151        23,274       7,710         7,888
=================  ============  ===========  ============  ===========

The partition grows by 3,110 cells, most of them the word counts' adders
and the generation multiplexers of the destination write. Its synthesized
area grows from 7,823.8 to 8,216.1 um2, which raises the utilization of the
frozen outline (section 16) by about 2.5 points. The partition's CI flow
(``make ci-equiv``) on the same commit started the frozen outline at 54.8%
utilization, against the 52% of section 2, placed it at 57% with +28.8 ps
of setup and +1.7 ps of hold on estimated wires, and proved its placed
netlist equal to the RTL. The placed partition passed the floorplan check.

Each payload grows by one bit per lane, which adds 8 pins to the partition
(2 on each of the four ``xbar_`` payloads) and 16 wires to the corridor cut
beside the center. Counted on the top's synthesized netlist of commit
565d0aa by the rule of the top's floorplan stage, the cut carries 993 wires
against 977 before, which is 60.4% of its M4 and M6 tracks. The top's
global route took it with no gcell edge over its tracks, and the floorplan
stage now stops above 61% (section 11.3).

A smoke test kept outside the repository checked the change on the RTL of
commit 565d0aa, in the bench's simulator and in the four-state simulator,
with the same results in both. It wrote random contents through the
arithmetic write ports, issued its commands back to back with issue_valid
and issue_done_ready held high, checked the order and error flag of every
completion and the fall of issue_done_valid after each handover, and read
every register back against a model that runs the commands one after the
other. Streams of eight independent gathers with uniform random in-range
indices at vl = VLMAX gave the stream rates below, with seed 1 and 12 queue
entries.

=====  ===========  ===============
SEW    vrgather.vv  vrgatherei16.vv
=====  ===========  ===============
8      4.630        4.613
16     4.536        4.536
32     4.506        4.385
64     4.348        4.423
=====  ===========  ===============

Over seeds 1 to 5 at SEW 32 and 64 the lowest rate was 4.096 (SEW 64,
vrgatherei16.vv). A copy with REQUEST_QUEUE_DEPTH set to 8 gave 4.088 at the
lowest over seeds 1 to 3 at every SEW. Streams of 60 mixed commands, among
them dependent gathers, gathers of up to 24 elements, reserved encodings,
vl = 0 and reshuffles to their own width, passed with eight seeds. The test
failed a copy of the RTL without the wait on the word counts in three of the
eight seeds, and a copy whose dispatch rule ignored the registers in all
four seeds that it ran.

The testbench checks two commands in flight, with the stream run and the
directed overlap steps of section 15.1, and its results are given in
section 15.2.

The answers to the review of the overlap (*Spadebill-VXB Design Review*,
section 6) changed no RTL. They were checked on commit b41b50b, whose RTL is
that of commit 565d0aa, with two tests kept outside the repository. The
first is the testbench copy above, whose twelve runs passed in the bench's
simulator and whose latency run also passed in the four-state simulator.
The second is the smoke test above with the review's cases added and a
monitor that fails when a lane's queue is granted a bank that an access of
ranks 1 to 5 takes in the same cycle. Its cases are listed below, and each
passed in both simulators with the same cycle counts.

==========  =====================================================  ====================================
Row         Case                                                   Result
==========  =====================================================  ====================================
R20         (v8, v2, v1) then (v9, v3, v6), SEW 64, vl = 1,        Both complete. In lane 0 the first
            index 0, accepted at N and N+3                         read of the second waits on word 0
                                                                   and asks for no bank, and the queue
                                                                   takes bank 2 for the element of the
                                                                   first 2 cycles later
R22         As R20 with the second's indices in v5                 Both complete, no bank taken twice
R23         (v12, v2, v1) at SEW 64 and vl = 8, then (v13, v12,    C = 455, as when the first is handed
            v3) at SEW 8 and vl = 2048, accepted 20 edges later,   over before the second is accepted.
            issue_done_ready low for 30 cycles after each rise     The first rose 17 edges after its
                                                                   acceptance
R23         A gather as above, then a reshuffle of v15 from 64     C = 115, as in section 6.4
            to 32 bits accepted 20 edges later
==========  =====================================================  ====================================

Every register was read back against a model that runs the commands one
after the other. A copy of the RTL whose queue does not see the registered
index request failed the monitor in these cases and in a stream at SEW 8.

7 Credits
=========

Every crossbar link is credited, and the table below lists them with the
edges of the stage table. A credit is spent at the edge given with the
sender and returned when the receiver frees the entry (column Frees). The
receiver registers the credit pulse at the edge the entry frees (a request or
response that wins on arrival frees its stage entry at the edge it is
forwarded), and the pulse crosses the long hop in one cycle. A partition
captures an arriving pulse in its port register at the next edge and adds it
to its count one edge later. The top adds it to its count at the next edge,
without a port register. The round trip is the number of cycles from
spending a credit to the earliest edge at which the same credit is spent
again.

=================  ================================  ===============================  ========================  =====  ==========
Link               Sender, edge of spending          Receiver                         Depth                     Frees  Round trip
=================  ================================  ===============================  ========================  =====  ==========
Request stage      Source lane, index read (0)       Top request stage of the source  REQ_STAGE_DEPTH (6)       2      5
Request queue      Top arbiter of the owner (2)      Owner's request queue            REQUEST_QUEUE_DEPTH (12)  5      5
Response stage     Owner lane, bank grant (5)        Top response stage of the owner  RSP_STAGE_DEPTH (8)       7      5
Word FIFO          Top arbiter of the destination    Destination word FIFO            WORD_FIFO_DEPTH (8)       12     7
                   (7)
=================  ================================  ===============================  ========================  =====  ==========

Every receiver buffer must be at least as deep as its round trip, plus the
entries that the cycle model shows are needed under contention. Every link
meets this. The request and response stages started at 4 entries, one below
their round trip, which held a lane to four requests and an owner to four
responses in five cycles (*Run Record: Gather Cycle Model*, section 3). The
cycle model's depth sweep then set REQ_STAGE_DEPTH = 6 and
RSP_STAGE_DEPTH = 8. They keep the worst steady rate at 4.595 elements per
cycle at 8 queue entries, within 0.3% of the rate with every stage 32 deep at
SEW 64 and about 3% below it at SEW 8. The smallest depths within 1% of that
rate are 10, 15 and 7, but 15 response entries of 64 data bits on eight
owners would cost about 9,000 flip-flops at the top. WORD_FIFO_DEPTH stays
at 8, above the 7 at which the sweep reached the deep rate. A request queue
depth of 4, the lowest that the plan allows, would be below its round trip.

REQUEST_QUEUE_DEPTH is the partition's parameter, accepted from 4 to 12, and
the partition is built with 12. The plan chose 8, but the partition came out
well below its planned 22,000 cells, so the queue was raised to the top of
the range. At 12 entries the first synthesis gave 14,322 cells (section 2).
In the cycle model the deeper queue lifts the whole-gather rate at SEW 8 from
about 4.00 to 4.15 (section 14.1).

Every credit count starts at 0. After reset each receiver sends one pulse per
entry of its buffer, one per cycle, once its own synchronized reset has
released and the peer level reports alive (seq_pair_alive toward the top,
seq_top_alive toward the partition). It then sends one pulse per freed entry.
It sends its initial credits once after each of its own resets, whatever the
peer's alive signal does later (section 14.3).

Besides these links, each index read reserves both a request credit and a
slot of the lane's zero element buffer, which has four slots. The decode
hands back the one that the element does not use. An element that makes a
request frees its slot, and an index at or above VLMAX returns its credit and
enters the buffer. A zero element is sent through the lane's response output
in a cycle in which the output register takes no bank response. It needs a
response credit, and when a single credit is left it takes it ahead of the
queue's next source read.

The two commands in flight share every credited buffer. Their transfers
carry the generation of section 6.5 and take no entries or credits of their
own, so the depths above are unchanged.

The sequencer command and the ring are valid and ready links with registered
readies.

8 Bank grant
============

Each bank is granted once per cycle in the order below.

====  ===================================================================
Rank  Access
====  ===================================================================
1     Arithmetic write
2     Arithmetic reads
3     Load-store access (the head of the lane's queue)
4     Gather destination word write
5     The lane's own index read or tail read
6     The oldest queued source request whose bank is still free
====  ===================================================================

The arithmetic lanes present distinct banks, so ranks 1 and 2 never compete.
A bank is free for the queue when no access of ranks 1 to 5 asks for it in
that cycle. The index unit's read counts from its registered request. An
index read that waits for a request credit or for its word count (section
6.5) is not in that request and asks for no bank, so it is not a rank 5
access for the queue or for the conflict counter. At most one source read is
granted per lane and cycle, and only while a response credit is left after
the zero element sent in that cycle, if any (section 7).

The queue has no bypass. A request written into the queue at edge 4 can be
granted at the earliest in the following cycle, and its bank read is then
captured at edge 5, as in the stage table. The queue is also held off in
each start cycle of the lane's index unit (section 6.5), in which the first
read of a command is decoded from its command slot and is not yet in the
registered request that the queue sees. Requests of the command before may
then be waiting in the queue, and they lose that cycle. A first read that is
not made in its start cycle is made from the registered request, which the
queue sees, so no other cycle is held off.

The source request grant is a one-cycle loop. The queue's valid and bank
fields select the oldest entry whose bank is free, the selection drives the
bank's enable, row and write controls, and the same selection removes the
entry from the queue for the next cycle. The loop ends at the SRAM control
pins. It is placed in the vertical channel between each lane's facing banks
to keep it short. Its path was estimated at about 750 ps of the 1,000 ps
cycle at the slow corner with derates, in the review of the plan
(*Spadebill-VXB Design Review*, section 3). That figure is an estimate,
because the bank macro has a typical timing view only.

9 Register ring
===============

The ring runs on clk_ring through five nodes: u_pair0, u_pair1, the top,
u_pair2 and u_pair3. Each node is a two-entry queue with a registered ready,
and it holds a CONTROL register and four holding registers. The four
partitions are one netlist, so each takes its node number and lane numbers
from its ``pair_id`` pins, which the top ties to k. The packet format, the
address map and the registers are given in *Spadebill-VXB Interface*
(section 5).

COUNT_ENABLE is written in the ring domain and reaches the core through a
two-flop synchronizer. It is quasi-static, and each level samples it only
when it takes a gather. Counters are read through a four-phase handshake. The
ring raises a request, the core copies its counters into a snapshot register
and raises an acknowledge, and the ring captures the snapshot into the
holding registers when the synchronized acknowledge arrives. The core holds
its acknowledge low for 31 core cycles after a core reset, and its snapshot
register has no reset, because the ring may still be sampling an acknowledge
that the reset cut for up to three ring cycles. A SNAPSHOT write that finds
the previous handshake still closing is held and started after it. The top
gates the ring's input and output with the flag that every node is out of
ring reset.

10 Clocks, resets and test
==========================

10.1 Clocks
-----------

Each level has one clk_core tree and one small clk_ring tree. The top's
clk_core tree is balanced to the partition's insertion delay, which is read
from the partition's timing view. The macros' clock pins hang on the register
tree. The clocks are listed below.

========  ========  ========  ===================================================
Clock     func      shift     Domain
========  ========  ========  ===================================================
clk_core  1.0 GHz   100 MHz   Register file, crossbars, sequencer, counters
clk_ring  200 MHz   100 MHz   Ring nodes, holding registers, snapshot request
========  ========  ========  ===================================================

In the 1.1 GHz grade clk_core runs at 1.1 GHz (909 ps) in func mode, and
shift mode is the same. Both modes use the uncertainty of section 2. In func
mode scan_en and test_mode are 0, and in shift mode both are 1. No port runs
on a divided clock.

Each partition clock pin at the top takes delay buffers for as long as they
bring its registers' mean arrival, the pin's arrival plus the view's mean
insertion, closer to the top's mean at whichever corner lies further off. The
read clock of each buffer macro has a buffer of its own and arrives with the
registers, while the write clock arrives later, which the write data from
the response crossbar use. Each bank clock in the partition arrives some
35 ps after the registers at SS. The top repairs hold only at ends that miss
the margin of 5 ps, which took it from 7,060 hold buffers to 2,267 (*Hold
buffers by endpoint group*, section 4).

10.2 Crossings
--------------

The two clocks are asynchronous, and every signal that crosses between them
is listed below.

==========================  ============  ===============================================
Signal                      Direction     Structure
==========================  ============  ===============================================
COUNT_ENABLE                ring to core  Two-flop synchronizer (``vxb_sync``), quasi-static
Snapshot request            ring to core  Two-flop synchronizer
Snapshot acknowledge        core to ring  Two-flop synchronizer
Snapshot data, 4 x 16 bits  core to ring  Held stable while the acknowledge is high
==========================  ============  ===============================================

The crossing paths are bounded to one core cycle, and hold is not checked on
them, because each one ends in a synchronizer or is held stable by the
handshake. The reset inputs are bounded to one core cycle to every clear pin
with no hold check, because they assert asynchronously and release through
synchronizers. No path inside one clock has a multicycle or false path
exception. Each exception carries its reason in the constraints.

10.3 Resets
-----------

rst_core_n and rst_ring_n are asynchronous and active low. Each level has one
reset synchronizer (``vxb_reset_sync``) per clock, which asserts
asynchronously and releases synchronously, and which test_mode bypasses so
that scan controls the resets. Its second stage resets the logic. A third
stage releases one edge later and gates the ports on a lightly loaded net.
The port gates therefore open at the edge at which the first register behind
a port can leave its reset value. Every other flip-flop that has a reset uses
the synchronized reset synchronously. The gating of the ports and what a
reset of one domain alone does are given in *Spadebill-VXB Interface*
(section 6).

10.4 Clock gates and scan
-------------------------

Clock gates are ``vxb_clock_gate`` wrappers of ``ICGx1_ASAP7_75t_R``, with
their test enable on scan_en. They gate wide registers that load rarely,
such as the command register, queue and FIFO entries and the response
registers.

Every flip-flop is a scan flip-flop. Each clock domain has its own chains,
and no chain ends on the first stage of a synchronizer. The RTL carries the
scan ports and ties scan_out low, and the flow replaces and stitches the
flip-flops. The chains are listed below.

===============  ========  =========  ==========================
Level            clk_core  clk_ring   Top scan port bits
===============  ========  =========  ==========================
``vxb_top``      4         1          [3:0] and [4]
``u_pair<k>``    4         1          [5+5k+3:5+5k] and [5+5k+4]
Total at top     20        5          25
===============  ========  =========  ==========================

11 Floorplan
============

11.1 Arrangement
----------------

The die is a strip with the arithmetic lanes along the south edge and the
load-store unit along the north edge. From west to east it holds u_pair0,
u_pair1, the top's center, u_pair2 and u_pair3. u_pair2 and u_pair3 are
mirrored about the vertical axis, so that the crossbar pins of every
partition face the center. The channels between neighbours are at most
10 um wide.

M7 runs vertically in ASAP7, so no top-level wire can cross a partition from
east to west. A corridor along the north edge, above all four partitions,
carries the crossbar, sequencer and ring wires of every partition to the
center on M4 and M6, together with the issue wires from the west edge. It
also holds the buffers of the ``lsu_`` ports, whose wires cross it
vertically on M5 and M7. A band of a few rows along the south edge holds the
buffers of the ``arith_`` ports.

In each partition the two lanes sit side by side, lane 2k to the west. Each
lane's four banks form two pairs stacked north to south. The bank macro has
all its signal pins on one 42 um edge on M4, so the two banks of a pair face
each other across a vertical channel, the western one mirrored. That channel
holds the lane's bank grant and multiplexers. The request queues, the index
units and the destination write paths sit in the north band, and the
arithmetic port registers in the south band.

11.2 Sizes
----------

The first sizes below follow from the plan's cell estimates (22,000 per
partition and 16,000 at the top) and the macro sizes. M4 (48 nm pitch)
and M6 (64 nm pitch) give 36.5 horizontal tracks per um of corridor height,
and M5 and M7 give the same number of vertical tracks per um of width.

=================================  ======================================  ======================
Item                               Derivation                              Figure
=================================  ======================================  ======================
Bank area                          8 x 16.72 x 42.0 um                     5,618 um2
Partition cells                    22,000 x 0.17 um2                       3,740 um2
Partition core at 52%              (5,618 + 3,740) / 0.52                  17,996 um2
Partition outline                  2 lanes of 70 um, 84 um banks + 46 um   140 x 130 um (51.4%)
Buffer macros                      16 x 6.08 x 16.80 um                    1,634 um2
Top cells                          16,000 x 0.17 um2                       2,720 um2
Center by area at 52%              (1,634 + 2,720) / 0.52 / 130 um         64 um wide
Center by opening                  2,200 wires / (36.5 per um x 80%)       75 um wide
Center outline                     the wider of the two                    75 x 130 um (44.7%)
Corridor                           1,150 wires / (36.5 per um x 70%)       45 um high
South band                         a few rows                              4 um high
Die width                          4 x 140 + 75 + 4 x 10                   675 um
Die height                         130 + 45 + 4 + 2 x 1 um edge margin     181 um
Aspect ratio                       675 / 181                               3.7:1
=================================  ======================================  ======================

The partition height takes two stacked bank pairs (84 um) and leaves 46 um
for the north and south bands. Each 70 um lane column holds a bank pair of
33.4 um and leaves 36.6 um for the grant channel and the halos.

The corridor is sized at its fullest cut, beside the center on the west side,
where the wires of two partitions and the west-edge interfaces pass. The
plan's 1,150 wires are an estimate made before the payloads were fixed. The
final port lists give the counts below, where one partition sends 449 wires
to the center (408 of ``xbar_``, 40 of ``seq_`` and ring_alive). The
generation bit of section 6.5 added 8 of the ``xbar_`` wires. The flow
counts the nets at the cut itself and checks the corridor against that
count (section 11.3).

====================================================  =====
Wires                                                 Count
====================================================  =====
One partition to the center                           449
West cut: u_pair0 and u_pair1                         898
West cut: ring from u_pair1 to the top node           27
West cut: ring from u_pair3 to ring_out               27
West cut: issue ports                                 39
West cut: scan of the top, u_pair2 and u_pair3        30
West cut: resets, scan_en, test_mode, ring gate       5
West cut, total                                       1,026
Center opening: four partitions                       1,796
Center opening: ring to and from the top node         54
Center opening: issue, top scan, resets and test      54
Center opening, total                                 1,904
====================================================  =====

11.3 As built
-------------

The flow recomputes the sizes from the synthesized netlists. The partition's
floorplan script adds the cell area, with every flip-flop counted at the size
of its scan version, to the bank area and sets the width for 52%
utilization. The width is kept no smaller than the four banks and two grant
channels of 20 um. The height is fixed for the strip, as below.

=================================  ========
Band, north to south               Height
=================================  ========
North band                         15.24 um
North bank pair                    42.00 um
Gap between the pairs              6.60 um
South bank pair                    42.00 um
South band                         15.12 um
Partition height                   120.96 um
=================================  ========

The first placement was made at a height of 129.6 um, with a north band of
23.88 um, and gave a partition 122.256 um wide. With the top's center and
corridor such partitions made a die well short of 3.7:1, so the height was
lowered to 120.96 um and the width grew to 130.896 um. The north bank pair is
flipped upside down, so that the address, enable and clock pins of all four
banks of a lane lie at the gap between the pairs, where the grant logic sits.
The two lanes' inner banks stand 1.08 um apart, because abutted their M4
supply bars broke the spacing rule.

The top is built as a strip of 635.256 x 170.100 um (108,057 um2), whose
die and core coincide, at an aspect of 3.73:1 (*Top from placement to
routed GDS*, section 1). From south to north its height holds the south
band of 4.05 um (15 rows), the partitions' 120.96 um and the corridor of
45.09 um (167 rows). u_pair0 and u_pair1 sit at the west end, u_pair2 and
u_pair3 mirrored at the east end, and the center between them is 101.3 x
125.0 um.

The corridor carries 971 wires past the cut beside the center, as counted
by the top's floorplan stage before placement. At 70% of the 36.5 tracks
per um of M4 and M6 they would need 971 / (36.5 x 0.70) = 38.0 um, and the
top's first placement and global route were made with a corridor of
38.07 um (141 rows). At the usual derating of 25% on every layer that
global route overflowed by 112 tracks on 105 gcell edges, 88 of those
tracks in the corridor at the center's corners, where the wires turn down
onto M5 and M7 and the cut count does not see them (*Top floorplan,
placement and global route*, section 2). The corridor is therefore built at
the plan's 45 um, which puts the cut at 971 / (36.5 x 45.09) = 59.1% of
its M4 and M6 tracks. The generation bits of section 6.5 raised the cut to
993 wires, 60.4% of the 36.46 tracks per um that the floorplan stage counts, and global routing of the top at
commit 565d0aa left no gcell edge over its tracks (390 edges over the
derated capacity by 391 tracks, each with free tracks). The die outline is
frozen at RTL freeze, so the corridor stays at 45.09 um, and the floorplan
stage stops when the cut would need more than 61%.

The center holds the top's cells at their scan size and the buffer macros
at the partitions' 52% over the 125.01 um below the corridor. At the first
placement this gave 5,891 / 0.52 / 125.01 = 90.6 um of rows, rounded to
90.72 um, so the area and not the opening sets its width. The buffer macros
hang in two columns of four lanes, by destination side. The channels
between neighbours hold no rows and were 5.0 to 5.2 um wide at the first
placement (*Top floorplan, placement and global route*, section 1). The
floorplan stage sets them by the same rule in the final layout.

The table below compares the outline of the first placement with the one
that was routed (*Top from placement to routed GDS*, section 1).

=============================  =====================  =====================
Item                           First placement        Routed
=============================  =====================  =====================
Die and core                   634.824 x 163.080 um   635.256 x 170.100 um
Aspect                         3.89:1                 3.73:1
Corridor                       141 rows, 38.07 um     167 rows, 45.09 um
Corridor cut, share of tracks  70%                    59.1%
=============================  =====================  =====================

The partition's height of 120.96 um gives about 3.7:1 only with the plan's
corridor of about 45 um, so the shallower corridor of the first placement
gave a die of 3.89:1.

The table below gives the sizes as built, with the run record that made
each figure. The top's final layout takes the routed partition of commit
c9dab40, which went through sign-off and has the outline of the placed
partition of commit b8ec1c0. The partition's area figures are those that
its third sign-off run recorded, without taps and fillers.

==================================  ===========================================  ===========================================
Item                                Figure                                       Run record
==================================  ===========================================  ===========================================
Partition cells, synthesis          14,322 (4,208 registers, 59 clock gates)     *First synthesis and placement at size*
Partition outline                   130.896 x 120.960 um (15,833 um2)            *Sign-off runs of the lane pair* (third run)
Partition cells and banks           8,592 um2, 54.5% of the 15,762 um2 core      *Runs* (sign-off row)
Top cells, synthesis                21,198 (7,583 registers, 129 clock gates)    *First synthesis and placement at size*
Top cells, routed                   51,358 less fill and taps, 7,042 of them     *Top from placement to routed GDS*
                                    hold buffers
Die and core                        635.256 x 170.100 um (108,057 um2), 3.73:1   *Top from placement to routed GDS*
Corridor                            45.09 um (167 rows)                          *Top from placement to routed GDS*
South band                          4.05 um (15 rows)                            *Top floorplan, placement and global route*
Channels between partitions         5.0 to 5.2 um                                *Top floorplan, placement and global route*
Center, between partitions          101.3 x 125.0 um                             *Top from placement to routed GDS*
Center utilization                  26.5% placed, 28.6% in the final layout      *Top from placement to routed GDS*
==================================  ===========================================  ===========================================

The center's utilization counts its macros and taps. It is well below the
52% that sized it. At the first placement the placer kept the crossbar
stages near the partition pins and the arbiters near the corridor, and left
the lower center nearly empty (*Top floorplan, placement and global route*,
section 3).

The final global route crossed the west cut on 52.9% of the M4 tracks and
46.2% of the M6 tracks, and the east cut on 50.2% and 41.6% (*Top from
placement to routed GDS*, section 3). No run overflowed the real tracks. At
the 25% derating the final run still left 108 tracks on 84 gcell edges of
the corridor over capacity, and that figure moved between 108 and 555
tracks on reruns of one setup, so the runs do not show that the deeper
corridor removed the derated overflow seen at 38 um. The detailed route
ended with no violations, once the top's M6 grid was stopped 1.08 um short
of each partition. Static IR drop, DRC and LVS of the top have not been
run.

11.4 Pins
---------

The pins per edge follow from the port lists, as below. Partition pins are on
M5. Top-level pins on the north and south edges are on M5 and M7, and those
on the west edge on M4 and M6.

==============  =====  =====  ==============================================================
Level           Edge   Pins   Ports
==============  =====  =====  ==============================================================
``vxb_top``     South  2,456  ``arith_``
``vxb_top``     North  1,136  ``lsu_``
``vxb_top``     West   149    ``issue_`` 39, ``ring_`` 54, clocks, resets and test 56
``vxb_top``     East   0      none
Partition       South  614    ``arith_``
Partition       North  805    ``lsu_`` 284, ``xbar_`` 408, ``seq_`` 40, ``ring_`` 55, clocks, resets, test and ``pair_id`` 18
Partition       East   0      none
Partition       West   0      none
==============  =====  =====  ==============================================================

On the partition's south edge 614 pins share 140 um, 4.4 per um against 20.8
M5 tracks per um. On its north edge the ``lsu_`` pins sit above their lane's
channel and the ``xbar_``, ``seq_`` and ``ring_`` pins at the end nearest the
center. The pins must escape between macros whose own pins crowd M4 to M6, so
channel congestion and pin access are expected to limit the partition before
timing does.

11.5 Layers and power
---------------------

Partitions route on M1 to M6 and carry their supply pins on M6. The top
routes on M1 to M7 and feeds the partitions from vertical M7 straps. Its
supply sources stand for the chip's M8 straps at the pitch set in the top's
power grid script. The static drop limit of 3% per rail is shared between the
levels, because their drops add: 1.5% for the partition and 1.5% for the
top. The drop is computed with 3 mW per bank (24 mW per partition) and 1 mW
per buffer macro (16 mW at the top).

12 Partition port budgets
=========================

The input and output delays of the partition's ports give the part of the
cycle spent outside the partition: the top-level wire between the partition
pin and its driver or receiver, the top's logic on that path and the
neighbour's budget where the path leaves the die. The budgets in force are
those of section 12.5, derived on the top's layout at 909 ps, which the
partition's constraints and its sign-off configuration carry at both grades.
Flat timing across the hierarchy checks the paths through both levels whole.

12.1 First derivation
---------------------

The first derivation starts from the hop budget of the plan's review
(*Spadebill-VXB Design Review*, section 3). The table below gives it for one
long hop.

========================================================  =======
Item                                                      Time
========================================================  =======
Clock period                                              1000 ps
Setup uncertainty                                         30 ps
Long hop of 400 um, flip-flop and arbiter included        550 ps
Slack of the long hop                                     420 ps
========================================================  =======

Taking about 250 ps of the hop for the flip-flop and the arbiter leaves about
300 ps for 400 um of buffered wire, or about 0.75 ps per um. The first
budgets follow below.

==============  ========  ========  ====================================================================
Interface       Input     Output    Basis
==============  ========  ========  ====================================================================
``arith_``      400 ps    400 ps    Die budget of 350 ps plus the south band buffer and wire, 50 ps
``lsu_``        450 ps    450 ps    Die budget of 400 ps plus the corridor crossing and buffer, 50 ps
``seq_``        500 ps    600 ps    Long hop. Inputs: top flip-flop and wire. Outputs: wire, arbiter, setup
``xbar_``       500 ps    600 ps    As ``seq_``
``ring_``       3.0 ns    3.0 ns    Die budget of 2.5 ns plus up to 600 um of wire across the die, 0.5 ns
==============  ========  ========  ====================================================================

An output budget of 600 ps leaves the partition 370 ps for its port
register's clock-to-output delay and the wire to its pin, and an input
budget of 500 ps leaves 470 ps from the pin to the port register's setup.

12.2 Measured at the top
------------------------

The top's placement measured, for every crossbar, sequencer and ring pin of
each partition, the largest share of the cycle that the top takes on the
worst clocked path through the pin (*Top floorplan, placement and global
route*, section 6). The table below gives these shares in ps against the
share that the budgets leave the top, which is the partition's input or
output delay. They were read on ideal clocks, with wires estimated from
placement and the partition's view of a placed partition, and the buffer
macro has a typical view only, so they are estimates.

===================  ===========  =======  =======  =======  =======
Interface            Budget       u_pair0  u_pair1  u_pair2  u_pair3
===================  ===========  =======  =======  =======  =======
``xbar_req_out``     600          810.0    704.4    690.2    802.6
``xbar_rsp_out``     600          812.3    690.8    858.9    866.7
``xbar_req_in``      500          662.0    511.1    466.1    677.9
``xbar_word_in``     500          585.3    497.1    467.1    697.0
``seq_``             500 and 600  653.2    512.2    635.6    778.9
``ring_``            3,000        2,747.2  685.7    884.7    3,743.2
===================  ===========  =======  =======  =======  =======

The top took more than its 600 ps on the crossbar outputs of every
partition, up to 810.0 and 812.3 ps at u_pair0 and 802.6 and 866.7 ps at
u_pair3, the far partitions, and 858.9 ps on the response outputs of
u_pair2. It took more than its 500 ps on the crossbar inputs of u_pair0,
u_pair1 and u_pair3. The ``seq_`` row covers the pins of both directions.
The ring pins of u_pair3, whose wires run to the west edge, took 3,743.2 ps
of the 5 ns ring cycle against 3.0 ns. The first budgets therefore do not
describe the top as placed.

Flat timing of the final layouts still meets, with +5.8 ps of setup at SS
and +8.5 ps of hold at FF in func mode (*Top from placement to routed
GDS*, section 5). It reads each level's final netlist and extracted wires,
and rests on the typical-only views of both memories, so its slacks are
estimates. The paths close because the partition's output registers
deliver well inside the 400 ps of the cycle that an output budget of
600 ps leaves them. In the partition's view at the top's placement, for
example, ``u_pair0/xbar_rsp_out_valid[1]`` arrived at its pin 226 ps after
the clock (*Top floorplan, placement and global route*, section 4).

The budgets of section 12.1 were replaced by those of section 12.3, which
are measured on the top's final layout.

12.3 Derived from the final layout
----------------------------------

This section records the derivation of release 1.0 at 1000 ps. The table in
force is now that of section 12.5, derived again by the same rule from the
top's shares at 909 ps and rounded down to 5 ps.

``make port-budgets`` reads the top's final layout with its extracted
parasitics and the partition's timing view, in one session at SS and one at
FF, and measures the top's share of the cycle at every functional pin of
the four instances. The partition's port delays count from the mean clock
arrival at its own registers. At the top that reference is the mean of the
early and late arrival at the instance's clock pin plus the mean insertion
delay that the partition's view session reports. On the worst path through
each pin the top's share is the following, without the clock uncertainty,
which each level's check adds once.

=========  ==========  ===============================================================
Corner     Pin         Top's share
=========  ==========  ===============================================================
SS         Output      period less the required time at the pin, from the reference
SS         Input       arrival at the pin, from the reference
FF         Output      reference less the hold required time at the pin
FF         Input       arrival at the pin, from the reference
=========  ==========  ===============================================================

At SS every share must be at most the partition's largest delay, and at FF
at least its least delay. The check fails otherwise, and on a pin without a
budget or a clocked path. It is run with ``make signoff``, and it fails on
the first budgets of section 12.1, which the top exceeds. The ``arith_``
and ``lsu_`` pins reach the die's ports through buffers alone, so their
share is the die budget of 350 or 400 ps plus the top's port and hold
buffers and the offset between the top's and the partition's mean register
arrival.

One figure per interface cannot describe the top. On the ``seq_`` inputs,
for example, the top takes 736.4 ps on ``seq_top_alive``, where the
partition needs 162.8 ps, but 552.3 ps on ``seq_cmd_valid``, where the
partition needs 410.5 ps. Each bus therefore has its own budget. The top's
worst share of the bus over the four instances and the partition's worst
share of the same bus are subtracted from the period and the 30 ps of setup
uncertainty, and the budget gives the top its share and half of the rest,
rounded to 5 ps, so that both levels keep the same margin. The ring buses
are taken together in each direction.

The least delays are 0, but on the ``arith_`` and ``lsu_`` buses. These
reach the die's ports through buffers alone, and the die's least delays
there are the specification's 0, counted from the early arrival at the
top's reference register. The top's hold repair can pad such a path only
on the wire from the partition pin to the port buffer, which the longest
path through the pin shares, and on the rebuild of commit 1045f34 it put
about 200 ps at SS there. The least delays of these buses therefore
describe the top unpadded, and the partition meets them on its own short
paths. The top's share at FF on them follows the offset between the
partition's registers and the top's mean at FF, which the top's tree
leaves at 0 to 50 ps, while the share at SS does not. The table below
gives the least shares of three rebuilds.

=======  ===================  =======================  ========================
Commit   Offset at FF (ps)    Least share, inputs      Least share, outputs
=======  ===================  =======================  ========================
dcf959f  -17.7 to -28.8       -6.9 ps                  -5.4 ps
da3cdf8  +0.2 to -14.5        -22.5 ps                 -0.9 ps
f80f700  -41.2 to -49.2       +12.0 ps                 -26.5 ps
=======  ===================  =======================  ========================

The inputs take -25 ps and the outputs -30 ps, which cover the three. The
die's ports keep the specification's least delay of 0.

The budgets come from the top and partition rebuilt at commit c3fcd62 on
first budgets of the top's share at commit fc2ec48 plus 20 ps, measured by
the script of commit ad41887. They stand in the partition's
budget table (``constraints/vxb_lane_pair.budgets.tcl``), one row per bus,
which the partition's functional constraints and the top's layout
constraints both read. The partition's sign-off configuration includes a
copy that ``make port-budget-config`` writes from the table, and
``make port-budgets`` fails when the copy differs. The memories have typical timing views only, so every figure of
this section is an estimate. The table below gives, for each pin group and
instance, the bus with the least margin between the budget and the top's
share.

========================  ========  ========================  ========  ==============  ===========  ===========
Pin group                 Instance  Bus of least margin       Top (ps)  Partition (ps)  Budget (ps)  Margin (ps)
========================  ========  ========================  ========  ==============  ===========  ===========
``xbar_req_out`` outputs  u_pair0   ``xbar_req_out_payload``     736.8           215.9          745         +8.2
``xbar_req_out`` outputs  u_pair1   ``xbar_req_out_valid``       625.2           277.4          655        +29.8
``xbar_req_out`` outputs  u_pair2   ``xbar_req_out_valid``       625.3           285.1          655        +29.7
``xbar_req_out`` outputs  u_pair3   ``xbar_req_out_valid``       608.5           277.6          655        +46.5
``xbar_req_out`` inputs   u_pair0   ``xbar_req_out_credit``      432.8           163.6          740       +307.2
``xbar_req_out`` inputs   u_pair1   ``xbar_req_out_credit``      693.3           163.2          740        +46.7
``xbar_req_out`` inputs   u_pair2   ``xbar_req_out_credit``      488.6           178.4          740       +251.4
``xbar_req_out`` inputs   u_pair3   ``xbar_req_out_credit``      636.3           183.6          740       +103.7
``xbar_rsp_out`` outputs  u_pair0   ``xbar_rsp_out_payload``     768.5           182.4          785        +16.5
``xbar_rsp_out`` outputs  u_pair1   ``xbar_rsp_out_valid``       704.5           236.6          730        +25.5
``xbar_rsp_out`` outputs  u_pair2   ``xbar_rsp_out_payload``     786.0           183.9          785         -1.0
``xbar_rsp_out`` outputs  u_pair3   ``xbar_rsp_out_valid``       725.3           229.1          730         +4.7
``xbar_rsp_out`` inputs   u_pair0   ``xbar_rsp_out_credit``      468.0           168.3          740       +272.0
``xbar_rsp_out`` inputs   u_pair1   ``xbar_rsp_out_credit``      690.4           161.4          740        +49.6
``xbar_rsp_out`` inputs   u_pair2   ``xbar_rsp_out_credit``      594.0           174.1          740       +146.0
``xbar_rsp_out`` inputs   u_pair3   ``xbar_rsp_out_credit``      677.6           175.9          740        +62.4
``xbar_req_in`` outputs   u_pair0   ``xbar_req_in_credit``       467.5           326.5          555        +87.5
``xbar_req_in`` outputs   u_pair1   ``xbar_req_in_credit``       446.0           328.0          555       +109.0
``xbar_req_in`` outputs   u_pair2   ``xbar_req_in_credit``       461.1           326.1          555        +93.9
``xbar_req_in`` outputs   u_pair3   ``xbar_req_in_credit``       454.2           317.7          555       +100.8
``xbar_req_in`` inputs    u_pair0   ``xbar_req_in_valid``        795.1           169.5          790         -5.1
``xbar_req_in`` inputs    u_pair1   ``xbar_req_in_valid``        698.5           177.1          790        +91.5
``xbar_req_in`` inputs    u_pair2   ``xbar_req_in_valid``        528.8           185.6          790       +261.2
``xbar_req_in`` inputs    u_pair3   ``xbar_req_in_payload``      711.3           161.5          765        +53.7
``xbar_word_in`` outputs  u_pair0   ``xbar_word_in_credit``      562.1           285.1          650        +87.9
``xbar_word_in`` outputs  u_pair1   ``xbar_word_in_credit``      482.1           278.2          650       +167.9
``xbar_word_in`` outputs  u_pair2   ``xbar_word_in_credit``      617.0           283.5          650        +33.0
``xbar_word_in`` outputs  u_pair3   ``xbar_word_in_credit``      533.1           279.2          650       +116.9
``xbar_word_in`` inputs   u_pair0   ``xbar_word_in_valid``       421.1           193.8          705       +283.9
``xbar_word_in`` inputs   u_pair1   ``xbar_word_in_valid``       641.9           193.6          705        +63.1
``xbar_word_in`` inputs   u_pair2   ``xbar_word_in_valid``       529.2           203.4          705       +175.8
``xbar_word_in`` inputs   u_pair3   ``xbar_word_in_payload``     696.0           198.4          730        +34.0
``seq_`` outputs          u_pair0   ``seq_done``                 305.4           331.4          465       +159.6
``seq_`` outputs          u_pair1   ``seq_pair_alive``           330.9           349.1          560       +229.1
``seq_`` outputs          u_pair2   ``seq_pair_alive``           503.0           336.9          560        +57.0
``seq_`` outputs          u_pair3   ``seq_cmd_ready``            517.5           331.6          575        +57.5
``seq_`` inputs           u_pair0   ``seq_top_alive``            736.4           151.8          770        +33.6
``seq_`` inputs           u_pair1   ``seq_top_alive``            647.8           146.9          770       +122.2
``seq_`` inputs           u_pair2   ``seq_cmd_valid``            485.4           410.5          555        +69.6
``seq_`` inputs           u_pair3   ``seq_cmd_valid``            552.3           404.5          555         +2.7
``ring_`` outputs         u_pair0   ``ring_in_ready``          2,740.3           450.7        4,230     +1,489.7
``ring_`` outputs         u_pair1   ``ring_out_addr``            675.7           322.4        4,230     +3,554.3
``ring_`` outputs         u_pair2   ``ring_out_addr``            888.2           320.9        4,230     +3,341.8
``ring_`` outputs         u_pair3   ``ring_out_valid``         4,016.2           520.1        4,230       +213.8
``ring_`` inputs          u_pair0   ``ring_in_addr``           2,723.5           543.5        4,165     +1,441.5
``ring_`` inputs          u_pair1   ``ring_in_valid``            868.1           473.6        4,165     +3,296.9
``ring_`` inputs          u_pair2   ``ring_in_addr``             808.8           530.3        4,165     +3,356.2
``ring_`` inputs          u_pair3   ``ring_out_ready``         3,903.8           366.8        4,165       +261.2
``arith_`` outputs        u_pair0   ``arith_wr_ready``           408.7           358.5          525       +116.3
``arith_`` outputs        u_pair1   ``arith_wr_ready``           430.2           359.0          525        +94.8
``arith_`` outputs        u_pair2   ``arith_wr_ready``           439.6           359.7          525        +85.4
``arith_`` outputs        u_pair3   ``arith_rd_ready``           412.5           356.9          525       +112.5
``arith_`` inputs         u_pair0   ``arith_rd_addr``            480.3           387.8          530        +49.7
``arith_`` inputs         u_pair1   ``arith_rd_addr``            472.3           389.5          530        +57.7
``arith_`` inputs         u_pair2   ``arith_rd_addr``            462.1           390.1          530        +67.9
``arith_`` inputs         u_pair3   ``arith_wr_addr``            488.7           377.6          540        +51.3
``lsu_`` outputs          u_pair0   ``lsu_req_ready``            474.3           333.8          565        +90.7
``lsu_`` outputs          u_pair1   ``lsu_req_ready``            509.0           341.8          565        +56.0
``lsu_`` outputs          u_pair2   ``lsu_req_ready``            500.9           345.5          565        +64.1
``lsu_`` outputs          u_pair3   ``lsu_req_ready``            471.8           338.1          565        +93.2
``lsu_`` inputs           u_pair0   ``lsu_req_addr``             507.6           341.2          575        +67.4
``lsu_`` inputs           u_pair1   ``lsu_req_addr``             526.0           342.4          575        +49.0
``lsu_`` inputs           u_pair2   ``lsu_req_wdata``            525.2           295.1          600        +74.8
``lsu_`` inputs           u_pair3   ``lsu_req_addr``             516.9           341.1          575        +58.1
========================  ========  ========================  ========  ==============  ===========  ===========

The table below gives the derivation of each budget, with the rest of the
period that both levels share.

========================  =========  ========  ==============  =========  ===========
Bus                       Direction  Top (ps)  Partition (ps)  Rest (ps)  Budget (ps)
========================  =========  ========  ==============  =========  ===========
``xbar_req_out_payload``  output        736.8           218.0      +15.2          745
``xbar_req_out_valid``    output        629.4           285.1      +55.5          655
``xbar_req_out_credit``   input         693.3           183.6      +93.1          740
``xbar_rsp_out_payload``  output        786.0           188.0       -4.0          785
``xbar_rsp_out_valid``    output        725.3           238.8       +5.9          730
``xbar_rsp_out_credit``   input         690.4           175.9     +103.7          740
``xbar_req_in_credit``    output        467.5           328.0     +174.5          555
``xbar_req_in_payload``   input         723.7           162.2      +84.1          765
``xbar_req_in_valid``     input         795.1           189.2      -14.3          790
``xbar_word_in_credit``   output        617.0           285.1      +67.9          650
``xbar_word_in_payload``  input         696.0           205.9      +68.1          730
``xbar_word_in_valid``    input         641.9           204.3     +123.8          705
``seq_cmd_ready``         output        517.5           335.9     +116.6          575
``seq_done``              output        305.4           341.5     +323.1          465
``seq_pair_alive``        output        503.0           349.1     +117.9          560
``seq_cmd_ei16``          input         707.2           164.7      +98.1          755
``seq_cmd_old_sew``       input         653.7           149.3     +167.0          735
``seq_cmd_reshuffle``     input         692.4           206.6      +71.0          730
``seq_cmd_sew``           input         655.7           163.5     +150.8          730
``seq_cmd_valid``         input         552.3           410.5       +7.2          555
``seq_cmd_vd``            input         735.4           160.6      +74.0          770
``seq_cmd_vl``            input         748.4           184.8      +36.8          765
``seq_cmd_vs1``           input         763.6           148.6      +57.8          790
``seq_cmd_vs2``           input         715.6           166.9      +87.5          760
``seq_cmd_vta``           input         576.7           135.5     +257.8          705
``seq_top_alive``         input         736.4           162.8      +70.8          770
``ring_`` outputs         output      4,016.2           525.4     +428.4        4,230
``ring_`` inputs          input       3,903.8           543.5     +522.7        4,165
``arith_rd_rdata``        output        482.7           213.8     +273.5          620
``arith_rd_ready``        output        438.8           358.4     +172.8          525
``arith_rd_rvalid``       output        411.7           357.9     +200.4          510
``arith_wr_ready``        output        439.6           359.7     +170.7          525
``arith_rd_addr``         input         480.3           390.1      +99.6          530
``arith_rd_valid``        input         480.0           290.4     +199.6          580
``arith_wr_addr``         input         488.7           380.6     +100.7          540
``arith_wr_valid``        input         447.7           296.9     +225.4          560
``arith_wr_wdata``        input         488.1           204.4     +277.5          625
``lsu_req_ready``         output        509.0           345.5     +115.5          565
``lsu_rsp_rdata``         output        550.7           274.9     +144.4          625
``lsu_rsp_valid``         output        503.0           301.7     +165.3          585
``lsu_req_addr``          input         526.0           342.9     +101.1          575
``lsu_req_valid``         input         504.6           348.7     +116.7          565
``lsu_req_wdata``         input         530.1           295.1     +144.8          600
``lsu_req_write``         input         511.1           230.3     +228.6          625
========================  =========  ========  ==============  =========  ===========

Two buses have no rest. ``xbar_req_in_valid`` at u_pair0 is reached from
the core reset synchronizer through the top's valid gating, and
``xbar_rsp_out_payload`` at u_pair2 runs through the response arbitration
to a buffer macro of the far column. Their budgets split the shortfall, so
that the top exceeds them by 5.1 and 1.0 ps, and the partition must be
faster than it was in that run by 9.2 and 3.0 ps.

12.4 Holding the budgets
------------------------

The partition signs off against the budget table, and the top's layout is
held to the same table at every rebuild, so that the partition's sign-off
speaks for the boundary of any top built since. The top's layout
constraints give every functional pin of the four instances a delay from
the largest delay of its bus: an output delay on the partition's inputs
and an input delay on its outputs. The delay is the period less the budget
and the setup uncertainty of 30 ps, which the timer takes off once more.
It counts from the clock's arrival at the instance's clock pin plus the
mean insertion at SS that the partition's view session reports, which is
the partition's mean register arrival. Placement, the tree, global route
and routing then repair against the budgets, and hold repair cannot take
a path through a partition pin past its budget.

At the partition's outputs the view's arcs are timed beside the budget. At
its inputs the budget takes the place of the view's setup check (the
timer's warning STA-3442), while the view's hold check stays. The
functional constraints that sign-off reads leave the partition pins to the
view alone. The layout reads the reference through the clock pin's derated
arrival, so it is about 20 ps stricter than ``make port-budgets``.

The least delays are not held by the layout. One port delay serves both
corners of a session, and counted from the partition's insertion at FF it
put the reference 83 ps early at SS, where it asked for up to 170 ps of
hold padding that the layout does not need. For the same reason the
largest delay, counted from the insertion at SS, is about 85 ps late at FF,
and the layout reports a few ps of setup misses at FF on ``arith_rd_rvalid``
ports, which sign-off does not see. The view's hold arcs steer the top's
hold repair, and the least delays of section 12.3 describe what the top
gives unpadded.

The table below gives the top's largest share against the budgets, its
least share against the least delays, and the slacks, before and after the
top was held to the budgets. The figures of commit 1045f34 come from its
rebuild (*Partition port budgets on the top*, section 4). Sign-off ran ``--only slack,electrical`` on commit f80f700,
and the memories have typical timing views only, so all are estimates.

=========================================  ============  ============
Figure                                     1045f34       f80f700
=========================================  ============  ============
Pins over the largest delay at SS          42            0
Largest excess or least margin at SS       78.3 ps over  18.2 ps left
Pins under the least delay at FF           187           0
Partition setup slack, sign-off            +7.0 ps       +8.2 ps
Partition hold slack, sign-off             +2.4 ps       +5.1 ps
Top setup slack, sign-off                  +15.8 ps      -6.6 ps
Top hold slack, sign-off                   +8.9 ps       +7.5 ps
=========================================  ============  ============

The least margin at SS is on ``seq_cmd_vs2`` of u_pair3, and at FF on
``lsu_req_ready`` of u_pair2, which the top gives -26.5 ps against -30 ps.
The top's setup miss lies on a path of the top alone, from ``issue_valid``
to the sequencer's ready register, and crosses no partition pin.

12.5 The 1.1 GHz grade
----------------------

At the 1.1 GHz grade clk_core runs at 909 ps, and the partition pins keep
the budgets of this section at both grades. Release 1.0's layouts, timed
unchanged at 909 ps, missed setup at SS on each level by up to the 91 ps
that the period lost, on the paths that were critical at 1.0 GHz, and met
hold (*Trial of release 1.0 at 0.909 ns*, section 2). The failing ends of the
flat design were sorted into classes by the names of their start and end
points (same record, section 3).

The table below gives each class with its failing ends, its worst slack and
the shares of the cycle on its worst path in ps. With the 30 ps of setup
uncertainty the shares add up to the period less the slack. Skew is the
tree's own, derate what the 5% derates cost below the branch point, launch
the clock-to-output delay or a die port's input delay, and repeaters the
buffers and inverters. The last row is the partition's own sign-off run,
which sees its pins against release 1.0's budgets and reports no shares.
The last column names the levers that the closing layouts apply to the
class, and the table after it describes them.

=========================  =====  ======  =====  ======  ======  =====  =========  ====  =====  ====================================
Class                      Ends   Worst   Skew   Derate  Launch  Logic  Repeaters  Wire  Setup  Levers
=========================  =====  ======  =====  ======  ======  =====  =========  ====  =====  ====================================
``port_issue``             43     -90.8   40.1   57.0    556.3   96.0   163.6      21.7  35.1   SLVT port flops, issue capture clock,
                                                                                                ready term, SLVT repair
``rsp_top``                184    -80.6   8.8    41.1    103.4   522.8  210.9      42.6  30.0   SLVT repair, flop sizing
``buffer_macro`` (est.)    1042   -74.1   -50.5  28.0    93.3    296.7  509.5      26.1  50.0   SLVT repair, flop sizing
``bank_grant`` (est.)      196    -62.6   -29.3  13.7    125.2   598.4  156.3      27.4  50.0   SLVT repair
``other``                  283    -52.1   8.9    16.7    118.9   626.3  107.9      20.8  31.5   SLVT repair
``port_lsu``               71     -40.4   19.8   58.0    402.8   112.2  282.6      10.8  33.1   SLVT repair
``req_to_top_far``         145    -27.9   32.8   42.1    157.3   430.5  170.1      41.6  32.6   SLVT repair
``sequencer``              5      -24.9   2.7    20.5    85.3    559.8  178.1      25.7  32.0   SLVT repair
``partition_pins``         831    -82.8   \-     \-      \-      \-     \-         \-    \-     Budgets, SLVT port flops
=========================  =====  ======  =====  ======  ======  =====  =========  ====  =====  ====================================

The classes marked (est.) rest directly on a memory's typical-only timing
view. The levers are listed below.

=====================  =========  ====================================================================
Lever                  Level      Change
=====================  =========  ====================================================================
SLVT repair            Both       Synthesis maps to RVT and LVT only. The layout's timing repair may
                                  swap any cell to SLVT on the paths that placement and sizing
                                  leave short. The final netlists hold 17.7% SLVT cells over the
                                  block as placed, counted by the share rule of ``make
                                  check-targets``, within the 25% of section 2.
SLVT port flops        Both       Every flop that captures a budgeted clk_core input of the partition
                                  or launches a budgeted output starts as an SLVT flop at placement
                                  (1,565 per partition), and so does every issue port flop of the
                                  top (79).
Flop sizing            Both       Timing repair may size the scan flops and change their threshold
                                  voltage. They had been on the don't-use list with the other scan
                                  cells, which synthesis must not map, so repair never touched them.
Issue capture clock    Top        The 78 registers that capture issue inputs get one delay buffer in
                                  front of each of their 10 clock leaves, which puts them 16.7 to
                                  30.1 ps after the top's mean register arrival at SS, as the tree
                                  stage measured them.
Ready term             Top        Synthesis keeps the sequencer's ready term without the acceptance
                                  (``u_sequencer.ready_unless_accept``), so that issue_valid reaches
                                  the ready register through one gate. It had been folded four gates
                                  deep.
Budgets                Partition  The port budgets are derived again at 909 ps, as given below.
=====================  =========  ====================================================================

The issue capture clock is the one lever that moves a register's clock. An
issue input counts its 550 ps from the late arrival at the reference
register and is captured at the early arrival of its own register, so the
5% derates on some 600 ps of insertion took about 60 ps of every issue
input's cycle. Clocking the capture registers about 20 ps late gives part of
that back. What they launch (issue readies and completions, the
sequencer's commands to the partitions) keeps positive slack in the closing
runs. The counts and offsets of this section are those of the closing runs
at 909 ps (run record *Closing at 909 ps*).

Each clk_core bus gets its budget from two figures: the top's worst share of
the bus at SS over the four instances, measured on the top's final layout at
909 ps (``make port-budgets-fast``), and the partition's worst share of the
same bus. Both are taken from 879 ps, the period less the 30 ps of setup
uncertainty. The budget gives the top its share and half of what is left,
rounded down to a multiple of 5 ps, and the partition keeps the other half.
``make port-budget-derive`` writes the table's largest delays and the
sign-off configuration's copy. The top's share counts from the mean register
arrival to the partition pin and does not change with the period. The two
port-budget runs of the closing layouts, one under each grade's
constraints, measure the same share at every pin. One table therefore
serves both grades, and at 1.0 GHz the partition has 91 ps more behind
every pin. The least delays and the ring budgets are those of section 12.3.

The table was derived on a layout of both levels at 909 ps that preceded the
closing runs, and the shares that it read are not recorded. The closing
layouts were then built to it. Every clk_core budget lies 10 to 120 ps
below release 1.0's. The rule alone takes half of the 91 ps that the period
lost off every budget, and the rest of the change follows the new shares.
The table below gives the budgets of release 1.0 and those in force, the top's worst
share over the four instances in the closing runs at 909 ps with its
margin, and the least rest on one pin of the bus once both levels' shares
and the uncertainty are taken from the period.

========================  =========  ===========  ===========  ========  ===========  ===========
Bus                       Direction  Release 1.0  In force     Top (ps)  Margin (ps)  Rest (ps)
========================  =========  ===========  ===========  ========  ===========  ===========
``arith_rd_valid``        input      580          520          434.5     +85.5        +114.7
``arith_rd_addr``         input      530          490          434.9     +55.1        +84.3
``arith_wr_valid``        input      560          510          434.4     +75.6        +101.4
``arith_wr_addr``         input      540          485          428.8     +56.2        +76.2
``arith_wr_wdata``        input      625          540          434.8     +105.2       +180.4
``arith_rd_ready``        output     525          480          394.6     +85.4        +130.2
``arith_rd_rvalid``       output     510          465          390.9     +74.1        +141.9
``arith_rd_rdata``        output     620          540          417.4     +122.6       +222.1
``arith_wr_ready``        output     525          485          392.6     +92.4        +136.0
``lsu_req_valid``         input      565          535          474.4     +60.6        +84.1
``lsu_req_write``         input      625          575          498.9     +76.1        +117.4
``lsu_req_addr``          input      575          550          492.9     +57.1        +79.0
``lsu_req_wdata``         input      600          555          501.6     +53.4        +86.6
``lsu_req_ready``         output     565          515          441.3     +73.7        +110.9
``lsu_rsp_valid``         output     585          535          447.8     +87.2        +110.7
``lsu_rsp_rdata``         output     625          580          519.4     +60.6        +161.1
``seq_top_alive``         input      770          685          585.8     +99.2        +146.8
``seq_cmd_valid``         input      555          530          475.8     +54.2        +152.4
``seq_cmd_vd``            input      770          705          572.6     +132.4       +175.5
``seq_cmd_vs1``           input      790          680          584.4     +95.6        +165.1
``seq_cmd_vs2``           input      760          690          596.7     +93.3        +159.5
``seq_cmd_sew``           input      730          640          542.7     +97.3        +177.4
``seq_cmd_vl``            input      765          695          630.1     +64.9        +93.9
``seq_cmd_vta``           input      705          640          453.9     +186.1       +258.7
``seq_cmd_ei16``          input      755          675          498.0     +177.0       +233.4
``seq_cmd_reshuffle``     input      730          645          512.3     +132.7       +190.6
``seq_cmd_old_sew``       input      735          655          492.8     +162.2       +231.5
``seq_pair_alive``        output     560          475          362.1     +112.9       +250.5
``seq_cmd_ready``         output     575          510          374.9     +135.1       +237.1
``seq_done``              output     465          455          332.8     +122.2       +275.8
``xbar_req_out_credit``   input      740          650          558.6     +91.4        +155.8
``xbar_req_in_valid``     input      790          670          551.2     +118.8       +168.2
``xbar_req_in_payload``   input      765          685          600.3     +84.7        +150.0
``xbar_rsp_out_credit``   input      740          650          561.8     +88.2        +180.9
``xbar_word_in_valid``    input      705          640          533.5     +106.5       +203.3
``xbar_word_in_payload``  input      730          665          562.5     +102.5       +165.5
``xbar_req_out_valid``    output     655          575          500.8     +74.2        +90.7
``xbar_req_out_payload``  output     745          660          558.3     +101.7       +140.5
``xbar_req_in_credit``    output     555          485          368.8     +116.2       +219.2
``xbar_rsp_out_valid``    output     730          670          613.9     +56.1        +68.0
``xbar_rsp_out_payload``  output     785          720          682.4     +37.6        +26.6
``xbar_word_in_credit``   output     650          560          418.4     +141.6       +178.7
``ring_``                 input      4,165        4,165        3,650.9   +514.1       +1,025.9
``ring_``                 output     4,230        4,230        3,962.3   +267.7       +749.5
========================  =========  ===========  ===========  ========  ===========  ===========

Every pin of the four instances meets its budgets at both grades in the
closing runs (``make port-budgets`` and ``make port-budgets-fast``, 5,604
pins each). The least margin at SS is 37.6 ps on ``xbar_rsp_out_payload`` of
u_pair2, whose path runs through the response arbitration to a buffer
macro, and at FF 3.5 ps on ``seq_done`` of u_pair1 against its least delay
of 0. The rest of a ring bus is taken from the 5 ns ring cycle. Both
memories have typical timing views only, so every figure of this section is
an estimate.

Section 6.2 allows one extra register on each of the four long hops between
a partition and the top, within the 4 cycles that the gather latency bound
leaves. It was held back for a class that the layout levers could not
close, and the trial found none that needed it (*Trial of release 1.0 at
0.909 ns*, section 6). None was added, and the RTL is that of release 1.0.

The table below gives the slacks of release 1.0's layouts at 909 ps and of
the closing layouts at both grades. The sign-off figures come from the
command's slack check on each level and grade, with its clock check on the
partition at 909 ps, and the other checks were not part of these runs.

=====================================  =====================  =================  ==================
Slack                                  Release 1.0 at 909 ps  Closing at 909 ps  Closing at 1000 ps
=====================================  =====================  =================  ==================
Partition setup at SS, sign-off        -82.8 ps               +4.4 ps            +95.4 ps
Partition hold at FF, sign-off         +5.1 ps                +5.8 ps            +5.8 ps
Top setup at SS, sign-off              -78.1 ps               +9.8 ps            +100.8 ps
Top hold at FF, sign-off               +3.4 ps                +4.0 ps            +4.0 ps
Flat setup at SS                       -90.8 ps               +12.5 ps           +103.5 ps
Flat hold at FF                        +5.4 ps                +5.1 ps            +5.1 ps
=====================================  =====================  =================  ==================

13 ECO provisions
=================

After netlist freeze the partition takes one functional ECO, which waits for
the arithmetic lanes to accept a new stall on their read ports. Each lane
gets a wait counter for its oldest queued request. Once that request has
waited 16 cycles, it takes its bank ahead of the arithmetic reads for one
cycle, and the read port concerned drops ready. The change adds a counter and
a new term in the bank grant beside the macros, on the partition's tightest
path. All four instances inherit it and the top database is untouched.
Macros, pins, power grid and clock tree stay frozen, at most 400 cells per
partition are added or moved, and new flip-flops join existing clock leaves
and scan chains.

The base revision keeps three things for it.

* A real, registered ready on every arithmetic read port, which the ECO can
  drive low.
* Setup slack on the bank grant paths for the extra term.
* Free placement sites near each grant channel for about 50 new cells per
  lane.

Because ready is registered and never depends on valid, the ECO must lower
ready one cycle ahead, before the addresses of the forced cycle are known.
Which read ports it lowers (the one that will use the bank, or all three of
the lane) is settled with the ECO's own design. In a start cycle of the
lane's index unit (section 6.5) the base holds every queue grant off,
because the first read decoded from the command slot is not seen by the
queue and may use the same bank. A forced cycle holds that read off every
bank, so the forced grant does not yield to the hold-off.

The second provision holds with less margin than before. In the final
partition of commit 7721d65 no bank macro pin is among the 200 worst
clk_core endpoints of the layout's own timing at SS, which end at +25.8 ps,
against +86.0 ps on the worst bank address pin in the build of commit
fc2ec48. The worst paths now end at the ports, whose budgets leave the
partition only its own share of each boundary cycle. The physical ECO of
section 17.7 meets setup by 13.8 ps in sign-off only with buffers at the
taps of the grant loop's base nets and low-threshold base cells on the
paths that the new cones load.

14 Performance and protocol models
==================================

A cycle-level model of the gather path, with every hop and credit latency of
sections 6 and 7, comes before the crossbar RTL. The credit, ordering and
entry rules are the block's link protocol. They are model-checked in Murphi
before their RTL, at two lanes, two queue entries and one credit, with one
model of the messages, in which a message that a state does not expect is an
error, and one of the pipeline, cycle by cycle. The models and their runs are
described in *Gather Models* and in the run records *Run Record: Gather Cycle
Model* and *Run Record: Link Protocol Models*.

14.1 Cycle model
----------------

The cycle model must show at least 4.0 elements per cycle with uniform random
indices, no operand traffic and 8 queue entries, at SEW 8, 32 and 64 and both
index widths. It must also show an identity gather of 256 elements at SEW 64
streaming in 32 cycles, a depth for each credited stage at least as large as
its round trip, and 12 cycles from index read to destination write for an
element without conflicts.

The rates below come from ``make -C model rate`` at commit 8b34caf, as the
mean of 200 runs of uniform random in-range indices at vl = VLMAX. They were
taken at the start depths of the stages (request and response stages of 4, a
word FIFO of 8), not at the built depths. The whole rate counts every cycle
from the issue to the completion, and the steady rate counts the elements
written between 10% and 90% of a gather.

=====  ====  ===========  ===========  ============  ============
Queue  SEW   Whole,       Whole,       Steady,       Steady,
             vrgather     ei16         vrgather      ei16
=====  ====  ===========  ===========  ============  ============
4      8     3.397        3.413        3.596         3.609
4      32    3.196        3.172        3.748         3.718
4      64    2.883        2.855        3.756         3.703
8      8     3.996        4.012        4.240         4.257
8      32    3.656        3.646        4.356         4.346
8      64    3.201        3.183        4.320         4.308
12     8     4.151        4.155        4.406         4.419
12     32    3.728        3.711        4.481         4.464
12     64    3.219        3.206        4.391         4.378
=====  ====  ===========  ===========  ============  ============

At 8 queue entries the steady rate is 4.24 to 4.36, so the rate of 4.0 holds
within a gather at every SEW. The whole-gather rate at SEW 8 is 3.996 and
4.012 at 8 entries and 4.151 and 4.155 at the built 12. At SEW 32 and 64 the
whole-gather rate stays below 4.0 at every depth, because about 17 cycles of
issue, pipeline and completion are paid by every gather and one gather runs
at a time. With every stage 32 deep it is 3.89 at SEW 32 and 3.35 at SEW 64.
The target of section 2 is therefore held at SEW 8, the case of the
testbench's workload run, and within a gather at every SEW. The
whole-gather rate at SEW 32 and 64 is a consequence of running one gather at
a time. For the stream target of section 2 the block overlaps independent
gathers (section 6.5), and the cycle model runs such streams as given in
section 14.1.1.

The depth sweep at 8 queue entries found REQ_STAGE_DEPTH = 10,
RSP_STAGE_DEPTH = 15 and WORD_FIFO_DEPTH = 7 as the smallest depths that keep
every case within 1% of the rate with every stage 32 deep. The built depths
of 6, 8 and 8 were chosen from the same sweep (section 7). Their whole-gather
rate has not been run in the model.

An identity gather at SEW 64 takes 57 cycles from issue to completion at the
start depths (61 with vd = 5). With request and response stages of 5 or more
it takes 48 cycles at vd = 6 or 7 (3 + 31 + 12 + 2), 50 at vd = 5 and 51 at
vd = 4, where the destination writes take source banks. Without conflicts
every element is written 12 edges after its index read, at every SEW and
both index widths.

The rates above average vd over four phases with vs1 = 0 and vs2 = 2.
Because the bank of a word follows its register (section 3), the model was
also run over every combination of vd, vs1 and vs2 modulo 4, at the built
depths (12 queue entries, stages of 6, 8 and 8) with 50 seeds of uniform
random in-range indices in each case. The table below gives the lowest case
of each SEW and index width with its registers (vd/vs1/vs2), from ``make -C
model rate`` at commit ede55fd.

====  ================  =====  ==========  ======  ==========
SEW   Instruction       Whole  Registers   Steady  Registers
====  ================  =====  ==========  ======  ==========
8     vrgather.vv       4.327  25/8/16     4.655   24/10/17
8     vrgatherei16.vv   4.384  27/10/16    4.697   26/14/19
16    vrgather.vv       4.193  26/11/16    4.699   25/10/17
16    vrgatherei16.vv   4.193  26/11/16    4.699   25/10/17
32    vrgather.vv       3.844  24/11/19    4.688   26/10/16
32    vrgatherei16.vv   3.834  26/10/18    4.671   26/10/18
64    vrgather.vv       3.313  25/9/16     4.566   26/8/16
64    vrgatherei16.vv   3.280  26/8/16     4.527   26/8/16
====  ================  =====  ==========  ======  ==========

Every case holds 4.0 in the steady rate, and every case at SEW 8 in the
whole-gather rate. The whole-gather rate at SEW 32 and 64 stays below 4.0,
as above. For vrgather.vv at SEW 8 the lowest cases have vd - vs1 of 1 or 2
(mod 4), where a word write can fall on the bank of an index read one or two
words ahead. About half the word writes do, because the written elements
trail the index reads by about 13 elements, and the index grants they take
mostly fall in cycles in which the lane would have waited for a request
credit. The steady rate in these two phases is therefore only about 2% below
that of the other two. At 8 queue entries the lowest cases at SEW 8 are 4.221 for the
whole gather (27/10/19) and 4.528 for the steady rate (26/9/18), from
``gather_model registers --queue 8 --req 6 --rsp 8 --word 8 --seeds 50`` at
the same commit. The runs are described in *Run Record: Register Phases in
the Cycle Model*.

14.1.1 Streams of gathers
~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle model also runs streams of back-to-back gathers with the overlap
rules of the design. At most two gathers are in flight, and the next one is
sent to the partitions at once when it is independent of the running one.
Each lane starts the next gather's index reads after its last index read of
the running one, and reads no index of word k of the next gather until word
k of the running one is complete at that lane. Completions are reported in
issue order, with ISSUE_TO_INDEX, WRITE_TO_DONE and 2 cycles from a
completion to the next acceptance as for a single gather (*Gather Models*,
section 1.6). The stream rate is the number of elements over the cycles from
the first acceptance to the last completion.

The table below gives the lowest stream rate of each SEW and index width over
the 64 register phases, with its registers (vd/vs1/vs2). Each case is the
mean of 50 streams of 8 gathers at vl = VLMAX with uniform random in-range
indices and no operand traffic, at the built stage depths (6, 8 and 8), from
``make -C model stream`` at commit 0c3cd13. The odd gathers of a stream
write vd + 4, so consecutive gathers are independent and keep the phase.

====  ================  ==========  ==========  ===========  ==========
SEW   Instruction       8 entries   Registers   12 entries   Registers
====  ================  ==========  ==========  ===========  ==========
8     vrgather.vv       4.452       24/11/19    4.601        24/11/16
8     vrgatherei16.vv   4.547       27/14/17    4.641        26/8/18
16    vrgather.vv       4.528       25/10/19    4.617        25/10/16
16    vrgatherei16.vv   4.528       25/10/19    4.617        25/10/16
32    vrgather.vv       4.506       26/11/16    4.567        25/8/16
32    vrgatherei16.vv   4.492       26/11/16    4.565        27/10/16
64    vrgather.vv       4.390       25/8/16     4.452        25/8/16
64    vrgatherei16.vv   4.384       27/9/17     4.443        26/9/19
====  ================  ==========  ==========  ===========  ==========

Every case holds 4.0 at both depths, and the lowest single stream is 4.047
(SEW 64, vrgatherei16.vv, 8 entries). SEW 64 is the lowest because its gathers
are the shortest. The fill and drain of the stream weigh most on them, and a
lane can finish its index reads before the next gather arrives. That gather's
first index read comes at the earliest 5 edges after the completion of the
gather two ahead of it. The entry gate held no index read at SEW 8 to 32. At
SEW 64 it held 110 index reads in 25,600 streams at 8 entries and 3,312 at 12
entries, at most 33 in one stream. It is still needed, because the model's
hazard case (a short gather whose elements all queue at one owner, then an
identity gather) writes a buffer entry that the first gather still fills when
the gate is removed.

Identity gathers at SEW 64 (256 elements) are accepted every 32 cycles once
the stream is full, and 8 of them take 272 cycles at vd = 6 or 7, 274 at
vd = 5 and 275 at vd = 4, against 398 to 422 cycles one at a time. At 4
queue entries, the lowest depth that the plan allows, the stream rate falls
to 3.33 (SEW 8, vrgather.vv), held by request queue credits, in
``gather_model stream --queue 4 --req 6 --rsp 8 --word 8 --seeds 10`` at the
same commit. The runs are described in *Run Record: Streams of Gathers in
the Cycle Model*.

14.2 Protocol models
--------------------

Both Murphi models have two lanes in one partition, a request queue of two
entries per owner and one credit on every other link. Every lane is a
source, an owner and a destination, and vd has two words of two units in
each lane. Up to two commands are in flight, the running one and the next,
each lane has a command slot for each generation, and every request,
response, zero element and word carries the generation bit. A gather is
narrow (SEW 32, a lane's elements share word 0, so that their response
buffer entry is written twice) or wide (SEW 64, one element a word, so that
a lane with two elements uses two entries). Each generation writes its own
vd, because two gathers in flight never share a register. A reshuffle
converts vd between a layout of one unit an element and one of two units,
in chunks of one unit, so that every word of vd gives a unit to the other
lane and takes one from it. The buffer is never cleared between commands.

Each model has an overlapped run, with two gathers in flight, and a serial
run, with gathers and reshuffles one at a time, as a reshuffle runs alone.
Both kinds of command in one run took longer than the time limit. The
overlapped runs pair a gather of three elements with one of a single
element (generation 0 and 1), with different tail policies. The message
model has one ordered channel per link and makes every arrival, arbitration
and grant a step of its own, so that all interleavings are explored. Its
overlapped run also issues blank commands, which complete at once behind a
running command. A core reset of both levels, and a reset of either level
alone, may each cut in once a run, also with two gathers in flight. The
pipeline model takes one rule per clock edge and holds every register of
the stage table, every credit register, both command slots and the
reshuffle's chunk counts and drain registers, with a bank stall in one
lane per cycle. Its core reset may cut in at any edge, and each level
leaves reset one to three edges after it.

Both models check that every credit is held in exactly one place, that no
credit or transfer finds its buffer full, that no message arrives in a
state that does not expect it, and that a command reaches the partition
with the generation that the top gave it. An element must find its buffer
entry free of the other gather, which means that no word of the other
generation that has had an index read and is not yet complete uses that
entry. Every element or chunk must be written into the response buffer
exactly once, each word of vd must hold its own gather's elements and tail
when its last element is written, and completions must be reported in issue
order, with each done pulse given to its own command. From every state a
running command must be able to complete and a new one be issued. For the
reshuffle they also check that no word leaves a buffer and no word credit
is spent while chunks are collected, that the words of a buffer reach vd in
order, and that no word of vd is written before the edge of the
reshuffle's last source read. Between commands, after a completion or a
reset, every stage, queue and FIFO must be empty, no slot may be active, no
buffer may hold a chunk count or a drain and both levels must hold the same
generation. Covers make each overlapped run fail unless it reaches two
gathers in one lane, the next gather reading a word that the running one
has completed while the running one is still open, and a lane holding the
next gather's completion. The runs of ``make -j4 -C model murphi`` at
commit 9fb462a, on four threads, gave the results below.

=====================  ==========  ===========  ======  ==========================
Run                    States      Rules fired  Time    Result
=====================  ==========  ===========  ======  ==========================
link_messages          3,636,918   25,447,275   165 s   No error, liveness proved
link_messages_serial   3,662,836   24,991,246   179 s   No error, liveness proved
link_pipeline          1,302,488   15,290,158   141 s   No error, no stuck state
link_pipeline_serial   611,944     7,082,314    174 s   No error, liveness proved
=====================  ==========  ===========  ======  ==========================

Building the four verifiers takes about three minutes more, side by side.
``make -C model murphi-faults`` runs 25 mutants of the models, and each was
rejected at commit 58ceaec, as listed below, with gen_kept_by_reset run again
alone after its first form was corrected. The first four change gather
rules, the next ten reshuffle rules and the last eleven the overlap rules.

================================  ============================================  ========================================
Mutant                            Change                                        Rejected by
================================  ============================================  ========================================
no_peer_rule                      Surviving level keeps its link state          Request stage credits conserved
no_queue_credit                   Top forwards a request without a queue        Queue credits conserved
                                  credit
no_buffer_write                   Element not written into its buffer entry     Element misplaced or stale in vd
credits_before_alive              Partition sends credits before the top is     Queue credits conserved
                                  alive
chunk_resent                      Lane sends its first chunk again and again    Chunk delivered twice
chunk_skipped                     Lane never sends its last chunk               Deadlock
source_at_new_width               Owner reads the chunk where the new width     Chunk misplaced or stale in vd
                                  places it
drain_own_buffer                  A full buffer drains while others collect     Nothing forwarded while collecting
chunks_short                      Lanes and buffers both stop one chunk short   vd written before the last source read
chunk_not_written                 Chunk not written into its buffer entry       Chunk misplaced or stale in vd
drain_before_full                 Drain starts when every buffer lacks one      Chunk arrived after the drain started
                                  chunk
chunk_takes_credit                Chunk write takes a word credit               Word credits conserved
drain_reversed                    Buffer drains its last entry first            Word written out of order
drain_kept_by_reset               Core reset leaves the drain flag as it was    Link idle between commands
gate_dropped                      Next gather reads any word at once            Element arrived at an entry of the other
                                                                                gather
gate_word_behind                  Gate of word k waits for word k - 1, word 0   Element arrived at an entry of the other
                                  ungated                                       gather
owner_ignores_gen                 Owner reads vs2 of its own oldest command     Element misplaced or stale in vd
destination_ignores_gen           Destination writes a word into its oldest     Word written after its last element
                                  command
completion_out_of_order           Sequencer reports any entry whose lanes are   Completion out of issue order
                                  done
gen_kept_by_reset                 Partition keeps its generation over a reset   Link idle between commands
pipeline_gate_dropped             Next gather reads any word at once            Element arrived at an entry of the other
                                                                                gather
pipeline_gate_word_behind         Gate of word k waits for word k - 1, word 0   Element arrived at an entry of the other
                                  ungated                                       gather
pipeline_owner_ignores_gen        Owner reads vs2 of its own oldest command     Element misplaced or stale in vd
pipeline_destination_ignores_gen  Destination writes a word into its oldest     Word written after its last element
                                  command
done_out_of_order                 Lane reports the next command first while it  Done out of command order
                                  is active
================================  ============================================  ========================================

Normal operation showed no lost, duplicated or misplaced element or chunk,
no element in an entry of the other gather, no credit beyond its depth, no
completion out of order, no early write of vd and no deadlock, for
overlapped gathers, gathers and reshuffles alike. The overlap rules gave no
counterexample. The one counterexample concerns a reset of one level alone
(section 14.3). In its first form the reshuffle's placement check compared
the kind of a unit but not its number, and the source_at_new_width mutant
survived it. The check was corrected before the reshuffle runs (*Run Record:
Reshuffle in the Link Protocol Models*). The overlap runs are recorded in
*Run Record: Overlapped Gathers in the Link Protocol Models*.

14.3 Rules taken by the models
------------------------------

The models had to take a rule on the points below, which the specification
had left open. The rules are part of the specification. The table also gives
what the RTL does. The overlap rules were modelled after their RTL had
been written, from the design decisions rather than the registers, and the
RTL was then checked against them in this table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - RTL
   * - A transfer or credit that reaches a level in reset is dropped.
     - As the rule. A level's port registers and credit counters are held at
       their reset values while its synchronized reset is asserted.
   * - The elements of one word can reach the response buffer in any order,
       because any queued request may take its bank first. The path from the
       buffer to vd (buffer read, word register, port register, word FIFO)
       keeps the order in which the buffer was written, because only the
       last write of a word carries every element.
     - As the rule. The entry is read in the cycle after each write, and the
       words pass through fixed registers and an in-order word FIFO.
   * - The response buffer is reused by the next gather without clearing.
       Stale bytes reach vd only until the last element of their word
       arrives.
     - As the rule.
   * - While a level's alive input is 0, the level holds its credit state
       toward that peer cleared (counters, credit registers and stages),
       drops what arrives from the peer and abandons a running command
       without completion. When the alive input rises again, it sends its
       initial credits again.
     - Not as the rule. Each receiver sends its initial credits once after
       its own reset, and a level's counters and stages are cleared only by
       its own reset. A reset of one level alone cannot occur in the block,
       because both levels take rst_core_n from the same port of
       ``vxb_top``.
   * - Initial credits wait for the peer's alive signal.
     - As the rule (section 7).
   * - A reshuffle chunk waits for a word credit at its destination but
       takes none. No word is in flight while chunks are collected, so a
       chunk can wait only for a credit still on its way back from the last
       command or, after a reset, for the destination's first initial word
       credit.
     - As the rule. The response arbiter's request includes the
       destination's credit, and the counter is not decremented for a chunk
       write.
   * - A chunk has no decode, so its zero slot comes back at the edge after
       its request register is loaded.
     - As the rule.
   * - No word of vd is written before the edge of the reshuffle's last
       source read. A write in that same edge is allowed, because it falls
       in another lane or another bank than the read.
     - As the rule. The buffers forward nothing until every chunk has
       arrived, so the first write of vd comes several edges after the last
       source read (section 6.4).
   * - A gather owns the buffer entry of destination word k in a lane from
       its first index read of that word to the write of the word's last
       element to vd. The per-word gate keeps the two generations apart, so
       no retry path is needed.
     - As the rule. A lane counts the elements of each destination word that
       it has read and not yet written, and the first element of word k
       waits until the count is 0 (section 6.5).
   * - A zero element carries the generation, because it is written into
       its buffer entry like any other element.
     - As the rule. The zero element buffer keeps the generation of the
       index read that filled the slot (section 6.5).
   * - The next gather's tail read needs no gate, because it reads the next
       gather's own vd, which the running gather does not write.
     - As the rule. The tail read is the first read of a command and does
       not wait on the word counts.
   * - A lane reports at most one completion a cycle, in command order, and
       holds the next gather's completion while the running one is open.
       The done pulse carries no generation. The sequencer gives each pulse
       to the oldest command that the lane has not reported.
     - As the rule. seq_done carries no generation, and the sequencer keeps
       a two-bit count per lane of the done pulses of the commands it holds
       (section 6.5, *Spadebill-VXB Interface*, section 8.3).
   * - A command that completes at once takes no generation and is reported
       after the running command.
     - As the rule. The sequencer toggles its generation only on dispatch,
       and such a command is never dispatched.

Both levels leave reset through their own synchronizers, so their releases
can fall on different edges. The pipeline model checked skews of up to two
edges, and the credits_before_alive mutant shows that at two edges a credit
sent before the peer's alive signal is lost.

Because lanes report in order, the sequencer can never hold every lane's
completion of the next gather before the running one's, and its own
issue-order rule matters only for a command that completes at once. The
gate of the pipeline model opens at the edge after the running word's last
vd write. By the stage table it has slack, because the next gather's first
element reaches the entry at least seven edges after its index read, while
the running word's last entry read comes one edge after its last element.
No mutant of the gate's timing was run.

The counterexample and the trace of the credits_before_alive mutant each
become a test (*Gather Models*, section 2.6). The first resets the partition
alone, with the testbench acting as the top, and checks that the partition
clears its link state, sends its initial credits again and waits for new
request credits. The second releases the partition two edges before the top
and checks that no credit pulse leaves before seq_top_alive is seen. Both
run in the partition's testbench (section 15.1), which plays the top,
resets the partition alone and releases the top up to eight edges after the
partition. It does not show what the top's RTL does over a reset of the
partition, because it plays the top's side itself. The second is also run
at the top through its effect (run reset_order, section 15.1). The credit
pulses are not seen there, but a lost credit makes the gathers after the
release slower. The mutant traces of the overlap rules
give further testbench cases (*Gather Models*, section 2.6). The
overlap steps of the top's testbench (section 15.1) run cases of the same
kinds.

14.4 Not modelled
-----------------

The cycle model leaves out operand and load-store traffic, the register ring,
reset and the initial credit pulses (every counter starts full), and the
handshake between gathers, so back-to-back gathers are not measured. It
carries the number of each source element instead of its data. Both Murphi
models leave out vl = 2 and vl = 4 to keep the runs within the time limit,
and hold one source element per owner without banks or rows. In the
overlapped runs a pair of gathers in flight is always one of three elements
and one of a single element with different tail policies, so two wide
gathers of two words a lane and an index at or above VLMAX in the larger
gather are not checked there. The issue port, the holding slot and the
dependence check of the sequencer are left out. A gather issued next to a
running one stands for an independent gather, and a dependent one is the
same gather issued when nothing runs. The pipeline model has no blank
command, and its overlapped run checks for stuck states but does not prove
liveness, because the proof ran past the time limit. The pipeline model also
leaves out the register phases in which vs1, vs2 or vd of a gather share a
bank, stalls of more than one bank per cycle and a reset of one level alone.
Neither Murphi model has the ring, the load-store port or more than one
reset in a run, and their liveness checks show that completion is
reachable, not that round-robin arbitration is fair.

Both Murphi models take the reshuffle with two layout widths, chunks of the
narrower one and two words a lane, and the message model ties each
direction to one generation. They do not check chunks wider than the
narrowest width, widths four or eight times apart (where four or eight lanes
ask one owner at once), a reshuffle with t = s, or the reshuffle's counter
event. The contents of vd are numbered again at every reshuffle, so a gather
that reads a reshuffled register is not checked in the models.

14.5 Models and RTL
-------------------

The cycle model differs from the RTL in the points below, so its figures are
taken with the model's choices.

* Its stages are at the start depths of 4, 4 and 8 entries in the rate
  tables, where the RTL has 6, 8 and 8.
* Its zero element buffer has two slots, where the RTL has four. The
  pipeline model also has two and the message model one.
* A source read has the first claim on the last response credit, where in
  the RTL a waiting zero element has it.
* It registers every credit pulse at the sender before adding it, and spends
  a credit only from the counter register. Its round trips for the request
  queue and the word FIFO are therefore 6 and 8 cycles, one more than in the
  RTL, whose top adds an arriving pulse at once (section 7). With a credit
  that can be spent in the cycle it arrives every round trip is one cycle
  shorter, and the sweep then chose depths of 8, 15 and 6.

The pipeline model's reshuffle follows the registers of the RTL of commit
14ed633, at the model's size: two words a lane, two layout widths and chunks
of one unit, where the RTL has 32 words, four widths and chunks of u bits.
The overlap rules were modelled from the decisions of the design, not from
the RTL's registers, so the pipeline model's command slots, per-word
completion and done pulses are abstractions of them. Its two gathers' vd registers share
one bank, where the RTL gives each register its own banks. The RTL must
either match the rules of section 14.3 or the models must be run again.

15 Verification
===============

15.1 Testbench
--------------

The self-checking testbench drives the ports of ``vxb_top`` as the
neighbours do and keeps a reference model of the registers, the gathers and
the counters. After each gather or reshuffle it reads vd, and where a run
asks for it the sources, through the arithmetic read ports and compares
every word with the model.

The model holds a layout width for each register and takes every element
from the register's bytes in RVV numbering (*Spadebill-VXB Interface*,
section 4.1), so that a gather of a register laid out at another width
gives the RVV result and not the bytes that the element formula happens to
find. A reshuffle moves the model's bytes to the new layout, and a gather
leaves vd laid out at SEW. The testbench acts as the vector core's
dispatcher. It plans the layout of every register from the width at which
it writes the register and from each gather's SEW, and issues a reshuffle
before any gather whose vs2, vd or index registers lie at another width,
with either tail policy. A reserved gather is issued as it is and plans no
reshuffle and no layout width. Random fill takes the width of the
register's first use, so it needs no reshuffle. Commands wait in issue
order, and the fields that a reshuffle ignores are driven with random
values.

The scoreboard keeps the commands that the block holds in issue order, two
at most, and applies each to the model at its acceptance edge, which gives
the results of running them one after the other. Each command records its
acceptance edge, the edge at which its issue_done_valid rises and the edge
of its handover, and whether it completes without dispatch or has to wait
for the command ahead under the dispatch rule of *Spadebill-VXB Interface*
(section 4.4). A core reset abandons both. The model counts a partition's
source reads at the acceptance of their command, and a completion at the
top when it rises, with the COUNT_ENABLE that the top sampled at its last
acceptance.

Its monitors check the following in every cycle of every run.

* Every arithmetic read returns its data exactly READ_LATENCY edges after
  acceptance, and every load-store access returns one response, in order.
  Data are compared with the model, or with the set of values that the
  interface allows where the order is free.
* While a reset is asserted every ready and output valid of its domain is
  low. After a core reset each lane's operand readies rise at R3 of its
  partition and issue_ready at R4, and after a ring reset ring_in_ready
  rises at R4.
* issue_ready is low at every acceptance edge and while the holding slot
  is full, that is, while two commands are held or while the one held has
  not yet been taken by every partition (two edges after an acceptance with
  nothing ahead, or one edge after the rise of the completion ahead when it
  had to wait). The reuse, interlock, immediate and pair_reset runs also
  require it to be high on every other edge out of reset.
* Completions come in issue order. Each is held until taken, with a steady
  error flag that matches the reserved encodings, and issue_done_valid is
  low at the edge of every handover. A command that is not dispatched (a
  reserved gather, vl = 0, or a reshuffle to its own width) completes one
  edge after its acceptance, or one edge after the handover of the command
  ahead of it.
* Every ring packet leaves in order, no earlier than 4 ring edges after it
  entered, held while stalled and with the expected data.
* arith_rd_ready and arith_wr_ready stay high once the lane is out of reset.
* The testbench's own driver never presents two arithmetic accesses of one
  lane to one bank.

The sign-off configuration of each level runs the tests below in twelve
runs. The sign-off command takes twelve runs at most, so a run can hold
several tests joined by ``+``, which then follow one another after one
reset. The joined runs are ``+test=gather+stale_tail+reuse``,
``+test=reserved+immediate``, ``+test=dependent+interlock``,
``+test=ring+pair_count``, ``+test=core_reset+ring_reset+pair_reset``,
``+test=latency+identity64``, ``+test=phase_rate+stream`` and
``+test=layout+reshuffle``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - gather
     - Every SEW and both index widths at vl 0, 1, 3, 7, 13, VLMAX/2 + 3,
       VLMAX - 1 and VLMAX, with both tail policies, so that partial last
       words and lanes without elements occur. An index register also used
       as data where the index EEW equals SEW, and two-register index
       groups. The sources are checked unchanged.
   * - stale_tail
     - A gather at SEW 64 leaves 0x5A in every byte of the response buffer
       entry of word 0 in every lane. A gather of one element (vl = 1) into
       v8 follows at SEW 8, 16 and 32 with each tail policy, over old bytes
       of 0x3C. Word 0 of v8 in lane 0 must hold the element in its low
       bytes and 0xFF (vta = 1) or 0x3C (vta = 0) in every other byte. The
       word is compared with that value as well as with the model.
   * - reserved
     - vd = vs2, vd on the index group, an odd vs1 of a two-register group,
       vl above VLMAX at every SEW and vl = 0 at every SEW, with the
       registers checked unchanged. vrgatherei16.vv with vs2 in the index
       group at SEW 8 (vs2 = vs1 and vs2 = vs1+1), 32 and 64, two of them
       with vl = 0, after which no reshuffle may have been planned and
       every layout width must be as before. Legal neighbours of these
       encodings, among them vs2 = vs1 with 16-bit indices at SEW 16, vs2
       just above and just below a two-register group and vs2 = vs1+1 with
       one index register. issue_done_ready is asserted in half of the
       cycles at random.
   * - dependent
     - Gathers presented back to back at every SEW, in both orders of the
       plan's case (the second writes a source of the first, and reads the
       first's vd as data or as indices), both writing one register, and a
       chain of three.
   * - traffic
     - Six gathers with arithmetic and load-store traffic on other
       registers. The arithmetic ports take every bank of lanes 0 and 5 for
       60 cycles during a gather of 2048 elements. The order of arithmetic and
       load-store accesses on one word, in lanes 0, 3 and 6.
   * - ring
     - ID, CONTROL and unused addresses of node numbers 0 to 7, and writes
       to read-only registers. Holding registers zero before any snapshot
       and while counting is off. Exact gather, error and source read counts.
       No loss for an identity gather, request losses and no response loss
       when every index names lane 0, and conflict cycles in lane 0 while the
       arithmetic ports take its banks.
   * - core_reset
     - rst_core_n asserted 40 cycles into a gather with traffic, with a
       request held on every operand, load-store and issue port through the
       reset. The running gather is abandoned, the ring answers during the
       reset, the held requests are taken after it, and the block runs a
       gather again. A snapshot cut by the reset (*Spadebill-VXB
       Interface*, section 6.2).
   * - ring_reset
     - rst_ring_n asserted while a gather with traffic runs and packets are
       in the ring, with a packet held on ring_in. The held packet is taken
       first after the release, CONTROL and the holding registers read 0,
       the gather completes correctly and the counters keep their values.
   * - latency
     - vl of 1, 5 and 8 at every SEW and both index widths, with vta = 1 and
       indices on distinct owning lanes. Prints the latency figure of
       *Spadebill-VXB Interface* (section 4.5) and fails above 16.
   * - workload
     - Eight gathers of 2048 elements at SEW 8, four with each index width,
       with uniform random indices, vta = 1 and no traffic. Prints the rate
       of each index width and the lower as the rate figure, and fails below
       4.0. Its window gives the activity for power.
   * - phase_rate
     - The gathers of the workload run with vd one bank phase after vs1
       (vd = vs1 + 1 mod 4, vd = 9 for the index register v4 and vd = 7 for
       the group v2 and v3). Prints the rates in the same form and the lower
       one as phase_gather_rate, and fails below 4.0.
   * - identity64
     - An identity gather of 256 elements at SEW 64 (vd = 9, vs1 = 4,
       vs2 = 6), printing its C. The same with 16-bit indices, and an
       identity gather of 2048 elements at SEW 8.
   * - layout
     - v2 written at SEW 32 with register byte b = 0x11 * b (mod 256), so
       that element 0 is 0x33221100 and element 1 is 0x77665544, and v8 at
       SEW 64. A gather at SEW 8 with index 1 and vl = 1, with each tail
       policy, after which element 0 of v8 must be 0x11, its tail 0xFF for
       vta = 1, and v2 must hold byte 1 (0x11) at byte 0 of lane 1's word 0.
       These bytes are compared with the literal values as well as with the
       model. Full gathers from v2 at SEW 16, 64 and 32 follow, each after a
       reshuffle.
   * - reshuffle
     - Each of the 16 pairs of widths (t, s) on a register of random
       contents written at t, among v8 to v23 so that every bank phase
       occurs, without traffic. Each C must equal that of section 6.4, and a
       reshuffle with t = s must complete at the edge after acceptance and
       change nothing. Four pairs (8 to 64, 64 to 8, 16 to 32, 32 to 16)
       follow with traffic on other registers. Every register is read back
       in full, through the load-store port or through the arithmetic read
       ports. Every node counts, and the source reads (256/U per lane) and
       commands must be exact. Three core resets then cut a reshuffle from
       8 to 64 bits after 40, 150 and 260 cycles, and a reshuffle of another
       register must then run correctly.
   * - stream
     - Eight back-to-back gathers at VLMAX for every SEW and both index
       widths, with uniform random in-range indices, vta = 1, no operand
       traffic, and issue_valid and issue_done_ready held high. vd turns
       over v8 to v15, the index group over four groups from v16 and vs2
       over v24 and v25, so that each gather is independent of its
       neighbours, and every vd is read back after the stream. Prints the
       rate of each stream from its first acceptance to the rise of its last
       completion, and the lowest as gather_stream_rate. Then eight identity
       gathers at SEW 64 into v8 and v12 in turn, whose banks are in one
       phase. The first two intervals between acceptances fill the holding
       slot and the path, and the widest of the five after them is printed
       as identity64_interval_cycles. The run does not fail on either
       figure.
   * - reuse
     - At every SEW, two identity gathers back to back that write one word
       per lane, then four. The second must be accepted while the first runs
       and must complete 12 edges or more after it, because no lane may read
       an index of word k before word k of the first is written there.
       Random gathers at two widths with partial last words and opposite
       tail policies, two in flight. A gather at SEW 64 that leaves 0x5A in
       the buffer entry of word 0, with a gather of one element at SEW 8,
       16 or 32 behind it, whose word 0 in lane 0 is compared with its
       literal value as in stale_tail.
   * - interlock
     - A gather at SEW 32 followed by a command that shares a register with
       it in each way that the dispatch rule names: its vd read as vs2 or
       as indices, its vs2, vd or index register written, the second
       register of a 16-bit index pair at SEW 8 read or written, a reshuffle
       of another register, of its vd and of its vs2, and a gather behind a
       reshuffle. The command behind uses identity or reversed indices, so
       it loses no arbitration. It must complete C - 1 edges after the rise
       of the completion ahead, where C is its count alone, measured by
       running it again by itself, or the reshuffle count of section 6.4.
       Every register is read back.
   * - immediate
     - A reserved gather, a gather with vl = 0 and a reshuffle to its own
       width, each held behind a gather of 2048 elements, a reserved gather
       between two gathers, and a gather behind a reserved one, with
       issue_done_ready in half of the cycles. Each completes at the edge
       after the handover ahead, with its error flag, in issue order.
   * - pair_reset
     - Two independent gathers in flight, cut by rst_core_n alone and by
       rst_core_n with rst_ring_n, 10 edges after the second was accepted
       and while the completion of the first is held and the second runs.
       Both must be abandoned. Two gathers must then overlap again, an
       identity gather at SEW 64 must take the C that it took before the
       first reset, and every counter must match the model.
   * - pair_count
     - Exact source reads and completions of two independent gathers, a
       reserved gather and one with vl = 0, all in flight in turn. A gather
       held behind a dependent one while COUNT_ENABLE = 0 reaches the
       partitions, so that only the gather ahead is counted there, and a
       gather accepted after COUNT_ENABLE = 0 reaches the top, so that
       neither completion is counted there.
   * - random, seeds 1 and 2
     - 24 gathers each of random SEW, index width, vl and registers, some of
       them reserved, with random traffic on the other registers, random
       completion and ring stalls, and ring reads alongside. vs2 is taken
       from the index group in 15% of the gathers, which is reserved with
       16-bit indices at SEW 8, 32 and 64. Every reserved gather is printed.
       Data and destination registers are written at random widths, so that
       about 29 reshuffles run in each.

A second top module, ``vxb_reset_skew_tb``, wraps the same testbench and
holds the first stage of one level's core reset synchronizer low for some
edges after rst_core_n rises, so that this level leaves reset after the
others. It reaches inside the design, which the sign-off command does not
allow in the runs above, so ``make reset-skew`` builds it with Verilator and
runs it there and in the simulator. It cannot serve as a second bench of
the sign-off configuration either, because the mutant check simulates a
flattened copy of the design in which the synchronizer stage does not
exist. Its one run is described below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - reset_order
     - Five core resets, each with a gather of 2048 elements at SEW 8 and
       uniform random indices held on the issue port, so that it is
       accepted at the first edge that issue_ready allows. The first
       releases every level together, the others release u_pair3 2 and 5
       edges after the top and the top 2 and 5 edges after the partitions.
       Each lane's operand and load-store readies must stay low until R3 of
       its own partition and be up at that edge, and issue_ready must stay
       low until the ports of every level are open and be up by R4 of the
       last level. After each reset the gather's data are checked, its C
       may not exceed that of the aligned release, and an identity gather
       of 256 elements at SEW 64 must take the same C as after the aligned
       release, so that no credit has been lost.

The partition has a testbench of its own, ``vxb_pair_tb``, which drives
the ports of ``vxb_lane_pair`` and plays the top: the sequencer, both
crossbars, the response buffers and the six lanes of the other partitions.
It keeps a model of all 32 registers in all eight lanes. A request from one
of the pair's lanes to an owner elsewhere is answered from the model, and
requests of destinations elsewhere are sent to the pair's owners, whose
elements are compared with the model. Its crossbars and buffers stall at
random, and its buffer entries are filled with random bytes whenever a
command is taken with no other in flight. Its runs are listed as a second
bench of the partition's sign-off configuration, so they count in the
coverage and mutant checks, and ``make pair-bench`` runs them in both
simulators, in CI as well.

The testbench keeps the sequencer's generation bit, which starts at 0 after
each reset of the partition and toggles at every command that the partition
takes. Every request that it sends to the pair's owners carries the
generation of the command it belongs to, a request from the pair's lanes
keeps its gen on the way to an owner, and every response and word that it
builds takes the gen of the element that it carries. It takes the element
width of a response or word from the command of that generation. A command
stays in flight until both lanes have raised seq_done for it and every
element of it for another partition has come back, and a command is sent
only while at most one other is in flight. This keeps the rule of
*Spadebill-VXB Interface* (section 8.3) that a generation is sent again only
after every lane of the block has reported it. Two commands are put in
flight together only when neither writes a register that the other reads
or writes, as the sequencer's dispatch rule requires.

Each run makes the sequence below, with seed 1 and pair_id 3 or with seed 2
and pair_id 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Checks
   * - Both levels
     - A core and ring reset of the partition, with seq_top_alive rising at
       R3 as the top's does. Every register is written, twelve ring
       packets are sent, and four gathers follow.
   * - Gathers
     - Random SEW, index width, registers and tail policy, with vl of 1 to
       8, VLMAX or at random, and indices in range with a chance of 85%.
       Reads on ports 1 and 2 and load-store reads of v24 to v31 run
       alongside, and up to 35 requests come from other partitions. vd
       is then read back in both lanes and compared with the model, and
       every credit must be back where it started.
   * - Late top
     - Core resets in which seq_top_alive rises 2, 5 and 1 to 8 edges after
       R3, as when the top leaves reset late, each with a gather.
   * - Partition alone
     - rst_core_n asserted alone 40 cycles, 5 to 204 cycles and 3 cycles
       into a gather with traffic, for 2, 1 to 6 and 3 cycles, and 10
       cycles after a second, independent gather was taken beside the
       first, for 2 cycles. The testbench follows the rule of section 14.3
       as the top: while seq_pair_alive is 0 it clears its credit state
       toward the partition, drops the gathers in flight, restarts its
       generation at 0 and keeps everything else, and it sends its initial
       credits again 16, 0 to 29, 0 and 0 to 7 cycles after seq_pair_alive
       rises. A gather, an arithmetic read and a load-store read held on
       the ports through the reset must be taken at R4, and the gather
       must complete correctly.
   * - Two in flight
     - Six gathers, each independent of the one before and sent 0 to 23
       cycles after that one was taken, with traffic. The second has vl of
       at most 2k+1 in pair k, so that lane 2k+1 has no elements and must
       report it after the older command. From the third on, a gather
       waits for the handover of the command two ahead, so that both slots
       are held and seq_cmd_ready falls and rises again. Every vd is read
       back after the last.
   * - Ring reset
     - rst_ring_n asserted while a gather runs and packets are in the
       node, with a packet held on ring_in. The gather completes and the
       packets sent after the release pass with the expected data.
   * - Read back
     - Every register that no reset cut is read through the arithmetic
       ports and compared with the model.

Its monitors check the following in every cycle.

* While rst_core_n is low and until R3, every ready, output valid and
  credit pulse, seq_pair_alive, seq_cmd_ready and seq_done is 0. The
  operand readies and seq_pair_alive are 1 at R3. While rst_ring_n is low
  and until R3 of clk_ring, ring_in_ready, ring_out_valid and ring_alive
  are 0, and ring_alive is 1 at R3.
* No credit pulse leaves before the second edge after the first edge, from
  R3 on, at which the partition samples seq_top_alive high. That is R6
  after a reset of both levels (*Spadebill-VXB Interface*, section 6.4),
  R5 after a reset of the partition alone and later when the top is late.
  From that edge the queue and word credits pulse in every cycle until 12
  and 8 have been sent.
* No request or response leaves without a credit, and the top never holds
  more than 12 queue credits or 8 word credits of a lane.
* Read data return READ_LATENCY edges after acceptance, and load-store
  responses in order, both with the model's data.
* Each lane raises seq_done once per command, in the order in which the
  partition took the commands. A lane without elements raises it at the
  edge after acceptance when it had reported every older command by the
  acceptance edge. A command holds its slot from its acceptance edge to
  the edge after the later of its two seq_done pulses, and seq_cmd_ready
  is 1 out of reset exactly while a slot is free.
* Every request and response that leaves the partition carries the gen of
  a command in flight.
* Elements for other partitions match the model, and no element has a bit
  set above its SEW.
* Ring packets leave in order, with the data that the node must give.

15.2 Results
------------

The figures below come from the bench check of the sign-off command
(``signoff run signoff/vxb_top.toml --only design,bench,mutants``) on the
testbench of commit b410369 and the RTL of commit 6d1f875, which it
contains. Every run ended BENCH PASS, and the check passed 16 of 16 items.
A run of the bench check alone on the same commit took 10.6 s of
simulation in all. The lane pair's configuration, which runs the same
twelve runs through the top, gave the same figures in its bench check.
Each run was also made in the simulator, with the same result and figures,
and ``make reset-skew`` passed in both simulators on the same commit. The
mutant check of the same run caught 29 of 30 mutants over all modules and
19 of 20 in control logic, with survivors 9 and 99 (section 15.3).

======================  ======  ============  ====================================================
Figure                  Value   Run           Detail
======================  ======  ============  ====================================================
gather_latency_cycles   12      latency       12 at every SEW and both index widths, limit 16
gather_rate             4.41    workload      8,192 elements in 1,859 cycles with 16-bit
                                              indices, 8,192 in 1,817 (4.51) with 8-bit
phase_gather_rate       4.43    phase_rate    8,192 elements in 1,851 cycles with 8-bit indices,
                                              8,192 in 1,846 (4.44) with 16-bit
identity64_cycles       50      identity64    53 with 16-bit indices, 326 for 2048 elements at SEW 8
Workload window         \-      workload      578 ns to 4,846 ns
Gathered byte           0x11    layout        Register byte 1 of v2, with either tail policy
Reshuffles              \-      random        29 in each of the runs of seeds 1 and 2
Reserved gathers        \-      random        1 and 3 in the runs of seeds 1 and 2, all with vs2
                                              in a 16-bit index group
======================  ======  ============  ====================================================

The rate figures are taken with the built 12 queue entries and stages of 6,
8 and 8. The target is stated at 8 queue entries, which the sign-off runs
cannot set because they keep the design's parameters. A copy of the RTL of
commit f9ef5c9 with REQUEST_QUEUE_DEPTH set to 8, run by hand, gave 4.35
in the workload run and 4.32 in the phase_rate run. With 4 entries it gave
3.52 and 3.31, and both runs failed, as they must. SEW 32 and 64 are not
measured by the testbench, and their rates rest on the cycle model (section
14.1). The identity gather matches the cycle model, which gives 50 cycles
with stages of 5 or more at vd = 5, whose banks are in the same phase as
those of vd = 9.

A copy of the RTL of commit 6d1f875 without the sequencer's term for a
register read at two widths was run by hand through the same bench check.
The reserved run failed on all six of its gathers with vs2 in a 16-bit
index group (error 0, expected 1, and where vl > 0 a completion 24 to 472
edges after acceptance and a changed vd), and the random run of seed 2
failed on its gather at SEW 32 (vd 11, vs1 = vs2 = 4, vl 480). The other
ten runs passed. A copy of the testbench whose model lacks the rule failed
the same two runs at the dispatcher, which found a legal gather needing one
register at two widths.

In the reshuffle run every C without traffic equalled the table of
section 6.4, from 115 to 313 cycles and 1 for equal widths. With traffic on
other registers the four pairs took 461 (8 to 64), 463 (64 to 8), 237 (16
to 32) and 238 (32 to 16) cycles.

The reset_order run gave the same cycles at every release order, in both
simulators: the gather of 2048 elements took C = 457 from its acceptance at
R5 (aligned), R7 and R10 (u_pair3 2 and 5 edges late) and R6 and R9 (the
top 2 and 5 edges late), and the identity gather after it took 49.

The overlap of independent gathers (section 6.5) was run on the RTL of
commit 565d0aa, applied with its specification (commit e39ff2d) to the
testbench of commit f622e56 on a branch of its own. The bench check passed
16 of 16 items at both levels, with 12.4 s of simulation for the twelve
runs at the top, and every run gave the same result and figures in the
simulator. ``make reset-skew`` passed in both simulators with the cycles
given above. The figures of the table above did not change. The table
below compares the two new figures with the RTL before the change (commit
6d1f875). On that RTL the stream run passes with the lower figures, and the
reuse, interlock, immediate, pair_reset and pair_count steps fail, as they
must, on the rise of issue_ready or on the acceptance of a second command
while the first runs.

On the main line at commit 08abcef, whose RTL adds the owner stages' width
copies of section 6.5, the bench check of the top passed 16 of 16 items
with the same figures. The two stream figures are given below for both
commits.

==========================  =======  =======  ==============================================
Figure                      6d1f875  565d0aa  Detail on commit 565d0aa
==========================  =======  =======  ==============================================
gather_stream_rate          3.21     4.39     2,048 elements in 466 cycles at SEW 64 with
                                              either index width, 4.56 to 4.72 at SEW 8 to 32
identity64_interval_cycles  53       37       Intervals of 33 to 37 cycles from the fourth
                                              acceptance on
==========================  =======  =======  ==============================================

In the interlock run every command that had to wait completed exactly C - 1
edges after the command ahead, from 79 to 398 edges. In the reuse run the
second identity gather completed 14 to 34 edges after the first, against the
12 that the wait on word k requires. The mutant check of the top on the same
branch caught 28 of 30 mutants over all modules and 19 of 20 in control
logic. Its survivors are the following, with the reasons found by reading
the RTL.

* 2: the start term of a reshuffle's word count in lane 7 inverted. The
  mutated branch loads the values that the start of a reshuffle loads, and
  only while the lane's reads point at a reshuffle's slot. The reshuffle's
  words are written after those reads have ended, and no other command
  reads before it completes, so the change reaches no port.
* 4: bit 1 of lane 6's done count stuck at 1 in the sequencer's test that
  both held commands are done. That test is read only while the older
  command is held, and the completion then follows the older command's own
  test, so the term never reaches a port.
* 101: u_pair3's record of the top's alive signal stuck at 1, which only the
  reset_order run reaches (section 15.3).

These runs leave the following unchecked. The rise of issue_ready is
required only in the runs with two commands in flight, and the others check
that it is low where it must be. The wait on word k shows at the ports only
as the second gather's completion edge. A dependent command that starts
early is found by its completion edge, since its data differ only where its
reads or writes meet words that the command ahead has still to use. Conflict
cycles and crossbar losses with two commands in flight are not counted
exactly, and no COUNT_ENABLE change is run while two independent gathers are
both in the partitions.
The partition's testbench passed both of its runs in both simulators with
``make pair-bench`` with the testbench of commit cee51a5 and the RTL of
commit edf30e7, which has two command slots per partition. The runs took 6,328 core cycles (seed
1, pair 3) and 6,760 (seed 2, pair 0), about 0.1 s each in Verilator and
0.5 s in the simulator, and printed the same lines in both simulators. In
the step with two commands in flight, the lanes without elements of a
command taken behind another raised seq_done at the edge after their
reports of the older command (edges 4482 and 4486, behind 4481 and 4485,
in the run of seed 1).

Copies of that RTL with the changes below were run by hand through the same
testbench, in both simulators. Each failed both runs, with the same errors
in both simulators up to the 40 at which the testbench stops. None of them
is committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change, in every lane or partition
     - Failure
   * - Credit sources send their initial credits without waiting for the
       peer's alive signal
     - The first credit left at R4 after every reset, the resets of the
       partition alone included. With the top 2 and 5 edges late, each
       lane's top ended the next gather with 11 and 8 of its 12 queue
       credits and 7 and 4 of its 8 word credits.
   * - The partition's register of seq_top_alive loads 1 out of reset (the
       change of mutant 101 of the top's draw, made in every partition)
     - The first credit left at R5 after every reset of both levels, and
       credits were lost with the top 5 and 7 edges late (9 and 7 of 12
       queue credits). The resets of the partition alone passed, because
       the top is alive throughout them. With the register also held at 1
       in reset, both runs failed in the simulator with the lines of the
       first row. That copy was not run in Verilator on this commit.
   * - The response output sends every element with gen 0
     - The first element of a command of generation 1 (edge 1461 and edge
       1641) was flagged as a response of a generation with no command in
       flight, and as an answer to a request that the top had not sent.

The partition's configuration (``signoff run signoff/vxb_lane_pair.toml
--only design,bench,coverage,mutants``) on commit cee51a5 passed all four
checks. Its mutant check caught 29 of 30 mutants over all modules and 20 of
20 in control logic, where one mutant was proved equivalent and replaced.
The design's own testbench alone catches 28 of 30. Mutant 11, the second
stage of u_ring_reset without its asynchronous clear, is caught only by the
partition's testbench (run of seed 2), because ring_in_ready stays high
after rst_ring_n falls until the next edge of clk_ring. The survivor is
mutant 9 (section 15.3). The coverage check of the same run reached 100% of
lines and 99.2% of branches, as the top's testbench does alone. The two
branches left are the test_mode arms of the reset synchronizer. The top's
configuration has no second bench, and its draw (``signoff run
signoff/vxb_top.toml --only mutants`` on the same commit) caught 28 of 30
and 19 of 20, with survivors 2, 4 and 101, as on the overlap's branch.
Mutant 101 is the change in the second row of the table above.

15.3 Not covered
----------------

The testbench has the weaknesses below. Its later commits (2734394,
ce6899d, 8078bed) closed the earlier ones: exact conflict and loss counts in
crafted gathers, a counter run through its 16-bit wrap, SNAPSHOT writes
during a copy, snapshots cut by either reset, and CONTROL writes held at a
full ring (*Testbench, coverage and mutants on RTL*, sections 3 and 4).

* Exact counts are checked only in the crafted gathers; the random and
  traffic runs check counters as zero or as having grown. Only the
  request-loss counter is run through its wrap.
* Credits, initial credit pulses and alive signals are not visible at the
  top's ports, and the top's testbench checks them only through their effect
  on gathers. The partition's testbench checks them at the partition's
  ports, with the partition reset alone and with the top late. A reset of
  the top alone is not run, because the RTL does not follow the rule of
  section 14.3 for it and the block cannot reset one level alone.
* Where the order is free, a result is checked against the set of allowed
  values, so the testbench does not show that each allowed outcome occurs.
* A run fails when arith_rd_ready falls out of reset. The ECO lowers it, so
  the ECO's patch of the testbench must relax that check.
* test_mode is never applied in a functional run.
* Four mutants survive, 9 of the partition's draw and 2, 4 and 101 of the
  top's, and no port of their level shows them. They are listed in the
  table below (section 15.2 gives the runs).
* The random runs draw their encodings from a generator that also
  decides the traffic and the completion stalls in every cycle, so a
  change of the design's timing changes which gathers are drawn. On
  commit b410369 the one gather of seed 1 with vs2 in a 16-bit index group
  also has an odd vs1 and vl above VLMAX, and only seed 2 draws this
  encoding reserved for the two widths alone. The gather run uses an
  index register as data only where the index EEW equals SEW.
* The crossbar losses of a reshuffle's chunks are counted but not
  predicted, so the runs with exact loss counts write their registers anew
  where a counted reshuffle would otherwise fall. A reshuffle's C is
  checked only without traffic.
* Only reshuffles of v8 to v23, and those that the dispatcher issues, are
  run. A reshuffle cut by a core reset is run at three points of one
  conversion, from 8 to 64 bits.
* At the top, the late release is run for u_pair3 and for the top, each 2
  and 5 edges late. A partition that sends its initial credits before
  seeing the top alive was caught there by hand with the top 5 edges late,
  where both gathers slowed (C 486 and 54), but not with 2, 3 or 4 edges.
  The partition's testbench catches it at every reset (section 15.2).
* The partition's testbench runs no reshuffle, drives no load-store write
  and no arithmetic traffic on the registers of a gather, and applies
  test_mode only as 0. Its top answers requests for other partitions from
  its model and sends no word to a lane without elements.
* The partition's testbench puts two commands in flight only when they are
  independent, and it presents no command while both slots are held, so a
  take at the edge at which a slot frees is not run. It keeps the rule that
  a generation is sent again only after every lane has reported it, and
  does not test a top that breaks it. The wait on word k (section 6.5) is
  checked only through the contents of vd, and the edge at which a lane
  with elements reports a command behind an older one only through the
  order of the reports.

The surviving mutants are listed below with the reason why no port of their
level shows them.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 48

   * - Draw
     - Mutant
     - Change
     - Reason
   * - ``vxb_top``
     - 2
     - The start term of a reshuffle's word count in u_pair3's lane 7
       inverted, in the destination write's load of last_left
     - The mutated branch loads the values that the start of a reshuffle
       loads, and only while the lane's reads point at a reshuffle's slot.
       The reshuffle's words are written after those reads have ended, and
       no other command reads before it completes, so the change reaches
       no port. The partition's testbench runs no reshuffle.
   * - ``vxb_top``
     - 4
     - Bit 1 of lane 6's done count stuck at 1 in the sequencer's test that
       both held commands are done
     - That test is read only while the older command is held, and the
       completion then follows the older command's own test, so the term
       never reaches a port.
   * - ``vxb_top``
     - 101
     - u_pair3's register of seq_top_alive stuck at 1
     - The partition's initial credits leave one edge early, which loses
       nothing when both levels leave reset together. No port of
       ``vxb_top`` can release one level later than another, because
       every synchronizer takes the same reset pin and clock. The
       partition's testbench failed on the same change made by hand in
       every partition, both with the register's reset kept and with it
       lost (section 15.2).
   * - ``vxb_lane_pair``
     - 9
     - The synchronous reset of u_lane1's response valid register lost
     - The register loads the source read and zero element valids, which
       are cleared at the first reset edge, so it is cleared at the second.
       Every reset acts on at least two edges (*Spadebill-VXB Interface*,
       section 6.1), and the port gate hides the register until R3.

The mutant numbers and verdicts above come from the runs of section 15.2
on commit cee51a5. The sign-off of commit 7721d65 drew the same mutants
and left the same survivors at both levels (run record *Sign-off of the
overlapped gathers*).

16 RTL freeze
=============

The RTL was frozen at commit 1386f39 (Drop the arbiters' constant priority
bit), and it has been changed twice since, for the reshuffle and for
overlapped gathers (below). The runs below stand on commit 1386f39, either
on the RTL itself or on netlists synthesized from it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run record
     - Level
     - Run
   * - *Testbench, coverage and mutants on RTL*
     - Both
     - Bench, coverage and mutant checks of the sign-off command, with the
       testbench of commit 1548ad5. All twelve runs pass at both levels.
   * - *Sign-off runs of the lane pair*
     - ``vxb_lane_pair``
     - Whole sign-off runs of the routed partition of commits ce1836a and
       c9dab40. The last ended SIGNOFF OPEN with 20 checks passed.
   * - *Gate-level runs, power and drop, lane pair*
     - ``vxb_lane_pair``
     - Gate-level runs on the synthesized and final netlists, power and
       static drop of the same layout, with the testbench of commit ecac2e8.
   * - *Top floorplan, placement and global route*
     - ``vxb_top``
     - Floorplan, placement and global route with the flow of commit
       1046383.
   * - *Top from placement to routed GDS*
     - ``vxb_top``
     - Clock trees, routing, GDS and flat timing with the flow of commit
       a5816ff and the partition of commit c9dab40.

The testbench has changed since the bench run (commits ecac2e8, 2734394 and
ce6899d, the reshuffle and late-release tests up to commit f9ef5c9, and the
gathers that read vs2 at two widths in commits a71d68b and b410369), and no
run record holds a bench, coverage or mutant run of its current version.
Section 15.2 gives the bench and mutant checks of commit b410369.

After freeze, the RTL is changed only for a reason given by a report, a
review or a failing test. The change and its reason are recorded with it,
together with the runs above that were made again on the changed RTL. The
ECO of section 13 leaves the frozen RTL as it is, and its RTL change is a
patch applied to a copy.

Commit aac1369 changed the RTL of both levels for the reshuffle of section
6.4, and commits eefc7e4 and 14ed633 shortened two paths that it had
lengthened. A review found that a register's bytes lie where the element
width of its last write puts them, so that a gather at another width read
the wrong bytes (*Spadebill-VXB Interface*, section 4.1). The interface then
made the layout width part of each register's state and added the reshuffle
command with its ports.

The runs below were made on the RTL of commit 14ed633 and are not recorded
in the run records. Synthesis and the layouts were rebuilt with make in the
same way for commit 3593696, the last one before the change.

* The bench check at both levels, with the testbench of commit 8078bed.
  All twelve runs passed with the figures of section 15.2.
* CI, whose mutant check of the top passed at 28 of 30 and 16 of 20 with
  six survivors. Three of them (18, 91 and 100 of the draw) lie in the
  reshuffle logic, which no run of the testbench drives, and the smoke
  test of section 6.4 catches all three when they are applied by hand. The
  other three (9, 90 and 99) lie in logic that the change left as it was.
* Synthesis, with 14,568 cells in the partition and 22,026 at the top,
  against 14,375 and 21,530 for commit 3593696.
* The partition from floorplan to its timing views. It routed with no DRC
  marker, +73.2 ps of setup at SS and +6.2 ps of hold at FF, against
  +53.3 ps and +5.6 ps for commit 3593696.
* The top from floorplan to its final layout and flat timing. It routed
  with no DRC marker. Flat timing in func mode read -2.6 ps of setup at SS
  on one end, issue_ready, whose logic is unchanged and whose reset
  synchronizer sees its clock 33 ps later than in the rebuild of commit
  3593696, which read +11.0 ps. Hold read +2.1 ps at FF, against +6.4 ps.
  Shift mode met. The floorplan check passed on both levels.

The floorplan rules then sized both levels from their cells, which gave a
partition of 131.328 x 120.960 um and a top of 638.280 x 170.100 um. Since
commit 7656fd2 the floorplans keep the frozen outline below, and the
partition starts at 52.1% and the center at 52.6% utilization. The corridor
cut carries 977 wires, 59.4% of its tracks.

Commit 6d1f875 changed the sequencer once more, for a review of the
reshuffle (*Spadebill-VXB Design Review*, R13): vrgatherei16.vv with vs2 in
its index group at SEW 8, 32 or 64 reads one register at two widths, which
RVV 1.0 reserves, and it now completes with the error flag (*Spadebill-VXB
Interface*, section 4.3). The testbench drives issue_reshuffle and
issue_old_sew from commit 2ee0821 on and the new reserved gathers from
commit b410369, and its runs pass in both simulators on this RTL (section
15.2).

Both levels were then rebuilt from commit cb9ceb6, whose layout constraints
time scan_en on each domain's own clock (*Top rebuilt after the
reshuffle*). The partition routed with no violation at +68.9 ps of setup at
SS and +6.8 ps of hold at FF, the top at +21.8 ps and +7.4 ps, and flat
timing across both levels read +22.7 ps and +7.6 ps in func mode.

Commit 565d0aa changed the RTL of both levels again, to overlap independent
gathers (section 6.5) for the stream rate target of section 2, and the
change was reviewed (*Spadebill-VXB Design Review*, section 6). Synthesis of
both levels, the partition's CI flow with its equivalence proof and the
smoke test of section 6.5 were run on it. The testbench's twelve runs pass
only in a copy that issues one command at a time. The top's floorplan stage
was not run, because the corridor cut of 993 wires is above its limit, so
no layout, flat timing or sign-off run stands on this RTL. The answers to
the review's rows R20 to R33 left the RTL as it was.

The outline joins the sign-off targets at freeze. It is that of the top as
routed (section 11.3): die and core of ``vxb_top`` 635.256 x 170.100 um
(108,057 um2, 3.73:1), with the partition ``vxb_lane_pair`` at 130.896 x
120.960 um.

17 ECO revision
===============

The ECO revision bounds the wait of a queued source request. Each lane
counts the cycles in which the oldest entry of its request queue is held off
its bank, and once that entry has waited 16 cycles the lane gives the queue
one forced cycle, in which the queue outranks every access but the
arithmetic write. The lane's three arithmetic read readies are low in the
cycle before it, so that no read takes a bank in the forced cycle. The
frozen RTL and testbench stay as they are, and the revision is a patch
applied to a copy of them (*Spadebill-VXB ECO Patch*).

17.1 Wait counter
-----------------

Each lane adds the registers below beside its bank grant and changes the
input of its read ready registers.

=================  ====  =====  =====================================================
Register           Bits  Reset  Function
=================  ====  =====  =====================================================
wait_count         4     0      Cycles the oldest queue entry has waited
force_grant        1     0      The forced cycle
rd_ready (three)   1     0      Loaded with 0 at the stall edge, with 1 otherwise
=================  ====  =====  =====================================================

The oldest entry is the valid entry that no other valid entry precedes in
the age matrix. The matrix orders the entries of both commands in flight
(section 6.5) by their arrival, so the oldest entry may belong to either
generation, and the counter does not read gen. The queue may grant in a
cycle when a response credit is left after the zero element sent in that
cycle, and the cycle is either not a start cycle of the lane's index unit
(the rule of section 8) or a forced cycle. At each edge wait_count takes
the value below, the first row that applies.

========================================================================  ==============
Cycle before the edge                                                     wait_count
========================================================================  ==============
force_grant is 1, or wait_count is 15                                     0
No response credit is left after the cycle's zero element                 unchanged
The queue may grant, and it is empty or its oldest entry's bank is free   0
The queue may grant, and ranks 1 to 5 take its oldest entry's bank        wait_count + 1
A start cycle, with at least one valid entry                              wait_count + 1
A start cycle, with the queue empty                                       unchanged
========================================================================  ==============

An oldest entry whose bank is free is granted, so the count restarts when
the oldest entry leaves, and it holds the cycles that the present oldest
entry has waited since it became the oldest. Younger entries that are
granted meanwhile do not restart it. A start cycle outside a forced cycle
grants nothing, so the oldest entry waits in it whatever its bank, and the
cycle is counted. The count holds while no response credit is left,
because a forced cycle could grant nothing then.

17.2 Read stall and forced cycle
--------------------------------

The edge at which wait_count steps from 14 to 15 is the stall edge S. At S
the ready registers of the lane's three read ports load 0, and at S+1 they
load 1 again, so arith_rd_ready of the three ports is low in the one cycle
from S to S+1 and no read of the lane is accepted at S+1. force_grant is 1
in the cycle from S+1 to S+2, the forced cycle, which follows every stall
cycle whatever the queue does in between. All three read ports are lowered
because ready is registered and never depends on valid, so it must fall
before the addresses of the forced cycle are presented, and any of the three
ports may then address the oldest entry's bank. The write port is not
stalled.

The table below follows a request written into an empty queue at edge Q
(edge 4 of section 6.1) while an arithmetic read takes its bank in every
cycle and a response credit is left throughout. Start cycles of the lane
during these cycles, the forced cycle included, move none of the edges.

=====  ==========================================================================
Edge   Event
=====  ==========================================================================
Q      Request written into the queue, wait_count 0
Q+k    wait_count is k, for k from 1 to 14
Q+15   wait_count 15, arith_rd_ready of the lane's three read ports falls (S)
Q+16   No read of the lane accepted, arith_rd_ready rises, force_grant rises, wait_count 0
Q+17   The bank captures the forced source read (edge 5 of section 6.1)
=====  ==========================================================================

The reads accepted at Q+15 still take their banks in the stall cycle, so
the request waits exactly 16 cycles and every later stage of its element
comes 16 cycles after the stage table's edge. A request whose bank is freed
in the stall cycle is granted there, and the forced cycle then grants the
next oldest entry or nothing.

17.3 Grant order in a forced cycle
----------------------------------

In a forced cycle the order of section 8 changes as below.

====  =====================================================================
Rank  Access in a forced cycle
====  =====================================================================
1     Arithmetic write
2     The oldest queued source request whose bank the write leaves free
\-    Arithmetic reads (none is accepted at the edge before)
\-    Load-store access, destination word write, index and tail read
====  =====================================================================

The load-store head, the destination word write and the index or tail read
are held off on all four banks for the cycle and wait one cycle. Holding
them off on the granted bank alone would bring the queue's grant, the last
signal of the grant loop, in front of their own selection. The queue takes
every bank that the write leaves, so its oldest entry is granted unless the
write takes that bank or the queue may not grant. At most one source read
is granted, as in every cycle.

A forced cycle that is also a start cycle of the lane's index unit grants
as any other forced cycle (section 13). The first read that the start cycle
decodes from the command slot is held off with ranks 3 to 5, so it cannot
meet the forced read on a bank, and it is made from the registered request
in a later cycle, as any first read whose bank is taken (section 6.5).

17.4 Ring counters
------------------

The counters of section 9 count as before, and no counter is added. A
forced grant counts as one source read. The stall cycle counts as a
conflict cycle when an entry's bank is taken, as any cycle does. In the
forced cycle only the arithmetic write ranks above the queue, so the cycle
counts as a conflict cycle only when the write takes a valid entry's bank.
A start cycle outside a forced cycle is a cycle of waiting (section 17.1)
but not a conflict cycle, because the queue may not grant in it. The
request of section 17.2 gives its lane 16 conflict cycles and one source
read, less one conflict cycle for each start cycle of the lane that ends
at an edge from Q+1 to Q+16. The top, its ring node and the register map are unchanged.

17.5 Bound
----------

An entry that becomes the oldest finds wait_count at 0, or a stall or forced
cycle already under way, because the count restarts when the previous
oldest entry leaves. Where a response credit is left after the zero
element in every cycle and the arithmetic write does not take the oldest
entry's bank in a forced cycle,
the oldest entry is therefore granted at the latest in the 17th cycle after
it became the oldest (16 cycles of waiting and the forced cycle). An entry
with k older entries at the edge at which it is written becomes the oldest
within 17k cycles, since entries only leave. It is granted within 17(k + 1)
cycles of that edge, whatever arithmetic read, load-store and gather
traffic the lane sees and whatever commands the lane starts meanwhile,
because a start cycle is counted and a forced start cycle grants. With
REQUEST_QUEUE_DEPTH = 12, k is at most 11, and every queued request is
granted within 204 cycles.

The read stall is rare by construction. After a stall cycle the count is 0
through the forced cycle and needs 15 counted cycles to reach 15 again, so
a lane's arith_rd_ready is low in at most one of any 17 consecutive cycles.
It falls only while the lane's queue holds a request, so only while a
gather or a reshuffle runs.

The bound leaves out two cases, which the ECO does not change.

* The arithmetic write keeps rank 1, because only the read ports take the
  new stall. A write to the oldest entry's bank in the forced cycle defers
  the entry to the next forced cycle, 17 cycles later.
* Without a response credit the count holds and the queue grants nothing.
  Credits return as the destination lanes write their words, and a
  destination word write ranks below the arithmetic reads, so operand
  traffic on a destination lane's banks can still hold up a gather there.
  The last credit can also go after the stall edge, to a younger entry
  granted in the stall cycle or to a zero element, which takes it ahead of
  the queue. The forced cycle then grants nothing, the count restarts
  after it as after any forced cycle, and the read stall was spent for
  nothing. No credit is kept back for the forced cycle.

17.6 Logic and cells
--------------------

The new logic hangs off the grant loop of section 8, in which the queue's
bank_taken (queue_taken of the bank grant) and the read ports' arith_bank
arrive last. Every other input of the new logic is known early in the
cycle, and the logic is arranged so that the two late nets pass as few gates
as possible.

* The request queue forms oldest_bank, the bank of its oldest valid entry,
  from registers alone. It is the OR over the entries of the bank of each
  valid entry whose older_banks is 0, so it is one-hot, or 0 when the queue
  is empty. oldest_blocked is the OR over the four banks of oldest_bank and
  bank_taken, two gates after bank_taken. The queue's taken_hit is not used
  for it, because taken_hit already follows bank_taken and the OR over the
  entries would then follow taken_hit.
* The wait counter forms its stall condition and its next count for either
  value of oldest_blocked ahead of oldest_blocked. With oldest_blocked the
  stall needs wait_count at 14 and a response credit, without it a start
  cycle with wait_count at 14, a credit and a queued entry. oldest_blocked
  then enters at the last gate before each register, a select for the
  read stall and for wait_count.
* grant_allowed takes force_grant, a register, as an OR term beside the
  start cycle, ahead of the response credit.
* The bank grant combines force_grant, which is a register, with the
  load-store, destination and held index requests first. arith_bank enters
  index_blocked and queue_taken at their last OR.

The table below counts the gates that each late net passes in the RTL, up
to the input of a new register.

==============  ==========================================================  =====
Net             Path                                                        Gates
==============  ==========================================================  =====
bank_taken      AND with oldest_bank, OR of four banks, last gate           3
arith_bank      Last OR of queue_taken, then the gates of bank_taken        4
==============  ==========================================================  =====

The change per lane is listed below. The counts were estimated from the
logic before synthesis. Section 17.9 gives the two revisions' synthesized
netlists, and section 17.7 the edit of the routed base.

================================================  ===========
Logic                                             Cells
================================================  ===========
wait_count and force_grant flip-flops             5
Next count, restart and stall                     12
Oldest entry's bank and conflict, 12 entries      47
Read ready input, shared by three ports           1
Forced-cycle terms of the bank grant, 4 banks     20
Total per lane                                    85
================================================  ===========

The partition adds about 170 cells and 10 flip-flops, with buffers and hold
repair on top, against the 400 cells that the ECO may add or move. Forming
the oldest entry's bank costs about 17 cells per lane more than taking the
conflict from taken_hit. The existing read ready registers keep their names
and change only their input.

17.7 Physical ECO
-----------------

The ECO is made on the base revision's routed partition, and all four
instances at the top take the new partition. The partition's pins, outline,
macros, power grid layers and clock tree are frozen. The 10 new flip-flops
join existing leaves of the core clock tree and existing core-clock scan
chains, and they are the only exception to the frozen clock tree. The top
database is not changed. Its GDS is streamed again with the new partition,
and its timing reads the new partition's timing views. The sign-off
configurations of the ECO revision hold the same limits as the base, with a
table of what is frozen and the ECO's own targets (at most 400 cells added
or moved in the partition, none at the top, and the wait figure of section
17.8).

The layout stage (``make eco-layout``) starts from the base's final
database and makes the smallest edit that gives it the function of the
patched RTL. The patched partition is synthesized with the bank grant's
per-bank terms (lsu_take, dest_take, index_blocked, index_take,
higher_bank, queue_taken and the three grants) and each lane's
grant_allowed kept as nets. Every gate of
the base and of the patched netlist is then simulated on two independent
draws of 4,096 patterns, with registers paired by name, and the edit is
built in three steps.

1. Each kept term whose value with force_grant low matches a base net gets
   one gate at that net's driver. The gate passes the old value while the
   lane's force_grant is low and gives the term's forced value (0, 1,
   arith_bank or the response credit) while it is high. Where no base net
   carries the forced value, the force goes onto one input of the base
   gate instead, as an AND or OR term that holds that input at 0 or 1. The
   base synthesis merged grant_allowed into an AO331 gate that drives its
   complement, whose C input is the start cycle, so that input takes the
   inverted force as an AND term. A term that an earlier gate already
   mends gets none. A term that synthesis merged into the gates of its
   loads has no base net and is left to the next two steps.
2. An endpoint whose gate merged a term (the write data of some banks) is
   mended at that gate. One input takes force_grant as an AND or OR term,
   which every such gate of the bank shares, or an input up to two gates
   deeper is mended the same way. Where neither serves, one input of the
   gate, the earliest first, takes a net of the patched netlist from the
   fan-in of the endpoint's patched twin, copied, that gives the input's
   required value wherever the input matters, in at least 32 patterns of
   each draw. So a bank's row pin keeps its last gate, an AO221 that takes
   the queue's row behind a mask, and the gate takes a new mask shared by
   the bank's row pins. A mend, and any base net that it takes for a
   deeper input, must give the patched value on both draws, because one
   draw can lack the few patterns that show a force on the wrong input of
   a wide gate, and the proof of the edited netlist settles the rest. An
   endpoint without such a mend goes to step 3.
3. The remaining endpoints (the wait counter, force_grant, the read ready
   registers and any endpoint left by step 2) take their cones from the
   patched netlist, down to the base nets that match on both draws. These
   cones are built again for delay at clk_core's period in the layout's
   constraints, from the times at which their inputs arrive in the routed
   base. Where an endpoint's base net reaches that endpoint alone, behind
   its own hold buffers if any, the cone's last gate drives that net and
   the base gate's output is left open. A macro pin needs this, because
   its base wire comes down from M5 onto the pin and leaves no access
   point for the wire of a new net.

The edit is then placed and routed with every base cell held in place, as
listed below.

=====================  ==========================================================
Step                   Rule
=====================  ==========================================================
Placement              New cells start at the weighted mean place of the cells
                       they share a net with, a base net weighing four times a
                       new one. A gate cut into a base net whose driver lies
                       10 um or more from its loads sits halfway between them.
                       The cells are spread, least slack first, into bins that
                       new cells fill to under a tenth, and take free sites,
                       first the two rooms of 9.72 by 5.40 um that the
                       floorplan kept in the grant channels. No new cell may sit
                       under a wire of a net that reaches M5 or M6, and the new
                       cells are made legal again, up to 40 rounds, until none
                       does.
Clock                  Each new flip-flop joins the nearest ungated clk_core leaf
Scan                   New flip-flops join core chains in pairs, at the hop that
                       each pair lengthens least. One without a partner within
                       20 um gets an inverter behind it. Every chain keeps its
                       inversion count.
Repair                 Only the ECO's own cells, by sizing and threshold swaps,
                       for setup after placement, against signal wires 1.5
                       times as heavy as the estimate. Hold is not repaired,
                       and the final stage and sign-off report it.
Tap buffers            While the cell limit leaves room, a buffer at the driver
                       of a base net that the edit taps takes over the new
                       loads off the net's worst path, the buffer that gains
                       most first
Threshold              Base cells that drive new loads on a net short of 10 ps,
                       and base cells on paths still short of it, take the
                       low-threshold version of their cell. Low-threshold
                       base cells on paths still short after that take the
                       super-low-threshold version. On paths, cells with less
                       than 20 ps of hold slack keep theirs, hold buffers with
                       less than 40 ps too.
Routing                Nets that lost a pin and new nets are routed on M2 to M4,
                       in a session of their own in which every other net's
                       wires are held as special wires, and their wires are
                       spliced into the placed layout. Nets that only gained a
                       pin keep their wires.
Mending                The router mends the faults where new and held wires
                       meet, with every unchanged net that has frozen wires
                       held, except one that meets an ECO wire in a fault,
                       which may move below M5. A net that lost frozen wires
                       in the mending, or is still in a fault, gets its
                       spliced wires back, held, and the rest is mended around
                       it again, in up to four rounds. Any base net whose wires
                       on M5 or M6 still differ is then put back as the base
                       has it.
=====================  ==========================================================

A threshold swap keeps the cell's footprint, pins and place, so no base
cell moves and no wire changes. Sign-off counts such a cell as resized,
and the limit of 400 of section 13 applies to cells added or moved. The
swap changes the cells' threshold implant layers in the GDS,
so the ECO is not a metal-only change, which is not asked for.

The ECO has been laid out on two bases, and both layouts leave M5, V5 and
M6 as their base has them. On release 1.0's base the fourth layout adds
exactly 400 cells (379 of the edit, 2 scan inverters and 19 tap buffers),
with 1,118 base cells swapped to the low threshold, and meets setup by
13.8 ps and hold by 2.0 ps in sign-off at 1.0 GHz. At 400 cells it leaves
no room for a further change of the edit. Its results are given in
*Spadebill-VXB Runs*, physical ECO of the lane pair.

The base laid out for 909 ps gives a different edit, because its synthesis
merged higher_bank of banks 0 and 3 into the gates of those banks' enable
and row pins. The present patch, in which a forced cycle also grants in a
start cycle, changes grant_allowed as well. Without a point at its gate the
edit came to 770 cells, with new cones for 171 endpoints (the queue's
entries, its source slot and every bank pin). With that point, and each
bank's row pins mended at their last gates with a new mask, it has 319
cells (38 points, 24 endpoints with new cones, 162 mended at their gates).
The layout adds 372 cells (319 of the edit, 2 scan inverters and 51 tap
buffers), with 455 base cells swapped to the low threshold and 149 to the
super-low one, and meets setup at 909 ps as well as at 1.0 GHz. Its
results are given in run record *ECO revision closed at 909 ps*.

17.8 Verification
-----------------

The patched testbench keeps every run of section 15.1, with the steps that
hold two commands in flight. Its check that arith_rd_ready never falls is
replaced by the rules of *Spadebill-VXB Interface*, section 9: a lane's
three read readies fall together, for one cycle, at most once in 17 cycles
and only while a dispatched command runs, and the write ready never falls.
A command runs from the edge after its acceptance until its completion
rises, and with two commands in flight either one may be the one that runs.
The new test starvation runs in the sign-off run
``+test=traffic+starvation`` and is described below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - starvation, start cycles
     - Gather A (vd 7, vs2 5, indices in v2, SEW 64, vl = 8) makes one
       request in each lane on bank 1, queued at Q = N + 7, while one
       arithmetic read a cycle on port 0 of every lane takes bank 1 (word 0
       of v9). An independent gather B (vd 19, SEW 16, vl = 1) is accepted
       at N+4, N+7, N+10, N+14, N+19, N+20 or N+21, so that each lane's
       start cycle falls before Q, inside the count, in the cycle in which
       the count reaches 15, in the stall cycle or on the forced cycle. With
       the bank held for 25 or 40 cycles every lane must lower its readies
       at Q+15 only, A's wait must be 16 cycles (C = 33 against 17 alone),
       and each lane must count 16 conflict cycles less one for a start
       cycle that ends at an edge from Q+1 to Q+16. One step leaves B's
       start cycle free of the read, and one holds the bank for 14 cycles
       with the start cycle in the first free cycle, which must give a
       wait of 15 cycles with the readies low at Q+15.
   * - starvation
     - A gather of one element per lane at SEW 64, each lane the owner of
       its own element in word 0 of v6 (bank 2), runs once free and once
       while one arithmetic read a cycle takes each lane's source bank for
       14, 15, 16, 17, 40 or 200 cycles after the request is queued. Lanes
       held for 15 cycles or more must lower their three read readies in
       exactly the cycle of section 17.2 and no other, the others never.
       Each lane must count min(c, 16) conflict cycles for a hold of c
       cycles, the source reads and crossbar losses must be exact, and vd
       must match the model. The wait must be 16 cycles. A second gather
       queues three requests on lane 0's held bank, which must be granted 17
       cycles apart, with 48 conflict cycles and three stall cycles 17
       cycles apart. Its third request waits 48 cycles behind the two older
       ones, which checks the spacing of the forced cycles and is kept out
       of the wait figure.
   * - starvation, two in flight
     - The gather above runs with lane 0's source bank held for 200 cycles,
       and an independent gather (vd 19, indices in v13) is accepted 21
       edges after it and again, in a second step, 10 edges after it.
       Lane 1's index of the second gather names lane 0's held element, so
       lane 0 queues a request of each generation on the held bank. At 21
       edges lane 0 starts the second gather in the forced cycle, and it
       must lower its readies at Q+15 and at Q+36, 15 edges after the second
       request is queued, with a wait of 16 cycles and 32 conflict cycles.
       At 10 edges the start cycle falls while the count runs, and the
       readies must fall at Q+15 and Q+32, with a wait of 16 cycles and 31
       conflict cycles. Both steps check the acceptance edge of the second
       gather, the other lanes' readies and counters, and both destination
       registers.
   * - starvation, first read on the forced bank
     - Lane 0 starts the second gather in the forced cycle and, in a second
       step, in the stall cycle, with the first index read of its start
       cycle on the forced bank. The forced cycle must grant the request,
       the index read must follow it, and both destination registers and
       the source read counts must match the model.
   * - partition testbench
     - The testbench that plays the top sends lane 1 one request on bank 2,
       held by reads on port 0, and the partition takes a gather without
       elements in lane 1 at Q+5, on the forced cycle, or at Q+8 with the
       bank left free in its start cycle. Lane 1 must lower its readies at
       Q+15 only, lane 0 never, and the wait must be 16 cycles.

The wait figure gather_wait_max_cycles is the longest wait over the steps
whose request is its lane's oldest from the edge at which it is queued
(*Spadebill-VXB Interface*, section 9.3).

Results are given in section 17.9.

17.9 Results
------------

The figures below come from the patch of commit 89a0886, unchanged up to
commit 4310b83, applied by ``make eco-src``, in the clean build of run
record *ECO revision closed at 909 ps*. The bench, coverage and mutant
checks were run by the sign-off command on the configurations of the ECO
revision, the base run by ``make eco-starvation-base`` and the proof by
``make eco-proof``. The
partition's synthesis used 4 threads, the base under the 909 ps
constraints and the ECO under the 1.0 GHz ones.

=============================  ==========================================================================
Run                            Result
=============================  ==========================================================================
Bench, top and lane pair       All twelve runs BENCH PASS at both levels, 16 of 16 items each
Partition testbench            Both runs pass, with the held request of section 17.8
Coverage, lane pair            100% of lines, 99.2% of branches
Mutants, lane pair             29 of 30 over all modules with both benches (28 by the top's alone), 20 of
                               20 in control logic
Starvation on the frozen RTL   BENCH FAIL as required: first wait 25 cycles with a hold of 25, no read stall
Proof, earlier patch           Fails as it must against the patch of commit eed2735, with 28 unproven
                               points, every one in the wait counter, the read stall or grant_allowed
Synthesis, lane pair           17,771 cells with 4,788 flip-flops, against 17,652 and 4,778 for the base
=============================  ==========================================================================

The bench figures are listed below against the base's figures of section
15.2. Every other figure of section 15.2 is unchanged.

==========================  ======  ======  ====================  =================================================
Figure                      Base    ECO     Run                   Detail
==========================  ======  ======  ====================  =================================================
gather_wait_max_cycles      \-      16      starvation            Limit 16, over every step with an oldest request
phase_gather_rate           4.43    4.40    phase_rate            8,192 elements with 8-bit indices
gather_stream_rate          4.39    4.40    stream                Lowest of SEW 8 to 64, both instructions
identity64_interval_cycles  37      37      stream                Unchanged
==========================  ======  ======  ====================  =================================================

The table below gives the read stall cycles that each run saw, counted by
the testbench over all lanes, in the sign-off run of the ECO partition. The
count of the starvation run covers its last step alone.

=======================================  ============
Run                                      Read stalls
=======================================  ============
``random``, seeds 1 and 2                79 and 75
``core_reset+ring_reset+pair_reset``     32
``dependent+interlock``                  9
``phase_rate+stream``                    6
``ring+pair_count``                      4
``gather+stale_tail+reuse``              2
``traffic+starvation``                   1
Every other run                          0
=======================================  ============

Runs without operand traffic also stall, because index reads and
destination writes of the gathers themselves can hold the oldest entry off
its bank for 16 cycles. Their forced cycles hold off those reads and
writes, which lowers the phase_rate figure by 0.03.

The following is not covered.

* Mutant 9 of the partition's draw survives the top's testbench alone and
  both benches: it loses the reset of lane 1's response output valid,
  which no port shows for the reason given in section 15.3.
* The bound's exceptions, an arithmetic write to the oldest entry's bank in
  the forced cycle and a response credit taken after the stall edge, are
  not run. The bound of 204 cycles rests on the reasoning of section 17.5,
  and the runs give only its single cases.
* The one-cycle wait of the load-store head, the destination word write and
  the index read in a forced cycle is checked only through the results of
  the runs with read stalls.

18 References
=============

* "Short reasons for long vectors in HPC CPUs: a study based on RISC-V",
  section 2 (Experimental Setup).
* "Tarantula: a vector extension to the Alpha architecture", sections Vector
  Execution Unit and Gathers and Scatters.
