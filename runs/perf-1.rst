==========================================================
Run perf-1: a third completion credit
==========================================================

.. sectnum::

Cause
=====

Run stalls-1 found 30 of the 42 low lane cycles of release 1.1 at seeds 1
to 5 to be completions without a credit. In every one of them an idle
credit of the bank was held somewhere, but the lane's own two had not come
back and no lane could lend: in 14 the lenders had only one credit idle,
and in 16 the offer was not sure, so ready fell for the cycle of the lend.

Attempt
=======

Each lane owns a third completion entry of every bank
(``LANE_COMPLETE_CREDITS`` 3), so each bank's completion queue has 12
entries. Slots, lending and the clock gates of release 1.1 were left as
they were. This is the first direction of the specification's earlier
measurement (3.99 to 4.00 with twelve slots before lending).

Before this run, simulation-only variants were compared at seeds 1 to 5 on
the workload run, without synthesis.

======================================================  ====================================
Variant                                                 Low lane cycles at seeds 1 to 5
======================================================  ====================================
two credits, a lender lends its last idle credit        bench fails: the lender spends that
                                                        credit itself between its flag and
                                                        the lend (assertion on ``lend_go``)
three credits, 12 slots (this run)                      0, 0, 0, 5, 0 (all full slots)
three credits, 12 slots, lend keeping one credit        0, 0, 0, 5, 2 (all full slots)
three credits, 13 slots                                 0, 1, 0, 0, 1 (slots, queue)
three credits, 13 slots, lend keeping one credit        0, 1, 0, 0, 3 (all full slots)
three credits, 14 slots                                 0, 0, 0, 0, 1 (queue)
======================================================  ====================================

Result
======

The netlist was synthesized and placed as ``make place`` builds it, in a
separate build folder.

====================================  ===============  ===============
Figure                                release 1.1      perf-1
====================================  ===============  ===============
cells, synthesized                    137,126          148,410
cells, buffers and ties aside         134,787          145,972
registers                             35,559           40,071
clock gates                           513              769
standard cells after scan             23,533 um2       25,915 um2
die at 46% (effective 45.9%)          397.44 x 200.88  410.5 x 207.4
die area                              79,838 um2       85,138 um2
setup WNS, func, placed               -134.6 ps        -112.9 ps
setup TNS, func, placed               -1,663 ps        -4,415 ps
headers a cycle, seeds 1 to 5         4.000, 3.999,    4.000, 4.000,
                                      3.997, 3.999,    4.000, 3.999,
                                      3.994            4.000
====================================  ===============  ===============

The cell counts without buffers and ties were taken from the netlist by
the project's own count, and stand in for the sign-off count until a
sign-off runs.

The third credit removes every credit wait at seeds 1 to 5, and seed 4
then loses 5 lane cycles to full slots. The banks grow from 13,048 to
15,209 um2, and the lanes' ingress from 5,461 to 5,503 um2. The die goes
4,138 um2 over the outline bound of 81,000 um2, so the attempt misses.

Not run
=======

The other eleven runs of the locked testbench were not run on this
attempt, because it misses the outline.
