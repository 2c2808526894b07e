==========================================================
Run stalls-2: the workload at seeds 1 to 10 on release 1.2
==========================================================

.. sectnum::

Setup
=====

``make stalls`` ran the workload of the locked testbench at seeds 1 to 10
on the RTL of commit 6d2a528 (three completion entries of each bank in
each lane, 14 slots, lending while two credits are idle), with the stall
monitor of run stalls-1. Seeds 6 to 10 were run this once, on this RTL, and
no size or setting was chosen from them. Seeds 1 to 5 had been run on each
attempt (runs perf-1 to perf-3).

Result
======

The target printed the following lines.

.. code-block:: text

     seed    rate     low  reset  queue  slots  credit_none  credit_unlent  credit_offer
        1   4.000       0      0      0      0            0              0             0
        2   4.000       0      0      0      0            0              0             0
        3   4.000       0      0      0      0            0              0             0
        4   4.000       0      0      0      0            0              0             0
        5   4.000       0      0      0      0            0              0             0
        6   4.000       0      0      0      0            0              0             0
        7   4.000       0      0      0      0            0              0             0
        8   4.000       0      0      0      0            0              0             0
        9   3.999       3      0      2      1            0              0             0
       10   4.000       0      0      0      0            0              0             0

The measurement set, seeds 1 to 5, has no lane cycle of ``hdrN_ready`` low.
Seed 9 loses 3 lane cycles, 2 for verdict-queue room and 1 for full slots,
and gives 3.999 headers a cycle. No credit wait is left at any of the ten
seeds. The queue's 24 places are held to exactly 23 headers by the locked
testbench, so the queue cause stays open.
