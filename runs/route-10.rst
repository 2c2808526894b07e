======================================================
Run route-10: frozen RTL to GDS and the whole sign-off
======================================================

.. sectnum::

Setup
=====

The frozen RTL of commit c69c137 was taken from synthesis to GDS and views
with the flow of commit 9921dd0 and 8 threads. Against route-8 the ECO
stage buffers input ports that reach logic, and the M5 to M8 stacks of the
grid take at most seven rows of cuts. The whole sign-off
(``signoff run signoff/svct.toml -j 4 --record``) ran alone on it at commit
d2c3f6b and took 77 minutes. A second ``make`` from a clean checkout of
that commit gave the same netlist and the same DEF.

Result
======

The figures of the flow, at SS for setup and at FF for hold in the
functional mode, are given in the following table, next to route-8.

=====================  ==================  ==================
Stage                  route-8             route-10
=====================  ==================  ==================
clock tree, setup      +19.0 ps            +4.7 ps
global route, setup    +44.9 ps            +33.9 ps
routed, setup          +48.8 ps            +39.3 ps
routed, hold at FF     +7.3 ps             +6.3 ps
after the ECO          +48.8 ps, +8.6 ps   +39.3 ps, +10.6 ps
ports without buffer   2                   0
router violations      0                   0
design area            40,217 um2          40,213 um2
=====================  ==================  ==================

The sign-off ended as follows::

    SIGNOFF OPEN svct (not signed off): 27 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Its main figures are given in the following table.

==============================  ==============================================
Item                            Sign-off figure
==============================  ==============================================
setup, func                     +40.5 ps at SS, +148.7 ps at TT, +203.6 ps at FF
hold, func                      +28.5 ps at SS, +10.9 ps at FF
setup and hold, shift           +323.8 ps at SS, +5.5 ps at FF
clock slew at registers         36.6 ps at TT (at most 60)
port register skew, clk         5.1 ps at SS (at most 44.4)
data slew                       92.0 ps at SS (at most 100)
static drop                     1.38% on VDD, 1.90% on VSS (at most 3%)
power, workload                 179.0 mW
coverage, lines and branches    100%, 99.77%
mutants, all and control        93.3% (28 of 30), 100% (20 of 20)
==============================  ==============================================

The only open item is the workload's throughput, 3.944 headers a cycle
against the goal of 4.0, which ``signoff/pending`` lists. The rule deck ran
on 168 of the die's 840 windows, which the command draws at random, and
left 90,451 markers in 11 rules that the kit's stock blocks break as well.
Two more draws of the DRC check alone (``--only drc --seed 2`` and
``--seed 3``) passed as well, with 90,731 and 91,790 such markers in 12
rules. The draws may overlap, so the windows checked number between 168
and 504.
Two mutants survived, one in the reset value of a bank register and one on
the routing flag of the tenth completion slot of lane 2.

Sign-off again at commit 5655fec
================================

The layout of route-10 was rebuilt by ``make`` from an empty build folder
at commit 5655fec, with the same figures at every stage, and the whole
sign-off (``signoff run signoff/svct.toml -j 4 --record``) ran on it again,
alone on the machine, in 68 minutes. It ended with the same line,
``SIGNOFF OPEN svct``: 27 checks passed and the throughput goal is open.
Every slack, slew, skew, drop and power figure of the table above came out
the same. Two figures differ: the mutant check, with the testbench check
added after the first run, caught 29 of 30 mutants (96.7%; control 20 of
20), and left only the equivalent mutant 15; and the equivalence proof of
the RTL against the netlist left 8 of its 101,033 compare points, all
parity event registers of the store, to 20,000 random cycles, against 6 in
the first run. The rule deck ran on its default draw of 168 windows and
left 90,451 markers in the 11 rules that it does not judge.
