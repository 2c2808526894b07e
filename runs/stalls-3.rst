==========================================================
Run stalls-3: the workload at seeds 1 to 10 on release 1.3
==========================================================

.. sectnum::

Setup
=====

``make stalls`` ran the workload at seeds 1 to 10 on the RTL of commit
8aa20b4, with the stall monitor of run stalls-1, and again on the RTL of
commit c9bb3d3 (the waiter bound of the verdict queue lowered by one),
which printed the same table. Each lane now counts
every header it has taken until its verdict is queued, in the store as
well as in its own stages, so the verdict queue closes the lane for the
23 headers that the specification gives (section Results and verdicts).
The release 1.2 RTL counted only the lane's own stages, so the queue
rarely closed a lane there.

Result
======

The target printed the following lines.

.. code-block:: text

     seed    rate     low  reset  queue  slots  credit_none  credit_unlent  credit_offer
        1   4.000       0      0      0      0            0              0             0
        2   4.000       1      0      1      0            0              0             0
        3   4.000       0      0      0      0            0              0             0
        4   4.000       0      0      0      0            0              0             0
        5   4.000       0      0      0      0            0              0             0
        6   4.000       0      0      0      0            0              0             0
        7   4.000       1      0      1      0            0              0             0
        8   4.000       0      0      0      0            0              0             0
        9   3.999       3      0      2      1            0              0             0
       10   4.000       0      0      0      0            0              0             0

Seeds 2 and 7 each lose one lane cycle of the 16,000 in the window, for
room in the verdict queue, which prints as 4.000 (3.99975 before rounding).
Seed 9 loses 3 lane cycles, as in run stalls-2.

Cause and the change it led to
==============================

Every lane is offered a header in every cycle and its link takes one
verdict a cycle, so the verdict queue of a lane is loaded at its full rate
and its fill wanders. A monitor copy of the harness, not kept, printed the
queue's terms in each cycle of a low ``hdrN_ready``. With the first form
of the count, before commit dec4887, seeds 2, 6, 9 and 10 lost lane
cycles, each with 9 to 19 verdicts queued and 2 to 11 headers in flight,
one place over the bound, and each with the verdict that the link takes
at that edge still counted. The count now frees that place at the edge at
which the link takes the verdict (the late link ready only selects between
two bounds). That gave 4.000 at seeds 1 to 8 and 10 in the same monitor
copy at commit dec4887, and the table above at commit 8aa20b4.

The queue's 24 places and the 23 headers that they hold with the link
register are fixed by the specification and held by the testbench, so the
remaining cycles at seeds 2, 7 and 9 stay open.
