==============================
Sign-off runs of the lane pair
==============================

The routed lane pair was taken through the sign-off command four times.
The first run checked timing and layout alone on a scratch build before
commit 4ad236c. The others were whole runs, each started after ``make
handoff-vxb_lane_pair`` with nothing else heavy on the machine: on the
build of commit ce1836a, then twice on that of commit c9dab40. The third
ran with ``--record`` and wrote ``runs/signoff.csv``. The fourth ran after
``signoff/pending`` was written and the testbench had changed (commit
7315e64). In the second and third runs the description of the design
(``designs/vxb_lane_pair.json``) and the testbench were taken from the
working tree as they stood, not from a commit.

1 First run, timing and layout
==============================

The checks of the timing group and placement, macros, grid, routing and
antenna passed but for the lines below.

::

    FAIL  electrical   12 of 13 items passed, 146 s
          fail port_buffers: 132 ports meet logic with no buffer or pad between
    FAIL  slack        39 of 45 items passed, 146 s
          fail setup/shift/SS: -2.8009 ns (at least 0), pair_id[0] to u_ring_node.u_stage.entries[1][1]$_DFFE_PP_/D
          fail removal/shift/SS: -0.067536 ns (at least 0), rst_core_n to u_core_reset.stage2$_DFF_PN0_/RESETN

The placement now buffers every port that switches. The pair number's path
into the ring node, whose D inputs stay timed while the scan inputs are
selected, got the same bound in shift mode as in functional mode, one
cycle of the ring's clock. In shift mode the tester drives the resets on
the shift clock, which times removal at the reset synchronizers' clears.
The layout's constraints now give the resets a least input delay and take
back the functional hold exception on them, so that hold repair pads those
six wires. A second run of the same checks passed them all.

2 Whole runs
============

The table gives the verdict of each check in the two whole runs.

===========  ============  ============  ==========================================
Check        ce1836a       c9dab40       Note
===========  ============  ============  ==========================================
lock         pass          pass
design       fail          fail          the description names a missing file
bench        fail          fail          no run passes on the RTL
coverage     error         error         needs a passing bench
mutants      error         error         needs a passing bench
gatesim      fail          fail          the bench's failures, on both netlists
size         pass          pass          14,351 of 44,000 planned cells
equiv        pass          pass          scan_en and test_mode held at 0
rtl          pass          pass          scan_en and test_mode held at 0
structure    pass          pass
crossings    fail          fail          655 crossings have no entry
frozen       n/a           n/a
placement    pass          pass
macros       pass          pass
grid         pass          pass
routing      pass          pass          0 violations, 0 opens, 0 shorts
antenna      n/a           n/a           the kit has no antenna rules
power        error         error         the workload fails on the final netlist
ir           error         error         the workload fails on the final netlist
drc          pass          pass          37 of 182 windows, stock rules aside
lvs          pass          pass          banks taken as their LEF pins
corners      pass          pass
parasitics   pass          pass
slack        pass          pass
clocks       pass          pass
electrical   pass          pass
sdc          pass          pass
constrained  pass          pass
exceptions   pass          pass
record       error         n/a           written by the third run
===========  ============  ============  ==========================================

Both runs ended ``SIGNOFF FAIL``, with 19 checks passed. The third took 13
minutes 34 seconds. The lines below are from it.

The fourth run gave the same figures, passed the record check against the
third, and ended ``SIGNOFF OPEN`` with 20 checks passed, every failure on
the pending list. Its bench runs now stopped in the simulator instead
("NBA region did not converge", ``tb/vxb_tb.sv`` line 6). It took 11
minutes 52 seconds.

::

    FAIL  design       13 of 14 items passed, 77 s
          fail files: 1 named files do not exist: flow/vxb_lane_pair/config.mk
    FAIL  bench        0 of 12 items passed, 489 s
          fail run/test=gather: BENCH FAIL, after: ERROR 680010 ns cycle 680: read port 0: rvalid without a read
    FAIL  crossings    1 of 2 items passed, 113 s
          fail unlisted/func: 655 crossings with no [[crossing]] entry
    PASS  drc          3 of 3 items passed, 638 s
          note: 15679 markers lie in 12 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL vxb_lane_pair (not signed off): 19 passed; failed: design, bench, coverage,
          mutants, gatesim, crossings, power, ir

3 Timing
========

The table gives the worst slack of each mode and corner in the third run,
on extracted parasitics with 5% derates. Paths through the banks rest on
their typical-only view, derated by 10%, and are estimates.

=====  ======  ==========  =========  ========================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst setup end
=====  ======  ==========  =========  ========================================
func   SS      +61.7       +23.8      pair number to the index unit's bank
func   TT      +181.3      +13.0
func   FF      +229.9      +5.3
shift  SS      +786.5      +23.8      snapshot request to its synchronizer
shift  TT      +861.4      +13.0
shift  FF      +899.0      +5.3
=====  ======  ==========  =========  ========================================

The worst hold end at every corner is a word port register
(``xbar_word_in_payload[27]`` to ``u_lane0.u_dest.port_word[27]``). Removal
at the reset synchronizers is +15.3 ps at the fast corner in shift mode.
The registers on port paths lie within 7.9 ps of the mean arrival (limit
50 ps), and the clock pins' slew is 25.7 ps at the typical corner (limit
60 ps).

4 Power grid
============

Sign-off's power and drop checks need the workload, which fails, so they
did not run. As an estimate only, the routed grid of commit c9dab40 was
solved in the layout tool at the slow corner, fed along its M6 straps, with
20% activity on every input and the banks' Liberty power. The estimate is
38.4 mW in all (22.8 mW of it in the banks), with a worst drop of 3.1 mV
(0.49%) on VDD and 3.4 mV (0.54%) on VSS, against the specification's
1.5%. It rests on the banks' typical-only view.

5 DRC windows
=============

The DRC deck reads a sample of the die's windows. Besides the default
draw, ``--only drc`` ran with ``--seed 2`` and ``--seed 3`` on the same GDS,
each on 37 of the 182 windows, and both passed, with 15,250 and 15,206
markers in rules that stock blocks break too. A run with ``--seed 4``
stopped before any check, as a second list of open items
(``tb/pending``) stood beside ``signoff/pending`` for a while. No draw
covered the whole die.

6 Open
======

The rows of ``signoff/pending`` list what failed. The failing bench, the
missing file and the crossing entries lie outside the layout. Power, drop,
coverage, mutants and the gate simulations have not run on this layout.
