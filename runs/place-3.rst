==========================================
Run place-3: reduced RTL, checks in place
==========================================

.. sectnum::

Setup
=====

The RTL authors cut the banks and lanes down between place-2 and this
run, and the flow settings of place-2 stayed. The chain trace of the CI
check now follows the inverters that repair puts into the chains, which
place-2 had taken for breaks. RTL and flow are the working tree on top of
commit a87dd46 on 2026-12-21.

Result
======

The figures of place-2 and of this run are given in the following table,
at SS with ideal clocks, placement estimates.

==========================  ==============  ==============
Figure                      place-2         place-3
==========================  ==============  ==============
cells, synthesized          191,035         130,964
registers                   44,792          27,754
area, cells and macros      39,416 um2      30,239 um2
die                         420.1 x 212.2   369.4 x 186.8
longest scan chain          1,400           868
setup WNS, func             -195.3 ps       -176.6 ps
setup TNS, func             -35,568 ps      -24,840 ps
hold WNS at FF, func        -10.7 ps        -3.4 ps
setup WNS, shift            284.3 ps        363.2 ps
routing usage, overflow     17.5%, 0        18.0%, 0
utilization, placed         54%             53%
SLVT cells, placed          8.5%            15.0%
==========================  ==============  ==============

The CI checks pass in both modes::

    check: func: 0 unconstrained endpoints
    check: func: longest scan chain 868 flops
    check: func: 18 macros
    check: func: 0 open supply pins

The miss of -176.6 ps is four times the 44 ps that placement may leave.
The worst path of each group is given in the following table. All of them
come from the RTL: single-cycle loops across the die, or 20 to 28 gates in
one cycle.

===============================================  ==============================================  =======  =====  =======
Startpoint                                       Endpoint                                        Slack    Gates  Wire
===============================================  ==============================================  =======  =====  =======
u_store.u_req_xbar.complete_room                 u_store.g_bank[*].u_bank.complete_entry         -177 ps  10     705 um
u_store.now                                      u_store.g_bank[*].u_bank.waiter_expired         -156 ps  22     188 um
g_lane[*].u_ingress.u_route.source_ok            u_store.g_bank[*].u_bank.complete_ahead         -145 ps  16     449 um
u_store.g_bank[*].u_bank.waiter_order            u_store.g_bank[*].u_bank.waiter_expired         -139 ps  28     82 um
u_store.u_req_xbar.bank_purge_set                u_store.g_bank[*].u_bank.u_sram.u_macro/wd_in   -125 ps  18     291 um
u_store.g_bank[*].u_bank.merge_source            u_store.g_bank[*].u_bank.u_sram.u_macro/wd_in   -124 ps  22     250 um
u_store.g_bank[*].u_bank.merge_source            u_store.g_bank[*].u_bank.merge_word             -119 ps  22     283 um
u_store.g_bank[*].u_bank.waiter_valid            u_store.g_bank[*].u_bank.waiter_expired         -102 ps  27     41 um
u_store.g_bank[*].u_bank.result_read             u_store.g_bank[*].u_bank.result_count           -96 ps   20     307 um
hdr0_tlp                                         g_lane[0].u_ingress.accepted                    -81 ps   7      303 um
vrd1_ready                                       g_lane[1].u_verdict.count                       -61 ps   10     234 um
===============================================  ==============================================  =======  =====  =======

Diagnosis
=========

The room flags of the request crossbar still reach the lanes and come
back through the crossbar into the queue entries of all 16 banks in one
cycle, 700 um with 24 buffers. The shared time stamp ``now`` and the
purge operation of the crossbar are broadcast to all banks and then go
through the age compare or the write-back merge in the same cycle. Inside
a bank, the timeout decision takes 27 to 28 gates from the waiter state,
and the write-back merge 22 gates to the SRAM's data pins. The remaining
misses are at the header and verdict ports, where 7 to 10 gates follow
the outside budget before the first register.

A register stage at the crossbar (one of the spare latency cycles), a
registered copy of ``now``, the wait limit and the purge operation in each
bank, and a timeout decision taken from registered age comparisons would
remove the worst groups. Placement alone cannot recover them.

Not checked
===========

Hold and skew wait for the clock tree. The early sign-off run on this DEF
passed the lock, taps, exceptions and constrained checks, and failed the
SDC check on the scan ports alone::

    FAIL  sdc          20 of 22 items passed, 477 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more:
            no [[timing.port]] gives input_ns (the SDC has [0, 0.3556] ns as written at SS)

The functional mode must time the scan ports, because the last flop of
each chain drives its scan output there, and the locked limits give them
a budget only in the shift mode. The sign-off configuration needs a port
entry for ``scan_in*`` and ``scan_out*`` in the functional mode, at 40% of
the period as in the shift mode.
