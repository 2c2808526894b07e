==========================================
Run place-4: scan pins by band, latest RTL
==========================================

.. sectnum::

Cause and fix
=============

In place-3 the scan pins were placed before the chains existed, in one
group on the west edge, so chains from the north and south bands ran
their first and last wires to the middle of the edge. Each pair of scan
pins now sits at the lower and upper quarter of the band of its chain.
The CI check also confirms that no chain ends on the first stage of a
reset synchronizer, and finds both first stages::

    check: func: 2 synchronizer first stages
    check: func: longest scan chain 873 flops
    check: func: 0 faults

The RTL changed again between the runs, so timing moved with it and not
with the pins.

Result
======

The figures of place-3 and of this run are given in the following table,
at SS with ideal clocks, placement estimates.

==========================  ==============  ==============
Figure                      place-3         place-4
==========================  ==============  ==============
cells, synthesized          130,964         127,531
registers                   27,754          27,914
area, cells and macros      30,239 um2      29,838 um2
die                         369.4 x 186.8   366.1 x 185.2
setup WNS, func             -176.6 ps       -203.3 ps
setup TNS, func             -24,840 ps      -55,190 ps
failing registers           204             277
hold WNS at FF, func        -3.4 ps         -5.8 ps
setup WNS, shift            363.2 ps        313.2 ps
routing usage, overflow     18.0%, 0        17.3%, 0
utilization, placed         53%             54%
SLVT cells, placed          15.0%           17.7%
==========================  ==============  ==============

The failing groups are those of place-3. The request crossbar's room
flags and the purge operation it holds now lead the list::

    u_store.u_req_xbar.insert_room -> u_store.g_bank[*].u_bank.complete_ahead
        20 gates, 12 buffers, 441 um, slack -203.3 ps
    u_store.u_req_xbar.purge_held_bank -> u_store.g_bank[*].u_bank.u_sram.u_macro/wd_in
        28 gates, 5 buffers, 160 um, slack -148.7 ps

Not checked
===========

Hold and skew wait for the clock tree. The early sign-off run was not
repeated on this DEF.
