===============================================
Run route-4: dense upper grid and the clock pin
===============================================

.. sectnum::

Setup
=====

The RTL of route-3 was taken from synthesis to GDS with the power grid and
the clock pin of commits 698fd1f and c0db792, with 8 threads, in about nine
minutes. A whole sign-off run (``signoff run signoff/svct.toml -j 4``) was
started on its final DEF and stopped after 40 minutes, when the RTL had
moved on, so it gave verdicts on part of the checks only.

Grid
====

The drop of route-2 (10.0% on VDD, 12.0% on VSS) lay mostly in the M8 and
M9 mesh, which had one pair of 1.6 um straps in 21.6 um. M8 and M9 carry
nothing else, so each now has a pair every 5.4 um, and each M8 pair sits in
the gap between two M6 pairs, where its stacked cuts reach M5. The SRAM
grids join M8 as well. The feed points are generated from the M9 straps
(``make power-sources``). The first try put the M8 pairs over the M6 pairs
of the other net, which left a part of VSS cut off::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 8845 cell and 0 block pins.

The router's own drop analysis on the placed design, with default activity
(220 mW) and 3 mW on each tag bank, gave the figures in the following
table. It is an estimate for choosing the grid, not the sign-off figure.

===========  ==================  ==================
Rail         route-3 grid        route-4 grid
===========  ==================  ==================
VDD, worst   63.6 mV, 10.1%      17.0 mV, 2.7%
VDD, mean    21.9 mV             3.3 mV
VSS, worst   47.9 mV, 7.6%       13.1 mV, 2.1%
VSS, mean    21.0 mV             3.4 mV
===========  ==================  ==================

The worst point now lies at row ends beside a bank, where the rails reach
few M5 straps.

Result
======

The layout routed with no router marker, the clock pin now being on an M5
track at the die edge. The figures of the flow at SS (setup) and FF (hold)
are given in the following table.

=====================  ==================
Stage                  route-4
=====================  ==================
clock tree, setup      +1.8 ps
global route, setup    +33.5 ps
routed, setup          +38.2 ps
routed, hold at FF     +5.9 ps
after the ECO          +38.1 ps, +11.2 ps
router violations      0
=====================  ==================

The ECO left five clock pins over the 60 ps slew limit. The partial
sign-off passed lock, size, design, placement, grid, equivalence, LVS and
the bench, and failed two checks on the configuration, not on the layout:
structure, on the constant AXI responses and the unread low address and
data bits, which now stand under ``[[allow]]`` with their reasons, and
crossings, on a shift-mode entry that matched nothing. Timing, clocks,
power, IR drop, DRC, coverage, mutants and gate simulation gave no verdict
before the run was stopped.
