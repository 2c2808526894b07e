==========================================
Run route-3: second RTL pass to GDS
==========================================

.. sectnum::

Setup
=====

The RTL of commit a1eb729 (lane credits, the repeater register in the
request crossbar, the early reset closing, registered AXI readies and the
shallower bank paths) was taken from synthesis to GDS and hand-off views in
one run, with the flow of commit bd2b0e8 and 8 threads. The outline is now
sized after the scan swap. The run's database is build/svct2 (a build of
its own, beside the sign-off run of route-2 that used build/svct).

Result
======

Synthesis gave 140,830 cells and 31,193 registers, 10% more than the first
pass (127,531), because the store's fixes registered the SRAM inputs and
several decisions one stage earlier. The floorplan came out at
391.0 x 197.6 um with 45.9% utilization. The figures of each stage, at SS
for setup and at FF for hold in the functional mode, are given in the
following table, next to route-2 (first pass, same flow from the tree on).

=====================  ==================  ==================
Stage                  route-2             route-3
=====================  ==================  ==================
clock tree, setup      -19.3 ps            +34.4 ps
global route, setup    not recorded        +57.1 ps
routed, setup          -15.7 ps            +66.9 ps
routed, hold at FF     +10.8 ps            +7.4 ps
router violations      1                   2
antenna violations     0                   0
design area            35,745 um2          38,728 um2
=====================  ==================  ==================

The tree has 7.4 ps of skew at the flops and 288 to 296 ps of latency,
with the largest slew at a register 50.1 ps. The ECO stage found nothing to
mend on the extracted wires (no setup, hold, slew or capacitance misses) and
saved the database as it was. The layout targets hold on the placed and
final DEFs: 32 chains with the longest 975 flops, SLVT 3.7% of cells, hold
buffers 1.9% of cell area, the M7 reservation 33.5% in 64 stripes.

The first pass missed at the tree and after routing because lane operations
and the room flags made one combinational round trip between the lanes and
the banks. The repeater register and the credits cut it, which gave the
82 ps of routed slack. The two markers that the router leaves are listed as
open, and the sign-off figures of this layout are in the README.
