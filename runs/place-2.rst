=============================================
Run place-2: denser placement, wider channels
=============================================

.. sectnum::

Cause
=====

In place-1 the placer spread all logic at 60% density over the whole
core, although routing needed only a fifth of the tracks. The logic of
one bank then lay up to 450 um apart: the path from ``waiter_valid`` to
``read_same_key`` of bank 14 starts and ends 16 um apart and runs 451 um.
The bank channels held only a third of the bank logic, and the east end,
which holds the register block and the log, had 15% of the core width for
830 flops.

Fix
===

Three settings changed, each on the evidence of place-1:

* Placement density 0.75 instead of 0.6, because routing used 20% of the
  tracks with no overflow.
* East end 10% of the core width instead of 15%, which widens each bank
  channel from 52.8 to 58.5 um.
* SLVT at the synthesis tool's default price, because place-1 had 2.6%
  SLVT cells against an allowance of 32%.

The RTL changed between the runs as well (190,798 to 191,035 cells, the
same 44,792 registers), so the gain is not all the layout's.

Result
======

The figures before and after are given in the following table, at SS,
placement estimates, ideal clocks.

==========================  ==============  ==============
Figure                      place-1         place-2
==========================  ==============  ==============
setup WNS, func             -233.2 ps       -195.3 ps
setup TNS, func             -76,579 ps      -35,568 ps
failing registers           361             213
routing usage               19.6%           17.5%
overflow                    0               0
cell area, placed           47,328 um2      47,000 um2
utilization                 55%             54%
SLVT cells, placed          2.6%            8.5%
==========================  ==============  ==============

The worst path is still inside a bank, and now lies in the RTL::

    u_store.g_bank[14].u_bank.waiter_valid[1] -> read_same_key
    19 gates, 13 buffers, 451 um, slack -195.3 ps

Its logic alone takes 482 ps, with a net of 47 loads in the middle (the
waiter select).

Not checked
===========

Hold and clock skew were not judged, because the tree is not built. The
scan chains were still too long for this netlist (1,400 flops).
