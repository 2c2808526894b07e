=====================================================================
Runs route-13 and b0-3: release 1.1 of A0 and B0
=====================================================================

.. sectnum::

Setup
=====

Release 1.1 fits the netlist of release 1.0 to the 46% starting utilization
of the specification within the outline bound of 81,000 um2. Synthesis puts
clock gates on the write enables of the completion entries in place of hold
multiplexers (run place-5). The RTL, the testbench and the ports are those
of release 1.0. The layouts were built from commit 2dd3b12. The release
commit, tagged ``release-1.1``, adds to it the run records, the recorded
figures, the layout picture, the documents, the removal of the met item
from the open-item list and a make target that prints the area breakdown,
none of which the build reads.

A clean clone of commit 2dd3b12, with ``build/`` linked to an empty cache
folder, was built by ``make -j2 all`` with 8 threads in 3 minutes 38
seconds: synthesis, floorplan, grid, scan, placement, clock tree, routing,
the ECO stage, fill, GDS, views, picture, the B0 ECO and its views. The
same flow built in another folder gave the same figures at every stage.
``make signoff SIGNOFF_ARGS=--record`` then ran the whole sign-off of A0
and of B0 with 4 cores each, one after the other, and the project's own
checks, alone on the machine.

Flow
====

The figures of the flow, on its own extraction in the functional mode,
are given in the following table, beside those of release 1.0.

==============================  ===================  ===================  ===================
Item                            route-12 (1.0)       route-13 (A0)        b0-3 (B0)
==============================  ===================  ===================  ===================
synthesized cells               151,639              137,126              as A0
registers, clock gates          35,559, 1            35,559, 513          as A0
starting utilization            46.8%                45.9%                as A0
die                             399.7 x 202.0 um     397.4 x 200.9 um     as A0
setup at SS after the tree      n/a                  +26.4 ps             n/a
setup at SS after global route  +40.7 ps             +39.6 ps             n/a
setup at SS, routed             +55.9 ps             +50.7 ps             +50.7 ps before ECO
setup at SS after the ECO       +55.7 ps             +50.7 ps             +48.2 ps
hold at FF, routed              +8.8 ps              +7.4 ps              +2.4 ps before ECO
hold at FF after the ECO        +10.3 ps             +7.4 ps              +5.3 ps
slew and capacitance misses     23 before, 0 after   0                    98 before, 0 after
router violations               0                    0                    0
global-route overflow           0 edges short        0 edges short        n/a
==============================  ===================  ===================  ===================

The ECO stage of A0 found nothing to mend. The B0 figures are under the
B0 constraints, with 10 ps of hold uncertainty and 75 ps of data
transition. The B0 ECO held 38,073 cells and 1,984 clock nets, the 513
clock gates and their gated nets among them, and added 3,304 cells,
resized 321 and moved 23 by legalization, removed none, and touched 3,626
of 180,808 instances (2.01%, bound 3%).

The floorplan script sets the bank pairs and rows as shares of the core,
so at the smaller core the bank pairs stand 86.83 um apart in place of
87.26 um, with channels of 53.26 um in place of 53.70 um. The order of
the bands from south to north, the bank rows, the log macros and the
register block in the east tenth, and the pin sides follow the data flow
as in release 1.0, and the layout picture shows the same arrangement.

Sign-off of A0
==============

The whole sign-off of A0 with ``--record`` started at 21:32 and ended
after 76 minutes with the following line.

.. code-block:: text

   SIGNOFF PASS svct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are given in the following table with those of
release 1.0.

====================================  ========================  ========================
Item                                  route-12 (1.0)            route-13 (1.1)
====================================  ========================  ========================
setup, func, SS                       +58.2 ps                  +53.4 ps
hold, func, SS and FF                 +25.4 ps, +10.1 ps        +22.7 ps, +8.4 ps
scan shift, setup SS, hold FF         +238.5 ps, +8.1 ps        +378.9 ps, +7.3 ps
data transition, worst                81.2 ps (limit 100)       91.5 ps (limit 100)
clock slew at registers, TT           37.5 ps                   36.0 ps
port register skew, clk, SS           11.5 ps (limit 44.4)      6.9 ps
static IR drop, VDD and VSS           1.36%, 1.74%              1.23%, 1.71%
power at the workload, SS             181.6 mW                  172.8 mW
die area                              80,714 um2                79,838 um2 (goal 81,000)
cell area                             28,708 um2                28,116 um2
size, buffers and ties aside          148,950 (limit 150,000)   134,770
workload, headers a cycle             4.000                     4.000
latency, posted, request, completion  3, 9, 8 cycles            3, 9, 8 cycles
coverage, lines and branches          100%, 99.78%              100%, 99.78%
mutants, all and control              93.3%, 95%                93.3%, 100%
compare points on random cycles       7 of 108,167              7 of 108,167
DRC markers not judged                92,388                    92,473
====================================  ========================  ========================

The worst hold path at SS and TT runs from a completion-entry flop to the
scan input of a request-entry flop in bank 13 (+22.7 ps at SS), a chain
hop from a gated flop into an ungated one. The worst hold at FF is an input
(``hdr2_port[2]``, +8.4 ps in the functional mode, and ``s_axi_wdata[24]``,
+7.3 ps in shift). The gate simulation ran all twelve runs on the
synthesized netlist with its 512 clock gates and on the routed netlist,
each from three random start states and from all ones, and passed all 24
items. The
equivalence check compared the netlist with ``scan_en`` and the test
enable of every ICGx2 held at 0, and left the same 7 parity event
registers to 20,000 random cycles as in release 1.0. The mutant check
left mutants 15 (the reset value of ``request_ahead`` in bank 1) and 16
(an address bit of the completion entry write in bank 14) alive, as in
the release run of release 1.0.

The layout target checks of the final DEF passed: outline 1.978, 878 pins
on their sides, the macros, 33.5% of M7 in 65 stripes, 36 scan chains of
at most 988 flops holding all 35,559, SLVT 2.4% of the cells, and hold
buffers 2.46% of 28,116 um2 of cell area.

Sign-off of B0
==============

The whole sign-off of B0 with ``--record`` followed at 22:48 and ended
after 85 minutes with the following line.

.. code-block:: text

   SIGNOFF PASS svct_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures are given in the following table with those of
release 1.0.

====================================  ========================  ========================
Item                                  b0-2 (1.0)                b0-3 (1.1)
====================================  ========================  ========================
setup, func, SS                       +58.3 ps                  +52.9 ps
hold, func, SS and FF                 +25.6 ps, +7.9 ps         +26.3 ps, +6.1 ps
scan shift, setup SS, hold FF         +238.6 ps, +5.7 ps        +378.7 ps, +4.9 ps
hold uncertainty                      10 ps                     10 ps
data transition, worst                68.0 ps (limit 75)        69.0 ps (limit 75)
clock slew at registers, TT           37.5 ps                   36.1 ps
port register skew, clk, SS           11.5 ps                   6.9 ps
static IR drop, VDD and VSS           1.36%, 1.74%              1.23%, 1.71%
power at the workload, SS             181.7 mW                  172.9 mW
cell area                             28,846 um2                28,360 um2
frozen A0 items                       5 of 5 unchanged          5 of 5 unchanged
mutants, all and control              93.3%, 95%                93.3%, 100%
DRC markers not judged                92,398                    92,779
====================================  ========================  ========================

The worst hold at FF in the functional mode is a scan hop between two
completion entries of bank 1 (+6.1 ps), and in shift the AXI input
``s_axi_wdata[6]`` (+4.9 ps). The frozen check found the logic, the clock
tree with its gates, the pins, the pin order and the outline of A0
unchanged. The gate simulation passed all 24 items on the synthesized and
the B0 netlist, and the mutant check left the same two survivors as the
A0 run.

Own checks
==========

``make signoff`` ran the project's own checks after the two sign-off
runs, on the same build, and all passed. The whole command took 168
minutes and ended with exit status 0.

* The scan shift simulation pushed a pattern through all 36 chains of the
  A0 and of the B0 netlist, 35,559 flops each, the 7,424 gated ones among
  them (``scan shift: pass, 36 chains, 35559 flops``).
* The four-state simulation found all 18 control outputs known in each of
  1,925 cycles after both resets.
* The layout target checks of A0 gave SLVT at 2.4% of 180,790 cells and
  hold buffers at 2.46% of 28,116 um2. Those of B0 gave 3,626 of 180,808
  instances touched (2.01%), no register, clock gate or macro changed,
  SLVT at 2.4% of 184,094 cells and hold buffers at 3.29% of 28,360 um2.
* The equivalence proof of the B0 netlist against the RTL passed
  (``Verdict: EQUIVALENT (exit 0)``).

Further DRC draws
=================

The rule deck of the sign-off command checks 168 of the die's 840
windows in each run, drawn by a seed. On the release layouts of A0 and
B0, ``signoff run --only drc --seed N`` ran with seeds 2 and 3, each with
its own ``--out``, after the record runs and before the release runs.
The four draws ran side by side, two at a time at first and four at once
for 15 minutes, with 3 or 4 cores each, and took 26 to 35 minutes. All
four passed, with 90,436 to 92,786 markers in the 13 rules that stock
blocks break too, which are not judged.

The windows of each draw were told apart by the extent of their cell
layers in the window GDS that the command writes. Seeds 2 and 3 drew the
same windows in A0 as in B0, and the default draw did not. The default
draw of B0 was read from its record run and that of A0 from its release
run, whose folder replaced that of the record run. The three draws
checked 350 distinct windows of 840 in A0 and 349 in B0.

Release runs
============

The release runs were made on the release commit bcd5522 (tag
``release-1.1``), pulled into the same checkout and build, where ``make``
then found nothing to rebuild. Each ran alone on the machine with 6
cores.

The release run of A0, ``signoff run signoff/svct.toml -j 6 --release``,
started at 01:00 and ended after 59 minutes with the following line.

.. code-block:: text

   SIGNOFF PASS svct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found all 18 recorded figures equal to those of the
record run, each within its 2% bound. Its mutant check caught 28 of 30
mutants over all modules and 20 of 20 in control logic, and left mutants
15 and 16 alive, as the record run did.

The release run of B0, ``signoff run signoff/svct_b0.toml -j 6
--release``, started at 02:27 on the same build and ended after 75
minutes with the following line.

.. code-block:: text

   SIGNOFF PASS svct_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check passed all 20 items, every recorded figure within its
bound, and its mutant check left the same two survivors.

Not run
=======

* The workload was not run at seeds 2 to 5. The RTL is the text of
  release 1.0, so its figures stand (verification notes, section Runs and
  figures), and the sign-off ran it at seed 1.
* ``.ci/run`` was not run on a clean checkout of release 1.1.
* The rule deck checked 350 of the 840 windows of A0 and 349 of B0 over
  three draws. The others were not checked.
