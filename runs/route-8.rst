==============================================
Run route-8: frozen RTL and the whole sign-off
==============================================

.. sectnum::

Setup
=====

The RTL of commit c69c137 (10 completion slots, two completion credits, a
verdict queue of 21 places and 36 scan chains) was taken from synthesis to
GDS and views with the flow of that commit and 8 threads, and the whole
sign-off (``signoff run signoff/svct.toml -j 4``) was run on it alone, with
the bench of commit f097307. The run took 88 minutes.

Runs before it
==============

Three layouts of the same day led to this RTL. They are listed in the
following table with what each decided.

=========  ==============================================  =======================================
Run        RTL                                             Outcome
=========  ==============================================  =======================================
route-5    12 slots, three credits, verdict queue of 20    workload 4.00, but 170,932 cells against
                                                           the ceiling of 150,000
route-6    10 slots, two credits, verdict queue of 20      workload 3.94; a new bench check found
                                                           one verdict place too few
route-7    as route-6, verdict queue of 21                 workload 3.94; the layout target check
                                                           found a scan chain of 1,037 flops
=========  ==============================================  =======================================

Route-7 also left ten clock pins between 60 and 80 ps, against the 60 ps
limit, behind three tree buffers sized on estimated wires. The ECO stage
now gives such a driver the next stronger tree buffer.

Result
======

Synthesis gave 147,653 cells, and the floorplan a die of 398.6 x 201.4 um
at 45.9%. The figures of the flow are given in the following table.

=====================  ==================
Stage                  route-8
=====================  ==================
clock tree, setup      +19.0 ps
global route, setup    +44.9 ps
routed, setup          +48.8 ps
routed, hold at FF     +7.3 ps
after the ECO          +48.8 ps, +8.6 ps
router violations      0
design area            40,217 um2
=====================  ==================

The sign-off ended as follows::

    SIGNOFF FAIL svct (not signed off): 23 passed; failed: ir, drc, clocks,
    electrical, record; open: goals

Slack, corners, timing audits, crossings, equivalence, LVS, bench,
coverage, mutants, gate simulation, power, grid, placement and routing
passed, with setup slack +50.3 ps and hold slack +4.8 ps. The failures
and what was done about each are listed below.

* ir and clocks failed only because their pending rows no longer had a
  miss to hold: static drop was 1.30% on VDD and 1.89% on VSS against 3%
  (179 mW of workload power), and the clock audit finished. Both rows were
  removed.
* electrical: two input ports, ``hdr3_valid`` and ``s_axi_wdata[8]``, met
  logic with no buffer between, because timing repair had moved their port
  buffers behind a fork. The ECO stage now buffers such ports.
* drc: the M5 to M8 stacks were as tall as the M8 straps, which left M6
  and M7 pads of 1.5 um::

      fail rule/M6.W.2: 750 of 'Max. vertical width of M6 : 640nm'
      fail rule/V7.M7.EN.1: 129 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

  Each stack now takes at most seven rows of cuts in the middle of its
  crossing. The deck ran on 168 of the die's 840 windows.
* record: the run was not made with ``--record``.
* goals: the workload's 3.944 headers a cycle against 4.0 stays open.

Two mutants survived, both listed in the sign-off report. The equivalence
proof left 6 of 101,033 compare points (parity event registers of the
store) to 20,000 random cycles.
