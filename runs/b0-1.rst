======================================================
Run b0-1: the B0 hold and transition ECO on route-10
======================================================

.. sectnum::

Setup
=====

The B0 stepping is the A0 layout of route-10 judged by the revised recipe
of the specification's B0 stepping section: hold uncertainty 10 ps on
every clock in place of 5 ps, and a data transition limit of 75 ps in place
of 100 ps. The ECO stage (``make b0``, ``flow/b0.tcl``) reads the routed
and filled A0 database, times it under the B0 constraints
(``constraints/svct_b0_func.sdc``, which sources the A0 constraints and
tightens the two limits), and repairs transition and hold on data nets
only, with 8 threads.

Before the repair it holds every register, clock gate, macro, clock
buffer, port buffer and tie cell, and every clock net, as don't-touch, so
that only data cells can be sized or buffered. New and resized cells are
legalized with the others locked, the wires of every net whose pins
changed or moved are cleared, and the router routes them again
incrementally. The stage then checks antennas, router markers and supply
pins, extracts the wires again and writes the DEF, netlist, GDS and, in two
sessions of one corner each, the hand-off views.

The flow ran from a clean build folder at commit 5655fec (flow of commit
1b6ba7d unchanged), and gave the same figures as its first run at commit
1b6ba7d. The whole sign-off ran alone on it at commit 5655fec.

Result of the flow
==================

The figures of the ECO stage, on extracted wires in the functional mode,
are given in the following table.

==============================  ===================  ===================
Item                            before the ECO       after the ECO
==============================  ===================  ===================
setup at SS, WNS and TNS        +39.3 ps, 0 ps       +39.3 ps, 0 ps
hold at SS                      +23.9 ps             +29.9 ps
hold at FF                      +5.6 ps              +8.8 ps
pins over 75 ps                 103                  0
capacitance violations          0                    0
==============================  ===================  ===================

Hold is judged with the 10 ps uncertainty of B0, so the hold slacks before
the ECO are 5 ps under those of A0. The repair touched the following.

==============================  ==========================================
Item                            Count
==============================  ==========================================
cells added                     1,507 (1,441 hold buffers, 66 for slew)
cells resized                   172
cells moved by legalization     6
cells removed                   0
instances touched               1,682 of 189,200 logic instances (0.89%)
nets with changed pins          3,342
nets whose wires were cleared   329
held don't-touch                34,040 cells, 841 clock nets
router markers, antennas        0, 0
open supply pins                0
==============================  ==========================================

The hold buffers come from the repair's padding of endpoints that the
10 ps uncertainty left near zero. Followed through the B0 netlist to their
first load, 1,169 of the 1,441 drive the scan input of a chain flop, 232 an
SRAM data input, 39 the data input of a flop and one a logic cell.

Own checks
==========

The project's checks of what the sign-off command does not measure ran on
the B0 layout at commit 5655fec:

* ``make check-b0``: 0.89% of the A0 logic instances touched, against at
  most 3%; no register, clock gate or macro changed; SLVT 1.4% of cells;
  hold buffers 2.29% of the 28,106 um2 of cell area (A0: 1.91%).
* ``make check-scan-b0``: the scan shift simulation pushed a pattern
  through all 36 chains (33,181 flops) of the B0 netlist.
* ``make b0-equiv``: the B0 netlist is equivalent to the RTL.

Sign-off
========

The whole sign-off, ``signoff run signoff/svct_b0.toml -j 4 --record``,
ran alone on the B0 layout at commit 5655fec and took 70 minutes. It ended
with the following line.

.. code-block:: text

   SIGNOFF OPEN svct_b0 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed but the goals, where the workload's throughput of 3.944
headers a cycle misses 4.0, as in A0: B0 changes no RTL (``signoff/pending``
lists it). Its main figures, with the 10 ps hold uncertainty and the 75 ps
data transition limit of B0, are given in the following table.

==============================  ==============================================
Item                            Sign-off figure
==============================  ==============================================
setup, func                     +40.7 ps at SS, +148.7 ps at TT, +203.8 ps at FF
hold, func                      +30.2 ps at SS, +17.1 ps at TT, +9.1 ps at FF
setup and hold, shift           +323.9 ps at SS, +4.6 ps at FF
data transition                 69.2 ps worst at SS (at most 75), 0 pins over
clock slew at registers         36.6 ps at TT (at most 60)
port register skew, clk         5.1 ps at SS (at most 44.4)
static drop                     1.38% on VDD, 1.92% on VSS (at most 3%)
power, workload                 179.0 mW
cell area                       28,106 um2
==============================  ==============================================

The worst hold path of the functional mode at FF runs from a bank's write
register to the data input of its SRAM, and that of the shift mode from
the AXI read address port to a read register. The equivalence proof of the
sign-off command left 8 of its 101,033 compare points (parity event
registers of the store) to 20,000 random cycles, against 6 for A0; the
other checks of equivalence, gate simulation (24 of 24), LVS, frozen items
(5 of 5), crossings, electrical and routing passed. The rule deck ran on
168 of the die's 840 windows, which the command draws at random, and left
90,593 markers in 11 rules that the kit's stock blocks break as well, which
it does not judge. Two more draws of the DRC check alone on the B0
layout (``signoff run signoff/svct_b0.toml --only drc --seed 2`` and
``--seed 3``, each with its own output folder) passed as well, with 90,711
and 91,815 such markers in 12 rules. The draws may overlap, so between 168
and 504 windows were checked, and the rest of the layout was not checked
for DRC. The mutant check left the same survivor as in A0, the reset value of
a bank register, which is equivalent (Autoharp-SVCT Verification, section
Surviving mutants).
