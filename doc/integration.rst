==========================================
Autoharp-SVCT Integration Notes
==========================================

.. sectnum::

Block
=====

``svct`` is one flat hard block in ASAP7, placed by the chip as a macro. It
needs one clock, two resets, an AXI clock phase from the chip's clock
controller, and its supply on M9. The ports and registers are given in the
Autoharp-SVCT Interface document and the function in the Autoharp-SVCT
Specification.

The block is delivered in two steppings. A0 is the routed layout of run
route-17 and B0 is the hold and transition ECO of run b0-5 on that layout,
both of release 1.3, built by ``make`` from a clean checkout of commit
c9bb3d3. Both have the same outline, pins, macros, clock tree and supply
straps, so the chip's floorplan and grid serve either. They differ in
timing only.

Unless a figure names a sign-off run, it was printed by
``make integration-figures`` from the A0 and B0 layouts of route-17 and
b0-5, whose DEF files are identical, byte for byte, to those of the clean
build. It ran in a working tree of commit 11f8105, which holds the RTL,
constraints and flow of c9bb3d3 and differed from its commit in the layout
picture alone, which the build writes again. The read-back slacks of the
views and the counts of the ECO, the clock gates and the scan chains come
from the logs of the clean build. The report,
``build/svct/integration/figures.txt``, is written again from any later
layout by the same command.

Changes from release 1.1
------------------------

The chip last took release 1.1. Release 1.3 gives every lane a third
completion entry of each bank and 14 completion slots, so the netlist
grows to 41,438 flops on 44 scan chains and the core to the tallest that
the outline bound allows (Autoharp-SVCT Specification, section Outline).
The pin sides and layers, the M7 stripe plan, the M9 strap pitch and
width, the register map and every port but the scan ports are those of
release 1.1. What the chip sees changes in the points of the following
table.

==============================  ==========================  =============================================
Item                            Release 1.1                 Release 1.3
==============================  ==========================  =============================================
die                             397.440 x 200.880 um        399.654 x 201.960 um
``clk`` pin, x                  198.732 um                  199.836 um
scan pins                       36 pairs, ``[35:0]``        44 pairs, ``[43:0]``
west edge pins, y               3.516 to 197.340 um         3.276 to 198.684 um
other pin positions             section Pins of 1.1         section Pins
M7 tracks, open to chip         2,080 of 6,210              2,080 of 6,245
M9 straps, VDD and VSS          73 and 73                   73 and 74
views                           release 1.1                 all written anew
skew allowed at ``clk``, A0     7.3 late, 50.4 early        13.5 late, 27.5 early
skew allowed at ``clk``, B0     4.9 late, 45.4 early        9.4 late, 28.3 early
power at the workload, A0, SS   172.8 mW                    161.2 mW
==============================  ==========================  =============================================

The chip also sees the following changes of behaviour:

* The address and the data of an AXI4-Lite write may transfer at different
  edges, in either order, each with its own ready (Autoharp-SVCT
  Interface, section Register port). Release 1.1 took a write only when
  both halves were offered at one edge.
* Both resets now have a stated minimum pulse (section Resets). A core
  reset that one edge alone samples low leaves every tag-store entry
  invalid.
* ``axi_rst_n`` must also reset the AXI master (section Resets).
* A lane holds at most 23 headers in flight and lowers ``hdrN_ready`` at
  that count, which takes in the headers in the store and on the way back
  but not requests that wait in a bank (Autoharp-SVCT Specification,
  section Results and verdicts).

Views
=====

``make views`` writes the views of A0 and ``make b0-views`` those of B0,
and ``make`` writes both. The netlist, abstract and parasitics come from
one session. Each Liberty view is then written in a session of its own
corner, from constraints without the input drivers, which the chip's own
constraints give. The views of each stepping and where they are written
are listed in the following table (paths under ``build/svct/``).

==================  ====================  =======================  =============================
View                A0                    B0                       Content
==================  ====================  =======================  =============================
layout              final/svct.gds        b0/svct.gds              merged GDS, cells and macros
abstract            views/svct.lef        b0/views/svct.lef        pins, obstructions, M9 supply
timing, slow        views/svct_ss.lib     b0/views/svct_ss.lib     SS 0.63 V 100 C
timing, fast        views/svct_ff.lib     b0/views/svct_ff.lib     FF
netlist             views/svct.v          b0/views/svct.v          routed netlist with scan
parasitics          views/svct.spef       b0/views/svct.spef       extracted from the layout
constraints, func   views/svct_func.sdc   b0/views/svct_func.sdc   functional mode, resolved
constraints, shift  views/svct_shift.sdc  b0/views/svct_shift.sdc  scan shift mode, resolved
==================  ====================  =======================  =============================

The LEF abstracts of A0 and B0 are identical, byte for byte. The B0
Liberty, netlist, parasitics and constraints differ from those of A0
because B0 adds 3,396 buffers on data nets, resizes 119 cells and moves
one (run b0-5, 3,515 of 168,151 instances), and times hold with 10 ps of
uncertainty and data transition against 75 ps (Autoharp-SVCT
Specification, section B0 stepping). A chip that moves from A0 to B0
takes the B0 GDS and these four views and keeps its floorplan, grid and
abstract.

Resolved constraints
--------------------

The constraints in ``constraints/`` count the port budgets from the mean
clock arrival at the block's registers, through a helper of the sign-off
command that the chip team may not have. Each SDC view is therefore
written by the timer from the routed database and that mode's constraints,
with every value resolved. It holds the clocks with the generated AXI
clock, the uncertainties, every port delay with the register whose clock
arrival it counts from (``-reference_pin``), the drivers and loads, the
derates, the case analysis and the reset exceptions, each exception with
its reason as a comment above it. Times are in ps and capacitances in fF.

The SDC views are written with the SS and FF libraries loaded together,
so every port delay of a clock names one register for both corners. That
register lies within 1.5 ps of the mean register arrival for ``clk`` and
within 0.9 ps for ``axi_clk``, at SS and at FF (section Clocks). A session
of one corner that reads the constraints in ``constraints/`` counts from a
register of that corner instead, so its slack can differ from that of the
SDC view by a few ps.

Each SDC view was read back in a fresh session on the same database and
parasitics. It loaded with no warning and no query that matched nothing,
and the worst slack of the SDC view equalled that of the constraints it
came from at every corner, as the following table gives (ps, route-17 and
b0-5).

========  =====  ======  ===============  ===============  ===============  ===============
Stepping  Mode   Corner  Setup, source    Setup, view      Hold, source     Hold, view
========  =====  ======  ===============  ===============  ===============  ===============
A0        func   SS      +23.563          +23.563          +23.531          +23.531
A0        func   FF      +200.860         +200.860         +10.637          +10.637
A0        shift  SS      +306.626         +306.626         +23.531          +23.531
A0        shift  FF      +363.968         +363.968         +10.637          +10.637
B0        func   SS      +23.548          +23.548          +22.107          +22.107
B0        func   FF      +201.191         +201.191         +6.518           +6.518
B0        shift  SS      +306.574         +306.574         +22.107          +22.107
B0        shift  FF      +363.941         +363.941         +6.518           +6.518
========  =====  ======  ===============  ===============  ===============  ===============

These are the flow's figures on its own extraction. The sign-off command
extracts again and reads each corner alone, so its figures differ by a
few ps (route-17 sign-off: +27.5 ps setup at SS, +10.4 ps hold at FF in
the functional mode; b0-5 sign-off: +28.3 ps setup at SS and +6.0 ps hold at FF).

Clocks
======

``clk`` enters at the middle of the north edge and runs at 1.125 GHz in the
functional mode and at 100 MHz in scan shift. The block gates its own
AXI4-Lite clock from ``clk``. The clock controller must drive
``axi_clk_en`` high in the core cycle before each rising edge of the chip's
AXI clock, which rises on every second core edge. ``axi_clk_en`` is timed
like a header input, 440 ps after the core edge. A controller that drives it
in the wrong phase makes the block's AXI clock run one core cycle behind the
chip's, which no timing check of the block can see.

Insertion delay
---------------

Port budgets count from the mean clock arrival at the block's registers.
The chip's clock tree must therefore balance the block's clock pin so that
this mean matches the chip's registers at the other end of each path. The
latency of the rising edge from ``clk`` to the registers that the port
paths start or end at is given in the following table, with the mean over
every register (ps, A0 functional mode, midway between early and late
arrival). B0 reads the same to 0.1 ps.

========  ======  =========  =======  =======  =======  ==============  ==================
Clock     Corner  Registers  Min      Mean     Max      Mean, all       Mean, sign-off
========  ======  =========  =======  =======  =======  ==============  ==================
clk       SS      896        312.5    321.1    332.9    322.2 (41,339)  321.9
clk       FF      896        198.2    205.9    212.4    206.0           206.6
axi_clk   SS      96         316.7    317.8    319.0    317.8 (99)      318.3
axi_clk   FF      96         198.7    199.8    201.6    199.8           201.1
========  ======  =========  =======  =======  =======  ==============  ==================

The last column is the mean arrival from which the route-17 sign-off counts
its port register skew, on the sign-off command's own extraction. In scan
shift every register is clocked from ``clk`` (992 port registers, mean
320.8 ps at SS and 205.3 ps at FF). The reference registers of the SDC
views are ``u_store.g_bank[12].u_bank.request_entry[3][0]$_DFFE_PP_`` for
``clk`` (320.7 ps at SS, 206.5 ps at FF) and
``u_axi_reset_sync.delay$_DFF_P_`` for ``axi_clk`` (316.9 ps and
199.5 ps). The route-17 sign-off found the port registers within 11.0 ps
of the mean at every corner, against its limit of 44.4 ps for ``clk``.
The 2,525 clock gates that synthesis put on shared write enables in
route-17 sit inside the block on ``clk`` and add no clock at the boundary.

Skew at the clock pin
---------------------

A ``clk`` that reaches the block later than the balance point delays
every register of the block by that amount. The input paths then lose it
from their hold slack and the output paths from their setup slack. A
``clk`` that arrives early takes it from the input setup and the output
hold slack. The worst port slacks of the sign-off runs, in both modes and
at SS and FF, bound the skew that the chip may add at ``clk``, as the
following table gives (ps). The uncertainties of the block's constraints
are already taken off these slacks.

========  =============  ===========================================  ===========================================
Stepping  Check          Late clock                                   Early clock
========  =============  ===========================================  ===========================================
A0        input paths    hold +13.5, shift FF, ``scan_in[5]``         setup +27.5, func SS, ``hdr1_tlp[40]``
A0        output paths   setup +184.5, func SS, ``hdr0_np_ready``     hold +42.7, shift FF, ``s_axi_wready``
A0        skew allowed   13.5                                         27.5
B0        input paths    hold +9.4, shift FF, ``hdr2_tlp[86]``        setup +28.3, func SS, ``hdr1_tlp[40]``
B0        output paths   setup +183.6, func SS, ``hdr0_np_ready``     hold +37.3, shift FF, ``s_axi_wready``
B0        skew allowed   9.4                                          28.3
========  =============  ===========================================  ===========================================

The A0 figures are those of the route-17 sign-off and the B0 figures
those of the b0-5 sign-off. The figures report derives the same bounds on
the flow's extraction and timer, and gives 10.7 ps late and 14.4 ps early
for A0 and 6.9 ps and 9.4 ps for B0. Its port slacks differ from those of
sign-off, on outputs by the way that timer counts an output delay from its
reference register (Tools of the svct flow, section Written constraints),
and on inputs by a few ps that have not been traced. The allowances above
therefore take the figures of sign-off.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
synchronized inside the block, for assertion as well as release, and may be
driven by any chip reset. ``core_rst_n`` must stay low for at least 1 ns and
``axi_rst_n`` for at least 2 ns, one cycle of each synchronizer's clock with
its setup and hold. A shorter pulse may be missed. ``axi_rst_n`` must
also reset the AXI master or interconnect port that drives the block,
because the block drops a write of which only one half has transferred.
Both clocks must run during and after a reset, and ``axi_clk_en`` must
keep toggling, because the synchronizers and the sweep of the tag store
after a core reset run on them. After a core reset the header lanes open
when the sweep ends, at the 262nd core edge that samples ``core_rst_n``
high (Autoharp-SVCT Specification, section Resets). The constraints bound
the wire from each reset pin to its synchronizer at 440 ps and check no
hold on it.

Scan
====

The block has 44 scan chains from ``scan_in[43:0]`` to ``scan_out[43:0]``
on the west edge, with ``scan_en`` high in shift. Every clock gate, the
AXI clock gate included, is opened by ``scan_en``, so every scan flop
shifts on ``clk``. In route-17 chains 0 to 42 hold 942 flops each and
chain 43 holds 932, 41,438 in all, and the B0 ECO leaves them as they are.
The scan flops of the kit have only an inverted output, so a chain of an
odd number of flops returns its pattern inverted. Every chain of route-17
has an even number and returns the pattern as it was shifted in.

Pins
====

Every signal pin lies on the die edge, on M5 on the north and south edges
and on M4 on the east and west edges. Pins on the north, south and east
edges stand on tracks of a 0.096 um pitch, at least one track apart. The
pin groups of each edge are given in the following table (positions in um
from the south-west corner of the 399.654 by 201.960 um die, x along the
north and south edges and y along the east and west).

=====  ==================================================================  ====  =====  ==================
Edge   Signals                                                             Pins  Layer  Span
=====  ==================================================================  ====  =====  ==================
south  ``hdr0_*``                                                          149   M5     84.684 to 98.892
south  ``hdr1_*``                                                          149   M5     184.524 to 198.732
south  ``hdr2_*``                                                          149   M5     200.844 to 298.668
south  ``hdr3_*``                                                          149   M5     300.780 to 373.164
north  ``vrd0_*``                                                          24    M5     96.684 to 98.892
north  ``vrd1_*``                                                          24    M5     196.524 to 198.732
north  ``clk``                                                             1     M5     199.836
north  ``vrd2_*``                                                          24    M5     296.460 to 298.668
north  ``vrd3_*``                                                          24    M5     300.780 to 309.132
east   ``s_axi_*``, ``err_irq``, ``axi_clk_en``, ``axi_rst_n``             109   M4     2.028 to 199.884
west   ``scan_in[43:0]``, ``scan_out[43:0]``, ``scan_en``, ``core_rst_n``  90    M4     3.276 to 198.684
=====  ==================================================================  ====  =====  ==================

The clock, reset and scan pins enter at the places of the following table
(pin centre, um).

================  =====  =====  =======  =======
Pin               Edge   Layer  x        y
================  =====  =====  =======  =======
``clk``           north  M5     199.836  201.918
``axi_clk_en``    east   M4     399.612  105.900
``axi_rst_n``     east   M4     399.612  107.820
``core_rst_n``    west   M4     0.042    105.804
``scan_en``       west   M4     0.042    92.556
``scan_in[0]``    west   M4     0.042    3.276
``scan_out[0]``   west   M4     0.042    5.532
``scan_in[43]``   west   M4     0.042    196.428
``scan_out[43]``  west   M4     0.042    198.684
================  =====  =====  =======  =======

The scan pins stand in pairs up the west edge, one pair in each band of
rows in which a chain is stitched. In the A0 DEF of route-17
``scan_out[n]`` lies 2.208 or 2.256 um above ``scan_in[n]``, and each pair
lies 4.464 or 4.512 um above the one before.

Routing and power
=================

Routing
-------

The block routes signals on M2 to M7 and leaves 2,080 of the 6,245
vertical M7 tracks (33.3%) to the chip. They lie in 65 stripes of 32
tracks (2.048 um), one every 96 tracks (6.144 um) across the whole die,
the first from x = 0.048 um. The abstract obstructs M7 only in the gaps
between the stripes, so a chip router can use them, and the figures
report counts the same 2,080 tracks open in the A0 abstract. M8 and M9
carry only the block's grid and are obstructed over the whole die but for
the supply pins.

Supply straps
-------------

The supply pins are the M9 straps of the following table, which run
north to south over the core (y 2.151 to 199.809 um). The chip's bumps or
its own M9 grid must feed them.

====  ======  =====  ==============  ========  ========
Net   Straps  Width  First x         Last x    Pitch
====  ======  =====  ==============  ========  ========
VDD   73      1.6    5.760           394.560   5.4
VSS   74      1.6    3.160           397.360   5.4
====  ======  =====  ==============  ========  ========

Static drop and power
---------------------

The sign-off computes the block's static drop at SS, with the SRAM power
of the specification (3 mW a tag bank and 1 mW a log macro), fed as the
chip's bumps feed it: a 16 um pad every 50 um on each rail, landing on
the M9 straps under it (Autoharp-SVCT Specification, section Routing and
power). The drop is shared out with the chip, whose own grid and bumps
above the pads may take what is left of the 3% limit, as the following
table gives for the 0.63 V supply.

========  ====  ==================  =======  ==================
Stepping  Rail  Block drop          Limit    Left to the chip
========  ====  ==================  =======  ==================
A0        VDD   8.47 mV (1.34%)     18.9 mV  10.4 mV (1.66%)
A0        VSS   11.0 mV (1.74%)     18.9 mV  7.9 mV (1.26%)
B0        VDD   8.47 mV (1.34%)     18.9 mV  10.4 mV (1.66%)
B0        VSS   11.0 mV (1.74%)     18.9 mV  7.9 mV (1.26%)
========  ====  ==================  =======  ==================

The A0 figures are those of the route-17 sign-off and the B0 figures
those of the b0-5 sign-off. A0 draws 161.2 mW at SS over the testbench's
sustained workload and B0 161.2 mW. The drop figures rest on the
SRAM power of the specification and on the pad model, not on the chip's
bumps, so the chip must compute its own share with its bump map.
