=====================================================================
Runs route-12 and b0-2: release 1.0 of A0 and B0
=====================================================================

.. sectnum::

Setup
=====

Release 1.0 is commit 264ae6a (tag ``release-1.0``). Its layouts were
built from commit d25fc65, whose RTL, constraints and flow the release
commit holds unchanged. That RTL holds every change of the day:
the delayed core reset, the simulator lint fixes, completion entries freed
at the bank's pick with the credit registered from the pick choice,
credits lent between lanes, 12 completion slots and 24 verdict-queue
places in each lane. Its flow fills 47% of the core and hangs each SRAM
clock on a tree net of its own.

A clean clone of commit d25fc65, with ``build/`` linked to an empty cache
folder, was built by ``make -j2 all`` with 8 threads in 4 minutes 39
seconds: synthesis, floorplan, grid, scan, placement, clock tree, routing,
the ECO stage, fill, GDS, views, picture, the B0 ECO and its views. The
same commit built in another folder gave the same figures at every stage.
The sign-off command then ran once for each stepping with ``--record``,
and once with ``--release``, each with 4 cores. The command refuses
``--record`` and ``--release`` in one run, because a release compares its
figures with the record.

Flow
====

The figures of the flow, on its own extraction in the functional mode,
are given in the following table.

==============================  ===================  ===================
Item                            route-12 (A0)        b0-2 (B0)
==============================  ===================  ===================
synthesized cells               151,639              as A0
registers                       35,559               as A0
die                             399.7 x 202.0 um     as A0
setup at SS after global route  +40.7 ps             n/a
setup at SS, routed             +55.9 ps             +55.7 ps before ECO
setup at SS after the ECO       +55.7 ps             +55.7 ps
hold at FF, routed              +8.8 ps              +5.3 ps before ECO
hold at FF after the ECO        +10.3 ps             +8.7 ps
slew and capacitance misses     23 before, 0 after   25 before, 0 after
router violations               0                    0
global-route overflow           0 edges short        n/a
==============================  ===================  ===================

Hold for B0 is judged with the 10 ps of uncertainty of B0. The B0 ECO
added 1,829 cells, resized 198 and moved 2, removed none, and touched
2,027 of 193,704 instances (1.05%, bound 3%).

Sign-off
========

The whole sign-off of each stepping ran with ``--record`` on the release
build, alone on the machine but for the first 19 minutes of the A0 run,
in which CI ran beside it at low priority. Both ended with ``SIGNOFF
PASS``:

.. code-block:: text

   SIGNOFF PASS svct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svct_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The A0 run took 82 minutes and the B0 run 92, most of it in the mutant,
DRC and routing checks. Their main figures are given in the following
table, and ``runs/signoff.csv`` holds the recorded ones.

====================================  ========================  ========================
Item                                  route-12 (A0)             b0-2 (B0)
====================================  ========================  ========================
setup, func, SS                       +58.2 ps                  +58.3 ps
hold, func, SS and FF                 +25.4 ps, +10.1 ps        +25.6 ps, +7.9 ps
scan shift, setup SS, hold FF         +238.5 ps, +8.1 ps        +238.6 ps, +5.7 ps
hold uncertainty                      5 ps                      10 ps
data transition, worst                81.2 ps (limit 100)       68.0 ps (limit 75)
clock slew at registers, TT           37.5 ps                   37.5 ps
port register skew, clk, SS           11.5 ps (limit 44.4)      11.5 ps
static IR drop, VDD and VSS           1.36%, 1.74%              1.36%, 1.74%
power at the workload, SS             181.6 mW                  181.7 mW
die area                              80,714 um2 (goal 81,000)  80,714 um2
size, buffers and ties aside          148,950 (limit 150,000)   148,950
workload, headers a cycle             4.000                     4.000
latency, posted, request, completion  3, 9, 8 cycles            3, 9, 8 cycles
coverage, lines and branches          100%, 99.78%              100%, 99.78%
mutants, all and control              93.3%, 95%                93.3%, 95%
compare points on random cycles       7 of 108,167              7 of 108,167
DRC markers not judged                92,388                    92,398
frozen A0 items                       n/a                       5 of 5 unchanged
====================================  ========================  ========================

Hold in B0 is judged with 10 ps of uncertainty, which the B0 limits file
binds ahead of the locked A0 limits, and its data transition against the
75 ps of the B0 constraints. Both runs left the same three mutants alive:
a reset value of ``request_ahead`` in bank 1 (equivalent, as the
verification notes argue), a constant address bit of a completion entry
write in bank 14, and an inverted term of lane 1's completion credit
counter. The testbench gained checks for the last two after these runs
(verification notes, section Mutants).

The own checks that ``make signoff`` runs were run one by one on the same
build: the scan shift
simulation passed on all 36 chains of the A0 and B0 netlists (35,559
flops each), the four-state simulation found all 18 control outputs
known, the layout target checks of A0 (SLVT 2.8%, hold buffers 2.12% of
cell area) and B0 (2,027 of 193,704 instances touched, 1.05%; no
register, clock gate or macro changed; hold buffers 2.58%) passed, and
the equivalence proof of the B0 netlist passed.

Release runs
============

The release commit 264ae6a adds to commit d25fc65 the recorded figures,
the layout picture, the testbench's credit audits and lent-entry case
and the documents; the RTL, constraints and flow are unchanged, so the
build of d25fc65 is the release build. The release run of A0, ``signoff run signoff/svct.toml --release``,
started on commit 264ae6a in the release build at 05:19 and ended after
91 minutes with the following line.

.. code-block:: text

   SIGNOFF PASS svct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found all 18 recorded figures equal to those of the
record run, every one within its 2% bound. Its timing, power, drop and
layout figures are those of the record run. With the testbench of the
release commit, whose duplicate, stress and fanin runs now end with a
credit audit and whose fanin run holds lent completion entries, the
mutant check caught 28 of 30 mutants over all modules and 20 of 20 in
control logic: the inverted term of lane 1's credit counter is caught,
and the reset value of ``request_ahead`` in bank 1 and the address bit of
the completion entry write in bank 14 survive again.

A first start of the B0 release run, beside the A0 release run, was
stopped six minutes in by a guard of the session when free memory fell
under 3 GB. The B0 release run was then made alone on a second build: a
clean clone of commit 264ae6a, with ``build/`` linked to an empty cache
folder, built by ``make -j2 all`` with 8 threads in about five minutes.
``signoff run signoff/svct_b0.toml -j 4 --release`` started at 14:14 and
ended after 76 minutes with the following line.

.. code-block:: text

   SIGNOFF PASS svct_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check passed all 20 items against the B0 rows of
``runs/signoff.csv``; its figures line gives setup +58.3 ps, hold +5.7 ps
(the scan shift mode at FF, the worst of all modes and corners), 181.7 mW
and a die of 80,714 um2, as the record run. The mutant check left the
same two survivors as the A0 release run (the reset value of
``request_ahead`` in bank 1 and the address bit of the completion entry
write in bank 14), and the DRC deck ran on 168 of the 840 windows.

Not run
=======

No further DRC draw (``--seed``) was run on route-12 or b0-2, so 168 of
the 840 windows were checked in each run. The release run of A0 was not alone on the machine for
its first six minutes.
