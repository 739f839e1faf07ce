..  ===========================================================================
..  fast_trial.rst
..  Release 1.0's layouts timed at the 1.1 GHz grade's period
..  ===========================================================================

=================================
Trial of release 1.0 at 0.909 ns
=================================

The layouts of release 1.0, from the clean build of commit c367d54, were
timed unchanged with clk_core at 909 ps, the period of the 1.1 GHz grade
(``constraints/*.func_fast.sdc``, ``signoff/*_fast.toml``). Every other
constraint is the 1.0 GHz grade's. Each level missed setup at SS by about
the 91 ps that the period lost, on the same paths that were critical at
1.0 GHz, and hold still met. The failing ends of the flat design were then
sorted into classes by the names of their ends, with the shares of the
cycle on each worst path, and the top's clk_core tree was measured. No
layout was changed. Both memories have typical-only timing views, so every
slack below is an estimate, and the figures of the classes marked (est.)
rest directly on a memory's setup time or clock-to-output delay.

1 Runs
======

The sign-off command's timing checks ran on the 1.1 GHz configurations of
both levels, in the checkout of the clean build::

  signoff run signoff/vxb_lane_pair_fast.toml --only slack,clocks -j 3 --out build/signoff/trial_pair_fast
  signoff run signoff/vxb_top_fast.toml --only slack,clocks -j 4 --out build/signoff/trial_top_fast

Flat timing of both levels ran in the same checkout with the variables of
the ``flat-timing-%`` rule and ``FLAT_MODE=func_fast``. The classes and the
clock tree came from this commit's rule, pointed at that build, with the
outputs in this build (27 s on four threads)::

  make timing-classes-fast LAYOUT_THREADS=4 \
    CLASS_TOP=<clean build>/vxb_top/final CLASS_PAIR=<clean build>/vxb_lane_pair/final \
    SIGNOFF_PAIR_FAST=<clean build>/signoff/trial_pair_fast \
    SIGNOFF_TOP_FAST=<clean build>/signoff/trial_top_fast

It writes ``build/vxb_top/flat/classes_func_fast.tsv`` (one row per failing
end) and ``classes_func_fast.rpt`` (the rules and the class tables), the
same for each level alone from the sign-off runs, and
``clock_tree_func_fast.rpt``. ``scripts/flat_timing.tcl`` now reads its
design from ``scripts/flat_design.tcl``, which the new scripts share. Run
again on the same build, it wrote all eight reports byte for byte as
before.

Two of the new scripts' own checks were seen to fail on bad input. The
endpoint script stops when the parts of a path do not add up to the
timer's slack, and it stopped on a copy that dropped the wire delays::

  u_sequencer.count_active$_DFFE_PP_/D does not add up (data 815.9 against 837.6, slack -90.8 against -90.8)

The reader of a sign-off run stops when its slack table lacks an end that
the run's report counts, which the rule tries on every run::

  endpoint classes: build/vxb_top/flat/stale_signoff/timing/func/SS/sta.tsv gives 894 failing ends, the report 895

2 Results
=========

The table below compares the release build at both periods. The 1000 ps
column is the sign-off and flat timing of the same clean build.

===================================  ==========  ==========
Figure, func mode                    1000 ps     909 ps
===================================  ==========  ==========
Partition setup, SS                  +8.2 ps     -82.8 ps
Partition output setup, SS           +46.8 ps    -44.2 ps
Partition setup, TT                  +64.0 ps    -27.0 ps
Top setup, SS                        +12.9 ps    -78.1 ps
Top output setup, SS                 +75.9 ps    -15.1 ps
Top, partition view's min period     +28.4 ps    -62.6 ps
Flat setup, SS                       +0.2 ps     -90.8 ps
Flat hold, FF                        +5.4 ps     +5.4 ps
Partition hold, FF                   +5.1 ps     +5.1 ps
Top hold, FF                         +3.4 ps     +3.4 ps
===================================  ==========  ==========

The sign-off reports read::

  setup/func/SS         -0.082839 ns, seq_cmd_vs1[0] to g_slot[0].vs1[0]$_DFF_P_/D; 684 of 10204 endpoints miss
  output_setup/func/SS  -0.044154 ns, u_lane0.u_response.rsp_out[30]$_SDFF_PP0_/QN to xbar_rsp_out_payload[30]; 211 of 777 endpoints miss
  setup/func/SS         -0.078059 ns, issue_valid to u_sequencer.count_active$_DFFE_PP_/D; 1452 of 19721 endpoints miss
  min_period/func/SS    -0.062629 ns, u_pair0/clk_core; 4 of 4 endpoints miss

and flat timing::

  func_fast slow  setup worst    -90.8 ps,   1969 failing ends
  func_fast fast  hold  worst      5.4 ps,      0 failing ends

The top's min-period miss is the partition view's minimum period of
971.6 ps, its worst internal path when the view was written, and flat
timing finds the bank grant at the same -62.6 ps.

3 Classes of the flat design
============================

A class is decided by the names of a path's start and end, first match
first: die ports by bus, the bank grant to the bank control pins
(``addr_in``, ``ce_in``, ``we_in``), the sequencer, the ring, each crossbar
hop between partition k and the top by direction and by distance (u_pair0
and u_pair3 far, u_pair1 and u_pair2 near), the response-buffer macros,
paths inside the top's crossbars, and other. The summary prints the rules
in full. Stages 2 and 7 of the gather path, which arbitrate on arrival
(*Spadebill-VXB Specification*, section 6.1), are the ``req_to_top`` and
``rsp_to_top`` hops and, behind them, the losers' stages in ``rsp_top``.

The table below gives each class with the shares of the cycle on its worst
path, in ps. The period is 909 ps and the setup uncertainty 30 ps on every
path. The clock's share is launch less capture less the CRPR credit, split
into the tree's own skew and what the 5% derates cost below the branch
point. Launch is the clock-to-output delay of the start, or for a die port
its input delay with the port's drive. Repeaters are buffers and inverters.

====================  ====  ======  =====  ======  ======  =====  =========  ====  =====
Class                 Ends  Worst   Skew   Derate  Launch  Logic  Repeaters  Wire  Setup
====================  ====  ======  =====  ======  ======  =====  =========  ====  =====
port_issue            43    -90.8   40.1   57.0    556.3   96.0   163.6      21.7  35.1
rsp_top               184   -80.6   8.8    41.1    103.4   522.8  210.9      42.6  30.0
buffer_macro (est.)   1042  -74.1   -50.5  28.0    93.3    296.7  509.5      26.1  50.0
bank_grant (est.)     196   -62.6   -29.3  13.7    125.2   598.4  156.3      27.4  50.0
other                 283   -52.1   8.9    16.7    118.9   626.3  107.9      20.8  31.5
port_lsu              71    -40.4   19.8   58.0    402.8   112.2  282.6      10.8  33.1
req_to_top_far        145   -27.9   32.8   42.1    157.3   430.5  170.1      41.6  32.6
sequencer             5     -24.9   2.7    20.5    85.3    559.8  178.1      25.7  32.0
====================  ====  ======  =====  ======  ======  =====  =========  ====  =====

No near hop fails, and no response hop from a partition, ring path or
``arith_`` port. ``req_to_top_far`` starts at the request valid register
of u_pair0's lane 0 on 139 of its 145 ends, and at the partitions' reset
synchronizers on the other six, and ends in the request crossbar's stages
and output registers behind arbitration on arrival. ``rsp_top`` (179 of
184 far) and ``buffer_macro`` (978 of 1,042 far) start at the losers'
stages of the far owners (``u_rsp_xbar.g_owner[0,1,6,7]``), which sit at
the ends of the strip. ``rsp_top`` ends at other owners' stages and at the
buffers' read registers, and ``buffer_macro`` at the write pins of the
buffer macros in the center. ``other`` is 69 ends in each partition, 51 of
them from the command slots (``g_slot``) to the word-pending counters of
lane 1, six in the top and one scan input. The lane's load-store buffer
starts 168 of the 196 ``bank_grant`` ends, the index unit 20 and the
command slots 8. ``sequencer`` holds two ends of ``seq_cmd_vl`` at
u_pair3 and three conflict counters.

Each endpoint was also timed with every cell of every failing path swapped
to its SLVT twin at once. The swap took 4,110 of the top's 46,633 cells
(8.8%) and 746 of the partition's 23,110 (3.2%, counted once for the four
copies), within the specification's 25%, and left the worst hold at FF at
+0.7 ps. The table below gives what it left.

====================  ====  ======  ===========  ===========
Class                 Ends  Worst   Pass, SLVT   Worst, SLVT
====================  ====  ======  ===========  ===========
port_issue            43    -90.8   24           -41.8
rsp_top               184   -80.6   179          -10.9
buffer_macro (est.)   1042  -74.1   1024         -43.5
bank_grant (est.)     196   -62.6   196          +16.0
other                 283   -52.1   283          +8.3
port_lsu              71    -40.4   71           +44.7
req_to_top_far        145   -27.9   145          +30.1
sequencer             5     -24.9   5            +111.9
====================  ====  ======  ===========  ===========

4 Classes of each level alone
=============================

The same rules sorted the failing ends of the two sign-off runs at SS. The
sign-off command reports slack per end but no breakdown, so these rows
carry counts and worst slacks alone. A partition run sees its pins against
the budget table, so its crossbar, sequencer and port paths all fall in
``partition_pins``. The table below sets the three analyses side by side.

====================  ===============  ===============  ===============
Class                 Partition alone  Top alone        Flat
====================  ===============  ===============  ===============
partition_pins        831, -82.8       \-               \-
port_issue            \-               39, -78.1        43, -90.8
rsp_top               \-               181, -77.7       184, -80.6
buffer_macro (est.)   \-               991, -67.9       1042, -74.1
bank_grant (est.)     25, -40.2        \-               196, -62.6
other                 39, -36.0        6, -49.6         283, -52.1
port_lsu              \-               1, -20.5         71, -40.4
req_to_top_far        \-               229, -36.7       145, -27.9
rsp_to_top_far        \-               2, -11.4         \-
sequencer             \-               4, -16.7         5, -24.9
====================  ===============  ===============  ===============

The top's ``other`` holds the core reset's one-cycle bound to the reset
pins of u_pair3 and u_pair2 (-49.6 and -8.9 ps), where the view asks 556 ps
of the cycle for the partition's own reset wiring, and four response-loss
counters.
Flat timing does not see the reset bound, which ends at a hierarchical
pin there. The partition alone times its internal paths 16 to 22 ps better
than the flat design does (bank grant -40.2 against -62.6 ps, command
slots -36.0 against -52.1 ps). The two read different extractions of the
same layout, and the difference was not traced further.

The partition's 831 pin ends are the budgets at the old period. The
budgets give the top its share of a 1000 ps cycle in ps, so at 909 ps
the partition is left 91 ps less behind every pin. The shares that the
port-budget run of the clean build measured at SS do not depend on the
period, and with them the budget rule of the specification (section 12.3)
leaves a rest of period less 30 ps less both worst shares for each bus.
At 909 ps, 33 of the 42 clk_core buses keep a positive rest and can be
split again. The nine in the table below have none, so a budget can only
share their shortfall.

========================  =========  ========  ==============  ==========
Bus                       Direction  Top (ps)  Partition (ps)  Rest (ps)
========================  =========  ========  ==============  ==========
``xbar_rsp_out_payload``  output     731.5     195.2           -47.7
``xbar_rsp_out_valid``    output     688.0     235.1           -44.1
``seq_cmd_vl``            input      748.5     168.3           -37.8
``xbar_req_out_valid``    output     614.2     295.6           -30.8
``lsu_req_valid``         input      529.1     379.8           -29.9
``seq_top_alive``         input      743.2     159.1           -23.3
``seq_cmd_sew``           input      692.3     201.9           -15.2
``xbar_req_out_payload``  output     668.5     217.1           -6.6
``xbar_req_in_payload``   input      702.3     177.3           -0.6
========================  =========  ========  ==============  ==========

Each share is the worst over the four instances, so the rests are
pessimistic. Flat timing, which follows each path whole, fails on three
of these buses: ``xbar_req_out_valid`` of u_pair0 (``req_to_top_far``),
``lsu_req_valid`` (``port_lsu``) and ``seq_cmd_vl`` of u_pair3
(``sequencer``).

5 The top's clk_core tree
=========================

The clock port sits on the west edge (x = 4.5 um). The tree runs one
buffer per level for three levels to x = 248.9 um, fans out to both ends
of the strip in levels 4 and 5, and reaches the leaves that feed the
partition pins at level 6. The top's registers lie 12 or 13 levels down.
The table below gives the insertion by sink group, in ps, as the midpoint
of early and late arrival and early:late at SS.

================  =====  ======  ===============  ======  ======
Sinks             Count  Levels  SS early:late    SS mid  FF mid
================  =====  ======  ===============  ======  ======
Top registers     7792   12-13   529.1:602.7      565.9   344.4
Buffer read       16     12-13   544.8:617.8      581.3   354.5
Buffer write      16     12-13   587.3:664.4      625.9   372.5
Partition pins    4      7-8     335.0:375.9      355.5   221.5
================  =====  ======  ===============  ======  ======

The levels that cross the strip are slow. Levels 2 to 5 take 53 to 77 ps
each and span 93 to 137 um, 0.4 to 0.7 ps per um, while levels 7 to 13
take 33 to 43 ps over 15 to 35 um. The branch to u_pair3, in the table
below, shows it.

==========================  =====  ========  =======  =======
Node                        Level  x (um)    SS late  Stage
==========================  =====  ========  =======  =======
``clkbuf_0_clk_core``       1      4.5       33.4     33.4
``clkbuf_1_0_0_clk_core``   2      134.0     86.4     53.0
``clkbuf_2_0_0_clk_core``   3      248.9     163.1    76.7
``clkbuf_3_1_0_clk_core``   4      365.8     224.7    61.6
``clkbuf_4_1__f_clk_core``  5      494.5     287.3    62.6
``clkbuf_leaf_2_clk_core``  6      585.5     319.7    32.4
Delay buffer (BUFx4)        7      586.0     357.3    37.6
==========================  =====  ========  =======  =======

The partition pins take delay buffers in front of them
(``flow/vxb_top/cts.tcl``), which the table below gives with the insertion
that each partition adds behind its pin in this design. The view's figure
for the latter is 212.9 ps at SS and 125.9 ps at FF.

=========  ======  ======  =======  ====================  =====================
Pin        SS mid  FF mid  Buffers  Buffer delay, SS, FF  Behind the pin, SS, FF
=========  ======  ======  =======  ====================  =====================
u_pair0    362.4   217.9   2        59.9, 32.2            224.5, 131.0
u_pair1    364.4   227.4   2        60.2, 32.5            224.4, 130.9
u_pair2    357.1   225.1   2        60.0, 32.3            224.5, 131.0
u_pair3    337.9   215.6   1        35.7, 18.2            224.3, 130.9
=========  ======  ======  =======  ====================  =====================

The balancing is therefore about half of the top's insertion. The leaves
that feed the partition pins are reached at 297 to 304 ps (SS mid), and the
top's registers lie some 265 ps below them, the partitions' 224 ps and the
36 to 60 ps of delay buffers. The partitions' registers land at 586.9,
588.8, 581.6 and 562.2 ps against the top's 565.9 ps, up to 23 ps late,
because the partition adds 11.6 ps more here than its view says. u_pair0
launches 24.5 ps later than u_pair3.

The common clock path of every path between a partition and the top, and
of the far stages' paths to the buffer macros, ends at
``clkbuf_2_0_0_clk_core``, level 3, 155.3 ps late at SS without derates.
There the tree splits into its west and east halves. Below it each side
keeps some 420 ps, and the derates cost 5% of each. The table below gives
the median of each class.

====================  ==================================  ======  =====  ====
Class                 Branch point                        Derate  Skew   CRPR
====================  ==================================  ======  =====  ====
req_to_top_far        ``clkbuf_2_0_0`` (144 of 145)       42.3    29.0   17.8
rsp_top               ``clkbuf_2_0_0`` (127 of 184)       41.1    7.2    17.8
buffer_macro (est.)   ``clkbuf_2_0_0`` (666 of 1042)      43.7    -47.7  17.8
port_issue            none, an input delay                57.0    40.1   0.0
port_lsu              none, an input delay                58.0    20.0   0.0
sequencer             ``clkbuf_6_4_0`` (3 of 5)           20.5    4.5    40.3
bank_grant (est.)     inside the partition                13.7    -29.3  54.5
other                 inside the partition                17.1    7.6    48.2
====================  ==================================  ======  =====  ====

A die port's delay counts from a reference register at the mean arrival,
and the timer credits no common path between that register and the
capture, so the port classes pay the derates on the whole insertion of
both. In the flat design the reference is a register of u_pair2, which the
issue port's capture registers in the sequencer precede by 40 ps.

6 Levers
========

SLVT on the failing paths closes five classes outright and leaves the other
three within 44 ps. The derates' cost of about 42 ps on every path between
a partition and the top follows from the tree's shape. A path from one end
of the strip to the center cannot branch much below the west-east split at
155 ps, where the nearest common node of the west half (level 4, about
210 ps) would save some 5 ps. Each ps of insertion taken off both sides
below the branch saves 0.1 ps, so dropping the 36 to 60 ps of delay
buffers with the top's matching padding gives about 5 ps. The table below
names the levers for each class, with the figures of the sections above.
The tree's figures are estimates from the 5% derates and were not run.

====================  =====================================================================
Class                 Lever
====================  =====================================================================
bank_grant (est.)     SLVT on the path in the partition (+16.0 ps left, 3.2% of its cells)
other                 SLVT on the path in the partition (+8.3 ps left)
port_lsu              SLVT on the path (+44.7 ps left)
sequencer             SLVT on the path (+111.9 ps left)
req_to_top_far        SLVT on the path (+30.1 ps left), or the top's tree: one delay buffer
                      fewer at u_pair0 gives back 24.5 ps of its launch and puts its
                      registers at the top's mean
rsp_top               SLVT (-10.9 ps left on 5 ends), then placement and sizing (250 to
                      440 ps of repeaters on those ends). Its ends lie at both ends of the
                      strip, so its 41 ps of derate stays
port_issue            SLVT (-41.8 ps left on 19 ends), then placement and sizing of the issue
                      logic toward the west edge (110 to 190 ps of repeaters and wire on
                      those ends) and the top's tree, whose capture registers in the
                      sequencer precede the reference by 40 ps
buffer_macro (est.)   SLVT (-43.5 ps left on 18 ends), then placement of the far owners'
                      stages toward the buffer columns (270 to 370 ps of repeaters on the
                      ends that SLVT leaves)
partition_pins        Re-derived port budgets at 909 ps for the 33 buses with a rest, after
                      the layout levers above for the nine without
====================  =====================================================================

No class needs an arrival register in the RTL on these figures. After SLVT
the largest miss is 43.5 ps, and the ends still failing carry 110 to
480 ps of repeaters and wire, which placement and sizing can shorten.

7 Not run
=========

No layout was changed or rebuilt. The SLVT figures come from a swap in the
timer alone, with the extracted wires of the release layout, no legal
placement check and no hold repair, and the swap left +0.7 ps of hold at
FF against the flow's repair margin of 5 ps. The clock tree levers and the
budget rests are estimates from the measured figures and were not tried.
The port-budget shares come from the 1000 ps port-budget run of the clean
build. ``make port-budgets-fast`` was not run. Hold, shift mode and the TT
corner were not classified, and the partition's TT miss (-27.0 ps on
``seq_cmd_vs1``) is a budget path of the class ``partition_pins``. The
extraction difference between the partition alone and the flat design was
not traced.
