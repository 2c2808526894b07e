============================================
Run place-1: first placement of the full RTL
============================================

.. sectnum::

Setup
=====

The first complete RTL was synthesized at the slow corner and carried
through scan swap, stitching and timing-driven placement with the
floorplan of the plan. The RTL was the working tree on top of commit
a87dd46 on 2026-12-21, while its authors were still editing it, so the two
netlists of this run differ a little. Timing is at SS with ideal clocks,
scan flops, the ICG, 5% OCV and the uncertainties of the specification.

Synthesis
=========

The synthesized netlist is four times the size that the statement of
work estimates. Its figures are given in the following table.

==========================  ==============  ==============
Figure                      First netlist   Second netlist
==========================  ==============  ==============
cells                       188,195         190,798
registers                   44,136          44,792
area, cells and macros      38,989 um2      39,374 um2
area of the 18 macros       11,958 um2      11,958 um2
SLVT cells                  2.6%            2.6%
==========================  ==============  ==============

Of the registers, 34,300 sit in the 16 banks (about 2,140 a bank: two
queues of eight 70-bit operations, the wait buffer of eight 76-bit
entries, the result FIFO and the pipeline) and 8,100 in the four lanes.
ASAP7 flops have only QN, and registers keep their polarity, so nearly
every flop brings an inverter (41,900 INVx1), and every flop with an
enable brings an AO32 (34,100). The sign-off ceiling of 100,000 cells is
exceeded by 91%.

Two figures of the plan no longer hold with this netlist:

* 44,792 flops in 32 scan chains make chains of 1,400, over the limit of
  1,000. At least 45 chains are needed, and 48 leave room.
* The 46% outline is 418 by 211 um, not 295 by 147 um.

Placement
=========

The placed design reached 55% utilization with the scan flops and port
buffers in. Routing at this stage used a fifth of the tracks without
overflow::

    Total         15364096       3009552           19.59%             0 /  0 /  0
    wns max -233.21
    tns max -76579.38

The failing endpoints fall into a few groups, all of them RTL structure.
The worst path of each is given in the following table (second netlist,
placement estimates).

====================================================  ==============================================  =======  ======  ==========
Startpoint                                            Endpoint                                        Slack    Gates   Wire
====================================================  ==============================================  =======  ======  ==========
u_store.u_req_xbar.insert_room[8]                     u_store.u_req_xbar.complete_room[7]             -233 ps  16      531 um
u_store.g_bank[1].u_bank.result[20]                   u_store.g_bank[3].u_bank.result[7]              -179 ps  18      488 um
u_store.u_req_xbar.insert_room[8]                     u_store.g_bank[8].u_bank.complete_count[2]      -173 ps  21      425 um
u_store.g_bank[14].u_bank.parity_events               u_store.parity_events                           -162 ps  14      492 um
g_lane[0].u_ingress.e0                                g_lane[0].u_ingress.u_route.source_ok           -123 ps  17      327 um
hdr0_tlp                                              g_lane[0].u_ingress.ready_q                     -121 ps  13      177 um
u_regs.wait_limit[0]                                  u_store.g_bank[8].u_bank.merge_select[2]        -114 ps  17      219 um
u_store.g_bank[14].u_bank.waiter_valid[1]             u_store.g_bank[14].u_bank.read_same_key         -104 ps  17      385 um
vrd2_ready                                            g_lane[2].u_verdict.count                       -89 ps   11      232 um
====================================================  ==============================================  =======  ======  ==========

The request crossbar closes a loop across the die in one cycle: its room
flags go to the lanes, which decide whether to issue, and the issued
operation comes back through the crossbar into the queue entries of the
bank. The result FIFOs of all banks are popped by the response crossbar
in the same cycle in which it reads their heads. The wait limit leaves
the register block and reaches the age compare of all 16 banks in one
cycle. Each of these spans 400 to 700 um of wire with 12 to 25 buffers on
top of 13 to 21 gates, so no placement can close them.

Changes for the next run
========================

The channels between bank pairs held only a third of the bank logic, and
placement spread all logic evenly at 60% density over the whole core,
which lengthened the bank-internal paths. Routing at 20% of the tracks
leaves room to pack tighter, so the next run places at 75% density, and
the east end shrinks from 15% to 10% of the core width to widen the
channels. SLVT had 2.6% of the cells against an allowance of 32%, so
synthesis gets its default leakage price back.

Not checked
===========

Hold was not judged, because the clock tree is not built. The shift mode
was timed on the first netlist only. The picture and the CI checks were
first run on this layout, and the check found the chains too long.
