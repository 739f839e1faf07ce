..  ===========================================================================
..  release.rst
..  Release bars of the sign-off configurations
..  ===========================================================================

=====================
Release sign-off runs
=====================

The sign-off command's release mode judges a configuration against the
release bars, under which nothing may be open, and counts mutants caught by
the design's own testbench alone. It was run on the build of the clean
``make signoff`` of commit f6375ab (run record *Sign-off of the overlapped
gathers*, section 5), each configuration into a folder of its own::

  signoff run signoff/vxb_lane_pair.toml --release --out build/release/vxb_lane_pair
  signoff run signoff/vxb_top.toml --release --out build/release/vxb_top

Both memories have typical-only timing views, so the slack, power and drop
figures behind these verdicts are estimates.

1 Base revision
===============

Both configurations passed the release bars::

  SIGNOFF PASS vxb_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vxb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The table gives the mutant scores of the release runs. Without the
partition testbench, which the partition's configuration runs as a further
bench, the partition's draw keeps two survivors.

===============  ==================  ======================  ===================================
Configuration    All mutants         Control mutants         Survivors
===============  ==================  ======================  ===================================
vxb_lane_pair    28 of 30 (93.3%)    20 of 20 (100%)         9 (response valid reset), 11 (ring
                                                             reset synchronizer's second stage)
vxb_top          28 of 30 (93.3%)    19 of 20 (95%)          2, 4 and 101 (Block Specification,
                                                             section 15.3)
===============  ==================  ======================  ===================================

Every other check gave the verdict and figures of the ordinary run (all but
the simulation time were compared in the two reports), and the
record check passed at both levels.

Both base configurations were run in release mode again, on the build of
the clean ``make signoff`` of commit 3cd726b (section 2), and gave the same
verdicts, record checks (24 of 24 figures each) and mutant
survivors::

  SIGNOFF PASS vxb_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vxb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 ECO revision
==============

The ECO revision's configurations were run in release mode on the build of
the clean ``make signoff`` of commit 3cd726b (run record *Sign-off of both
revisions*), each into a folder of its own::

  signoff run signoff/vxb_lane_pair_eco.toml --release -j 7 --out build/release/vxb_lane_pair_eco
  signoff run signoff/vxb_top_eco.toml --release -j 7 --out build/release/vxb_top_eco

The partition passed the release bars, with its record check comparing
26 of 26 figures. The top failed them, as expected, on the two checks that
its rows of ``signoff/pending`` leave open in an ordinary run, because the
release bars admit no open item::

  SIGNOFF PASS vxb_lane_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL vxb_top_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

Every other check of the top passed, its record check included (25 of 25
figures). The frozen check stopped with 'frozen.start is the final layout
itself' and the goal eco_cells_changed had no figure, as in the ordinary
run. The mutant scores by the design's own testbench alone are those of
the base revision.

===================  ==================  ======================  ===================================
Configuration        All mutants         Control mutants         Survivors
===================  ==================  ======================  ===================================
vxb_lane_pair_eco    28 of 30 (93.3%)    20 of 20 (100%)         10 (response valid reset), 12 (ring
                                                                 reset synchronizer's second stage)
vxb_top_eco          28 of 30 (93.3%)    19 of 20 (95%)          2, 4 and 101 (Block Specification,
                                                                 section 15.3)
===================  ==================  ======================  ===================================

Release 1.0 was not marked on this build, because the ECO top did not
pass. The release runs of all four configurations on the build of commit
000830c are given in run record *Sign-off of release 1.0*, section 4.
