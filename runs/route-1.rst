==========================================
Run route-1: first layout to GDS
==========================================

.. sectnum::

Setup
=====

The placed design of run place-4 (127,531 synthesized cells, 27,914
registers) was carried through the clock tree, routing, the ECO stage, fill
and the GDS merge for the first time. Timing in the flow is at SS and FF in
the functional mode, with 5% OCV, 10% on the SRAMs and the uncertainties of
the specification. After routing, wires are extracted with the platform's
rules. A sign-off run of the slack, clock and electrical checks followed on
the final DEF. The flow scripts were those of the working tree on top of
commit 27e18e6.

Decisions
=========

SRAM clocks
-----------

The SRAM clock pins leave the clock net before the tree is built and each
SRAM then gets a copy of a leaf driver, on that driver's input net. The first
version chose the nearest leaf driver by distance alone and put a log SRAM,
which is clocked by ``clk``, on a leaf of the AXI branch, so that its clock
changed. The leaf is now chosen among those below the net that the SRAM was
on. All 18 SRAMs then hang on ``clk`` leaves between 2.2 and 33.8 um away,
and their latency at SS is 302.8 ps against 271 to 283 ps at the flops.

Layer adjustments
-----------------

Global routing was tried on the clock tree database with four sets of
adjustments. The gcell edges over their adjusted capacity are given in the
following table. None of them was over its real capacity.

==================================  ===================
Adjustment, M2 / M3 / M4 to M7      Edges over capacity
==================================  ===================
0.50 / 0.30 / 0.15                  84
0.40 / 0.30 / 0.10                  16
0.30 / 0.20 / 0.10                  5
0.25 on all (the platform's)        46
==================================  ===================

The remaining edges lie at the header pins of lane 2, between the bank
rows and at the verdict pins of lane 1. The flow uses 0.30, 0.20 and 0.10.
Detailed routing then ends in 13 iterations and about 3 minutes.

Fill
----

Fill with plain fillers after routing took 904,759 cells of 0.054 and
0.108 um, which slows every later reader of the DEF. The rows are now filled
before detailed routing, decap cells first, which needs 169,201 cells and
lets the router see the M1 shapes of the decaps.

Port budget reference
---------------------

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose when they are read. Read before any wires were
estimated, they chose a register whose extracted latency was off the mean,
and the same routed database read a hold slack of 9.6 ps at FF in one
session and 2.8 ps in another. The constraints are now read after the
parasitics, and again after extraction.

Result
======

The figures of each stage are given in the following table, at SS for
setup and at FF for hold, functional mode.

=====================  =========  ==========  =========
Stage                  WNS        TNS         Hold, FF
=====================  =========  ==========  =========
clock tree, estimate   -19.3 ps   -222.2 ps   9.9 ps
global route           -22.6 ps   -1,124 ps   10.2 ps
routed, extracted      -16.1 ps   -165.9 ps   5.3 ps
after the ECO          -14.3 ps   -144.4 ps   10.9 ps
sign-off, extracted    -6.4 ps    -22.6 ps    met
=====================  =========  ==========  =========

The router left one marker, on the clock pin::

    violation type: RightWayOnGridOnly
        srcs: net:clk
        bbox = (183.0480, 185.1730) - (183.0720, 185.2620) on Layer M5

The floorplan places ``clk`` at the middle of the north edge without
forcing it onto the die edge, so the pin sticks out 0.042 um beyond the die
and lies half a track off the M5 grid. The floorplan needs
``-force_to_die_boundary`` on that ``place_pin``, as the scan pins have.

Sign-off met hold in both modes at every corner and setup in the shift mode.
Its six setup misses are the bank's write-back paths::

    fail setup/func/SS: -0.006413 ns (at least 0),
        u_store.g_bank[13].u_bank.read_source[0]$_DFF_P_/QN to
        u_store.g_bank[13].u_bank.u_sram.u_macro/wd_in[0];
        6 of 57159 endpoints miss, by 0.02263 ns in all

The worst of them in the flow runs from ``read_source`` through 31 cells
(the merge, the parity tree of five XNOR2 and two drivers) to the SRAM's
``wd_in[0]``, all within the bank's channel. The RTL carries it, and the
layout cannot shorten it.

Sign-off also found the scan enable tree far over the slew limit::

    fail slew/func/SS: 201 pins over; worst rebuffer1037/A 0.2609 ns (at most 0.1)

The flow timed ``scan_en`` under case analysis as a constant, so its
repairs saw no slew on that tree and the setup repair removed some of its
buffers. Run route-2 leaves it free.

Not checked
===========

The clock check of sign-off (skew at the port registers) timed out::

    ERROR clocks       0 of 1 items passed, 5361 s
        error run: openroad had not finished after 60 minutes (patience = 3
        triples every time-out)

Its audit searches the paths from each of the 870 ports in turn. On this
layout each search takes about 4.7 s in OpenROAD, with propagated clocks and
extracted wires, against 0.5 s in the early run with ideal clocks, so the
audit needs about four hours in each mode. Power, drop, DRC and LVS were not run on
this layout. The layout target script of the CI counts 414 flops off the
scan chains from the clock tree on, because the setup repair drives two SI
nets with CKINVDC inverters, which the script does not follow, while the
CI chain trace does.
