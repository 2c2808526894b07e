==========================================================
Run stalls-1: lane stall causes of release 1.1
==========================================================

.. sectnum::

Setup
=====

Release 1.1 meets four headers a cycle at seed 1 only. Before any change
of the RTL, the workload run of the locked testbench was repeated with the
RTL of release 1.1 (commit bcd5522) under a monitor that names the cause
of every lane cycle with ``hdrN_ready`` low. The monitor,
``sim/stall_harness.sv``, wraps the testbench without changing it and
reads the lane's flow-control terms one edge before the ready flop loads.
Each rise of the testbench's own count of low cycles inside its measured
window of 4,000 cycles is given the cause read for that cycle, so the
totals equal the testbench's. ``make check-stalls`` forces lane 0's
verdict queue to report no room for one cycle and passes only when the
monitor counts that stall, and ``make check-selftest`` also holds the table
to a planted log whose causes miss one low cycle.

The causes, in the order in which a cycle is given to the first that
holds, are given in the following table.

==============  ==============================================================
Cause           Lane state one edge before ``hdrN_ready`` is low
==============  ==============================================================
reset           core reset, its early warning or the sweep after it
queue           the verdict queue could not take the verdicts in flight
slots           all 12 completion slots taken
credit_none     a completion without a credit, and no lane holds an idle
                completion credit of its bank
credit_unlent   a completion without a credit, another lane holds an idle
                credit of its bank but none holds both, so none can lend
credit_offer    a completion without a credit, another lane holds both
                credits idle, but the offer is not sure and ready falls for
                the cycle of the lend
==============  ==============================================================

No low cycle had more than one of these causes at any seed.

Result
======

``make stalls`` printed the following lines for seeds 1 to 5, the
measurement set.

.. code-block:: text

     seed    rate     low  reset  queue  slots  credit_none  credit_unlent  credit_offer
        1   4.000       0      0      0      0            0              0             0
        2   3.999       4      0      0      3            0              1             0
        3   3.997      12      0      0      3            0              1             8
        4   3.999       2      0      0      0            0              2             0
        5   3.994      24      0      2      4            0             10             8

Over the five seeds, 30 of the 42 low lane cycles are completions without a
credit, 10 for full slots and 2 for queue room. No credit wait found its
bank without an idle credit somewhere: in 14 cycles an idle credit was held
by a lane that could not lend it, because lending takes both of a lane's
credits idle, and in 16 a lane could lend but its offer was not sure. At
seed 5, lane 0 had 14 of the 24 low cycles, 8 of them with no lane able to
lend. The lowest lane borrows first but is also the lender that every other
lane asks first, so its own credits are spent most often.

The first run of the target also ran seeds 6 to 10 on this RTL, which was
not intended, because these seeds are kept for the final RTL. It gave
4.000, 3.997, 4.000, 3.997 and 4.000 headers a cycle there. No size or
setting was chosen from these figures.

Consequence
===========

Every credit wait had an idle credit of its bank somewhere, so more credits
in each lane or a lender that gives a single idle credit both serve it. The
slot cause stays at 10 cycles and needs its own change, and the queue
cause, 2 cycles at seed 5, is bound by the 24 places that the locked
testbench holds to exactly.
