==========================================
Gate-level runs, power and drop, lane pair
==========================================

The partition's earlier whole sign-off run left gate-level simulation,
power and IR drop open: every run on the final netlist stopped at cycle 21
on a bench check that ``scan_out`` stays low. The RTL ties ``scan_out``
low, but the stitched netlist carries each chain's last flop there, so the
check was wrong for netlists and was removed (commit ecac2e8). The chains
are checked by the scan shift test of the record of the scan shift test of the
lane pair.

The three checks were then run again, with the bench figures recorded,
on the layout of commit c9dab40:

::

    signoff run signoff/vxb_lane_pair.toml --only bench,gatesim,power,ir --record --out build/signoff/lead_pair_gates

1 Results
=========

Each check passed on every item; the only failures were the three pending
rows that no longer covered anything, which were then removed. The table
gives the figures. The banks' 3 mW each is the specification's figure.

======================  ===============  ============================
Figure                  Value            Limit
======================  ===============  ============================
Gate-level runs         24 of 24         synthesized and final
                                         netlist, random and ones
Power, workload window  51.5 mW          none
Banks (8 x 3 mW, in)    46.9 mW          none
Cells                   4.6 mW           none
Leakage                 1.04 mW          none
Static drop             0.34% (2.4 mV)   1.5% (the partition's share)
======================  ===============  ============================

Power is read at the typical corner over the workload run's window (578
to 4,846 ns), which the bench marks with its figures
``workload_start_ns`` and ``workload_end_ns``.
