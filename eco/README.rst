..  ===========================================================================
..  README.rst
..  The ECO revision's patch and how it is applied
..  ===========================================================================

=======================
Spadebill-VXB ECO Patch
=======================

1 Patch
=======

``vxb_eco.patch`` turns the frozen RTL and testbench into those of the ECO
revision (*Spadebill-VXB Specification*, section 17). It is written by
``make eco-patch`` from an edited copy and is never edited by hand. The
files that it changes are listed below.

==================================  ========================================================
File                                Change
==================================  ========================================================
``rtl/lane/vxb_queue_wait.sv``      New: wait counter, read stall and forced cycle of a lane
``rtl/lane/vxb_request_queue.sv``   New outputs oldest_blocked, from the oldest entry's bank, and occupied
``rtl/lane/vxb_bank_grant.sv``      Input force_grant, which holds off ranks 3 to 5
``rtl/lane/vxb_operand_ports.sv``   Input read_stall into the three read ready registers
``rtl/lane/vxb_lane.sv``            Instance of ``vxb_queue_wait``, its connections, queue grant in a forced cycle
``tb/vxb_env_pkg.sv``               Read ready rules, stall record, earliest issue edge, the hold's last edge, word and gap
``tb/vxb_tests_pkg.sv``             Test starvation
``tb/vxb_pair_tb.sv``               Partition bench: a request held while its lane starts a command without elements there
==================================  ========================================================

2 Use
=====

The make targets below use the patch. None of them writes to ``rtl/`` or
``tb/``.

=======================  ======================================================================
Target                   Action
=======================  ======================================================================
``eco-src``              Copies ``rtl/``, ``tb/`` and ``designs/`` to ``build/eco/src`` and applies the patch there
``eco-synth``            Synthesizes the patched partition to ``build/vxb_lane_pair_eco/synth``
``eco-starvation-base``  Runs the patched testbench's starvation test on the frozen RTL, which must fail
``eco-function``         Bench and mutant checks of the ECO revision by the sign-off command
``eco-edit``             Makes an edited copy in ``build/eco/edit`` with the patch applied
``eco-patch``            Writes the edited copy's difference from the present base to the patch
``eco-proof``            Proves the patched RTL equal to that of the patch of ``ECO_PROOF_COMMIT``
=======================  ======================================================================

``eco-proof`` applies the earlier patch to a copy of the same base and runs
``equiv_patch.tcl``, which pairs the registers and named nets of the two
versions by name. It serves a change of the patch that keeps every
register, and ``ECO_PROOF_COMMIT`` names the patch that the change starts
from.

The design descriptions ``designs/vxb_lane_pair_eco.json`` and
``designs/vxb_top_eco.json`` name the files of ``build/eco/src``, so
``make eco-src`` must run before the sign-off command reads them. They list
the base files with ``rtl/lane/vxb_queue_wait.sv`` added, and they join the
starvation test to the traffic run (``+test=traffic+starvation``), which
keeps the bench at twelve runs.

3 A new base
============

When the frozen RTL or testbench changes, the patch is made again on it.

1. ``make eco-edit`` copies the new base and applies the patch three-way.
   The copy borrows the repository's objects, so the files that the patch
   was made on are found in its history. A hunk that no longer fits is left
   with conflict markers, and make stops after listing the files (``U``).
2. The conflicts are resolved in ``build/eco/edit``, and the copy is
   compiled and run as in section 2.
3. ``make eco-patch`` writes the patch again from the copy, and
   ``make eco-src`` checks that it applies to a clean copy.

The change touches the queue's oldest-entry term and the queue's hold-off
in the bank grant, which the base's overlapped gathers also change. The
lane's grant_allowed is high in a forced cycle even when it is a start
cycle of the index unit, and the wait counter also counts a start cycle in
which a request is queued and a response credit is left. The testbench's
check of a running command reads the scoreboard's commands in flight, of
which there can be two.

4 Physical ECO
==============

The sign-off configurations ``signoff/vxb_lane_pair_eco.toml`` and
``signoff/vxb_top_eco.toml`` read the files below, which the physical
ECO writes. The base revision's databases stay where ``make`` builds them
and serve as the start of the frozen check.

===================================================  ===========================================
File                                                 Content
===================================================  ===========================================
``build/vxb_lane_pair_eco/synth/vxb_lane_pair.v``    Patched netlist (``make eco-synth``)
``build/vxb_lane_pair_eco/final/vxb_lane_pair.def``  Routed partition after the ECO
``build/vxb_lane_pair_eco/final/vxb_lane_pair.gds``  Its GDS
``build/vxb_lane_pair_eco/abstract/*``               LEF and SS, TT and FF timing views of it
``build/vxb_top_eco/final/vxb_top.def``              The base top's DEF, unchanged
``build/vxb_top_eco/final/vxb_top.gds``              The top's GDS merged with the new partition
===================================================  ===========================================
