.. ============================================================================
.. interface.rst
.. Ports, transfers and ordering rules of the block
.. ============================================================================

=======================
Spadebill-VXB Interface
=======================

1 Design
========

Spadebill-VXB is the vector register file and register-gather crossbar of one
vector core. It holds 32 registers of 16,384 bits in eight lanes and serves
three neighbours: the arithmetic lanes on the south edge, the load-store unit
on the north edge and the scalar core on the west edge, which issues gathers.
A register ring on the west edge carries mode bits and event counters. The
block is the top level ``vxb_top`` with four instances of the partition
``vxb_lane_pair`` (``u_pair0`` to ``u_pair3``, lanes 2k and 2k+1 in
``u_pair<k>``).

1.1 Conventions
---------------

Rising edges of a clock are numbered. A transfer is accepted at edge N when
its valid and its ready are both 1 at edge N. A registered output is said to
rise or fall at the edge at which its register changes, and the neighbour
samples the new value one edge later. Per-lane and per-port fields are packed
into one vector with lane 0 (port 0) in the low bits. Read port j (0 to 2) of
lane l has the index p = 3l + j, so its address is
``arith_rd_addr[10p+9:10p]``.

1.2 Constants
-------------

The constants below are defined in ``vxb_pkg`` and in the partition's
parameter list. The rest of this document refers to them by name.

=====================  =====  ==================================================
Name                   Value  Meaning
=====================  =====  ==================================================
READ_LATENCY           2      Edges from the acceptance of an arithmetic read to its data
ISSUE_TO_INDEX         3      Edges from issue acceptance to the first index read
WRITE_TO_DONE          2      Edges from the last destination write to issue_done_valid
REQUEST_QUEUE_DEPTH    12     Request queue entries per lane (partition parameter, 4 to 12)
REQ_STAGE_DEPTH        6      Top request stage entries per source lane
RSP_STAGE_DEPTH        8      Top response stage entries per owner lane
WORD_FIFO_DEPTH        8      Destination word FIFO entries per lane
TOP_SCAN_CHAINS        25     Scan chains of ``vxb_top``
PAIR_SCAN_CHAINS       5      Scan chains of ``vxb_lane_pair``
=====================  =====  ==================================================

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

Clock, reset and test ports are on the west edge. The clocks run in two
modes, listed in the next table.

=====  ========  =========  =======  ==========  ==================================
Mode   clk_core  clk_ring   scan_en  test_mode   Use
=====  ========  =========  =======  ==========  ==================================
func   1.0 GHz   200 MHz    0        0           Normal operation
shift  100 MHz   100 MHz    1        1           Scan shift through every chain
=====  ========  =========  =======  ==========  ==================================

The two clocks are asynchronous to each other in both modes. The ports are
listed below.

==========  ===  =====  =========  ===================================================
Port        Dir  Width  Clock      Meaning
==========  ===  =====  =========  ===================================================
clk_core    in   1      (clock)    Core clock of the register file, crossbars and sequencer
rst_core_n  in   1      async      Core reset, active low
clk_ring    in   1      (clock)    Register ring clock
rst_ring_n  in   1      async      Ring reset, active low
scan_en     in   1      static     Scan shift enable, also the test enable of every clock gate
test_mode   in   1      static     1 bypasses the reset synchronizers, so that scan controls the resets
scan_in     in   25     per chain  Scan chain inputs
scan_out    out  25     per chain  Scan chain outputs, tied low in the RTL and connected by the flow
==========  ===  =====  =========  ===================================================

The scan port bits map to chains as follows.

===============  =====================  ==========  ==========================
Bits             Level                  Clock       Chains
===============  =====================  ==========  ==========================
[3:0]            ``vxb_top``            clk_core    4
[4]              ``vxb_top``            clk_ring    1
[5+5k+3:5+5k]    ``u_pair<k>``          clk_core    4 (partition chains 0 to 3)
[5+5k+4]         ``u_pair<k>``          clk_ring    1 (partition chain 4)
===============  =====================  ==========  ==========================

2.2 Arithmetic lanes (``arith_``)
---------------------------------

Each lane has three read ports and one write port on the south edge. Widths
are for all eight lanes.

===============  ===  =====  ========  ========================================================
Port             Dir  Width  Clock     Meaning
===============  ===  =====  ========  ========================================================
arith_rd_valid   in   24     clk_core  Read request of port p
arith_rd_ready   out  24     clk_core  Read port p can accept
arith_rd_addr    in   240    clk_core  Lane-local word address {reg[4:0], word[4:0]} of port p
arith_rd_rvalid  out  24     clk_core  Read data of port p valid, one cycle per accepted read
arith_rd_rdata   out  1536   clk_core  Read data of port p, 64 bits
arith_wr_valid   in   8      clk_core  Write request of lane l
arith_wr_ready   out  8      clk_core  Write port of lane l can accept
arith_wr_addr    in   80     clk_core  Lane-local word address {reg[4:0], word[4:0]} of lane l
arith_wr_wdata   in   512    clk_core  Write data of lane l, 64 bits
===============  ===  =====  ========  ========================================================

2.3 Load-store unit (``lsu_``)
------------------------------

Each lane has one port for a read or a write on the north edge.

==============  ===  =====  ========  ========================================================
Port            Dir  Width  Clock     Meaning
==============  ===  =====  ========  ========================================================
lsu_req_valid   in   8      clk_core  Access request of lane l
lsu_req_ready   out  8      clk_core  Lane l can accept an access
lsu_req_write   in   8      clk_core  1 for a write, 0 for a read
lsu_req_addr    in   80     clk_core  Lane-local word address {reg[4:0], word[4:0]}
lsu_req_wdata   in   512    clk_core  Write data, ignored for a read
lsu_rsp_valid   out  8      clk_core  Response of lane l, one per accepted access, read or write
lsu_rsp_rdata   out  512    clk_core  Read data, 0 in the response to a write
==============  ===  =====  ========  ========================================================

2.4 Gather issue (``issue_``)
-----------------------------

The scalar core issues gathers and reshuffles and takes their completion on
the west edge. The fields are sampled at the acceptance edge. A reshuffle
(section 4.6) uses issue_vd, issue_sew and issue_old_sew and ignores the
other fields.

================  ===  =====  ========  ==========================================================
Port              Dir  Width  Clock     Meaning
================  ===  =====  ========  ==========================================================
issue_valid       in   1      clk_core  Gather or reshuffle request
issue_ready       out  1      clk_core  The holding slot is free (section 4.4)
issue_vd          in   5      clk_core  Destination register
issue_vs2         in   5      clk_core  Source data register
issue_vs1         in   5      clk_core  Index register, the first of the group
issue_sew         in   2      clk_core  Element width, 0: 8, 1: 16, 2: 32, 3: 64 bits
issue_vl          in   12     clk_core  Vector length in elements
issue_vta         in   1      clk_core  Tail agnostic
issue_ei16        in   1      clk_core  1 for vrgatherei16.vv (16-bit indices), 0 for vrgather.vv
issue_reshuffle   in   1      clk_core  1 for a reshuffle of register issue_vd, 0 for a gather
issue_old_sew     in   2      clk_core  Layout width of issue_vd before a reshuffle, coded as issue_sew
issue_done_valid  out  1      clk_core  Completion of the oldest command, held until taken
issue_done_ready  in   1      clk_core  The scalar core takes the completion
issue_done_error  out  1      clk_core  1 when the encoding was reserved and nothing was written
================  ===  =====  ========  ==========================================================

2.5 Register ring (``ring_``)
-----------------------------

The ring enters and leaves on the west edge.

==============  ===  =====  ========  ===================================================
Port            Dir  Width  Clock     Meaning
==============  ===  =====  ========  ===================================================
ring_in_valid   in   1      clk_ring  Packet into the ring
ring_in_ready   out  1      clk_ring  The ring can accept a packet
ring_in_write   in   1      clk_ring  1 for a write, 0 for a read
ring_in_addr    in   8      clk_ring  Node (bits 7:5) and register (bits 4:0)
ring_in_data    in   16     clk_ring  Write data, or any value for a read
ring_out_valid  out  1      clk_ring  Packet out of the ring, held until taken
ring_out_ready  in   1      clk_ring  The outside takes the packet
ring_out_write  out  1      clk_ring  As entered
ring_out_addr   out  8      clk_ring  As entered
ring_out_data   out  16     clk_ring  Read value for a read, the entered data for a write
==============  ===  =====  ========  ===================================================

3 Operand transfers
===================

3.1 Handshake
-------------

Every request port uses valid and ready. Every ready is driven by a register,
gated by the synchronized reset of its level, and never depends on a valid in
the same cycle. The block never relies on an input valid being held, and a
request is taken only at an edge at which its valid and ready are both 1. The
outputs that have a ready (issue_done_valid, ring_out_valid) hold their valid
and payload until taken. The read response channels (arith_rd_rvalid and
lsu_rsp_valid) have no ready, and the neighbours take a response in every
cycle.

In this revision arith_rd_ready and arith_wr_ready are 1 whenever the lane is
out of reset, so arithmetic accesses are never delayed. A later revision may
lower arith_rd_ready for single cycles, so the testbench must honour it.

3.2 Addressing and the bank rule
--------------------------------

Operand ports address one 64-bit word of one lane with ``{reg, word}``. Word
w of register r is stored in bank (w + r) mod 4 at row 8r + (w div 4), which
is ``(addr[1:0] + addr[6:5]) mod 4`` and row ``{addr[9:5], addr[4:2]}``. The
requests that the arithmetic lanes present to one lane in one cycle (up to
three reads and one write) must address distinct banks. Breaking this rule is
a protocol error, and the testbench asserts that it never happens. The
load-store port has no bank rule.

Register contents are not reset. A word reads as undefined until it has been
written.

3.3 Arithmetic read and write
-----------------------------

An arithmetic read accesses its bank at the edge after acceptance and its
data leave through an output register, so the read latency is READ_LATENCY.
An arithmetic write is written at the edge after acceptance. The table below
follows a read and a write accepted at edge N.

=====  ===========================================  ===========================================
Edge   Read accepted at N                           Write accepted at N
=====  ===========================================  ===========================================
N      Address captured by the port register        Address and data captured
N+1    Bank reads the word                          Bank writes the word
N+2    arith_rd_rvalid and arith_rd_rdata rise
N+3    The lane samples the data
=====  ===========================================  ===========================================

A read accepted at N+1 or later returns the data of a write accepted at N.
Reads accepted at consecutive edges return their data at consecutive edges,
and arith_rd_rvalid stays high between them.

3.4 Load-store access
---------------------

An access is accepted into a two-entry queue per lane. lsu_req_ready loaded
at an edge is 1 when the queue holds fewer than two accesses after that
edge, an access whose bank is accessed at that edge having left. The head of
the queue takes its bank in the first cycle, after its acceptance and after
the access before it, in which no arithmetic access accepted at the previous
edge uses that bank and, in the ECO revision, which is not a forced cycle
(section 9.2). When
the bank is accessed at edge G, lsu_rsp_valid (and lsu_rsp_rdata for a read)
rise at edge G+1, as for an arithmetic read. The latency from acceptance to
the rise of lsu_rsp_valid is READ_LATENCY at least, and it has no upper bound
while arithmetic accesses keep the bank busy. Responses come in the order of
the requests, one per request.

4 Gather
========

4.1 Semantics
-------------

The block executes vrgather.vv and vrgatherei16.vv of RVV 1.0, unmasked, at
LMUL 1 and SEW 8 to 64. For every element i below vl,

    vd[i] = 0 if idx[i] >= VLMAX, else vs2[idx[i]]

where VLMAX = 16384 / SEW. The index idx[i] is element i of the index group
at EEW = SEW (vrgather.vv) or EEW = 16 (vrgatherei16.vv). It is unsigned and
compared at its full width. The index group is vs1, except for
vrgatherei16.vv at SEW 8, where it is vs1 and vs1+1 and element i lies in
register vs1 + (i div 1024) at position i mod 1024. The sizes per SEW are
given in the next table.

=========  ====  ==================  =====  ==========================
issue_sew  SEW   Elements per word   VLMAX  Elements per lane at VLMAX
=========  ====  ==================  =====  ==========================
0          8     8                   2048   256
1          16    4                   1024   128
2          32    2                   512    64
3          64    1                   256    32
=========  ====  ==================  =====  ==========================

Element i of a register at element width s bits lies in lane i mod 8, in slot
k = i div 8 of that lane, in word w = k div (64/s), at byte offset
(k mod (64/s)) * s/8 within the word, where byte b is bits 8b+7 to 8b. Lane
l holds n_l elements of a gather, with n_l = ceil((vl - l) / 8) when vl > l
and n_l = 0 otherwise.

The placement of a register's bytes therefore depends on the element width
at which it was written. Every register is laid out at one width, its layout
width, which is the element width (EEW) of the access that last wrote it.
Byte j of a register, numbered as in RVV 1.0 (byte j of element i at width s
is register byte i * s/8 + j), lies where the formula above puts it for the
layout width. The block keeps no record of layout widths. The vector core's
dispatcher, which issues every access, keeps the layout width of each of the
32 registers and issues a reshuffle (section 4.6) before any access at
another width. For a gather this means the following.

* vs2 must be laid out at SEW.
* vd must be laid out at SEW, for both tail policies, unless vl = VLMAX,
  because whole tail words are not written and would keep bytes of the old
  layout.
* Every register of the index group must be laid out at the index EEW (SEW,
  or 16 for vrgatherei16.vv).
* After the gather, vd is laid out at SEW.

A register that is read at two widths by one gather is a reserved encoding
(section 4.3). A mask register, written with EEW 1, is laid out at width 8,
so that mask bit j is bit j mod 8 of register byte j div 8.

A gather whose operands are laid out at another width reads and keeps bytes
from the wrong places. For example, v2 written at SEW 32 with element 0 =
0x33221100 and element 1 = 0x77665544 has register byte 1 = 0x11 in lane 0,
and a gather at SEW 8 that reads index 1 from it without a reshuffle returns
0x44, the low byte of lane 1's word 0.

4.2 Tails
---------

Elements at and above vl are the tail. In each lane, a word that holds no
element below vl is never written. The last word of a lane that holds both
elements below vl and tail elements is written with its tail bytes unchanged
when vta = 0 and set to all ones when vta = 1. A lane with n_l = 0 writes
nothing.

4.3 Reserved encodings and vl = 0
---------------------------------

A gather with any of the encodings below completes with issue_done_error = 1,
writes nothing and sends no command to the lanes.

* vl > VLMAX for its SEW.
* vd = vs2.
* vd = vs1, for either index width and every SEW.
* vrgatherei16.vv at SEW 8, where the index group has two registers, with an
  odd vs1 or with vd = vs1+1.
* vrgatherei16.vv at SEW 8, 32 or 64 with vs2 in the index group (vs2 = vs1,
  or vs2 = vs1+1 at SEW 8), because that register would be read at two
  element widths, which RVV 1.0 reserves and no layout width can serve.

The checks are made on the issue fields alone, and a reserved encoding with
vl = 0 also completes with issue_done_error = 1. A gather with vl = 0 that is
not reserved completes with issue_done_error = 0 and writes nothing. Both
cases raise issue_done_valid at the edge after acceptance. Otherwise the
sources may overlap each other (vs1 = vs2 is allowed for vrgather.vv at every
SEW and for vrgatherei16.vv at SEW 16).

4.4 Issue and completion
------------------------

The block holds up to two commands, gathers or reshuffles, and completes
them in the order of acceptance. The older one runs, and the newer one is
held until it can be dispatched to the lanes.

issue_ready is 1 when the block is out of reset, every partition has a free
command slot and the holding slot is free. The holding slot is free when the
block holds no command, or holds one command that every partition has taken
or that completes without dispatch (a reserved encoding, vl = 0 or a
reshuffle to its own width). issue_ready is registered and never depends on
issue_valid or the offered fields. It falls at the acceptance edge. For a
command accepted at edge N while no other is held, it rises again at N+2,
when every partition has taken the command, so that the next command can be
accepted at N+3, and at N+1 when the command completes without dispatch.
With two commands held it rises at the edge at which the older one's
completion is handed over (issue_done_valid and issue_done_ready both 1), or
later if the newer one has not yet been taken by every partition.

A held gather is independent of the older command when neither of them is a
reshuffle and no register written by one is read or written by the other.
That is, its vd is not the older vd, vs2 or an index register, and the older
vd is not its vs2 or an index register. Both registers of a two-register
index group count. An independent gather is dispatched at the edge after
its acceptance, as if it were alone. Any other command that needs the lanes
waits until every lane has finished the older command. It is dispatched at
the later of two edges, the edge at which the older command's
issue_done_valid rises, whether or not that completion has been handed over,
and the edge after its own acceptance. It then runs as a command accepted
one edge before its dispatch. A held command that completes without
dispatch does not wait. Its issue_done_valid rises at the edge after its
acceptance when it is alone, and otherwise at the edge after the older
command's handover.

Each lane reads the indices of an independent gather after its own last
index read of the older gather, one edge later at the earliest, and before
it reads an index for word k of vd it waits until every element of word k of
the older gather has been written in that lane. Every element takes the path
of a single gather from its index read, apart from at most one cycle that
the owner's start of the newer command can add (*Spadebill-VXB
Specification*, section 6.5). The results of two commands in flight are
those of running them one after the other.

issue_done_valid rises when every lane has written its last element of the
oldest command to its bank, and it falls for at least one cycle after every
handover. issue_done_error is valid with it. The issue ports see the gather
path through registers with the fixed timing below, for a gather accepted at
edge N while no other command is held. The first index read is at edge
N + ISSUE_TO_INDEX when the last word is whole or vta = 1 and no operand or
load-store access takes the bank. With vta = 0 and a partial last word, the
lane first reads the old last word, which adds one cycle.

=========================  ===================================================
Edge                       Event
=========================  ===================================================
N                          Issue accepted
N+1                        Command registered by the sequencer toward the lanes
N+2                        Command captured by the partitions' port registers
N + ISSUE_TO_INDEX         First index word read by its bank
W                          Last element written to its destination bank
W+1                        The lanes' completion registered by the sequencer
W + WRITE_TO_DONE          issue_done_valid rises
=========================  ===================================================

4.5 Latency and rate figures
----------------------------

The latency figure and the rate figure are taken from the issue ports. Let
C = D - N, where N is the acceptance edge and D the edge at which
issue_done_valid rises (the testbench first samples it high at D+1). For a
command accepted while no other is held, C does not depend on
issue_done_ready, which only delays the handover. A command accepted while
another is held may wait for the older command's handover, and its C then
includes that wait.

The latency figure is L = C - ISSUE_TO_INDEX - WRITE_TO_DONE. It is the
largest L over runs with vl of at most 8 (one element per lane), vta = 1,
every SEW and both index widths, indices whose owning lanes (idx mod 8) are
distinct and no operand or load-store traffic. The specification's limit is
16 cycles, and the gather path of the *Spadebill-VXB Specification*
(section 6) gives 12.

The rate figure is the whole-gather rate at SEW 8. Its runs use vl = VLMAX
(2048 elements), vta = 1, indices drawn uniformly from 0 to
min(VLMAX, 2^EEW) - 1 and no operand or load-store traffic, with both index
widths. For each index width the rate is the number of elements of its runs
divided by the sum of their C, and the figure is the lower of the two. It
includes the issue and completion overheads and the fill and drain of the
pipeline. The specification's limit is at least 4.0 elements per cycle, so a
2048-element gather must reach issue_done_valid with C of at most 512.

The stream rate figure (gather_stream_rate) is taken over a stream of at
least eight back-to-back gathers, each independent of the one before it, of
one SEW and one index width. The runs use vl = VLMAX, vta = 1, indices drawn
uniformly from 0 to min(VLMAX, 2^EEW) - 1, no operand or load-store traffic,
and issue_valid and issue_done_ready held high. The rate of a stream is its
number of elements divided by the cycles from its first acceptance edge to
the edge at which issue_done_valid of its last gather rises. The figure is
the lowest rate over SEW 8, 16, 32 and 64 and both index widths, and the
specification's limit is at least 4.0 elements per cycle.

4.6 Reshuffle
-------------

A reshuffle rewrites register vd (issue_vd), laid out at width t
(issue_old_sew), into the layout of width s (issue_sew). Every byte of the
register keeps its RVV byte number and its value, and moves to the lane,
word and offset that section 4.1 gives for width s. All 32 words of vd in
every lane are written, each once, and only after every byte of the old
layout has been read, so the register is converted in place. No other
register is read or written.

A reshuffle with t = s writes nothing and raises issue_done_valid at the
edge after acceptance, as a gather with vl = 0. A reshuffle has no reserved
encoding, and issue_done_error is 0. The fields issue_vs1, issue_vs2,
issue_vl, issue_vta and issue_ei16 are ignored. As for a gather, the outside
guarantees that no operand or load-store access touches vd while the
reshuffle runs, and issue_done_valid rises once every lane has written its
last word. A reshuffle has no latency figure and no rate target. Its cycle
count from acceptance to completion is given in the *Spadebill-VXB
Specification* (section 6.4).

5 Register ring
===============

5.1 Packets and node order
--------------------------

A packet is a valid, a write bit, an 8-bit address and 16 bits of data. It
passes through five nodes in the order u_pair0, u_pair1, top, u_pair2 and
u_pair3, and leaves at ring_out. Each node is a two-entry queue with a
registered ready and adds one clk_ring cycle when it is not stalled. A packet
accepted at edge E leaves with ring_out_valid rising at edge E+4 at the
earliest. Every packet leaves in the order in which it entered.

Bits 7:5 of the address select the node: pair k answers to k and the top to
4. A node acts on a packet for it when the packet enters the node. A write
changes the register and leaves with its data unchanged. A read leaves with
its data replaced by the register value. A packet for node 5, 6 or 7 passes
unchanged.

5.2 Registers
-------------

Every node has the registers below at address bits 4:0.

=============  ==========  ======  ===================================================
Address        Name        Access  Meaning
=============  ==========  ======  ===================================================
0x00           ID          RO      Bits 2:0 the node number, bit 3 set at the top, other bits 0
0x01           CONTROL     RW      Bit 0 COUNT_ENABLE, bit 1 SNAPSHOT, other bits 0
0x02           COUNTER0    RO      Holding register of counter 0 as of the last snapshot
0x03           COUNTER1    RO      Holding register of counter 1
0x04           COUNTER2    RO      Holding register of counter 2
0x05           COUNTER3    RO      Holding register of counter 3
0x06 to 0x1F   (none)      RO      Read as 0
=============  ==========  ======  ===================================================

A write to a read-only register is ignored. The ID reads 0x000k in u_pair<k>
and 0x000C at the top. The fields of CONTROL are described below.

=====  =============  =====  ==========================================================
Bit    Field          Reset  Meaning
=====  =============  =====  ==========================================================
0      COUNT_ENABLE   0      The node's counters count while 1
1      SNAPSHOT       0      Write 1 to copy the counters into the holding registers. Reads 1 while the copy runs
=====  =============  =====  ==========================================================

A write to CONTROL always sets COUNT_ENABLE to bit 0 of its data. Writing 0
to SNAPSHOT has no effect. A write of 1 while SNAPSHOT reads 1 depends on the
phase of the handshake that it finds (section 5.4). While the request is
raised, the write joins that copy and no further copy is made. After the
request has dropped and while the synchronized acknowledge is still high, the
write is held pending and raises a new request once the acknowledge has
fallen. SNAPSHOT reads 1 while the request is raised, while a write is
pending and while the synchronized acknowledge is high.

5.3 Counters
------------

Each node has four 16-bit counters in the core domain. They wrap, and they
are cleared by the core reset only. The counters of each node are listed
below.

========  =========================  =============================================================
Register  Partition u_pair<k>        Top
========  =========================  =============================================================
COUNTER0  Lane 2k source reads       Commands completed, reshuffles, errors and vl = 0 included
COUNTER1  Lane 2k conflict cycles    Request crossbar losses, one per losing source lane per cycle
COUNTER2  Lane 2k+1 source reads     Response crossbar losses, one per losing owner lane per cycle
COUNTER3  Lane 2k+1 conflict cycles  Gathers completed with error
========  =========================  =============================================================

A source read is a bank read granted to a queued gather or reshuffle
request. A conflict cycle is a cycle in which the lane's queue may grant and
at least one valid queue entry finds its bank asked for by higher-ranked
traffic, whether or not another entry is granted. The queue may grant when a
response credit is left after the zero element sent in that cycle, if any,
and the cycle is not a start cycle of the lane. A start cycle is the first
cycle of a command in the lane. It begins at the later of two edges, the
edge at which the partition takes the command and the edge at which the
lane's reads of the command before end. Those end with the bank's capture of
the last index, tail or chunk read, or, for a command without elements in
the lane, at the end of its own start cycle. Higher-ranked traffic is an
arithmetic access accepted at the previous edge, the head of the load-store
queue, a destination word write and the lane's next index or tail read. An
index read that waits for a request credit, or for the elements of the older
command in its word of vd (section 4.4), asks for no bank and is not
higher-ranked traffic.

A crossbar loss is counted for a source lane (or owner lane) whose stage
head, or whose arrival when its stage is empty, asks for an owner (or
destination) that holds a credit and is not granted. A head that waits
because its owner or destination has no credit is not a loss.

A level counts an event only when COUNT_ENABLE of its node was 1 as the
core saw it when that level took its last command before the event. The top
samples its synchronized copy at each issue acceptance edge, and each
partition samples its own at each edge at which it takes a command. With
two commands in flight, the events of the older command that fall after the
newer one was taken are therefore counted by the newer command's sample.
A level counts a source read one edge after the bank captures it, a
conflict cycle or crossbar loss one edge after the edge that ends it, and a
completion (COUNTER0, and COUNTER3 with an error) at the edge at which
issue_done_valid rises. Each is counted with the sample of the last take
before the edge at which it is counted.

5.4 Snapshot
------------

Writing SNAPSHOT = 1 starts a four-phase handshake with the core. The ring
raises a request, the core copies its counters into a snapshot register and
raises an acknowledge, the ring captures the snapshot register into the
holding registers when the synchronized acknowledge arrives and then drops
the request. SNAPSHOT reads 0 again when the synchronized acknowledge has
fallen and no write is pending. The outside polls CONTROL until SNAPSHOT
reads 0 and then reads the counters. A copy takes a few clk_ring cycles and
has no fixed length.

6 Resets
========

6.1 Reset gating of ports
-------------------------

rst_core_n and rst_ring_n are asynchronous and active low. Each level has its
own reset synchronizer per clock. Its second stage resets the logic and
releases at the second edge of the clock after the reset input rises. A third
stage, which releases one edge later, gates the ports. Both stages assert at
once when the reset input falls. Every ready, every output valid, every
credit pulse and every alive signal is the AND of its register and the third
stage of its level and domain, so it falls as soon as the reset input falls.
The gate opens at the edge at which the first register behind the port can
leave its reset value, so no port accepts a transfer while the logic behind
it is in reset. The ring node's own ready and valid are gated by the second
stage, and they stay low until the same edge because their registers do.
Both clocks run while either reset is asserted, and a reset is held for at
least two cycles of its own clock. The testbench changes a reset away from
the rising edges of its clock.

6.2 Core reset alone
--------------------

While rst_core_n is low the following holds.

* Every core-domain register of both levels is cleared, the command slots
  and generation bits included. Both commands that the block holds are
  abandoned and never complete.
* arith_rd_ready, arith_wr_ready, lsu_req_ready and issue_ready are low.
  arith_rd_rvalid, lsu_rsp_valid and issue_done_valid are low.
* Read data and load-store responses still in flight are lost.
* An arithmetic or load-store write accepted before the reset may or may not
  be written. The words of vd of an abandoned gather or reshuffle are
  undefined, so the dispatcher must treat vd's contents as lost and write it
  again before reading it. All other register contents are kept.
* The ring keeps running. Reads of the holding registers return the last
  snapshot. CONTROL keeps its value and reaches the core again through its
  synchronizer after the reset. It carries CONTROL's value again from R4,
  before the first gather can be accepted.
* After the reset, the core keeps its snapshot acknowledge low for 31 core
  cycles, so it can rise at edge R34 (section 6.4) at the earliest. The
  core's snapshot register has no reset.

A snapshot cut by the reset completes after it. A copy that the core makes
after the reset is taken at the edge at which its acknowledge rises, R34 or
later. The counters restart from 0 at the release, so such a copy holds
every event counted between the release and that edge. When the core had not
acknowledged before the reset, the holding registers receive such a copy.
When it had, they receive either the values copied before the reset or such
a copy.

The testbench checks the first case (run core_reset). It writes SNAPSHOT = 1
at the top's node while rst_core_n is low, checks that SNAPSHOT still reads 1
while the core is in reset, and after the release polls CONTROL until
SNAPSHOT reads 0. It then requires all four counters of the top to read 0.
The only gather after the release is an identity gather of 1,000 elements at
SEW 8, held on the issue port through the reset. It loses no arbitration, and
with 125 elements per lane it completes long after R34, so no counter of the
top has moved when the copy is made and 0 is the exact result. A counter event
between the release and the copy, and a reset that cuts a raised
acknowledge, are not exercised.

6.3 Ring reset alone
--------------------

While rst_ring_n is low the following holds.

* Every ring node clears. COUNT_ENABLE and the holding registers return to 0.
* Packets inside the ring are lost.
* ring_in_ready and ring_out_valid are low. They stay low until every node is
  out of reset.
* The core keeps running. The commands in flight are unaffected, and their
  events are still counted while the last command that a level took was
  taken with COUNT_ENABLE = 1 (section 5.3). Events after a level has taken
  a command with COUNT_ENABLE = 0 are not counted. The counters keep their
  values.
* A snapshot cut by the reset is abandoned. A SNAPSHOT write after the reset
  starts its copy once the core has dropped the acknowledge of the cut
  handshake, and SNAPSHOT reads 1 until that copy is done.

6.4 First cycle after a reset
-----------------------------

Let R1 be the first rising edge of the clock after the reset input rises, and
R2, R3 and so on the edges after it. The logic's synchronized reset releases
at R2, so its registers can first leave their reset values at R3, the edge
at which the port gates open. The edges after a core reset are given below.

=====  ==================================================================
Edge   Event
=====  ==================================================================
R3     arith_rd_ready, arith_wr_ready and lsu_req_ready rise. Both levels
       report alive (seq_pair_alive, seq_top_alive).
R4     The first operand or load-store access can be accepted.
       issue_ready rises. The top's stages send their first credit pulses.
R5     The first gather can be accepted
R6     The partitions' queues and word FIFOs send their first credit pulses
R34    The earliest edge at which the core's snapshot acknowledge rises
=====  ==================================================================

An access accepted at R4 behaves as in normal operation. The initial credits
are given out one per cycle, and a gather accepted at R5 may wait for them,
without error.

The edges after a ring reset are given below.

=====  ==================================================================
Edge   Event
=====  ==================================================================
R3     Every partition reports that it is out of ring reset (ring_alive)
R4     The top registers the AND of these reports with its own release.
       ring_in_ready rises.
R5     The first packet can be accepted
=====  ==================================================================

7 Ordering
==========

The table below gives the outcome wherever two requests can meet on one word,
register or resource, or states that their order is free. A write is seen by
a read when the read returns the written data.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Arithmetic reads and write of one lane in one cycle
     - They address distinct banks (section 3.2), so they never meet.
   * - Arithmetic write, then arithmetic read of the same word
     - A read accepted at or after the edge after the write's acceptance sees
       the write.
   * - Arithmetic write and load-store read of one word
     - A load-store read accepted at or after the write's acceptance edge sees
       the write. A write accepted after the read's acceptance edge and before
       the edge at which the read's lsu_rsp_valid is sampled may or may not be
       seen. The order is free.
   * - Load-store write and arithmetic read of one word
     - A read accepted at or before the write's acceptance edge does not see
       it. A read accepted at or after the edge at which the write's
       lsu_rsp_valid is sampled sees it. Between those edges the order is
       free.
   * - Load-store write and arithmetic write of one word
     - The word ends with the load-store data when the arithmetic write was
       accepted at or before the load-store acceptance edge, and with the
       arithmetic data when it was accepted at or after the edge at which the
       load-store lsu_rsp_valid is sampled. Between those edges the order is
       free.
   * - Two load-store accesses of one lane
     - They act in the order of acceptance.
   * - Operand or load-store access to vd while a reshuffle runs
     - Not allowed, as for a gather's registers in the row below: none is
       accepted from the issue acceptance edge until issue_done_valid is
       first sampled high, and no load-store access to vd is outstanding at
       the acceptance edge. Inside the window the words of vd may hold either
       layout.
   * - Operand or load-store access to vd, vs2 or a register of the index group while a gather runs
     - Not allowed. No arithmetic or load-store access to these registers is
       accepted after the issue acceptance edge and before the edge at which
       issue_done_valid is first sampled high, and no load-store access to
       them is outstanding at the acceptance edge. The testbench treats a
       breach as its own error. Inside the window the bytes of vd below vl
       are transiently wrong, because words are written whole as their
       elements arrive.
   * - Operand writes before a gather, operand reads after it
     - An arithmetic write accepted at or before the issue acceptance edge is
       seen by the gather. An access accepted at or after the edge at which
       issue_done_valid is first sampled high sees the gather's results.
   * - Operand and load-store traffic to other registers during a gather
     - Allowed. It takes its banks ahead of the gather and delays it.
   * - Two owner lanes' elements for one destination word
     - Both reach the word. Their order of arrival is free, and the word is
       written once for each element, with the bytes of earlier elements
       kept.
   * - Two destination elements with the same index
     - Both receive the source element. Their order is free.
   * - A command issued while another one is held
     - Accepted into the holding slot when issue_ready is 1 (section 4.4).
       Both commands act on the registers as if the older one ran to its
       end before the newer one started. Independent gathers overlap in the
       lanes, any other pair runs one after the other, and the completions
       come in the order of acceptance.
   * - A third command while two are held
     - Not possible. issue_ready is low until the older completion is
       handed over.
   * - Two ring packets for one register
     - They act in the order in which they entered the ring.
   * - CONTROL write of COUNT_ENABLE and a gather
     - A gather accepted after the edge at which ring_out_valid of the write
       is sampled uses the new value at every level. An earlier gather may
       use either value. While two commands are in flight, the events of the
       older one after the newer one was taken, and its completion at the
       top, are counted with the newer one's value (section 5.3), so the
       older command's events can be split between the two values. Exact
       counts of two commands in flight need COUNT_ENABLE steady from the
       acceptance of the older one to the completion of the newer one.
   * - SNAPSHOT write and a COUNTERn read
     - A COUNTERn read that enters the node after a CONTROL read has
       returned SNAPSHOT = 0, both following a SNAPSHOT write made while
       SNAPSHOT read 0, returns a copy taken after that write. A read during
       the copy returns the old or the new value. The order is free.
   * - A counter event and the snapshot copy in one core cycle
     - The event may or may not be in the copy. The order is free.
   * - SNAPSHOT write while a copy runs, or CONTROL write with SNAPSHOT = 0
     - A write of 1 joins the copy or starts one more copy after it
       (section 5.2). A write of 0 leaves the copy alone.
   * - Core reset in mid-traffic, and the first access after it
     - As in sections 6.2 and 6.4.
   * - Ring reset in mid-traffic, and the first packet after it
     - As in sections 6.3 and 6.4.

8 Partition ports
=================

``vxb_lane_pair`` carries lanes 2k and 2k+1 of ``u_pair<k>``. Per-lane
fields are packed with lane 2k in the low bits. The partition connects to
port slices of the top as follows: read ports [6k+5:6k] and lanes [2k+1:2k]
of the ``arith_`` and ``lsu_`` ports. The partition derives its lane numbers
(2k and 2k+1) and its ring node number (k) from ``pair_id``. Every port of
the partition is registered inside it.

8.1 Clocks, resets, test and pair number
----------------------------------------

The ports below have the same meaning as at the top, apart from the chain
count and the pair number.

==========  ===  =====  =========  ===================================================
Port        Dir  Width  Clock      Meaning
==========  ===  =====  =========  ===================================================
clk_core    in   1      (clock)    Core clock
rst_core_n  in   1      async      Core reset, active low
clk_ring    in   1      (clock)    Ring clock
rst_ring_n  in   1      async      Ring reset, active low
scan_en     in   1      static     Scan shift enable and clock gate test enable
test_mode   in   1      static     Reset synchronizer bypass
scan_in     in   5      per chain  Chains 0 to 3 on clk_core, chain 4 on clk_ring
scan_out    out  5      per chain  Tied low in the RTL and connected by the flow
pair_id     in   2      static     Pair number k, tied at the top
==========  ===  =====  =========  ===================================================

8.2 Operand and load-store ports
--------------------------------

The ``arith_`` and ``lsu_`` ports behave as at the top (sections 3.3 and
3.4), for two lanes. Their widths are given below.

===============  ===  =====     ===============  ===  =====
Port             Dir  Width     Port             Dir  Width
===============  ===  =====     ===============  ===  =====
arith_rd_valid   in   6         lsu_req_valid    in   2
arith_rd_ready   out  6         lsu_req_ready    out  2
arith_rd_addr    in   60        lsu_req_write    in   2
arith_rd_rvalid  out  6         lsu_req_addr     in   20
arith_rd_rdata   out  384       lsu_req_wdata    in   128
arith_wr_valid   in   2         lsu_rsp_valid    out  2
arith_wr_ready   out  2         lsu_rsp_rdata    out  128
arith_wr_addr    in   20
arith_wr_wdata   in   128
===============  ===  =====     ===============  ===  =====

8.3 Sequencer ports (``seq_``)
------------------------------

The sequencer broadcasts each dispatched gather or reshuffle to the four
partitions and collects one done pulse per lane.

=================  ===  =====  ========  ==========================================================
Port               Dir  Width  Clock     Meaning
=================  ===  =====  ========  ==========================================================
seq_top_alive      in   1      clk_core  The top is out of core reset (registered)
seq_pair_alive     out  1      clk_core  The partition is out of core reset (registered)
seq_cmd_valid      in   1      clk_core  Gather or reshuffle command
seq_cmd_ready      out  1      clk_core  The partition has a free command slot (registered)
seq_cmd_vd         in   5      clk_core  As issue_vd
seq_cmd_vs1        in   5      clk_core  As issue_vs1
seq_cmd_vs2        in   5      clk_core  As issue_vs2
seq_cmd_sew        in   2      clk_core  As issue_sew
seq_cmd_vl         in   12     clk_core  As issue_vl
seq_cmd_vta        in   1      clk_core  As issue_vta
seq_cmd_ei16       in   1      clk_core  As issue_ei16
seq_cmd_reshuffle  in   1      clk_core  As issue_reshuffle
seq_cmd_old_sew    in   2      clk_core  As issue_old_sew
seq_done           out  2      clk_core  One cycle per lane and command when the lane has finished it
=================  ===  =====  ========  ==========================================================

The command is a valid and ready transfer. The top holds seq_cmd_valid to a
partition until that partition has taken the command, and it sends the
commands in the order of acceptance. Because issue_ready requires every
seq_cmd_ready, all four normally take a command at the same edge. The
partition holds two commands in slots 0 and 1, and puts each command that
it takes into the slot named by its generation bit, which is 0 after reset
and toggles at every take. The sequencer keeps the same bit, so no pin
carries it, and the requests, responses and words of a command carry it in
their field gen. seq_cmd_ready is 1 while a slot is free. It falls at the
edge at which the partition takes a command into its last free slot, and
rises again at the edge after both lanes have raised seq_done for the older
command. For a reshuffle the partition ignores seq_cmd_vs1, seq_cmd_vs2,
seq_cmd_vl, seq_cmd_vta and seq_cmd_ei16.

A free slot does not mean that the partition holds nothing of its last
command. Slot g frees once both lanes have reported generation g as
destinations, while the lanes can still hold queued requests of generation g
from other lanes as owners, and their responses take the element width from
slot g. The top therefore sends a command of generation g only after every
lane of the block has reported the command of generation g before it. The
sequencer keeps this rule because it accepts no third command before the
older command's handover. A testbench that drives the partition alone must
keep the same rule.

Each lane raises seq_done for one cycle per command, in the order in which
the partition took the commands, so that two commands can give high
seq_done in consecutive cycles. A lane with elements finishes a command at
the edge at which its last element is written to its bank, and a lane with
n_l = 0 at the edge after its start cycle (section 5.3), which is the edge
after the partition takes the command when the lane holds no other. A lane
finishes a reshuffle at the edge at which it writes its 32nd word. seq_done
rises at the edge at which the lane finishes the command, or, when the
lane has not yet reported the older command, at the edge after it reports
it.

8.4 Crossbar ports (``xbar_``)
------------------------------

The crossbar links are credited. A sender drives a valid for one cycle per
request, response or word, and only while it holds a credit for the
receiver's buffer. A receiver drives one credit pulse per cycle for each
freed entry. After reset it first gives out one pulse per entry of its
buffer, one per cycle, once its own synchronized reset has released and the
peer's alive signal is 1. Every credit count starts at 0. The ports are
listed below.

====================  ===  =====  ========  =============================================================
Port                  Dir  Width  Clock     Meaning
====================  ===  =====  ========  =============================================================
xbar_req_out_valid    out  2      clk_core  Request of a source lane toward the top
xbar_req_out_payload  out  50     clk_core  Request payload, lane field = owner lane
xbar_req_out_credit   in   2      clk_core  Credit for the top request stage (REQ_STAGE_DEPTH entries)
xbar_req_in_valid     in   2      clk_core  Request from the top to an owner lane
xbar_req_in_payload   in   50     clk_core  Request payload, lane field = destination lane
xbar_req_in_credit    out  2      clk_core  Credit for the owner's request queue (REQUEST_QUEUE_DEPTH)
xbar_rsp_out_valid    out  2      clk_core  Element from an owner lane toward the top
xbar_rsp_out_payload  out  152    clk_core  Response payload
xbar_rsp_out_credit   in   2      clk_core  Credit for the top response stage (RSP_STAGE_DEPTH entries)
xbar_word_in_valid    in   2      clk_core  Accumulated word from the top to a destination lane
xbar_word_in_payload  in   140    clk_core  Word payload
xbar_word_in_credit   out  2      clk_core  Credit for the destination word FIFO (WORD_FIFO_DEPTH)
====================  ===  =====  ========  =============================================================

A request payload is 25 bits per lane, laid out as below. Offsets count bytes
within a 64-bit word. The field gen of every payload is the generation of
the command (section 8.3).

=======  ===========  ===========================================================
Bits     Field        Meaning
=======  ===========  ===========================================================
[24]     gen          Generation of the command
[23:21]  lane         Owner lane (out), destination lane (in)
[20:19]  bank         Bank of the source word in the owner lane
[18:11]  row          Row of the source word in that bank
[10:8]   src_offset   Byte offset of the element in the source word
[7:3]    dest_word    Word of vd in the destination lane
[2:0]    dest_offset  Byte offset of the element in the destination word
=======  ===========  ===========================================================

A response payload is 76 bits per lane.

=======  ===========  ===========================================================
Bits     Field        Meaning
=======  ===========  ===========================================================
[75]     gen          Generation of the command
[74:72]  lane         Destination lane
[71:67]  dest_word    Word of vd in the destination lane
[66:64]  dest_offset  Byte offset of the element in the destination word
[63:0]   data         Element, right-aligned with the upper bits 0 (0 for an index at or above VLMAX)
=======  ===========  ===========================================================

A word payload is 70 bits per lane. Bit [69] gives the generation of the
command, bits [68:64] the word of vd and bits [63:0] the accumulated word. Bytes of the word whose elements have not
arrived yet hold any value, and a later word for the same destination word
replaces them.

8.5 Ring ports
--------------

The ring ports of the partition have the same meaning as at the top. They
connect the partition's node to its neighbours in the ring order of section
5.1.

==============  ===  =====  ========  ===================================================
Port            Dir  Width  Clock     Meaning
==============  ===  =====  ========  ===================================================
ring_alive      out  1      clk_ring  The partition is out of ring reset (registered)
ring_in_valid   in   1      clk_ring  Packet from the previous node
ring_in_ready   out  1      clk_ring  The node can accept a packet
ring_in_write   in   1      clk_ring  Write bit
ring_in_addr    in   8      clk_ring  Address
ring_in_data    in   16     clk_ring  Data
ring_out_valid  out  1      clk_ring  Packet to the next node
ring_out_ready  in   1      clk_ring  The next node takes the packet
ring_out_write  out  1      clk_ring  Write bit
ring_out_addr   out  8      clk_ring  Address
ring_out_data   out  16     clk_ring  Data
==============  ===  =====  ========  ===================================================

The top registers the AND of its own ring reset release and the four
ring_alive inputs. It gates with it ring_in_ready and ring_out_valid at its
own ports, the ring_in_valid into u_pair0 and the ring_out_ready into
u_pair3.

9 ECO revision
==============

The ECO revision of the block lowers arith_rd_ready for single cycles, so
that a gather request that arithmetic reads keep off its bank is granted
within a bound. Every other port behaves as in sections 2 to 8, and the
top's ports, pins and register map are unchanged. The internal counter
and the grant order behind the rules below are given in the
*Spadebill-VXB Specification* (section 17).

9.1 Read ready
--------------

In the ECO revision arith_rd_ready of a lane can fall out of reset under
the rules below. arith_wr_ready, lsu_req_ready and issue_ready keep the
behaviour of sections 3 and 4.

* The three read ports of a lane (ports 3l to 3l+2) lower ready together,
  at one edge, and raise it at the next edge. It is never low for two
  cycles in a row.
* A lane lowers its read readies at most once in any 17 consecutive
  cycles, so at least 16 cycles with ready high separate two low cycles.
* The readies fall only while a gather or reshuffle that has been
  dispatched runs, after its acceptance edge and before the edge at which
  its issue_done_valid rises. With two commands held, either one may be
  the one that runs.
* A read whose valid is high while ready is low is not accepted. The
  arithmetic lane presents it again, and it is accepted at the next edge at
  which ready is high, with the usual READ_LATENCY.

The lane lowers its read readies at the edge at which the oldest request
in its queue has waited 15 cycles since it became the oldest, and the next
cycle is the forced cycle, in which that request is granted if a response
credit is left. A cycle of waiting is one with a response credit left
after the zero element sent in it, in which the request is held off its
bank or which is a start cycle of the lane (section 5.3), in which the
queue grants nothing outside a forced cycle. A forced cycle that is also a
start cycle grants the request as any forced cycle does. The table below gives the edges for a
gather accepted at edge N that makes one request in lane l, queued at edge
Q = N + ISSUE_TO_INDEX + 4, while one arithmetic read of lane l takes that
request's bank at every edge from N to Q + c - 1.

=============  ===========================================================
Hold c         Outcome
=============  ===========================================================
14 or less     Readies stay high. The request waits c cycles.
15             Readies low from Q+15 to Q+16. The request waits 15 cycles.
16 or more     Readies low from Q+15 to Q+16. The request waits 16 cycles.
=============  ===========================================================

The wait of such a request adds to C of section 4.5 one for one, and the
lane's conflict counter (section 5.3) counts min(c, 16) cycles for it.

For an independent gather accepted at edge N2 while the lane has finished
its index reads of the older one, the lane's start cycle ends at edge
N2 + ISSUE_TO_INDEX. With a hold of 16 cycles or more, the table holds
whenever the lane starts such a command, the forced cycle included, and
the conflict counter counts one cycle less for each start cycle that ends
at an edge from Q+1 to Q+16. With a shorter hold, a start cycle in the
first cycle in which the bank is free adds one cycle of waiting, so a hold
of 14 cycles can then lower the readies at Q+15. A request of either
command can be the oldest, because the lane grants its requests in order
of arrival whatever their command.

9.2 Forced cycle and ordering
-----------------------------

In the forced cycle the lane's load-store head, destination word write and
index or tail read wait one cycle, and the queue's source read takes its
bank ahead of them. A reshuffle's chunk reads are source reads of the
queue. The load-store latency has no upper bound in any revision (section
3.4), and the outcomes of section 7 hold, because each of them is stated in
acceptance and response edges. An arithmetic write accepted at the edge
before the forced cycle is written as usual and can keep the request
waiting until the next forced cycle.

The queue may grant in a forced cycle even when it is a start cycle, and
only the arithmetic write is higher-ranked traffic in it. A forced cycle
is therefore a conflict cycle (section 5.3) only when the arithmetic write
takes a valid entry's bank.

9.3 Gather wait figure
----------------------

The wait of a held gather is the difference between its C and C of the
same gather run alone, without the hold and without a second gather. The wait figure gather_wait_max_cycles is the
longest such wait of a request that is its lane's oldest from the edge at
which it is queued, over every step of the starvation test: holds of 14,
15, 16, 17, 40 and 200 cycles on the eight lanes, and holds with the lane's
start of a second gather inside the count, in the cycle in which the count
reaches 15, in the stall cycle and on the forced cycle. The
specification's limit in the ECO revision is 16 cycles. Where a response
credit is left in every cycle and the arithmetic write keeps off the bank
in the forced cycles, a request with k older requests in its lane's queue
is granted within 17(k + 1) cycles of being queued, at most 204 cycles with
REQUEST_QUEUE_DEPTH = 12, whatever the arithmetic reads, the load-store
port and the commands in flight ask for.
