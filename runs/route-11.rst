==========================================================
Run route-11: first layouts of the RTL with credit lending
==========================================================

.. sectnum::

Setup
=====

The RTL with completion entries freed at the pick, credits lent between
lanes, 24 verdict-queue places and 12 completion slots (run credit-4), the
delayed core reset and the lint fixes was taken from synthesis to GDS,
views and B0 by ``make -j2 all`` with 8 threads, twice, in a working
folder of its own. Each run took under five minutes. Neither was judged by
the sign-off command as a whole. Both decided a change of the flow.

Run a: clock slew at the log SRAMs
==================================

The first run, at commit efd7a57, routed with setup and hold met, but the
ECO stage left six clock pins over the 60 ps clock transition limit.

.. code-block:: text

   eco after ss: setup wns 56.2 tns 0.0, hold wns 24.9
   eco after ff: setup wns 210.7 tns 0.0, hold wns 10.5
   eco after: 6 slew and capacitance violations

   sram_clock_buffer_1/A    60.00   75.30  -15.30 (VIOLATED)
   sram_clock_buffer_0/A    60.00   71.75  -11.75 (VIOLATED)
   clkbuf_leaf_689_clk/A    60.00   70.14  -10.14 (VIOLATED)

Both log SRAMs had been hung on the same leaf driver, so two copies of it
and their wires, one 36.5 um long, loaded one tree net together with four
leaf buffers. The ECO stage gave the net's driver the largest tree buffer
(BUFx24), which was not enough. The clock tree script now hangs each SRAM
on the nearest leaf driver whose input net feeds no other SRAM (commit
73b3924), and the second log SRAM moved to a leaf 49.9 um away.

Run b: the outline
==================

The second run, at commit 73b3924, left no clock or data transition
violation, with setup +41.1 ps at SS and hold +10.8 ps at FF after the ECO
stage, 0 router violations and no global-route overflow against the real
capacity of the gcell edges. A partial sign-off on it (lock, size,
placement, structure, grid, crossings, macros, electrical, slack and
routing) passed every check that finished. The sdc, constrained,
exceptions and clocks checks were stopped before they ended, to free the
machine.

Its floorplan, at 46% of the core, gave a die of 404.0 by 204.1 um, or
82,456 um2, against the outline bound of 81,000 um2 of the limits. The
standard cells after scan had grown from 23,663 to 24,639 um2 with credit
lending, the twelfth slot and the larger verdict queues. The floorplan
now fills 47% of the core (commit 3d56b10), which gives 399.7 by 202.0 um
(80,739 um2), and the sign-off feed points were generated again from the
new straps (commit d25fc65). The layout of that commit is run route-12.

Results
=======

The figures of both runs and of the layout that followed are given in the
following table, from the flow's own timing after the ECO stage.

==============================  ==============  ==============  ==============
Item                            route-11 a      route-11 b      route-12
==============================  ==============  ==============  ==============
commit                          efd7a57         73b3924         d25fc65
die                             404.0 x 204.1   404.0 x 204.1   399.7 x 202.0
setup at SS                     +56.2 ps        +41.1 ps        +55.7 ps
hold at FF                      +10.5 ps        +10.8 ps        +10.3 ps
clock and data slew misses      6               0               0
router violations               0               0               0
==============================  ==============  ==============  ==============

Not run
=======

Neither run of route-11 had a whole sign-off, DRC, LVS, IR drop or power
analysis, and neither is delivered.
