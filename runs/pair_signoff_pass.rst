==============================
Lane pair signed off (base)
==============================

The partition's whole sign-off run was repeated on the layout of commit
c9dab40 with the testbench of commit 8078bed and the constraints,
crossings and pending list as committed at ec22284:

::

    signoff run signoff/vxb_lane_pair.toml

It ended::

  SIGNOFF PASS vxb_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check of the earlier records passed again, with gate-level
simulation (24 of 24), power, the static drop (0.34% per rail), DRC on its
windows, LVS, crossings (8 of 8), coverage, mutants and the recorded
figures (21 of 21) among them. The run took 13 minutes 40 seconds. The
bank timing rests on a typical-only view, so its slacks are estimates.
