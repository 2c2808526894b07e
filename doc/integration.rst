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

Views
=====

``make`` builds every hand-off view from a clean checkout. The Liberty views
are written one corner a session, from constraints without the input
drivers, which the chip's own constraints give. The views and
where they are written are listed in the following table.

=================  ======================================  ============================
View               File                                    Content
=================  ======================================  ============================
layout             build/svct/final/svct.gds               merged GDS, cells and macros
abstract           build/svct/views/svct.lef               pins, obstructions, M9 supply
timing, slow       build/svct/views/svct_ss.lib            SS 0.63 V 100 C
timing, fast       build/svct/views/svct_ff.lib            FF
netlist            build/svct/views/svct.v                 routed netlist with scan
parasitics         build/svct/views/svct.spef              extracted from the routed layout
constraints        constraints/svct_func.sdc, _shift.sdc   both modes
=================  ======================================  ============================

The B0 stepping is built by the same ``make``, as an ECO on the A0
database. Its views have the same names under ``build/svct/b0/``: the GDS,
DEF and netlist of the ECO in that folder, and the abstract, Liberty,
netlist and parasitics in ``build/svct/b0/views/``, written under the B0
constraints (``constraints/svct_b0_func.sdc`` and ``svct_b0_shift.sdc``).
B0 keeps the outline, pins, clock tree and macros of A0. The abstracts of
both steppings were identical in run b0-1, so the chip can take either
without a change to its floorplan.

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

Port budgets count from the mean clock arrival at the block's registers. The
chip's clock tree must therefore balance the block's clock pin so that the
block's mean register arrival matches the chip's registers at the other end
of each path.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
synchronized inside the block, for assertion as well as release, and may be
driven by any chip reset. Both clocks must run during and after a reset, and
``axi_clk_en`` must keep toggling, because the synchronizers and the sweep
of the tag store after a core reset run on them. After a core reset the
header lanes open after the sweep, 256 cycles later.

Scan
====

The block has 36 scan chains from ``scan_in[35:0]`` to ``scan_out[35:0]``
on the west edge, with ``scan_en`` high in shift. Every chain inverts,
because the scan flops of the kit have only an inverted output. The AXI
clock gate is opened by ``scan_en``, so every scan flop shifts on ``clk``.

Routing and power
=================

The block routes signals on M2 to M7 and leaves one track in three of M7 to
the chip, as stripes 32 tracks wide in every 96 across the whole block. M8
and M9 carry power. The supply pins are M9 straps, which the chip's bumps or
its own M9 grid must feed at the bump pitch. The block's share of the
static IR-drop budget is stated with its figures in the README, and the
chip's own drop adds to it.
