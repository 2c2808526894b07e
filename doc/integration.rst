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
route-13 and B0 is the hold and transition ECO of run b0-3 on that layout,
both of release 1.1, built from commit 2dd3b12.
Both have the same outline, pins, macros, clock tree and supply straps, so
the chip's floorplan and grid serve either. They differ in timing only.

Unless a figure names a sign-off run, it was printed by
``make integration-figures`` in the release build of commit 2dd3b12, whose
A0 and B0 layouts are those of route-13 and b0-3 and the ones that their
sign-off read. The working tree of that build differed from the commit in
the layout picture alone, which the build writes again. The report,
``build/svct/integration/figures.txt``, is written again from any later
layout by the same command.

Changes from release 1.0
------------------------

Release 1.1 fits the standard cells to the 46% starting utilization of
the specification by clock-gating the completion entries, so the die
shrinks. The pin sides, layers and order, the M7 stripe plan, the M9
strap pitch and width, the ports, the registers and the function are
those of release 1.0. What the chip sees changes in the points of the
following table.

==========================  ========================  ========================
Item                        Release 1.0               Release 1.1
==========================  ========================  ========================
die                         399.654 x 201.960 um      397.440 x 200.880 um
``clk`` pin, x              199.836 um                198.732 um
pin positions               section Pins of 1.0       section Pins
M7 tracks, open to chip     2,080 of 6,245            2,080 of 6,210
M9 straps, VDD and VSS      73 and 74                 73 and 73
views                       release 1.0               all written anew
skew allowed at ``clk``     8.1 late, 47.8 early      7.3 late, 50.4 early
==========================  ========================  ========================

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

The LEF abstracts of A0 and B0 are identical, byte for byte, in the
release build. The B0 Liberty, netlist, parasitics and constraints differ
from those of A0 because B0 adds 3,304 buffers and resizes 321 cells on
data nets, and times hold with 10 ps of uncertainty and data
transition against 75 ps (Autoharp-SVCT Specification, section B0
stepping). A chip that moves from A0 to B0 takes the B0 GDS and these four
views and keeps its floorplan, grid and abstract.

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
register lies within 0.3 ps of the mean register arrival for ``clk`` and
within 1.7 ps for ``axi_clk``, at SS and at FF (section Clocks). A session
of one corner that reads the constraints in ``constraints/`` counts from a
register of that corner instead, and its slack differed from that of the
SDC view by up to 2.5 ps in the build of commit be96fda.

Each SDC view was read back in a fresh session on the same database and
parasitics. It loaded with no warning and no query that matched nothing,
and the worst slack of the SDC view equalled that of the constraints it
came from at every corner, as the following table gives (ps, release
build of commit 2dd3b12).

========  =====  ======  ===============  ===============  ===============  ===============
Stepping  Mode   Corner  Setup, source    Setup, view      Hold, source     Hold, view
========  =====  ======  ===============  ===============  ===============  ===============
A0        func   SS      +49.369          +49.369          +20.287          +20.287
A0        func   FF      +212.647         +212.647         +6.361           +6.361
A0        shift  SS      +377.711         +377.711         +20.287          +20.287
A0        shift  FF      +407.165         +407.165         +7.751           +7.751
B0        func   SS      +48.723          +48.723          +26.523          +26.523
B0        func   FF      +212.644         +212.644         +4.197           +4.197
B0        shift  SS      +377.664         +377.664         +26.523          +26.523
B0        shift  FF      +407.141         +407.141         +5.668           +5.668
========  =====  ======  ===============  ===============  ===============  ===============

These are the flow's figures on its own extraction. The sign-off command
extracts again and reads each corner alone, so its figures differ by a
few ps (route-13 sign-off: +53.4 ps setup at SS, +8.4 ps hold at FF in
the functional mode; b0-3 sign-off: +52.9 ps and +6.1 ps).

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
clk       SS      857        265.5    273.5    278.6    271.9 (35,463)  274.1
clk       FF      857        167.6    173.2    177.5    172.4           174.9
axi_clk   SS      93         270.7    272.4    274.4    272.4 (96)      274.9
axi_clk   FF      93         170.5    171.7    173.1    171.7           174.3
========  ======  =========  =======  =======  =======  ==============  ==================

The last column is the mean arrival from which the route-13 sign-off counts
its port register skew, on the sign-off command's own extraction. In scan
shift every register is clocked from ``clk`` (950 port registers, mean
273.4 ps at SS and 173.1 ps at FF). The reference registers of the SDC
views are ``u_store.g_bank[5].u_bank.merge_hit[0]$_DFF_P_`` for ``clk``
(271.8 ps at SS, 172.7 ps at FF) and ``u_axi_reset_sync.delay$_DFF_P_`` for
``axi_clk`` (270.7 ps and 170.6 ps). The route-13 sign-off found the port
registers within 6.9 ps of the mean at every corner, against its limit of
44.4 ps for ``clk``. The 512 clock gates of the completion entries sit
inside the block on ``clk`` and add no clock at the boundary.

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
A0        input paths    hold +7.3, shift FF, ``s_axi_wdata[24]``     setup +53.4, func SS, ``hdr0_tlp[47]``
A0        output paths   setup +163.8, func SS, ``vrd1_cause[2]``     hold +50.4, func FF, ``err_irq``
A0        skew allowed   7.3                                          50.4
B0        input paths    hold +4.9, shift FF, ``s_axi_wdata[6]``      setup +52.9, func SS, ``hdr1_tlp[2]``
B0        output paths   setup +163.0, func SS, ``vrd1_cause[2]``     hold +45.4, func FF, ``err_irq``
B0        skew allowed   4.9                                          45.4
========  =============  ===========================================  ===========================================

The A0 figures are those of the route-13 sign-off and the B0 figures
those of the b0-3 sign-off, both of the build of commit 2dd3b12. The
figures report derives the same bounds on the flow's extraction and
timer, and gives 6.4 ps late and 32.9 ps early for A0 and 4.2 ps and
28.0 ps for B0. Its
port slacks differ from those of sign-off, on outputs by the way that
timer counts an output delay from its reference register (Tools of the
svct flow, section Written constraints), and on inputs by a few ps that
have not been traced. The allowances above therefore take the figures of
sign-off.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
synchronized inside the block, for assertion as well as release, and may be
driven by any chip reset. ``core_rst_n`` must stay low for at least 1 ns and
``axi_rst_n`` for at least 2 ns, one cycle of each synchronizer's clock with
its setup and hold. A shorter pulse may be missed. ``axi_rst_n`` must
also reset the AXI master or interconnect port that drives the block,
because the block drops a write of which only one half has transferred.
Both clocks must run
during and after a reset, and ``axi_clk_en`` must keep toggling, because
the synchronizers and the sweep of the tag store after a core reset run on
them. After a core reset the header lanes open after the sweep, 256 cycles
later. The constraints bound the wire from each reset pin to its
synchronizer at 440 ps and check no hold on it.

Scan
====

The block has 36 scan chains from ``scan_in[35:0]`` to ``scan_out[35:0]``
on the west edge, with ``scan_en`` high in shift. Every chain inverts,
because the scan flops of the kit have only an inverted output. The AXI
clock gate is opened by ``scan_en``, so every scan flop shifts on ``clk``.

Pins
====

Every signal pin lies on the die edge, on M5 on the north and south edges
and on M4 on the east and west edges. Pins of a group on the north, south
and east edges stand at a pitch of 0.096 um. The pin groups of each edge
are given in the following table (positions in um from the south-west
corner of the 397.440 by 200.880 um die, x along the north and south
edges and y along the east and west).

=====  ==================================================================  ====  =====  ==================
Edge   Signals                                                             Pins  Layer  Span
=====  ==================================================================  ====  =====  ==================
south  ``hdr0_*``                                                          149   M5     84.108 to 98.316
south  ``hdr1_*``                                                          149   M5     183.468 to 197.676
south  ``hdr2_*``                                                          149   M5     199.788 to 297.036
south  ``hdr3_*``                                                          149   M5     299.148 to 340.620
north  ``vrd0_*``                                                          24    M5     96.108 to 98.316
north  ``vrd1_*``                                                          24    M5     195.468 to 197.676
north  ``clk``                                                             1     M5     198.732
north  ``vrd2_*``                                                          24    M5     210.636 to 233.964
north  ``vrd3_*``                                                          24    M5     309.324 to 342.348
east   ``s_axi_*``, ``err_irq``, ``axi_clk_en``, ``axi_rst_n``             109   M4     2.028 to 198.828
west   ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en``, ``core_rst_n``  74    M4     3.516 to 197.340
=====  ==================================================================  ====  =====  ==================

The clock, reset and scan pins enter at the places of the following table
(pin centre, um).

================  =====  =====  =======  =======
Pin               Edge   Layer  x        y
================  =====  =====  =======  =======
``clk``           north  M5     198.732  200.838
``axi_clk_en``    east   M4     397.398  53.484
``axi_rst_n``     east   M4     397.398  56.460
``core_rst_n``    west   M4     0.042    139.884
``scan_en``       west   M4     0.042    97.356
``scan_in[0]``    west   M4     0.042    3.516
``scan_out[0]``   west   M4     0.042    6.252
``scan_in[35]``   west   M4     0.042    194.604
``scan_out[35]``  west   M4     0.042    197.340
================  =====  =====  =======  =======

The scan pins stand in pairs up the west edge, one pair in each band of
rows in which a chain is stitched, and ``scan_out[n]`` lies 2.736 um above
``scan_in[n]``.

Routing and power
=================

Routing
-------

The block routes signals on M2 to M7 and leaves 2,080 of the 6,210
vertical M7 tracks (33.5%) to the chip. They lie in 65 stripes of 32
tracks (2.048 um), one every 96 tracks (6.144 um) across the whole die,
the first from x = 0.048 um. The abstract obstructs M7 only in the gaps
between the stripes, so a chip router can use them, and the figures
report counts the same 2,080 tracks open in the A0 abstract. M8 and M9
carry only the block's grid and are obstructed over the whole die but for
the supply pins.

Supply straps
-------------

The supply pins are the M9 straps of the following table, which run
north to south over the core (y 2.151 to 198.729 um). The chip's bumps or
its own M9 grid must feed them.

====  ======  =====  ==============  ========  ========
Net   Straps  Width  First x         Last x    Pitch
====  ======  =====  ==============  ========  ========
VDD   73      1.6    5.760           394.560   5.4
VSS   73      1.6    3.160           391.960   5.4
====  ======  =====  ==============  ========  ========

Static drop and power
---------------------

The sign-off computes the block's static drop at SS, with the SRAM power
of the specification (3 mW a tag bank and 1 mW a log macro), fed as the
chip's bumps feed it: a 16 um pad every 50 um on each rail, landing on
the M9 straps under it (Autoharp-SVCT Specification, section Routing and
power). The
drop is shared out with the chip, whose own grid and bumps above the pads
may take what is left of the 3% limit, as the following table gives for
the 0.63 V supply.

========  ====  ==================  =======  ==================
Stepping  Rail  Block drop          Limit    Left to the chip
========  ====  ==================  =======  ==================
A0        VDD   7.77 mV (1.23%)     18.9 mV  11.1 mV (1.77%)
A0        VSS   10.8 mV (1.71%)     18.9 mV  8.1 mV (1.29%)
B0        VDD   7.78 mV (1.23%)     18.9 mV  11.1 mV (1.77%)
B0        VSS   10.8 mV (1.71%)     18.9 mV  8.1 mV (1.29%)
========  ====  ==================  =======  ==================

The A0 figures are those of the route-13 sign-off and the B0 figures
those of the b0-3 sign-off, both of the build of commit 2dd3b12. A0 draws
172.8 mW at SS over the testbench's sustained workload and B0 172.9 mW,
against 181.6 mW in release 1.0.
The drop figures rest on the SRAM power of the specification and on the
pad model, not on the chip's bumps, so the chip must compute its own
share with its bump map.
