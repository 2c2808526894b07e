============================================
Run route-2: scan enable timed in the layout
============================================

.. sectnum::

Cause
=====

In run route-1 the sign-off electrical check found the scan enable tree far
over the slew limit in both modes::

    fail slew/func/SS: 201 pins over; worst rebuffer1037/A 0.2609 ns (at most 0.1)
    fail slew/shift/FF: 86 pins over; worst rebuffer1037/A 0.1568 ns (at most 0.1)

Both mode constraints hold ``scan_en`` by case analysis. The layout's timer
then carries no slew on that tree, so the flow reported no violation, and
the setup repair after the clock tree removed buffers from it that it took
for idle.

Fix
===

From the clock tree on, the flow reads the functional constraints and then
lifts the case analysis on ``scan_en``. The tree is timed like any other
net and held to the slew limit, and the shift paths into SI get hold
repair in the same pass. The constraints keep their case analysis, which
sign-off applies in each mode. The netlist is that of route-1 and place-4,
and all other settings are those of route-1.

Result
======

The figures of each stage are given in the following table, at SS for
setup and at FF for hold, functional mode, beside those of route-1.

=======================  ======================  ======================
Stage                    route-1                 route-2
=======================  ======================  ======================
clock tree, estimate     -19.3 / -222 / 9.9 ps   -16.9 / -123 / 10.0 ps
global route             -22.6 / -1,124 / 10.2   -24.9 / -1,393 / 10.0
routed, extracted        -16.1 / -166 / 5.3      -18.9 / -235 / 8.5
after the ECO            -14.3 / -144 / 10.9     -15.7 / -168 / 10.8
slew violations, flow    0                       0
=======================  ======================  ======================

Each cell gives WNS, TNS and hold. The repair after the clock tree found 19
slew violations on the scan enable tree and added 46 buffers there. The
extracted routed design has the scan enable pin of the worst flop of
route-1 at 43 ps.

The other figures of the final layout are given in the following table.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
clock tree                      868 buffers, 271 to 283 ps, 11.3 ps skew
clock arrival, clk              27,838 registers within 16.8 ps (SS) and
                                12.1 ps (FF) of the mean
clock arrival, axi_clk          94 registers within 2.1 ps of the mean
gcell edges over capacity       17 over the adjusted, none over the real
router violations               1 (the clock pin)
antenna violations              0
cell area, utilization          35,745 um2, 55%
fill cells                      176,304
SLVT cells                      22.5% of 165,367
hold buffers                    1.83% of the cell area
scan chains                     32, longest 873, none broken
==============================  ===========================================

The worst setup paths are those of route-1, from ``read_source`` of a bank
to the ``wd_in`` pins of its own SRAM, through 31 cells. The clock arrival
figures are the mean and spread of the midway latency at every register,
as the port budgets count them.

A whole sign-off run on this layout ended after two hours, when the
kernel stopped the sign-off command for lack of memory while other sign-off
runs shared the machine. It left no report, but its drop analysis had
finished. The feed points were 28 VDD and 21 VSS bumps at a pitch of 50 um,
with three points on the M9 strap under each, and the workload gave
121.8 mW, of which 57.0 mW are in the SRAMs::

    VDD  Average IR drop  : 2.12e-02 V
         Worstcase IR drop: 6.33e-02 V
         Percentage drop  : 10.04 %
    VSS  Average IR drop  : 3.02e-02 V
         Worstcase IR drop: 7.53e-02 V
         Percentage drop  : 11.96 %

The worst drop lies at the supply pins of the tag banks in the middle of
both rows (banks 3, 4, 11 and 12, 57 to 63 mV on VDD), and the logic
between the rows sees 40 to 56 mV. Even the average drop of VSS, 30 mV,
is 4.8% of the supply, so the grid below M9, not only the feed, misses
the limit of 3%. The VSS bumps now stand in the rows of the VDD ones, 25 um
beside them, which gives both rails the same count.

Not checked
===========

The clock pin is still placed off the die edge and off the M5 grid, which
leaves the one router marker. DRC, LVS, the clock audit and the other
checks of the stopped run gave no verdict.
