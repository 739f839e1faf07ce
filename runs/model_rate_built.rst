====================================
Cycle model at the depths as built
====================================

The cycle model of the gather path was run once more at the stage depths
that the RTL now carries (request stage 6, response stage 8, word FIFO 8),
so that the specification's figure of 4.0 elements a cycle can be read at
its stated queue depth of 8 entries as well as at the built 12. The model
is that of commit 8b34caf, run at commit 0e31c36 on one thread:

::

    build/model/gather_model rate --queue 8 --req 6 --rsp 8 --word 8 --seeds 20

1 Results
=========

Each row is the mean of 80 runs (4 vd phases, 20 seeds) at vl = VLMAX with
uniform random in-range indices and no operand traffic. The whole-gather
rate counts from issue acceptance to completion, the steady rate the bank
writes between the 10% and 90% points of the gather.

=====  ====  ================  ======  ===========  =========
Queue  SEW   Instruction       Cycles  Whole rate   Steady
=====  ====  ================  ======  ===========  =========
8      8     vrgather.vv       473.5   4.328        4.627
8      8     vrgatherei16.vv   471.2   4.348        4.650
8      16    vrgather.vv       245.4   4.175        4.674
8      32    vrgather.vv       133.0   3.854        4.678
8      32    vrgatherei16.vv   133.1   3.851        4.669
8      64    vrgather.vv       76.7    3.343        4.607
8      64    vrgatherei16.vv   76.8    3.337        4.589
12     8     vrgather.vv       464.4   4.412        4.721
12     8     vrgatherei16.vv   464.1   4.414        4.724
12     64    vrgather.vv       76.6    3.346        4.616
=====  ====  ================  ======  ===========  =========

2 Reading
=========

At 8 entries the whole-gather rate at SEW 8 is 4.33, above the 4.0 that
the specification states at that depth, and the steady rate holds above
4.5 at every SEW. At SEW 32 and 64 a whole gather stays under 4.0, because
each gather pays about 17 cycles of issue, pipeline and completion and one
gather runs at a time. The testbench's workload (SEW 8, 12 entries)
measured 4.41 on the RTL, against the model's 4.41 for the same case.

Not modelled: operand and load-store traffic, resets and the initial
credit pulses, and back-to-back gathers.
