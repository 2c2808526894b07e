==========================================
Autoharp-SVCT Specification
==========================================

.. sectnum::

Design
======

Autoharp-SVCT (block ``svct``) validates the source of every ingress TLP
header of a 144-lane PCIe 6.0 switch with 48 ports, and tracks every
outstanding non-posted request until its completions return. Four header
lanes deliver up to four headers a cycle. Every header receives exactly one
verdict, forward or drop, on the verdict link of its own lane. Requests are
checked against the bus range of their ingress port. Completions are routed
to their egress port by their requester bus and are matched against a tag
store of 8,192 entries held in 16 single-port SRAM banks. Unexpected
completions are dropped and their headers logged in two further SRAMs.
Registers and counters are reached over AXI4-Lite.

The block is one flat level in ASAP7. The core clock ``clk`` runs at
1.125 GHz (888.889 ps) and the register clock ``axi_clk`` at half that rate.

The ports and registers, and the outcome of every pair of requests that can
meet on one resource, are given in the Autoharp-SVCT Interface document.

Header processing
=================

Header layout
-------------

The ingress pipelines present each header in the switch's internal layout,
which is the PCIe 4DW header layout byte for byte with one exception: byte 1
carries the upper six bits of the 14-bit tag, in place of the traffic class
and the T8 and T9 bits, which travel elsewhere in the switch. Byte *k* of the
header is ``hdrN_tlp[8k+7:8k]``. The fields that the block reads are listed
in the following table. All other bits are ignored.

==================  ===================  ==================================
Field               Bits of hdrN_tlp     Used by
==================  ===================  ==================================
Fmt[2:0]            [7:5]                every header
Type[4:0]           [4:0]                every header
Tag[13:8]           [13:8]               requests and completions
Length[9:8]         [17:16]              requests and completions
Length[7:0]         [31:24]              requests and completions
Requester bus       [39:32]              requests
Requester dev/fn    [47:40]              requests
Tag[7:0]            [55:48]              requests
First DW BE         [59:56]              memory reads
Last DW BE          [63:60]              memory reads
Status[2:0]         [55:53]              completions
Byte Count[11:8]    [51:48]              completions
Byte Count[7:0]     [63:56]              completions
Requester bus       [71:64]              completions
Requester dev/fn    [79:72]              completions
Tag[7:0]            [87:80]              completions
Lower Address[6:0]  [94:88]              completions
==================  ===================  ==================================

A Length of 0 stands for 1,024 DW and a Byte Count of 0 for 4,096 bytes.

Header classes
--------------

The decoder sorts each header by Fmt and Type into one of four classes, as
the following table gives. A non-posted request is inserted into the tag
store with the byte count that its completions will carry.

===========================  ==========  =======  ==============  ===========================
Header                       Fmt         Type     Class           Inserted byte count
===========================  ==========  =======  ==============  ===========================
Memory read (MRd)            000, 001    00000    non-posted      read length in bytes
I/O read or write            000, 010    00010    non-posted      4
Configuration read or write  000, 010    0010x    non-posted      4
FetchAdd, Swap               010, 011    0110x    non-posted      4 x Length
CAS                          010, 011    01110    non-posted      2 x Length
Memory write (MWr)           010, 011    00000    posted          none
Message                      001         10xxx    posted          none
Message with data            011         10xxx    posted          none
Completion (Cpl)             000         01010    completion      none
Completion with data (CplD)  010         01010    completion      none
any other                                         unsupported     none
===========================  ==========  =======  ==============  ===========================

The read length of a memory read counts the bytes from the first enabled
byte to the last. With Length 1 it runs from the lowest to the highest set
bit of First DW BE, and a First DW BE of 0 (a zero-length read) counts as 1.
With a longer Length it is 4 x Length, less the clear low-order bits of
First DW BE below its lowest set bit, less the clear high-order bits of Last
DW BE above its highest set bit. A read of 4,096 bytes is stored as 0.

An unsupported header is dropped with cause unsupported type. Locked reads
and locked completions are unsupported, because the switch does not forward
locked transactions through this block.

Source check
------------

One port is the upstream port, named by the ``UPSTREAM`` register. Every
port *p* has a secondary bus ``sec[p]`` and a subordinate bus ``sub[p]``, and
its range holds every bus *b* with ``sec[p] <= b <= sub[p]``. A range with
``sec > sub`` is empty. Both requests and posted headers are checked as
follows, and a header that fails is dropped with cause source violation.

* From a downstream port *p*, the requester bus must lie in the range of *p*.
* From the upstream port, the requester bus must lie outside the range of the
  upstream port, which covers the whole switch.
* A header from port 48 to 63 fails.

A non-posted request that fails the source check never reaches the tag store.
Completions are not source-checked.

Completion routing
------------------

A completion goes to the lowest-numbered downstream port whose range holds
its requester bus. When two or more downstream ranges hold it, the
``overlap`` bit of ``IRQ_STATUS`` is set. A completion whose bus lies in no
downstream range goes to the upstream port if the bus lies outside the
upstream port's range, and is otherwise dropped with cause no route. When
``UPSTREAM`` names no port, a completion whose bus lies in no downstream
range is dropped with cause no route.
Completions are looked up in the tag store whatever their route, so a
completion with no route still retires its entry. The store's outcome takes
precedence: an unexpected completion is reported as unexpected even when it
has no route.

Each lane compares its completion's requester bus with all 48 ranges in the
cycle after the header is accepted and encodes the egress port in the next,
so the four lanes hold 192 comparator pairs.

Tag store
=========

Key, index, bank and set
------------------------

The key of a request or completion is its 16-bit requester ID and its 14-bit
tag, 30 bits in all. The low 12 key bits are ``Tag[11:0]``. The upper 18 bits
form the residual key ``r = {bus[7:0], devfn[7:0], Tag[13:12]}``. The index
is the low 12 bits exclusive-ORed with a mix of the residual key.

::

   f[11:4] = reverse(bus) ^ {devfn[3:0], devfn[7:4]} ^ {6'b0, Tag[13:12]}
   f[3:0]  = bus[3:0] ^ bus[7:4] ^ devfn[3:0] ^ devfn[7:4]
   index   = Tag[11:0] ^ f
   bank    = index[3:0]
   set     = index[11:4]

``reverse(bus)`` puts bus bit 0 at index bit 11 and bus bit 7 at index bit 4.
Because the residual key is stored and ``f`` depends only on it, the bank,
the set and the residual key together give back the whole key, so a match is
exact. Consecutive tags of one requester land in consecutive banks.
Neighbouring buses and functions land in different sets, so requesters that
all count their tags up from 0 spread over the store. With 47 endpoints on
buses 1 to 47, each with tags 0 to 31, every one of the 1,504 requests finds
a set of its own.

Entry and word
--------------

Each bank is one 256 x 64 SRAM. Word *s* holds the two ways of set *s*, way 0
in bits [31:0] and way 1 in bits [63:32]. An entry has the following fields.

==========  ======  ===================================================
Bits        Field   Meaning
==========  ======  ===================================================
[31]        valid   the entry tracks a request
[30:13]     key     residual key
[12:1]      bytes   remaining byte count, 0 standing for 4,096
[0]         parity  even parity over bits [31:0]
==========  ======  ===================================================

A word of all zeros holds two free ways with correct parity, which is what
the sweep after a core reset writes (section Resets gives the one
exception, an invalid entry left in set 0).

Operations
----------

A bank serves one operation every two cycles. The lanes give it four kinds.

* Insert, for a non-posted request. A key that is present in a way or among
  the bank's waiters is dropped with cause duplicate tag, and nothing is
  written. Otherwise the request takes the lower free way and is forwarded.
  If both ways are taken it joins the bank's wait buffer and has no verdict
  yet.
* Retire, for a completion without data or with a status other than
  successful. A matching entry is freed and the completion is forwarded.
* Consume, for a successful completion with data. It carries
  ``4 x Length - LowerAddress[1:0]`` bytes. A matching entry whose remaining
  count equals the completion's Byte Count is freed when the completion
  carries at least that many bytes, and otherwise keeps the difference. The
  completion is forwarded. A matching entry with another count is left as it
  is and the completion is unexpected. A completion that carries more bytes
  than remain frees the entry.
* Purge, from the ``PURGE`` register. A matching entry is freed. No verdict
  is given. A purge goes ahead of the operations queued in its bank.

A retire or consume that matches no entry is unexpected: the completion is
dropped with cause unexpected completion and its header is written to the
log.

Every valid way that an operation reads is checked for parity. A way with a
parity error is freed by the write-back, counted in ``CNT_PARITY`` and sets
the ``parity`` bit of ``IRQ_STATUS``. The operation then proceeds as if that
way were free. A completion that finds no match while a way of its set had
a parity error is dropped with cause parity error and is not logged.

Waiting, release and timeout
----------------------------

Each bank holds up to 4 waiting requests in arrival order, each with its
key, byte count, lane, handle and arrival time. When an operation frees a way
of a set, the oldest waiter for that set is written into the freed way by the
same write-back and is forwarded. Such an operation gives two results. An
operation releases at most one waiter, even when it frees both ways. A
waiter's age counts core cycles from the write-back that placed it in the
wait buffer. The oldest waiter is dropped with cause set-full timeout once
its age reaches ``WAIT_LIMIT``, and only the oldest can time out, since all
share one limit. Both decisions are taken in the bank's own operation slot:
a waiter that an operation has claimed for release cannot time out
afterwards, and a waiter that has timed out cannot be claimed. A timeout
uses a free write-back slot and room in the result FIFO, so it can come a
few cycles after the age is reached. Lowering ``WAIT_LIMIT`` expires older
waiters at once.

When the wait buffer is full, the bank takes no further inserts until a
waiter leaves. Its request queue then fills. Retires, consumes and purges
use a separate completion queue and are never held behind a request.

With two ways to a set and random keys, a request finds its set full with
the probability in the following table. The throughput target holds at
1,024 outstanding requests. There, about 2 requests a cycle spread over 16
banks find a full set 2.6% of the time, so a bank receives a waiter every
300 cycles or so. Each waits for the first of the two entries of its set to
retire, about 256 cycles when requests live 512 cycles, so a bank holds
fewer than one waiter on average, and more than 4 in about 0.2% of the time.
The store fills to about 6,000 entries before inserts block.

=============  =========
Outstanding    Set full
=============  =========
1,024          2.6%
2,048          9%
4,096          26%
8,192          59%
=============  =========

Bank pipeline
-------------

The bank reads the set at edge *t*, registers the two-way compare at *t+1*,
and writes the merged word at *t+2*. The next operation of the same bank
reads at *t+1*. When it addresses the same set, its compare takes the merged
word of the previous operation instead of the SRAM's output. This same-set
forward is fixed at one cycle, and the read cycle holds only the SRAM, its
wire and the two-way compare. The read and merge stages keep the set, key,
byte counts and completion slot of their operation in registers of their
own, so a completion entry of the queue is free as soon as its operation
leaves the pick stage.

Port schedule and reservations
------------------------------

The SRAM has one port, so a read may start only at an edge at which no
write falls. The bank reads in groups of up to three operations, one a
cycle, at *t*, *t+1* and *t+2*. Each operation is compared one edge after
its read, decided one edge later, and written from a register one edge
after its decision, so the group writes at *t+3*, *t+4* and *t+5*, and the
next group reads at *t+6*. The rate stays at one operation every two
cycles. The second operation of a group takes the first one's merged word
by the one-cycle same-set forward. The third takes the first one's word
from the write register when it shares that set, and the second one's by
the forward.

The wait buffer and the result FIFO are updated at the decision edge, one
edge before the write, so the next operation sees a waiter that joined or
left in the operation ahead. A read starts only when the result FIFO can
take two results for the new operation and for every operation already in
flight, and an insert is read only when the wait buffer has a free place for
it and for every insert in flight that may still join. Without these
reservations, operations in flight overflow the FIFO or the wait buffer.

A waiter that reaches the wait limit is dropped by a timeout operation of
its own, which takes an operation slot and gives one result. A release skips
a waiter that has reached its limit and takes the next oldest waiter of the
set. A waiter whose age reaches the limit at the same edge as a claim is
released. A purge or a completion matches the ways only, so a completion
whose key is still waiting is unexpected, and a purge of a waiting key finds
nothing.

Protocol models
---------------

The rules of this section were model-checked in Murphi before the bank was
built, with a model of the messages and a cycle-by-cycle model of one bank
(``make model``). The bank model follows the groups of three above with
both forwards. To finish within five minutes it carries byte counts of one
unit, so split completions are left to the message model. As in the bank, an
expired waiter leaves the model at an edge without a decision, in place of
a read. Both check that a way and a waiter hold each key at most
once, that byte counts stay consistent, that the oldest eligible waiter of a
set is released first, that every request gets exactly one verdict, and
that the store can always drain. They run at two sets of two ways with up to
four keys, and leave out parity, the log, resets, the hash and the verdict
queues. The reservations and the timeout operation above were found by
them, and each of their counterexamples is a directed test of the
testbench.

The bank model gives its completion lane three entries and three credits,
as the bank has in each lane, with the credit loop of the section Lane
flow control. With three entries it explores 8,039,909 states and finds no
error, and its proof that the store drains takes most of its 9 minutes, so
its time limit is 50 minutes. It models one lane of completions and one of
requests, so lending between lanes, the lane of a lent entry's result and
the completion slots are left to the testbench.

Results and verdicts
====================

Each bank puts its results into a result FIFO of its own. The response
crossbar moves at most one result a cycle into each lane's verdict queue,
which holds 24 verdicts. Each lane counts every header that it has taken
until the header's verdict leaves the queue for the link register,
wherever the header is, in the lane, in a bank or on the way back, except
a request that waits in a bank. Such a waiter reserves no verdict-queue
place until it is released or expires. One place is kept for a waiter's
result that may arrive at the edge at which the lane takes a header, so
the lane holds the verdicts of 23 headers in flight, the presented one
included. A place that the link empties at an edge counts as free at that
edge. Every other result has its place, so the crossbar takes it at once,
and only a waiter's result waits in its bank's FIFO for room, until the
queue has room for it besides the headers counted and one more header. A
bank whose result FIFO cannot take the results of another operation stops
starting reads, and never holds back a write-back. While a lane's link is
held, the results of its released or expired waiters can therefore fill a
bank's FIFO and stop that bank for every lane until the link takes
verdicts again.

The verdict causes and their codes are listed in the following table.

====  =====================  ==========================================
Code  Cause                  Given to
====  =====================  ==========================================
0     none (forward)         every forwarded header
1     source violation       requests and posted headers
2     no route               completions
3     unexpected completion  completions, which are logged
4     duplicate tag          non-posted requests
5     set-full timeout       non-posted requests
6     parity error           completions
7     unsupported type       any header
====  =====================  ==========================================

A forwarded completion carries its egress port in ``vrdN_egress``. Every
other verdict carries egress 0, because requests are routed by address
elsewhere in the switch.

Latency
=======

Latency counts the cycles from the clock edge at which a header is accepted
to the edge after which its verdict is first presented. It is specified
without contention, which means that no other header of the same lane is in
flight, the bank is idle and the verdict link is ready. The bounds and the
planned figures are given in the following table.

=======================================  =====  =======
Header                                   Bound  Planned
=======================================  =====  =======
posted, or dropped before the store      5      3
non-posted request (store)               9      9
completion                               9      8
=======================================  =====  =======

A request reaches the store one cycle later than a completion, because its
source check ends after the 48 range compares are registered, and its
operation then passes the repeater register. Under load, verdicts of one
lane compete for its link, and their order is free.

Lane flow control
=================

A header transfers on a lane when ``hdrN_valid`` and ``hdrN_ready`` are both
high, and a non-posted request only when ``hdrN_np_ready`` is high as well.
The ingress pipeline that finds ``hdrN_np_ready`` low may offer a posted
header or a completion from behind the request, which PCIe ordering allows.
Each lane holds credits for the queues of every bank: one request entry and
three completion entries of each bank are its own. A lane sends an operation
only with a credit, and the bank returns the credit when it frees the entry.
The operation passes a repeater register in the request crossbar on its way
to the bank. A request entry is freed when the request joins the wait buffer
or when its result is taken. A completion entry is freed as its operation
leaves the pick stage, and its credit is registered from the pick choice, so
the credit is on its way while the entry is still held. An operation sent on
that credit reaches the bank four cycles after the pick choice, two cycles
after the entry is freed. A lane sets aside up to three requests that find
no credit for their bank, and sends a set-aside request ahead of a new one
once its credit returns. It lowers ``hdrN_np_ready`` when the set-aside
requests and the requests already accepted could fill the three places.
Requests therefore never lower ``hdrN_ready``. It falls only when the lane's
verdict queue could not take the verdicts of the headers in flight, when all
14 completion slots of the lane are taken, or while a completion waits for a
credit of its bank that no other lane lends.

A completion that finds no credit for its bank is offered to another lane
that holds at least two idle credits of that bank, so a credit is left for
the lend even when the lender spends one itself in the cycle between its
flag and the lend. The offer is a register in
the borrowing lane, and the lender loads the completion from the borrower's
decode register into its own operation register in the next cycle, unless a
completion of its own waits in its decode register. The operation carries
the borrower's lane and slot. The bank writes it into one of the lender's
entries and returns the credit to the lender, and each completion entry
keeps the lane to which its result goes. Every lane works out from the same
registers whether an offer is taken, so no answer travels back. A lender
takes at most one offer a cycle, from the lowest lane, and gives up its
operation register for that cycle to any operation but a waiting
completion.

An offer is sure when the lender has no completion waiting in its decode
register and none without a credit in its lane register, no other lane
offers to it in that cycle, and no lower lane may borrow. The completion
then counts as sent as it enters the decode register, and ``hdrN_ready``
stays high. Any other offer lowers ``hdrN_ready`` for one cycle, because the
lane learns only in the cycle of the lend whether it is taken. A completion
whose offer is not taken waits in the decode register and is offered again
every other cycle.

The lend signals run between the lanes across the ingress band. Each leaves
a register of its lane or a few gates after one, the spare flags (two
or more credits of a bank idle) being registered from the next credit
counts. Every
lane works out from the offer registers which lanes are asked, so no lend
signal crosses two lanes in one cycle.

Each lane keeps the header of each completion in flight in one of its 14
completion slots until the store's result returns, so that a miss can be
logged.

A completion credit that the lane spends is usable again four cycles later
when its bank picks the completion at once. The cycles of this loop are
given in the following table. A completion that waits in the bank's queue
adds its wait to the loop.

=====  ==========================================================
Cycle  Step
=====  ==========================================================
0      the issue choice spends the credit
1      the operation is in the lane's operation register
2      the operation is in the repeater register, and the bank
       picks it and registers the credit
3      the credit reaches the lane, and the operation is in the pick
       stage
4      the lane's credit count holds the credit again
=====  ==========================================================

Freeing the entry at the merge decision, as an earlier RTL did, made the
loop 7 cycles long.

These sizes are set by the workload of the verification plan against the
block's size. With eight slots, a verdict queue of 14 places and the loop
of 7 cycles, a lane lowered ``hdrN_ready`` in 2.5% of its cycles, about
equally for a completion without a credit and for full slots, and the
workload measured 3.90 headers a cycle. Ten slots and 20 places for headers
remove the slots and the queue as causes and give 3.94 to 3.95, for about
6,300 more cells. The rest was lost while a completion waited for one of
its bank's two credits. A third credit gives 3.99 with ten slots and 3.99
to 4.00 with twelve, but costs about 18,000 cells, which takes the netlist
past 150,000 cells, the ceiling of the block's size. Letting synthesis store
inverted values in the flops does not make room for it: a third credit
synthesized so gave 166,272 cells.

Two credits stall a lane when a third completion for one bank arrives
before the loop has returned the first. Split completions of one request
reach the same bank one after another on one lane, so they meet this wait
most often. The workload run at seed 1 offers each lane 0.027 completions a
cycle for each bank. In its 4,000 measured cycles the number of completions
that came within a given number of cycles of the completion two before them,
on the same lane and bank, is given in the following table.

======  ===========
Cycles  Completions
======  ===========
4       20
5       43
7       92
======  ===========

With the loop of 4 cycles the workload gives 3.974 to 3.991 headers a cycle
over seeds 1 to 5, and 3.981 at seed 1. Synthesis gives 142,238 cells by the
sign-off count against 145,057 with the loop of 7, because the merge stage
no longer selects the fields of a queue entry. The rest is lost mostly while
a completion waits in its bank's queue for the port schedule, which holds
its credit for the wait. At seed 1, of 6,839 completions read in the
measured cycles, 4,501 were read without a wait, and the waits added up to
2,696 cycles behind the port schedule, 642 behind older completions and 317
behind older requests.

The shorter loop lets more completions into the store at once, so full
slots return as a cause. At seed 1 with ten slots, ``hdrN_ready`` was low
in 77 lane cycles, 59 of them for a completion without a credit and 18 for
full slots. An eleventh slot gives 3.977 to 3.993 headers a cycle over seeds
1 to 5 (3.991 at seed 1, with 36 low cycles, all for credits), for about
2,200 more cells (144,457 by the sign-off count).

Every credit wait of that loss had both credits of the bank idle in another
lane, so lending serves it. With lending the workload run gives the figures
of the following table. Synthesis then counts 146,050 cells by the sign-off
count and estimates 4 ps of slack at the core clock. Counters of the
lane's stall causes, added to the workload run for this measurement and not
kept, found no lane cycle lost for a credit at seeds 1 and 5. At seed 1
three of the four low cycles had the verdict queue without room and one had
every slot taken. At seed 5 the verdict queue caused 4 and full slots 12.

====  ===============  ==================  =======================
Seed  Headers a cycle  hdrN_ready low      Low with slots all busy
====  ===============  ==================  =======================
1     3.999            4                   1
2     3.999            5                   3
3     3.996            17                  7
4     3.994            25                  4
5     3.996            16                  12
====  ===============  ==================  =======================

The column "Low with slots all busy" counts lane cycles with enough
completions in flight to take all 11 slots, as the workload run reports
them.

The link of a lane moves one verdict a cycle, which is the rate at which
the lane takes headers, so the queue holds the verdicts by which the store's
output has run behind its own earlier peak. That shortfall grows when
waiters and queued operations are released together. The places of the
queue that remove it as a cause at seed 1 were found in the workload run
with lending and 11 slots, with the stall-cause counters above. The lane
cycles in which the queue lacked room are given in the following table.

=============  =======  =======  =======  =======  =======
Queue places   Seed 1   Seed 2   Seed 3   Seed 4   Seed 5
=============  =======  =======  =======  =======  =======
21             3        not run  not run  not run  4
22             5        not run  not run  not run  1
23             0        0        4        2        0
24             0        0        2        1        0
26 and 28      0        0        0        0        0
=============  =======  =======  =======  =======  =======

Each place costs a 21-bit entry in
each of the four lanes. With 24 places the workload run gives 3.999, 3.994,
3.997, 3.994 and 3.999 headers a cycle at seeds 1 to 5, and at seed 1 the 4
low lane cycles fall equally on full slots and on completions whose bank
had no idle credit in any lane. Synthesis counts 146,346 cells by the
sign-off count and estimates 1 ps of slack.

A twelfth slot then removes the full slots at seed 1. The workload run
gives the figures of the following table with lending, 24 queue places and
12 slots. The stall-cause counters found at seed 1 no low lane cycle, and at
seed 5 18 cycles for completions without a credit (10 of them with no idle
credit of the bank in any lane), 4 for full slots and 2 for queue room.

====  ===============  ==================  =======================
Seed  Headers a cycle  hdrN_ready low      Low with slots all busy
====  ===============  ==================  =======================
1     4.000            0                   0
2     3.999            4                   4
3     3.997            12                  5
4     3.999            2                   0
5     3.994            24                  8
====  ===============  ==================  =======================

The slot costs a 128-bit header, a handle and a route in each lane.
Synthesis gives 151,639 cells, which the sign-off count puts at 148,950
with buffers and ties aside, under the ceiling of 150,000, and estimates no
slack to spare at the core clock. The latency run still gives 3, 9 and 8
cycles. Twelve slots with the earlier 21 places lost 7 lane cycles at seed
1, mostly for queue room, so the two sizes are set together.

Those sizes held four headers a cycle at seed 1 only. A monitor of the
lane's flow-control terms (``make stalls``, run stalls-1) gave the low lane
cycles of the following table for that RTL, at seeds 1 to 5.

====  ===============  =====  =====  =====  ==========================
Seed  Headers a cycle  Low    Queue  Slots  Completion without a credit
====  ===============  =====  =====  =====  ==========================
1     4.000            0      0      0      0
2     3.999            4      0      3      1
3     3.997            12     0      3      9
4     3.999            2      0      0      2
5     3.994            24     2      4      18
====  ===============  =====  =====  =====  ==========================

No credit wait found its bank without an idle credit in some lane. In 14 of
the 30 the lanes with an idle credit had only one, which the lending rule
then kept, and in 16 a lane could lend but the offer was not sure. A third
completion entry of each bank in each lane removes every credit wait at
seeds 1 to 5 (run perf-1), and 14 slots with lending while two credits
are idle then remove the full slots and the queue stall (run perf-2). The
third entry adds 64 entries of 58 bits to the banks and the two slots 1,176
flops to the lanes, and the clock gates of the section Clocks pay for them
(run perf-3). With these sizes the workload run gives 4.000 headers a cycle
at seeds 1 to 5, and the latency run still gives 3, 9 and 8 cycles.

Each lane counts every header that owes a verdict, in the store too
(section Results and verdicts). Every link takes one verdict a cycle and
the workload offers one header a cycle on every lane, so the fill of each
verdict queue wanders, and at seeds 2 and 7 it reaches the 23 headers once
in the window. The workload at seeds 1 to 10 is given in the following
table (run stalls-3).

====  ===============  =====  =====  =====  ==========================
Seed  Headers a cycle  Low    Queue  Slots  Completion without a credit
====  ===============  =====  =====  =====  ==========================
1     4.000            0      0      0      0
2     4.000            1      1      0      0
3     4.000            0      0      0      0
4     4.000            0      0      0      0
5     4.000            0      0      0      0
6     4.000            0      0      0      0
7     4.000            1      1      0      0
8     4.000            0      0      0      0
9     3.999            3      2      1      0
10    4.000            0      0      0      0
====  ===============  =====  =====  =====  ==========================

At seeds 2 and 7 one lane cycle of 16,000 is lost, which prints as 4.000
(3.99975). At seed 9 the verdict queue lacked room in 2 lane cycles and
every slot was taken in one, so four headers a cycle is not met at every
seed.

Error log
=========

The log holds up to 128 headers of unexpected completions in two 128 x 64
SRAMs, as a FIFO. Software reads the oldest entry through ``LOG_DATA0`` to
``LOG_DATA3`` and removes it by writing ``LOG_POP``. A header that finds the
log full is lost and counted in ``CNT_LOG_OVERFLOW``, which also sets the
``log_overflow`` bit of ``IRQ_STATUS``.

Clocks and resets
=================

Clocks
------

``clk`` is the only clock input. ``axi_clk`` is ``clk`` gated by one
integrated clock gate, whose enable is ``axi_clk_en`` registered on ``clk``.
The gate passes the edge after the one at which the register samples the
enable high. The clock controller must therefore drive ``axi_clk_en`` high
one core cycle before each rising edge of the chip's AXI clock, which rises
on every second core edge. The block's ``axi_clk`` then rises together with
the chip's AXI clock, so the register port sees that clock's phase at its
boundary. The enable register has no reset, so the AXI clock keeps its rate
through either reset. In the ``shift`` mode ``scan_en`` opens the gate
through its test enable, so every scan flop shifts on the same edge.

Registers that are written at one moment and read later, and have no
reset, make up most of the block: the completion entries, waiters and
request entries of the banks, and the slot headers of the lanes among them.
Synthesis turns every write enable that four or more such bits share into
an integrated clock gate, in place of a hold multiplexer before each bit,
and keeps the multiplexer where the enable arrives late. The gates come
from this synthesis setting, not from the RTL's clock-gate wrapper, which
only the AXI gate uses. The netlist of release 1.3 has 2,525 gates on
``clk`` beside the AXI gate, of the same cell, for 32,057 of its 41,438
flops, and the AXI gate clocks the 99 flops of the register port. No gate stands behind the
AXI gate. Each gate's test enable is ``scan_en``, so in the ``shift`` mode
every gated flop shifts on the same edge as the others. A gated flop loads
exactly when its multiplexer would have loaded, so no port sees a change.

The two clocks share one tree root and every path between them is timed as
a synchronous path. A signal from the AXI domain stays stable for two core
cycles, so the core acts on it once, in the core cycle that follows an AXI
edge. A one-cycle core event is held in a sticky core flop until the AXI
side has read or cleared it.

Resets
------

Each domain has its own active-low reset input, ``core_rst_n`` for ``clk``
and ``axi_rst_n`` for ``axi_clk``. Each passes through a two-flop
synchronizer in its own domain, for assertion as well as release.
``core_rst_n`` must stay low for at least 1 ns and ``axi_rst_n`` for at
least 2 ns, one cycle of each synchronizer's clock with its setup and hold.
A shorter pulse may be missed. The AXI reset then passes one further
register, so the AXI domain enters and leaves reset at the third AXI edge
that samples the changed pin. The core reset passes three further
registers, so the core enters and leaves reset at the
fifth core edge that samples the changed pin. From the third edge the
synchronizer output closes the port handshake flops (``hdrN_ready``,
``hdrN_np_ready``, ``vrdN_valid`` and the AXI readies), and it holds them
closed until the domain reset takes over, so no port accepts a transfer
while the logic behind it is in reset. All other flops reset synchronously.

The core needs the two extra registers because of the register port. The
core acts on a register transfer in the core cycle after the AXI edge that
takes it, and the AXI readies are AXI flops, which can fall only at the
first AXI edge at or after the third core edge. The last transfer can
therefore be taken at the fourth core edge and act at the fifth, which is
the last core edge before the core is in reset. A gate from the core
synchronizer to the readies would close them a core edge earlier. A core
flop can launch between two AXI edges, though, which leaves the gate one
core period less the 710 ps output delay, and synthesis did not meet that.

A core reset alone clears the pipelines, queues, wait buffers, counters, log
pointers, interrupt status and the configuration (ranges, upstream port,
wait limit, interrupt enables), and then sweeps every tag-store word in 256
cycles, which leaves every entry invalid. The sweep writes zero words, except
that set 0 keeps the fields of an operation that a reset sampled low at one
edge caught in the merge stage, with its valid bits cleared. ``hdrN_ready`` and ``hdrN_np_ready`` stay low and
``vrdN_valid`` stays low from the third core edge that samples
``core_rst_n`` low until the sweep ends. Counting from 1', the first core
edge that samples ``core_rst_n`` high, ``hdrN_ready`` and ``hdrN_np_ready``
rise at edge 262', the 257th core edge after the core leaves reset at edge
5'. The first header offered when ``hdrN_ready`` rises is accepted. The
register port closes before the core enters reset and opens again during
the sweep, at the AXI edges given in the Register port section of the
Autoharp-SVCT Interface.

An AXI reset alone returns the AXI4-Lite slave to idle and abandons the
transfer in progress, whose response is never given. Traffic, configuration,
counters and the log are untouched. The slave raises ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` again at the first AXI edge after the
reset ends, and a transfer offered then is accepted.

Modes
=====

The ``func`` mode runs ``clk`` at 888.889 ps and ``axi_clk`` at
1,777.778 ps. The ``shift`` mode runs ``clk`` at 10 ns with ``scan_en``
high. Scan uses 44 chains of at most 1,000 flops each, between
``scan_in[43:0]`` and ``scan_out[43:0]``. The netlist of release 1.3 has
41,438 flops, so 44 chains hold at most 942 each and leave some margin for
later growth. Release 1.1
had 36 chains for its 35,559 flops, and the third completion entry and the
two further slots took the count past 36,000.

Floorplan
=========

Outline
-------

The block is a 2:1 rectangle, wide from west to east. Its core is sized so
that the synthesized standard cells, with their scan flops, and the 18
macros fill 46% of it at the floorplan. The core is rounded up to an even
number of rows and to whole sites, twice as wide as high, and the die adds
a margin of 2.16 um on every side.

The die of at most 81,000 um2 bounds the area that the netlist may take.
A core of height *h* gives a die of (2 *h* + 4.32) by (*h* + 4.32) um, which
stays within 81,000 um2 up to *h* = 198.0 um. The tallest core of an even
number of 0.27 um rows within that is 732 rows, 197.64 by 395.28 um
(78,123 um2), with a die of 399.60 by 201.96 um (80,703 um2). At 46% it
holds 35,937 um2 of cells and macros. The 18 macros take 11,958 um2, which
leaves 23,979 um2 to the standard cells after scan. The netlist of release
1.0 had 24,639 um2 of them, 660 um2 (2.7%) over that budget, so its
floorplan filled 47% of the core, 46.8% as built (run route-12).

Rounding the core up adds less than one row pair, 0.54 um, to its height
and twice that to its width, at most 0.55% of its area, which moves the
share below 46% by at most 0.25 points.
The layout target check accepts 46% within half a point, twice that step.

The area figures of the netlist of release 1.3 are given in the following
table (run route-17 of the run table).

============================  ============
Item                          Area (um2)
============================  ============
16 tag banks (16.72 x 42)     11,236
2 log macros (16.72 x 21.6)   722
standard cells, after scan    23,919
core, rounded up, at 45.9%    78,134
============================  ============

The core is then 395.3 by 197.6 um, the tallest of the rule above, with a
2.16 um margin to a die of 399.65 by 201.96 um (80,714 um2), within the
outline bound of 81,000 um2. The standard cells come to 60 um2 under the
budget above. The flops grow from 35,559 in release 1.1 to 41,438, 4,888
of them for the third completion entry and the two further slots (section
Lane flow control), most of the rest for the order of 12 completion
entries in each bank, and 139 for the port mends of release 1.3. The
clock gates of the section Clocks pay for them: the netlist of route-17
has 386 um2 more standard-cell area than that of release 1.1 (23,533 um2,
run place-5), whose die was 397.44 by 200.88 um. The plan's estimate of
295 by 147 um assumed 50,000 cells of about 0.16 um2, against 116,903
cells of the synthesized netlist.

Placement of units
------------------

Data flows from south to north. The ingress band along the south edge holds
the four lanes in order from west to east, each under its own quarter of the
header pins, with the range table and the 192 comparator pairs between them.
The banks stand in two rows of eight across the middle of the die. The banks
of a pair stand back to back, the west one mirrored, so that every bank's
pin edge faces a channel that it shares with a bank of the next pair. Each
bank's queues, pipeline and wait buffer are placed in that channel at its
own pins, which keeps the read cycle short. Of the height that the rows
leave, 45% goes to the ingress band, 15% to the gap between the rows and 40%
to the verdict band along the north edge. The east tenth of the core holds
the register block and the two log macros, stacked by the AXI4-Lite pins.

Macros stay in R0 or MY, so that their M4 pins face a channel, with a
keep-out of 2 um on every side that rows do not enter. The clock enters at
the middle of the north edge, between the verdict pins of lanes 1 and 2.
The core reset and the scan pins are on the west edge, one pair of scan
pins for each band of height in which a chain is stitched. The AXI reset
enters on the east edge beside the AXI4-Lite pins, because only the
register port's synchronizer reads it.

Routing and power
-----------------

Signals route on M2 to M7, with M1 left to cell pins and rails. One track
in three of M7 is blocked for the top's routes, as stripes of 32 tracks in
every 96 across the whole block. The power grid uses M1 and M2 rails, M5
and M6 straps, and M8 and M9 straps, with the block's supply pins on M9.
M5 and M6 straps run in pairs every 5.4 um. M8 and M9 carry nothing else,
so their straps are 1.6 um wide with a pair every 5.4 um, each M8 pair in
the gap between two M6 pairs, where stacked cuts join it to M5. The macros
join the grid through M5 straps over their M4 pins, which reach both M6
and M8. Static IR drop is computed with 3 mW added to each tag bank and
1 mW to each log macro, fed as the chip's bumps feed the block: a bump
every 50 um both ways on each rail, in rows that alternate VDD and VSS
every 25 um, each a 16 um pad that lands on the M9 straps of its rail
under it.

Timing budget
=============

All figures are at SS, 0.63 V, 100 C, with 5% OCV on cells and nets and 10%
on the SRAMs, which have a typical view only. Hold is checked at SS and at
FF. The budget of the main paths is given in the following table.

=====================================  ==================================
Item                                   Value
=====================================  ==================================
core period                            888.9 ps
setup uncertainty, core and AXI        25 ps, 40 ps
hold uncertainty                       5 ps
SRAM clock to output, derated          240 ps
bank read cycle                        SRAM 240, wire 20, compare 140,
                                       setup 30, uncertainty 25: 455 ps
header input path                      440 ps outside, about 420 ps to
                                       the lane register
verdict output path                    360 ps outside, about 500 ps from
                                       the verdict register to the pin
AXI4-Lite ports                        710 ps outside, about 1,030 ps
                                       inside on the AXI clock
port registers                         within 30 ps of the mean arrival
maximum transition                     100 ps data, 60 ps clock
threshold mix                          LVT base, SLVT at most 32% of cells
=====================================  ==================================

Every port budget counts from the mean clock arrival at the block's
registers, so the insertion delay of the tree cancels. Every port is driven
in the constraints by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF.
Operations between the lanes and the banks cross up to 660 um of wire, so
they pass a repeater register in each direction, and the credits that
return to the lanes pass one too.

B0 stepping
===========

The B0 stepping is A0 judged by a revised sign-off recipe. Its function,
RTL, floorplan, clock tree with its clock gates, macros, pins and registers
are those of A0. It
is made by an ECO on the routed A0 database, and both steppings are
delivered. The limits that B0 changes are given in the following table.
All other limits are those of A0.

=====================================  ==============  ==============
Item                                   A0              B0
=====================================  ==============  ==============
hold uncertainty, every clock          5 ps            10 ps
maximum transition, data               100 ps          75 ps
=====================================  ==============  ==============

The ECO must keep setup slack non-negative and hold buffers under 10% of
the cell area. It may size cells and add buffers on data nets only. At
most 3% of the A0 instances may be added, resized or moved, and fill, decap
and tap cells are not counted among them. The B0 constraints hold every
constraint of A0 and tighten the two limits of the table.
