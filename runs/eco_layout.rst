..  ===========================================================================
..  eco_layout.rst
..  First physical ECO of the lane pair
..  ===========================================================================

===============================
Physical ECO of the lane pair
===============================

The ECO revision was laid out by ``make eco-layout`` on the routed base
partition of commit fc2ec48, with the patched netlist that ``make
eco-synth`` made from the patch of commit 052059b (the ECO patch on the base before the overlapped gathers). The stage scripts are
those of commit 79b2e86, which gave the same DEF as the run recorded here. The router's own lines are in
``tools/logs/eco_layout.txt``.

1 Stage
=======

The patched netlist is first given the base's scan structure by
``scripts/eco_target.py``: every base flop keeps its cell, name and scan
input, the ten new flops (``wait_count`` and ``force_grant`` of each lane)
become SDFH flops, and the scan outputs read their chains' ends as in the
base. The routed partition then takes on that netlist. Registers, banks and
ports get its signals and the cells that still serve stay, so only the
logic behind the changed endpoints is replaced.

The new cells are legalized with every base cell locked, in the free sites
and the two rooms that the floorplan kept in the grant channels. Each new
flop hangs on the nearest leaf buffer of the ungated clk_core tree. The
flops join the core chains in pairs at the hop that each pair lengthens
least, so that the inversion count of each chain is kept, and a flop with
no partner within 20 um gets an inverter behind it. Two such flops
remained, one a lane. Timing is repaired on global routes with the base
cells held, the changed nets are routed, and the repair on extracted wires
follows. Base fillers clear of every cell return under their own names.

2 Timing
========

The new logic as mapped by synthesis put force_grant on inverters of
fanout 19 and 34 and reached the read ready registers after 1.8 ns. The
repair on global routes buffered and sized the new cells alone, and the
routed partition closed as below. The slacks are read with the flow's own
extraction at both corners.

==============================  ========  ==========  ==========
Figure                          Base      Before      After
                                          repair      repair
==============================  ========  ==========  ==========
Setup, slow corner (ps)         +68.9     -642.3      +60.1
Hold, slow corner (ps)          +25.7     +24.5       +25.7
Setup, fast corner (ps)         +226.7    +191.4      +226.7
Hold, fast corner (ps)          +6.8      +6.1        +6.8
Design area (um2)               8,685     \-          8,739
==============================  ========  ==========  ==========

The "before repair" column is read on global routes, the others on
extracted wires. The worst path before repair::

    u_lane0.u_wait.force_grant$_SDFF_PP0_/QN  fanout 14, then 19, then 34
    u_lane0.u_operand.rd_ready[2]$_DFF_P_/D   arrival 1808.2, slack -642.3

A first attempt also repaired hold on global routes, with the margin of
the base's stages. The estimate read many untouched base paths under that
margin, and the repair added 602 delay cells. Hold is now repaired on
extracted wires alone, and only where it misses.

3 Cells
=======

``make eco-cell-check`` compares the two DEF files by cell name and place.
Fillers and taps are counted apart.

=========  ======  ========
Change     Logic   Physical
=========  ======  ========
Added      593     4,030
Moved      3       0
Removed    55      2,002
Resized    0       0
=========  ======  ========

::

    added and moved logic cells 596, limit 400: FAIL

The netlist update brings 449 cells (10 flops, the rest gates and
inverters), and the repair adds about 145 buffers and sized copies. The
three moved cells are base gates whose pins the update changed. The count
also fails, as it must, under a limit of 10 (``make eco-cell-check-fails``).

4 Checks
========

The checks below were run on the ECO netlist.

==========================  ==================================  =========================================
Check                       Target                              Result
==========================  ==================================  =========================================
Equivalence to patched RTL  ``make eco-equiv``                  Undecided after the 1,200 s budget, a fail
Scan shift, five chains     ``make eco-scan-flush``             Passed, 0 wrong bits (1,024, 1,030, 1,029,
                                                                1,025 and 125 flops)
Four-state run after reset  ``make eco-xcheck``                 Passed, every control output known in
                                                                280 cycles
Sign-off, partition         ``signoff run ... --only ...``      placement, slack, electrical, drc, lvs
                                                                passed; frozen failed
Sign-off, top               ``signoff run ... --only ...``      placement, slack, electrical passed;
                                                                frozen could not run; drc and lvs had
                                                                not ended at this record
==========================  ==================================  =========================================

The partition's run was given the groups frozen, placement, slack,
electrical, drc and lvs. It read a setup slack of +73.6 ps and a hold
slack of +7.3 ps. DRC ran on 37 of the die's 182 windows, which the command
draws, and LVS traced the metal to the cells' pins, since the kit has no
LVS deck. The frozen check failed on the strap layers::

    fail layer/M5: 614 changes: _00537_ (VIA45 new at 34.044 70.908), ...
    fail layer/V5: 358 changes: ...
    fail layer/M6: 360 changes: ...

The nets whose pins the update changed lose their wires, and the router
takes M5 and M6 for some of them again, beside the straps. A route of the
ECO held to M2 to M4 was tried once and left 46,735 violations. Holding
the other wires of M5 and M6 needs the changed nets routed in a session
of their own with the held nets made special, which was not done.

The top was timed by the ECO partition's timing views, not flat. The top's
frozen check stopped with an error, since its start and final
DEF are the same layout, as the ECO intends::

    ERROR frozen       0 of 1 items passed, 26 s
            error run: frozen.start is the final layout itself

The equivalence check ran the base's job, with registers free and the
patched synthesis's stages as hints, and ended undecided after its
1,200 s budget. It named 3,295 points that differ, the load-store ready
outputs first, and found no relation between the two designs' registers.
The cause is not known. The read ready registers keep the base's names,
whose suffix differs from that of the patched synthesis and its hints, but
a fault in the patch is not excluded until the proof passes.

5 Open
======

* 596 cells added and moved, against the specification's limit of 400.
* Equivalence of the ECO netlist to the patched RTL is not proved.
* Wiring on M5, V5 and M6 changed, which the frozen table forbids.
* The top's frozen check cannot compare a layout with itself, so the top's
  unchanged database is not judged by it.
* The whole sign-off of either level was not run, nor the bench,
  gate-level simulation, power, drop and crossings on the ECO layout.
* The scan test shifts only. It was not run on a broken ECO netlist.
