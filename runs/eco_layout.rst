..  ===========================================================================
..  eco_layout.rst
..  Physical ECO of the lane pair, its four layouts
..  ===========================================================================

===============================
Physical ECO of the lane pair
===============================

The ECO revision was laid out four times. The first layout ran on the base
before the overlapped gathers (routed partition of commit fc2ec48, patch of
commit 052059b, stage scripts of commit 79b2e86). The second ran on the
current base, whose partition and top were built from commit 2ac5039, with
the patch of commit a5040ec and the stage scripts of commit 52dc034. The
third and fourth layouts, on the clean base build, are given in sections
7 and 8. The tool lines of the layouts are in ``tools/logs/eco_layout.txt``.

1 Stage
=======

The first layout gave the routed partition the whole patched netlist and
let the router's netlist update keep what it could. The update kept every
net that it proved equal to a base net, but the patched synthesis had
mapped the queue's oldest-first grant anew behind queue_taken, so 327 gates
and 10 flops came in, and setup repair added about 145 buffers and sized
copies. Every net whose pins changed lost its wires, 1,039 in all.

The second layout makes the smallest edit of the routed base instead
(*Spadebill-VXB Specification*, section 17.7). The patched partition is
synthesized with the bank grant's terms kept as nets, base and patched
netlists are simulated with registers paired by name, and
``scripts/eco_rectify.py`` writes the edit list. The stage places it with
every base cell held, repairs only the ECO's nets by sizing, and routes the
nets that lost a pin and the new nets on M2 to M4. The script's lines for
the current base::

    eco rectify: 41 points rectified, 16 endpoints given new cones,
                 18 mended at their gates, 358 cells added
    eco: 358 new cells, 10 of them flops, 61 nets lose a pin

A draft of the script matched nets on one draw of 512 patterns. The
equivalence checker then found the read readies of lane 0 different in
frame 46 of a run from reset. A check of the edit's next-state functions
against the patched synthesis, register by register, named the three
rd_ready inputs of lane 0 at wait_count 14, so a net of the read stall's
cone had been matched to a base net that differs in a rare state. The
script now draws 4,096 patterns at several rates of ones and takes a match
only if a second, independent draw agrees. The same register-by-register
check of the final edit list against the patched synthesis passed.

2 Cells
=======

``make eco-cell-check`` compares the DEF files by cell name and place.
Fillers and taps are counted apart. The table gives both layouts.

=============================  ===========  ===========
Figure                         First        Second
=============================  ===========  ===========
New cells of the edit          449          358
Scan inverters                 2            2
Added by repair                about 145    16
Moved logic cells              3            0
Added and moved, limit 400     596, FAIL    376, PASS
=============================  ===========  ===========

::

    added and moved logic cells 376, limit 400: PASS

The edit's 358 cells are 10 flops, 41 gates at the grant's terms, 2
inverters and 4 shared AND or OR terms of force_grant, 30 mended gates (18
logic gates and 12 copies of the base's hold buffers in front of them), one
inverter and 270 cells of the new cones. Repair added 16 cells, 7 slew
buffers and 9 rebuffering cells. The count meets the specification's
limit with 24 cells to spare, not the wide margin that was aimed at.

3 Timing
========

The current base has far less setup slack than the first: +3.3 ps at the
slow corner against +68.9 ps, on port paths that the new budgets bound. Its
bank grant loop is not among its 200 worst clk_core endpoints, which end
at +25.8 ps. The slacks below are the flow's own, on extracted wires.

==============================  ========  ========  ==========  ==========
Figure                          Base      First     Second,     Second,
                                          ECO       global      extracted
                                                    routes
==============================  ========  ========  ==========  ==========
Setup, slow corner (ps)         +3.3      +60.1     -968.3      -229.3
Hold, slow corner (ps)          +17.6     +25.7     +17.2       +20.2
Setup, fast corner (ps)         +89.0     +226.7    +56.9       +88.8
Hold, fast corner (ps)          +5.1      +6.8      +5.7        +5.2
Design area (um2)               9,205     8,739     \-          9,250
==============================  ========  ========  ==========  ==========

The "Base" and "First ECO" columns are of different bases: the first ECO
ran on the base of commit fc2ec48, whose slow setup slack was +68.9 ps.
The worst path of the second layout runs through both gates that the edit
puts on the grant loop and then through the new cone to the read ready::

    u_lane1.u_operand.arith_bank[1]$_SDFF_PP0_/QN          451.1
    eco_u_lane1_u_grant_index_blocked_1_n_21/Y (AND2x6)     608.5
    eco_u_lane1_u_grant_queue_taken_1_n_38/Y (AO22x2)       759.7
    eco_cone_349/Y (OR5x1)                                 1197.2
    u_lane1.u_operand.rd_ready[2]$_DFF_P_/D                1377.7, slack -229.3

The cones were built for the least area, and setup repair may only size
cells. A run whose repair could buffer added some 180 cells and still
missed (-102.9 ps), and a run with the cones built for depth missed by
198.2 ps with 404 cells. queue_taken is computed in the base from
index_blocked, so both terms' gates stand in series on the loop.

4 Frozen layers
===============

The nets that lost a pin and the new nets were routed on M2 to M4. The
[frozen] check of ``signoff/vxb_lane_pair_eco.toml`` still fails::

    fail layer/M5: 598 changes: _00327_ (VIA45 gone from 33.372 70.524), ...
    fail layer/V5: 310 changes: ...
    fail layer/M6: 310 changes: ...

A comparison of the two DEF files finds 667 nets whose wiring on M5
changed. 478 of them keep their pins: the incremental global route took
parts of the wires off 458 base nets where the new cells stand, and the
router rewired them and moved neighbours on every layer. The other 189 are
the ECO's own nets, some of which had M5 and M6 wiring in the base. Holding
the wires of every unchanged net, as special wires in a session of their
own, was not done.

5 Checks
========

The table gives the checks of the second layout, on the netlist and DEF of
commit 52dc034, whose layout gave the same cell count and slacks as that
of commit feefe23.

==========================  =============================  ===========================================
Check                       Target                         Result
==========================  =============================  ===========================================
Cells added and moved       ``make eco-cell-check``        376 of 400, passed
Count under a limit of 10   ``make eco-cell-check-fails``  Failed, as it must
Equivalence to patched RTL  ``make eco-equiv``             Proved, exit 0, in under a minute
Scan shift, five chains     ``make eco-scan-flush``        Passed, 0 wrong bits (1,171, 1,162, 1,162,
                                                           1,162 and 125 flops)
Four-state run after reset  ``make eco-xcheck``            Did not compile: the bench's crossbar
                                                           payloads are narrower than the ports
Sign-off, partition         ``signoff run``                Frozen and slack failed, see below
Sign-off, top               ``signoff run``                Frozen could not run, see below
==========================  =============================  ===========================================

The equivalence job is the base's, with both resets named (``rst_core_n``
and ``rst_ring_n`` low for 4 cycles), a budget of 3,600 s, and the stages of
both the patched and the base synthesis as hints. With the patched stages
alone the search had not ended after 660 s. The verdict::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free (not paired one to one), ...
    the run starts from a reset, no tick of any clock counted:
    rst_core_n=0, rst_ring_n=0, all at once; ...

The layout of commit feefe23 named the new flops with bare brackets
(``wait_count[0]$_SDFFE_PP0P_``) where the base escapes them. The sign-off
command's extraction then missed their pins, and its parasitics group
failed on 21 nets (the three clock leaves, the new flops' outputs and scan
inputs). Commit 52dc034 escapes the new names as the base's are.

Both sign-off runs were started whole on the second layout
(``signoff run signoff/vxb_lane_pair_eco.toml --out build/so_eco_pair -j 4``
and the same for the top into ``build/so_eco_top``). The groups that had
ended when this record was written are listed below. The others (for the
partition mutants, gate-level simulation, drop, DRC, goals and the
verdict, for the top all groups after LVS) were still running and are not
judged here. Lock, rebuilt and antenna do not
apply (no lock beside the checkout, no rebuilt view, no antenna rules in
the kit).

=========  ======================================================  ===============================
Level      Passed                                                  Failed
=========  ======================================================  ===============================
Partition  size, structure, placement, design, lvs, crossings,     frozen, slack
           grid, electrical, parasitics, corners, routing,
           macros, bench, rtl, clocks, constrained, exceptions,
           sdc, power, coverage, equiv
Top        size, structure, equiv, crossings, design, placement,   frozen (error)
           bench, lvs
=========  ======================================================  ===============================

The failing lines::

    FAIL  slack   fail setup/func/SS: -0.19447 ns (at least 0),
          u_lane1.u_operand.u_lsu_buffer.read_ptr$_SDFFE_PP0P_/QN to
          u_lane1.u_operand.rd_ready[2]$_DFF_P_/D; 104 of 10224 endpoints miss
    ERROR frozen  error run: frozen.start is the final layout itself

``make eco-top-unchanged`` compares the top's DEF and netlist with the
base's and passed. It fails on a copy of the DEF with one changed line.

6 Open
======

The second layout's two pending items are answered by the third layout
of section 7: its routing leaves M5, V5 and M6 as they were, while setup
still misses. The top's frozen check still cannot compare the top's DEF
with itself (``cmp`` of ``build/vxb_top/final/vxb_top.def`` and
``build/vxb_top_eco/final/vxb_top.def`` found them equal), so its goal on
changed cells has no figure either. Both are rows of ``signoff/pending``
whose reason starts with 'tool:'.

7 Third layout
==============

The third layout runs on the partition of the clean base build of commit
f6375ab, with the restructured patch of commit 55523d7 (*Spadebill-VXB
Specification*, section 17.6) and the stage scripts of commit bb5ce49. It
was made by ``make eco-layout eco-checks`` in a clean checkout of those
files with the base build copied in, and signed off there with
``signoff run signoff/vxb_lane_pair_eco.toml -j 8``.

The layout now runs in four stages. The place stage edits the netlist and
places the new cells with every base cell held. The route stage reads the
placed DEF in a session of its own, makes every net whose pins did not
change special with its wires as special wires, routes the changed and new
nets on M2 to M4 and splices their wires into the placed DEF. The finish
stage mends the joints of new and old wires and puts back any base net
whose wiring on M5 or M6 changed, and the final stage fills, checks and
extracts. The edit takes the force at the gate that drives each grant term
where its inputs allow, and the cones are built for delay from the arrival
times of their inputs in the routed base.

The table compares the second and third layouts.

=================================  ==============  ==============
Figure                             Second          Third
=================================  ==============  ==============
Cells added and moved (limit 400)  376             387
Changes on M5, V5 and M6           598, 310, 310   0, 0, 0
Setup, SS, layout's own timing     -229.3 ps       -166.6 ps
Setup, SS, sign-off                -194.5 ps       -135.9 ps
Hold, FF, layout's own timing      +5.2 ps         +6.2 ps
Slew over the limit, SS            not reached     41 pins
Equivalence to the patched RTL     proved          proved
Scan flush, five chains            passed          passed
Four-state run after reset         not run         passed
=================================  ==============  ==============

The sign-off command's frozen check passed every item, ports, pins, pin
order, outline and clock tree, with 0 changes on M5, V5 and M6. Its slack
and electrical checks fail::

    fail setup/func/SS: -0.1359 ns (at least 0), u_lane1.u_queue.entry_valid[11]$_SDFF_PP0_/QN
         to u_lane1.u_bank2.u_ram/addr_in[4]; 108 of 10224 endpoints miss
    fail slew/func/SS: 41 pins over; worst eco_cone_0595/B 0.3606 ns (at most 0.32)

The worst paths are now the base's own, from the queue's entry_valid
registers through the oldest-first grant to the bank row pins, which the
base meets with more than 25 ps to spare. The new cones tap base nets of
that loop: entry_valid[11] drove one inverter in the base and drives seven
pins in the ECO, and its clock-to-output grew to 200 ps with a slew of
274 ps. The read ready and wait count inputs, which missed by up to
229 ps in the second layout, now miss by up to 150 ps behind the same
loaded nets. The cones take inputs from 459 base nets, 9 of them driven
by entry_valid registers directly. A buffer between a tapped net and the
cones takes the load off the loop, but with 387 of the 400 cells used
there is room for 13, so only the nets on the worst paths can have one.
Later layouts, whose scripts are not yet committed, reached -26.5 ps after
placement and -60.2 ps after routing in the layout's own timing.

Flat timing of the ECO revision (``make eco-flat-timing``, the base top with
the ECO partition in all four instances) gave the same -166.6 ps at SS in
func mode, +5.4 ps hold at FF, and +748.0 ps setup in shift mode.

The run's record check failed because ``runs/signoff.csv`` had no row for
the ECO partition. A second whole run of the same layout with ``--record``
wrote its figures there (setup -135.9 ps, hold +5.5 ps, 387 changed cells,
52.4 mW) and gave the same verdicts. The other groups of the sign-off run
passed: size, structure, design,
parasitics, placement, corners, grid, lvs, crossings, macros, bench,
routing, clocks, constrained, exceptions, sdc, rtl, coverage, equiv, power,
drc, gatesim and ir.

8 Fourth layout
===============

The fourth layout runs on the same base and patch as the third, with the
stage scripts of commit 2bf3634. It was made by ``make eco-layout
eco-checks`` on the reused base build and signed off at commit 4d85a8d with ``signoff
run signoff/vxb_lane_pair_eco.toml -j 4``, then once more with
``--record``.

The third layout's misses came from the load that the new cones put on
the base nets of the grant loop, and the placement estimate hid most of
it. On lane 1 the path from ``g_entry[4].stored[23]`` to ``wait_count[3]``
was timed at +36.3 ps after placement and at -98.7 ps on extracted wires.
Its inverter ``_19996_`` (INVx1) drove 7.6 fF in the estimate and 11.2 fF
extracted, because one new load took its wire from 11.3 um to 29.6 um.
The new wires run around the held ones on M2 to M4, longer than their
Steiner trees and closer to their neighbours. The place stage now works
as follows.

- Repair and the steps after it see the signal wires 1.5 times as heavy
  as the estimate, and the stage's reports the plain estimate.
- A buffer (BUFx3, then sized by repair) at the driver of a tapped base
  net takes over the new loads off the net's worst path. Each buffer is
  tried on the thirty worst tapped nets, and the one that gains most is
  kept, until the cell limit is reached. The layout has 19.
- A new gate cut into a base net whose driver lies 10 um or more from its
  loads sits halfway between them (15 gates). Pulled towards its cone,
  such a gate on lane 0's loop had added some 14 um to a 28 um base wire.
- The cells with the least slack are spread first, so that they stay
  closest to their pulled places.
- 1,118 base cells take the low-threshold version of their cell, with the
  same footprint and pins, so no base cell moves and no wire changes.
  These are the drivers of tapped nets short of time (219) and the cells
  on paths still short of time (899), flops included. A cell with less
  than 20 ps of hold slack is skipped, and a hold buffer with less than
  40 ps.
- The new cells are made legal again until none sits under a wire of a
  frozen net. The earlier limit of six rounds could leave one there.

The edit shares one push gate among grant gates that take the same force
on the same input, which saves six duplicate push gates, so it has 379
cells instead of 385. Repair gives the forced-cycle flops SDFHx4, which
the scan flush's cell models now cover.

The table compares the third and fourth layouts. Resized cells are not
counted against the limit of 400.

=================================  ==============  ==============
Figure                             Third           Fourth
=================================  ==============  ==============
Cells of the edit                  385             379
Scan inverters, tap buffers        2, 0            2, 19
Cells added and moved (limit 400)  387             400
Base cells resized                 0               1,118
Changes on M5, V5 and M6           0, 0, 0         0, 0, 0
Setup, SS, layout's own timing     -166.6 ps       +6.4 ps
Setup, FF, layout's own timing     +89.0 ps        +91.3 ps
Hold, SS, layout's own timing      +20.4 ps        +14.9 ps
Hold, FF, layout's own timing      +6.2 ps         +3.4 ps
Setup, SS, sign-off                -135.9 ps       +13.8 ps
Hold, sign-off                     +5.5 ps         +2.0 ps
Slew over the limit, SS            41 pins         none
Router's faults after the check    0               0
Equivalence to the patched RTL     proved          proved
Scan flush, five chains            passed          passed
Four-state run after reset         passed          passed
Sign-off verdict                   FAIL            PASS
=================================  ==============  ==============

The router's check leaves 4 dead-end markers, which the final stage does
not count, as for the third layout. The worst path of the layout's own
timing ends at lane 0's read readies::

    u_lane0.u_operand.rd_ready[2]$_DFF_P_/D  1143.5  1137.2  6.4 (MET)

The sign-off run passed every check that applies. Its worst setup and
hold paths are port paths of the partition's budgets, and the frozen check
found no change on M5, V5 and M6::

    pass setup/func/SS: 0.013808 ns (at least 0), xbar_req_in_payload[6]
         to u_lane0.u_queue.port_request[6]$_DFF_P_/D
    pass hold/func/FF: 0.00195 ns (at least 0), xbar_word_in_payload[11]
         to u_lane0.u_dest.port_word[11]$_DFF_P_/D
    pass slew/func/SS: 0 pins over; worst eco_cone_0390/B1 0.2674 ns (at most 0.32)
    SIGNOFF PASS vxb_lane_pair_eco: 28 passed; not applicable: lock,
         antenna, rebuilt, levels, faults, record

The run with ``--record`` wrote its figures to ``runs/signoff.csv``
(setup +13.8 ps, hold +2.0 ps, 400 changed cells, 52.4 mW). The whole run
before it, on the same layout, failed only its record check, against the
third layout's figures, and the two pending rows under which nothing
failed any more.

The setup and slew rows of ``signoff/pending`` were removed.

The margins are thin. Hold at FF is +3.4 ps in the layout's own timing,
against +6.2 ps in the third layout, and +2.0 ps in sign-off, against
+5.1 ps for the base, because the low-threshold cells are faster on short
paths too. The cell count is at the limit, so a further change of the edit
leaves no room for tap buffers. The route stage ran for about 18 minutes.
A trial that put all 58 cut-in gates halfway along their nets left 11
faults where a released base net met the held pin access of a frozen one,
and only gates on nets of 10 um or more are moved now. The flat timing of
the ECO revision and the top's sign-off were not run on this layout here.
A clean ``make signoff`` of both revisions later rebuilt this layout from
the committed files with the same figures, and ran both (run record
*Sign-off of both revisions*).
