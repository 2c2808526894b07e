==========================================================
Runs route-14 and b0-4: the layouts of release 1.2
==========================================================

.. sectnum::

Build
=====

Release 1.2 gives each lane three completion entries of every bank and 14
completion slots, and synthesis gates every shared write enable (runs
perf-1 to perf-3, stalls-2). A clean clone of commit e1b19fa, with
``build/`` linked to an empty cache folder, was built by ``make -j2 all``
with 8 threads in 4 minutes 4 seconds, from synthesis to the B0 ECO and its
views. The flow figures equal those of a build of the same RTL in the
working folder at every stage. ``make signoff SIGNOFF_ARGS=--record`` then
ran the whole sign-off of A0 and of B0 with 4 cores each, one after the
other, and the project's own checks, alone on the machine, from 08:12 for
2 hours 43 minutes.

Flow
====

The figures of the flow, on its own extraction in the functional mode,
are given in the following table beside those of release 1.1.

==============================  ===================  ===================  ===================
Item                            route-13 (1.1)       route-14 (A0)        b0-4 (B0)
==============================  ===================  ===================  ===================
synthesized cells               137,126              117,897              as A0
registers, clock gates          35,559, 513          41,299, 2,630        as A0
scan chains, longest            36, 988              44, 939              as A0
starting utilization            45.9%                45.9%                as A0
die                             397.44 x 200.88 um   399.65 x 201.96 um   as A0
setup at SS, placed             -134.6 ps            -25.0 ps             n/a
setup at SS after the tree      +26.4 ps             +16.6 ps             n/a
setup at SS after global route  +39.6 ps             +27.1 ps             n/a
setup at SS, routed             +50.7 ps             +35.7 ps             +35.7 ps before ECO
hold at FF, routed              +7.4 ps              +5.0 ps              0.0 ps before ECO
hold at FF after the ECO        +7.4 ps              +5.0 ps              +5.2 ps
slew and capacitance misses     0                    0                    6 before, 0 after
router violations               0                    0                    0
global-route edges over         n/a                  3                    n/a
==============================  ===================  ===================  ===================

The placed setup is -25.0 ps (2.8% of the period), where release 1.1 had
-134.6 ps on the parity event count and the completion-entry data inputs.
The worst placed paths are now those of the lane flow control. The ECO
stage of A0 found nothing to mend. The B0 ECO held 50,775 cells and 6,829
clock nets, the 2,630 clock gates and their gated nets among them, added
3,450 cells, resized 176 and moved 2, removed none, and touched 3,627 of
166,950 instances (2.17%, bound 3%). Its hold buffers are 4.68% of the
cell area (bound 10%).

Sign-off
========

The whole sign-off of A0 with ``--record`` ended with the following line.

.. code-block:: text

   SIGNOFF PASS svct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole sign-off of B0 with ``--record`` followed and ended with the
following line.

.. code-block:: text

   SIGNOFF PASS svct_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given in the following table.

====================================  ==================  ==================  ==================
Item                                  route-13 (1.1 A0)   route-14 (A0)       b0-4 (B0)
====================================  ==================  ==================  ==================
setup, func, SS                       +53.4 ps            +39.3 ps            +38.9 ps
hold, func, SS and FF                 +22.7, +8.4 ps      +14.2, +3.6 ps      +22.1, +5.3 ps
scan shift, setup SS, hold FF         +378.9, +7.3 ps     +329.3, +3.2 ps     +329.3, +5.0 ps
data transition, worst                91.5 ps (100)       81.0 ps (100)       69.0 ps (75)
clock slew at registers, TT           36.0 ps             32.5 ps             32.5 ps
port register skew, clk, SS           6.9 ps              9.2 ps              9.2 ps
static IR drop, VDD and VSS           1.23%, 1.71%        1.35%, 1.74%        1.35%, 1.74%
power at the workload, SS             172.8 mW            161.6 mW            161.7 mW
die area                              79,838 um2          80,714 um2          80,714 um2
cell area                             28,116 um2          29,186 um2          29,438 um2
size, buffers and ties aside          134,770             116,570             116,570
workload, headers a cycle             4.000               4.000               4.000
latency, posted, request, completion  3, 9, 8 cycles      3, 9, 8 cycles      3, 9, 8 cycles
coverage, lines and branches          100%, 99.78%        100%, 99.78%        100%, 99.78%
mutants, all and control              93.3%, 100%         90%, 85%            90%, 85%
compare points on random cycles       7 of 108,167        8 of 125,387        not read
DRC markers not judged                92,473              96,093              96,077
====================================  ==================  ==================  ==================

The worst hold at FF in both modes runs from ``scan_in[5]`` to the first
flop of its chain, a completion-entry flop of bank 2 (+3.2 ps in shift,
+3.6 ps in the functional mode). The equivalence check left the parity
event registers of the store to 20,000 random cycles, as in release 1.1.

The mutant check left the same six mutants alive in A0 and B0: 15 (a reset value bit of
``request_ahead`` in bank 1, as before), 17 (a constant of the completion
order write in bank 10), 23 (an address bit of the read of a completion
entry's ``consume`` field in bank 3), 93 (the bank compare of a waiting
completion's credit spend in lane 1), 94 (the advance condition of the
decode register's carried count in lane 1) and 97 (the returned-credit
term of lane 1's completion credit count). Both bars are still met (27 of
30 and 17 of 20). Mutants 93, 94 and 97 act only when a completion waits
in the decode register for a credit or a credit returns, which the third
credit makes rare in the locked testbench. They need new tests, which wait
for the testbench to be unlocked. No RTL assertion was added for them in
this release, so none stands in.

The own checks in the same run passed: the scan shift simulation through
all 44 chains of the A0 and B0 netlists (41,299 flops each), the
four-state simulation (18 control outputs known in each of 1,925 cycles),
the layout target checks of the final and B0 DEFs and the ECO targets, and
the equivalence proof of the B0 netlist.

Not run
=======

The release runs (``signoff run --release``) of A0 and B0, the further
DRC draws and ``.ci/run`` on a clean checkout of the release commit were
not run in this session, because each sign-off run must run alone and
they would have ended past its time. The integration figures were not
renewed for release 1.2.
