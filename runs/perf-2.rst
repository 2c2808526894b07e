==========================================================
Run perf-2: fourteen slots and clock gates on held fields
==========================================================

.. sectnum::

Cause
=====

Run perf-1 removed the credit waits but left full slots at seed 4, and its
netlist needs a die of 85,138 um2 against the bound of 81,000 um2.

Attempt
=======

Three changes were made on perf-1, each founded on its run.

* 14 completion slots in each lane. With 13, full slots still lowered ready
  at seeds 2 and 5 (perf-1, the simulation-only variants).
* A lane lends while it holds two idle credits of the bank, so it keeps one
  for itself. This is the lending rule of release 1.1 for two credits, and
  the same margin against a spend in the cycle between the flag and the
  lend. Lending on all three idle credits left one queue stall at seed 5.
* Synthesis turns the write enables of the other fields that are written
  once and read later into clock gates, as release 1.1 did for the
  completion entries: the waiters and request entries of the banks and the
  slot headers and handles of the lanes.

Result
======

The netlist was synthesized and placed as ``make place`` builds it, in a
separate build folder.

====================================  ===============  ===============
Figure                                perf-1           perf-2
====================================  ===============  ===============
cells, synthesized                    148,410          124,768
cells, buffers and ties aside         145,972          123,314
registers                             40,071           41,263
clock gates                           769              1,969
hold multiplexers                     2,664 um2        1,041 um2
standard cells after scan             25,915 um2       24,540 um2
die at 46% (effective 45.9%)          410.5 x 207.4    402.9 x 203.6
die area                              85,138 um2       82,030 um2
setup WNS, func, placed               -112.9 ps        -63.2 ps
setup TNS, func, placed               -4,415 ps        -2,262 ps
headers a cycle, seeds 1 to 5         4.000, 4.000,    4.000, 4.000,
                                      4.000, 3.999,    4.000, 4.000,
                                      4.000            4.000
low lane cycles, seeds 1 to 5         0, 0, 0, 5, 0    0, 0, 0, 0, 0
====================================  ===============  ===============

The workload meets the goal: no lane cycle of ``hdrN_ready`` low at seeds
1 to 5. The die is still 1,030 um2 over the outline bound. The
remaining hold multiplexers, 1,041 um2, stand mostly before fields that
the named groups leave out, such as each bank's merge word and completion
order and each lane's verdict queue, set-aside places and lane register.
The placed setup is still held by the parity event count of the store.

Not run
=======

The other eleven runs of the locked testbench were not run on this
attempt, because it misses the outline.
