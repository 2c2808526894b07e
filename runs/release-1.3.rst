==================================================================
Runs route-15 to route-17 and b0-5: the layouts of release 1.3
==================================================================

.. sectnum::

Change
======

Release 1.3 mends four faults at the block's ports (README, section
Faults mended in release 1.3): split AXI4-Lite writes, the lowest-first
choice of log slots, verdict-queue places that left out the headers in
the store, and the sweep of set 0 after a reset sampled low at one edge.
All RTL changes were laid out together from synthesis on, and the B0 ECO
ran again on the new A0 database.

Layouts
=======

Route-15 is the first layout of the mends (commit dec4887). Its netlist had
24,188 um2 of standard cells, 209 um2 over the budget of 23,979 um2
(Autoharp-SVCT Specification, section Outline), so the floorplan rounded
the core up to 734 rows and the die grew to 401.81 by 203.04 um
(81,584 um2), over the outline bound of 81,000 um2. The layout target
check passed its utilization (45.8%) but the die was outside the bound.
The cost came from the full clear of the 64-bit write register of each
bank (63 um2), the place count and the log turns of the verdict units and
synthesis moving area into the log. Commit 8aa20b4 keeps one count of
places in each verdict unit, a single priority choice for the log turns
and a clear of the two valid bits alone, and synthesis then gave
23,935 um2, within the budget, on the die of release 1.2.

Route-16 (commit 8aa20b4) was built by ``make`` from a clean checkout and
its whole sign-off with ``--record`` was started. The independent review
of the mends then found that a held link with waiters timing out could
overflow the verdict queue (Design Review, row P1), and the sign-off run
was stopped after its bench, coverage, RTL, power and gate simulation
checks had passed. Commit c9bb3d3 lowers the waiter bound by one, and
route-17 is its layout, again from a clean checkout by ``make -j2 all``
with 8 threads.

The flow figures, on the flow's own extraction in the functional mode,
are given in the following table with those of release 1.2.

==============================  ===================  ===================  ===================  ===================
Item                            route-14 (1.2)       route-15             route-16             route-17 (1.3)
==============================  ===================  ===================  ===================  ===================
commit                          e1b19fa              dec4887              8aa20b4              c9bb3d3
synthesized cells               117,897              119,699              116,997              116,903
registers                       41,299               41,442               41,438               41,438
standard cells, after scan      23,935 um2           24,188 um2           23,935 um2           23,919 um2
die                             399.65 x 201.96 um   401.81 x 203.04 um   399.65 x 201.96 um   399.65 x 201.96 um
setup at SS, placed             -25.0 ps             not kept             -37.2 ps             -81.8 ps
setup at SS after the tree      +16.6 ps             +15.7 ps             +5.7 ps              +7.8 ps
setup at SS after global route  +27.1 ps             +27.4 ps             +36.0 ps             +17.0 ps
global-route edges over         3                    8                    7                    8
setup at SS, routed             +35.7 ps             +25.2 ps             +41.3 ps             +21.9 ps
hold at FF, routed              +5.0 ps              +7.7 ps              +6.6 ps              +5.4 ps
ECO stage                       nothing to mend      nothing to mend      nothing to mend      see below
hold at FF after the ECO        +5.0 ps              +7.7 ps              +6.6 ps              +10.6 ps
router violations               0                    0                    0                    0
==============================  ===================  ===================  ===================  ===================

The ECO stage of route-17 found 4 slew and capacitance misses and two
input ports without a buffer. It upsized the clock drivers of two SRAMs,
buffered ``hdr0_tlp[102]`` and ``hdr0_valid``, and cleared and rerouted
246 wires. The placed setup of route-17 is the worst of the four: the
pick stage of bank 1 (``read_request`` to ``pick_set``, -81.8 ps) and the
path from ``vrd3_ready``, which now selects the verdict-room bound, to the
ready flops of lane 3 (-71.3 ps). The repair after the tree mends both.

The B0 ECO of release 1.3 (b0-5) held 50,662 cells and 6,681 clock nets,
added 3,396 cells, resized 119, moved 1 and removed none, and touched
3,515 of 168,151 instances (2.09%, bound 3%). Before it, the A0 database
under the B0 constraints had hold +5.6 ps at FF and 8 pins over 75 ps.
After it, hold is +6.5 ps at FF, setup +21.9 ps at SS, and no pin is over
the limit.

Sign-off
========

The first whole sign-off of A0 on route-17, ``signoff run
signoff/svct.toml -j 6 --record`` on a clean build of commit 4ada6ee,
ended after 64 minutes with the following line.

.. code-block:: text

   SIGNOFF FAIL svct (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The mutant check caught 25 of the 30 mutants
drawn over all modules, against a bar of 85% (26), and 17 of 20 in the
control logic. Two of the survivors were new. Mutant 2 frees the place of
the verdict that the link takes one edge late in lane 0, and mutant 19
leaves out a header just taken from lane 2's claim. No run held a lane
other than lane 0, and no run watched the count while the link took a
verdict every cycle. The fanin run now holds every lane in turn and then
checks that each keeps exactly 23 headers in flight while its link takes a
verdict every cycle (commit c97a5e9). Copies of the RTL with each mutant
fail it (lane 2 took 24 headers; lane 0 held 22). The B0 run that followed
was stopped, and both steppings were signed off again on commit c97a5e9,
whose build inputs equal those of 4ada6ee.

The whole sign-off of A0 on commit c97a5e9, ``signoff run
signoff/svct.toml -j 6 --record``, started at 01:30 on the same build and
ended after 65 minutes with the following line.

.. code-block:: text

   SIGNOFF PASS svct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the first run but for the mutants, which now
number 27 of 30 over all modules and 17 of 20 in control. The whole
sign-off of B0 on the same build, ``signoff run signoff/svct_b0.toml -j 6
--record``, followed at 02:35 and ended after 69 minutes with the
following line.

.. code-block:: text

   SIGNOFF PASS svct_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given in the following table beside those of
release 1.2.

====================================  ==================  ==================  ==================
Item                                  route-14 (1.2 A0)   route-17 (A0)       b0-5 (B0)
====================================  ==================  ==================  ==================
setup, func, SS                       +39.3 ps            +27.5 ps            +28.3 ps
hold, func, SS and FF                 +14.2, +3.6 ps      +23.7, +10.4 ps     +21.7, +6.0 ps
scan shift, setup SS, hold FF         +329.3, +3.2 ps     +305.3, +10.4 ps    +305.2, +6.0 ps
worst input hold, FF                  +3.2 ps             +13.5 ps            +9.4 ps
data transition, worst                81.0 ps (100)       86.7 ps (100)       67.0 ps (75)
clock slew at registers, TT           32.5 ps             32.2 ps             32.2 ps
port register skew, clk, SS           9.2 ps              11.0 ps             11.0 ps
static IR drop, VDD and VSS           1.35%, 1.74%        1.34%, 1.74%        1.34%, 1.74%
power at the workload, SS             161.6 mW            161.2 mW            161.2 mW
cell area                             29,186 um2          29,404 um2          29,654 um2
size, buffers and ties aside          116,570             115,710             115,710
workload, headers a cycle             4.000               4.000               4.000
latency, posted, request, completion  3, 9, 8 cycles      3, 9, 8 cycles      3, 9, 8 cycles
coverage, lines and branches          100%, 99.78%        100%, 99.79%        100%, 99.79%
mutants, all and control              90%, 85%            90%, 85%            90%, 85%
compare points on random cycles       8 of 125,387        19 of 125,804       19 of 125,804
DRC markers not judged                96,093              96,481              96,091
====================================  ==================  ==================  ==================

The worst functional hold at FF of A0 is a scan hop between two
result-FIFO entries of bank 13 (+10.4 ps), and that of B0, under 10 ps of
hold uncertainty, a scan hop between a completion entry and a request
entry of bank 11 (+6.0 ps). The worst setup at SS of both is the path
from ``hdr1_tlp[40]`` into the lane register of lane 1. Every B0 frozen
item (logic, clock tree, pins, pin order, outline) showed no change.
The equivalence proof left 19 compare points, the lanes' join counts from
the store among them, to 20,000 random cycles in 64 runs.

The own checks ran on the same build between the sign-off runs and
passed: the scan shift simulation through all 44 chains of the A0 and B0
netlists (41,438 flops each), the four-state simulation (18 control
outputs known in each of 1,925 cycles), the layout target checks of the
final and B0 DEFs with the macro keep-outs held to 2 um (0 cells within
2 um of a macro in either), the B0 targets (3,515 of 168,151 instances
touched, no register, clock gate or macro changed, hold buffers 5.39% of
the cell area) and the equivalence proof of the B0 netlist.

Not run
=======

The release runs (``signoff run --release``) of A0 and B0 and further DRC
draws were not run, because after the second record run of A0 and the
record run of B0 they would have ended past the time available. The rule
deck therefore checked only the default draw of 168 of the 840 windows in
each stepping. A clean clone of commit 2446f0f passed
``.ci/run`` with an empty ``HOME`` (7 steps passed, 0 failed, 21
minutes).

