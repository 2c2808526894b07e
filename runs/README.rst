==========================================
Runs of the svct flow
==========================================

.. sectnum::

Table of runs
=============

Each run that decided something is listed in the following table, with a
record of its own beside this file. Timing is at SS, 0.63 V, 100 C in the
functional mode, with 5% OCV, 10% on the SRAMs and the uncertainties of
the specification. Before the clock tree, clocks are ideal and wires are
placement estimates. From the clock tree on, clocks are propagated, and
the routed figures are on wires extracted with the platform's rules. Hold
is the worst at FF. Overflow is that of global routing, counted against the
real capacity of the gcell edges. Area is the design area that the layout
tool reports, with the macros and without fill. The SRAMs have only a
typical view, so every figure here is an estimate.

========  ====================  ==========  =========  ==========  ========  ========  =====  ===========
Run       Commit, date          Stage       WNS        TNS         Hold      Overflow  DRC    Area
========  ====================  ==========  =========  ==========  ========  ========  =====  ===========
place-1   a87dd46+, 2026-12-21  placement   -233.2 ps  -76,579 ps  not run   0         n/a    47,328 um2
place-2   a87dd46+, 2026-12-21  placement   -195.3 ps  -35,568 ps  -10.7 ps  0         n/a    47,000 um2
place-3   a87dd46+, 2026-12-21  placement   -176.6 ps  -24,840 ps  -3.4 ps   0         n/a    35,646 um2
place-4   a87dd46+, 2026-12-21  placement   -203.3 ps  -55,190 ps  -5.8 ps   0         n/a    35,080 um2
route-1   27e18e6+, 2026-12-21  GDS         -14.3 ps   -144 ps     10.9 ps   0         1      35,837 um2
route-2   27e18e6+, 2026-12-21  GDS         -15.7 ps   -168 ps     10.8 ps   0         1      35,745 um2
route-3   a1eb729, 2026-12-21   GDS         +66.9 ps   0 ps        7.4 ps    0         2      38,728 um2
route-4   c0db792, 2026-12-21   GDS         +38.1 ps   0 ps        11.2 ps   0         0      38,677 um2
route-5   356f542, 2026-12-21   GDS         +26.2 ps   0 ps        8.5 ps    0         0      n/a
route-7   ca172e6, 2026-12-21   GDS         +39.0 ps   0 ps        10.6 ps   0         0      n/a
route-8   f097307, 2026-12-21   GDS         +48.8 ps   0 ps        8.6 ps    0         0      40,217 um2
route-10  9921dd0, 2026-12-21   GDS         +39.3 ps   0 ps        10.6 ps   0         0      40,213 um2
b0-1      5655fec, 2026-12-21   ECO, GDS    +39.3 ps   0 ps        8.8 ps    n/a       0      n/a
credit-1  3e63bb3, 2026-12-22   synthesis   +4 ps      n/a         not run   n/a       n/a    n/a
credit-2  572264d, 2026-12-22   synthesis   +4 ps      n/a         not run   n/a       n/a    n/a
credit-3  0756e7a, 2026-12-22   synthesis   +3 ps      n/a         not run   n/a       n/a    n/a
credit-4  7dc9c8e, 2026-12-22   synthesis   0 ps       n/a         not run   n/a       n/a    n/a
route-11  73b3924, 2026-12-22   GDS         +41.1 ps   0 ps        10.8 ps   0         0      n/a
route-12  d25fc65, 2026-12-22   GDS         +55.7 ps   0 ps        10.3 ps   0         0      40,929 um2
b0-2      d25fc65, 2026-12-22   ECO, GDS    +55.7 ps   0 ps        8.7 ps    n/a       0      41,067 um2
place-5   2dd3b12, 2026-12-22   placement   -134.6 ps  -1,663 ps   not run   0         n/a    39,383 um2
route-13  2dd3b12, 2026-12-22   GDS         +50.7 ps   0 ps        7.4 ps    0         0      40,336 um2
b0-3      2dd3b12, 2026-12-22   ECO, GDS    +48.2 ps   0 ps        5.3 ps    n/a       0      40,579 um2
stalls-1  bcd5522, 2026-12-23   workload    n/a        n/a         n/a       n/a       n/a    n/a
perf-1    f0f9823+, 2026-12-23  placement   -112.9 ps  -4,415 ps   not run   n/a       n/a    n/a
perf-2    f0f9823+, 2026-12-23  placement   -63.2 ps   -2,262 ps   not run   n/a       n/a    n/a
perf-3    f0f9823+, 2026-12-23  placement   -52.0 ps   -108 ps     not run   n/a       n/a    n/a
stalls-2  6d2a528, 2026-12-23   workload    n/a        n/a         n/a       n/a       n/a    n/a
route-14  e1b19fa, 2026-12-23   GDS         +35.7 ps   0 ps        5.0 ps    3         0      41,406 um2
b0-4      e1b19fa, 2026-12-23   ECO, GDS    +34.0 ps   0 ps        5.2 ps    n/a       0      41,659 um2
stalls-3  8aa20b4, 2026-12-23   workload    n/a        n/a         n/a       n/a       n/a    n/a
route-15  dec4887, 2026-12-23   GDS         +25.2 ps   0 ps        7.7 ps    8         0      n/a
route-16  8aa20b4, 2026-12-23   GDS         +41.3 ps   0 ps        6.6 ps    7         0      41,676 um2
route-17  c9bb3d3, 2026-12-24   GDS         +21.9 ps   0 ps        10.6 ps   8         0      41,625 um2
b0-5      c9bb3d3, 2026-12-24   ECO, GDS    +21.9 ps   0 ps        6.5 ps    n/a       0      41,875 um2
========  ====================  ==========  =========  ==========  ========  ========  =====  ===========

The commit ``a87dd46+`` is that commit with the RTL of its working tree,
which changed during the day. Runs route-1 and route-2 start from the
placed design of place-4 and add the flow from the clock tree on, in the
working tree on top of commit 27e18e6. DRC is counted from routing on, as
the markers that the router leaves. Run b0-1 is judged under the B0 constraints,
with 10 ps of hold uncertainty in place of 5; its router ran incrementally
on the cleared nets alone, so no overflow figure is given, and its design
area was not reported. The credit runs were judged by the
testbench and synthesis alone: their WNS is the synthesis estimate of the
layout, and their workload figures are in their record. Run b0-2 is the B0
ECO on route-12, and run b0-3 that on route-13. Runs place-5 and route-13
are one build, a clean clone of commit 2dd3b12 made by ``make -j2 all``,
and place-5 gives its placement.
Runs perf-1 to perf-3 were built in separate folders from commit f0f9823
with the RTL and synthesis setting that their records give. The RTL of
perf-3 differs from that of commit 6d2a528 only in its 36 scan chains,
which row C11 of the design review then raised to 44. Their workload
figures are in their records.

Records
=======

* place-1: the first placement of the full RTL, and the RTL paths that
  miss.
* place-2: denser placement and wider bank channels.
* place-3: the reduced RTL, with the CI checks passing.
* place-4: scan pins placed by band, on the latest RTL.
* route-1: the first layout to GDS, with the SRAM clocks, layer
  adjustments, fill and port budget reference settled.
* route-2: scan enable timed in the layout, after sign-off found its tree
  over the slew limit.
* route-3: the second RTL pass, with lane credits and the repeater
  register, from synthesis to GDS and views; sign-off slack and electrical
  checks pass.
* route-4: the dense M8 and M9 grid, the generated feed points and the
  clock pin on its track, on the RTL of route-3.
* route-5 and route-7: the throughput and verdict-queue changes of the
  RTL, one over the size ceiling and one with a scan chain over 1,000
  flops; both are described in the record of route-8.
* route-8: the frozen RTL, from synthesis to GDS and views, with the whole
  sign-off run on it.
* route-10: the frozen RTL with the port buffers of the ECO and the shorter
  grid stacks, rebuilt by ``make`` from a clean checkout, with the whole
  sign-off run on it (``SIGNOFF OPEN``, the throughput goal only).
* credit-1 to credit-3: three changes of the lane and bank flow control
  for the throughput goal, judged at the testbench and synthesis (one
  record, ``credit-1.rst``); credit-2, entries freed at the pick, was kept.
* credit-4: completion credits lent between lanes on the shorter credit
  loop, 24 verdict-queue places and 12 completion slots, judged at the
  testbench and synthesis only; 4.000 headers a cycle at seed 1.
* route-11: the first two layouts of that RTL, which moved the second log
  SRAM's clock to a tree net of its own and found the die over the
  outline bound at 46% utilization.
* route-12 and b0-2 (one record, ``release-1.rst``): the A0 layout of
  release 1.0 at 47% utilization, built by ``make`` from a clean checkout,
  and the B0 ECO on it, each with its whole sign-off (``SIGNOFF PASS``)
  and its release run.
* place-5: clock gates on the completion entries, the area recovery
  that fits the netlist to 46% starting utilization within the outline
  bound, with the area by module and class before and after.
* route-13 and b0-3 (one record, ``release-1.1.rst``): the A0 layout of
  release 1.1 at 46%, built by ``make`` from a clean checkout, and the B0
  ECO on it, each with its whole sign-off and its release run.
* stalls-1: the lane stall causes of release 1.1 at seeds 1 to 5, before
  any change of release 1.2.
* perf-1 to perf-3: three attempts at four headers a cycle at every seed
  from 1 to 5, judged at synthesis and placement: a third completion
  entry (over the outline), then 14 slots with gates on the held fields
  (goal met, still over), then gates on every shared enable with the two
  placed-timing fixes (goal met within the outline).
* stalls-2: the workload at seeds 1 to 10 on the RTL of release 1.2.
* route-14 and b0-4 (one record, ``release-1.2.rst``): the A0 layout of
  release 1.2, built by ``make`` from a clean checkout, and the B0 ECO on
  it, each with its whole sign-off (``SIGNOFF PASS``); release runs not
  yet run.
* stalls-3: the workload at seeds 1 to 10 on the RTL of release 1.3,
  with the verdict-queue count that takes in the headers in the store.
* route-15, route-16, route-17 and b0-5 (one record,
  ``release-1.3.rst``): the layouts of the four port mends. Route-15 put
  the die over the outline bound, route-16 fitted it and its sign-off was
  stopped when the review found the verdict-queue overflow, and route-17
  with the B0 ECO b0-5 is release 1.3, built by ``make`` from a clean
  checkout, with a first A0 sign-off that failed the mutant bar and whole
  sign-offs of A0 and B0 that passed.
* b0-1: the B0 stepping, a hold and transition ECO on the routed database
  of route-10 under the 10 ps hold uncertainty and 75 ps data transition of
  B0, with the whole sign-off of B0 run on it (``SIGNOFF OPEN``, the
  throughput goal only).

Recorded figures
================

``runs/signoff.csv`` holds the figures of the last whole sign-off run of
each stepping, written by ``signoff run signoff/svct.toml --record`` (rows
``svct``) and ``signoff run signoff/svct_b0.toml --record`` (rows
``svct_b0``), both on the build of route-17 and b0-5 at commit c97a5e9
(RTL, constraints and flow of commit c9bb3d3), which later runs compare
with. It is generated by
the sign-off command and is not edited by hand.
