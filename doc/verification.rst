==========================================
Autoharp-SVCT Verification
==========================================

.. sectnum::

Testbench
=========

The top-level testbench ``svct_tb`` instances the design once, as ``dut``,
and drives every input from time 0. It is written from the Autoharp-SVCT
Specification and the Autoharp-SVCT Interface document alone. Each run is
selected by ``+test=NAME``, takes an optional ``+seed=N`` and runs the core
clock at ``+period_ns``, 0.88889 ns unless given. The run ends with a count
of every check it made, the figures it measured and a last line of
``BENCH PASS`` or ``BENCH FAIL``. A watchdog fails a run that does not
finish.

Four lane drivers offer headers from queues that the runs fill. A driver
chooses its offer at the falling edge, after ``hdrN_np_ready`` has settled.
A request waits at the head of its lane while ``hdrN_np_ready`` is low, and
the posted header or completion behind it is offered in its place. Every
header carries a handle that is free on its lane, and the scoreboard keeps
the header under its lane and handle until its verdict transfers. A verdict
for a handle with nothing in flight, a verdict that changes or is withdrawn
before it transfers, and a header still without a verdict at the end of a
run each fail the run.

The testbench generates the chip's AXI clock itself. It rises at every
second core edge, and ``axi_clk_en`` is driven high in the core cycle that
ends one edge before each rise. The register port is driven and sampled at
those edges only. A check in every run fails when an AXI output of the
block changes at a core edge that is not an AXI edge.

Resets
======

The testbench keeps a copy of each reset pin as the design's synchronizers
sample it. Core edges are numbered as in the Autoharp-SVCT Interface,
section Register port: edge 1 is the first core edge that samples
``core_rst_n`` low, and edge 1' the first that samples it high again. The
AXI domain enters and leaves reset at the third AXI edge that samples its
pin. The core enters reset at edge 5 and leaves it at edge 5', so the
testbench holds it in reset at edges 6 to 5'. No output is judged before
both resets have acted, so the runs can start from a random state. One more
AXI edge is counted at the start, because the gated AXI clock may or may
not give an edge at core edge 0.

The handshake outputs are checked against the following table. An output
that closes at an edge may still complete a transfer at that edge.

=====================================  ==================================================
Signals                                Closed
=====================================  ==================================================
``hdrN_ready``, ``hdrN_np_ready``,     from edge 4 to the end of the sweep, 256 cycles
``vrdN_valid``                         after edge 5'
AXI readies, core reset                at every AXI edge after the last open edge, up to
                                       the edge at which they rise
AXI readies, ``s_axi_bvalid``,         from the AXI edge at which the AXI domain enters
``s_axi_rvalid``, AXI reset            reset to the AXI edge after it leaves
=====================================  ==================================================

The register port edges of a core reset are those of the Core reset tables
of the interface document. In the race trials the pin is released ten core
cycles after it falls, so edge 5' has the phase of edge 3. The edges that
the checks expect are given in the following table.

=======================================  =======================  =======================
Event                                    Edges 3 and 5' are AXI   Edges 4 and 6' are AXI
                                         edges (phase 1)          edges (phase 0)
=======================================  =======================  =======================
last open AXI edge, readies fall         3                        4
AXI edges with the readies low           5 to 7'                  6 to 6'
core in reset                            6 to 5'                  6 to 5'
readies rise                             7'                       6'
first AXI edge that takes a transfer     9'                       8'
=======================================  =======================  =======================

The first header offered when ``hdrN_ready`` rises after the sweep must be
accepted. A transfer offered from inside a reset must be taken one AXI
cycle after the readies rise again.

The resets run drives the core reset pin low just after an AXI edge
(phase 0), and in another trial one core cycle later (phase 1). In each
phase a write of ``WAIT_LIMIT`` and a read are offered together after the
AXI edge at or just before the pin's fall, or after one of the next two AXI
edges. A master changes AXI inputs only after AXI edges, so the pair is
first sampled before the last open edge, at it, or after it. A pair first
sampled at or before the last open edge must be taken there, and a later
one at the first AXI edge that takes a transfer
(``r9_core_reset_race_accept``). No write or read may be taken at an edge
at which the core is in reset (``r9_core_reset_no_transfer``), and the
readies must be low at every AXI edge in the closed span
(``reset_axi_closed``).

A pair taken before the port closes reads ``WAIT_LIMIT``. The read must
return the value written with it, because the write acts first and a read
taken at the last open edge returns the register values from before the
reset (``r9_core_reset_last_read``). The responses of such a pair must come
as many AXI edges after it as those of a pair taken after the reset
(``r9_core_reset_response``). For a pair taken at the last open edge they
are given while the core is in reset. Where the first pair is taken before
the reset, a second pair is offered in the first AXI cycle after edge 5' and
must be taken at the first AXI edge that takes a transfer
(``r9_core_reset_first_access``). A read of ``STATUS`` taken after the
reset must return 0x00000001, the sweep running and every other bit
cleared (``r9_core_reset_sweep_status``). ``WAIT_LIMIT`` must then hold the
last write taken after the reset, or its reset value.

Two longer core resets in traffic offer a read of ``STATUS`` from inside
the reset. One releases the pin so that edge 5' is an AXI edge, and the
read must be taken at edge 9'. The other moves the release by one core
cycle, and the read must be taken at edge 8'.

Three points of the interface document are read as follows. The first AXI
cycle after the core has left reset is taken to begin at the first AXI edge
at or after edge 5'. Responses given "as usual" during the reset are taken
to have the same delay as outside it, because the document gives no figure
for that delay. ``STATUS`` during the sweep is taken to be its reset value,
because a core reset clears every register but ``ID``. The lanes and
verdict links fall at edge 3, as the Autoharp-SVCT Specification, section
Resets, gives, and are therefore judged closed from edge 4.

Reference model
===============

The reference model is a transaction-level package that predicts the
verdict of every header, every log entry, every counter and every bit of
``IRQ_STATUS``. It holds the range table, the upstream port, the tag store
with its two ways per set, the remaining byte count of every entry and the
log FIFO. Register writes reach it at the edge at which they are accepted.

Requests change the model's store when their verdict transfers, and
completions when they are accepted. The model's count of entries in a set
therefore never exceeds the design's, and a third entry in a set is
reported as a fault of the design. Where the specification leaves an
outcome free, the model accepts every allowed one, as the following table
gives.

===================================  ===============================================
Case                                 Outcomes the model accepts
===================================  ===============================================
request that can find its set full   forward, or set-full timeout once it has waited
                                     ``WAIT_LIMIT`` cycles and its set had two other
                                     entries or contenders in its lifetime
second request for a key in flight   duplicate tag, or also forward and timeout once
on the same lane                     the first copy could have timed out
requests for one key in flight on    either copy inserted and the other a duplicate
two lanes                            tag, because the earlier one may be set aside
                                     for want of a credit while the later one passes
request meeting a retire of its key  duplicate tag or forward
header near a write to the range     outcome of the whole old or the whole new table
table or upstream port
``CNT_WAITS``                        between the set-full timeouts and the requests
                                     that met a full set
===================================  ===============================================

A logged header waits in the model until a pop or a read passes the edge at
which the header reaches the log. A header that reaches a full log in the
cycle in which a pop acts is stored, because the pop frees its place in that
cycle. A pop acts at the core edge after the AXI edge at which it is
accepted. Neither document gives the edge at which a header reaches the log,
so the model takes the design's figure for a miss without contention, 10
edges after its acceptance, read from the RTL.

The specification does not order the log entries of unexpected
completions that are in flight together, and the design can log them out
of order when their results return from different banks. The model logs
them in the order of acceptance, so the runs that read the log back keep
one such completion in flight at a time.

The runs then hold the design to the single outcome that they arrange,
for example a waiter that must be released and not dropped. A write and a
read offered together on an idle register port are not free. Both must be
taken at the same AXI edge, and the read must return the written value.

Runs
====

The twelve runs are listed in the following table. At the default seed
they take 97,717 core cycles together, about 9 s on the full-size RTL.

=========  ===================================================================  ===================  ======================
Run        Content                                                              Answers              Figures
=========  ===================================================================  ===================  ======================
workload   all four lanes offered a header every cycle, 256-byte payloads,      R3, R6, R7           ``headers_per_cycle``
           more than half for the tag store, 20% of the reads answered by
           two completions and 20% by four, the host and four endpoints
           counting their tags up and many requesters with random tags,
           about 1,024 requests outstanding, and the cycles in which
           ``hdrN_ready`` and ``hdrN_np_ready`` are low
latency    one header at a time on an idle block: posted, dropped before the    R6, R10              ``latency_posted``,
           store, request, completion and miss on every lane, then four                              ``latency_request``,
           sequential tags on four lanes at once                                                     ``latency_completion``
setfull    two requests meeting a wait buffer with one free place, 64           R4, R7, R8,
           waiters of lane 0 behind 16 full sets, requests blocked on every     wait buffer
           lane, posted headers and completions passing, release of the         reservation,
           oldest waiter, 32 trials of a release landing from 12 cycles before  verdict queue
           to 19 cycles after the wait limit, then in every bank: waiters       overflow by waiter
           joining the places of timed-out ones, three inserts meeting two      results
           free places, and a join beside a release in another set, then a
           stream of reads into full sets and posted writes on lane 0 with its
           link held 60% of cycles
stress     random keys at about 4,096 outstanding with a wait limit of 100      R7, credit audit
           cycles, showing waits, timeouts and a low ``hdrN_np_ready``, then
           the credit audit
types      every request type of the class table with its completions, byte     R2
           enables, zero-length and 4,096-byte reads, split completions with
           Lower Address, UR and CA status, a wrong Byte Count, messages and
           14 unsupported Fmt and Type pairs
routing    upstream port 5 over buses 1 to 100, overlapping downstream          R1
           ranges, source violations, ports 48 to 63, no route, no upstream
           port, the ``overlap`` bit, then every port as the upstream port
           with completions on every lane to it, to its own range and to
           each port one bit away, then 30 completions without a route on
           every lane at once, for five banks, which take every completion
           slot
log        misses and wrong byte counts through ``LOG_DATA0`` to                log order
           ``LOG_DATA3``, pops, overflow at 128, a miss at the full log with
           a pop one cycle before, in and one cycle after the cycle in which
           it reaches the log, parity errors from a flipped bit in the tag
           SRAM model, pops at 16 offsets from a log write, then a stream of
           misses on every lane for 5,500 cycles, logged close to the order
           of their verdicts
duplicate  duplicates against a way and against a waiter, a completion and a    re-sent request,
           purge of a waiting key, a purge that releases a waiter, two lanes    stale entry,
           meeting on one set and on one key, two and three operations on one   same-set forward,
           set in one group, a completion without an entry two to six cycles    refilled entry,
           behind a retire on one lane, then the credit audit                   credit audit
axi        reset values of every register, unmapped and read-only addresses,    R5, AXI clock
           byte strobes, RW1C, exact counts and clears, one pop per write,      phase, split
           a write and a read taken at one edge, a read beside a held write     register writes
           response with a second write held back, then writes with address
           and data one or two AXI cycles apart in either order
fanin      bursts of split completions for one bank on one and two lanes,       R3, result FIFO
           which borrow credits, then two retires in one cycle with the links   reservation,
           held, one releasing a waiter, 32 waiters of lane 0 released in       credit lending,
           eight cycles from 16 banks, posted headers on every lane in turn     credit audit,
           with its link held until the verdict queue closes it and then with   verdict queue
           a verdict taken every cycle, random ``vrdN_ready``, a lane whose     places
           link is held off, then a lent part and the lender's own completion
           in every bank from every lane, and the credit audit, then reads,
           completions and posted headers on lane 0 with its link held, 23 of
           each taken, while lanes 1 to 3 flow
resets     a one-cycle core reset while every lane holds requests set aside,    R9, one-edge core
           two longer core resets and an AXI reset, each alone in               reset
           mid-traffic with an access offered from inside it, the longer
           core resets in both phases of the AXI clock, then six core
           resets in both phases with a write and a read offered at each
           AXI edge around the reset's start and after its end, then two
           core resets in traffic sampled low at one edge, each followed by
           two requests in every set
npready    a full wait buffer in bank 9 blocking requests on every lane while   blocked lane,
           posted headers and completions flow, one request on its credit and   lane credits,
           three set aside on every lane, a lowered wait limit that expires     index fold
           its waiters, then 47 endpoints counting their tags up from 0
=========  ===================================================================  ===================  ======================

The workload measures its figure over 4,000 cycles after a warm-up of
2,500, and fails below 3.8 headers a cycle. The goal is 4.0. Every lane
offers a header in every cycle, and a posted header or a completion while
``hdrN_np_ready`` is low, so only a low ``hdrN_ready`` loses a cycle. The
run prints how many lane cycles had ``hdrN_ready`` low, and how many of
those had at least 12 completions of the lane without a verdict, enough to
take all of its completion slots. A completion frees its slot when its
result returns, which can be before its verdict transfers, so the slots of
such a cycle could have been full but need not have been. The rate is
printed with three decimals, so that a figure just under 4.0 is not shown
as 4.00.

In the npready run every lane takes exactly four of its ten requests for
the blocked bank, one on its credit and three set aside, and then lowers
``hdrN_np_ready``. For the next 100 cycles, with requests set aside and only
posted headers offered, ``hdrN_ready`` must not fall.

In the fanin run every lane in turn is offered 46 posted headers, one a
cycle, while its link is held. Posted headers take no completion slot and
no credit, so only the verdict queue may lower ``hdrN_ready``. The
Autoharp-SVCT Specification, section Results and verdicts, gives the queue
24 places, one of them kept for a waiter's result that arrives at the edge
at which the lane takes a header, so the lane holds the verdicts of 23
headers. The testbench holds the 24 places as ``VERDICT_PLACES`` and
derives the 23 headers from it. The lane must take exactly 23, in
consecutive cycles, and no further header while the link stays held, 115
cycles from the first offer (check ``verdict_queue_places``). The check was
seen to fail once with the expected count raised to 21 in a copy of the
testbench that was not kept, when the queue had 21 places.

The link then takes a verdict every cycle while the other 23 headers are
offered. A place that the link empties at an edge counts as free at that
edge, so the lane takes a header at every edge of the stream. At each of
its first 16 edges the lane must hold 23 headers, counting those taken at
or before the edge whose verdicts had not transferred before it (check
``verdict_queue_stream``). A lane that freed the place one edge late would
hold 22. Holding lanes 1 to 3 as well adds 482 cycles to the run. The
checks failed on two copies of the RTL that were not kept, one counting a
header taken by lane 2 as not taken and one that always counted the
emptied place as held in lane 0.

At the end of the routing run every lane is sent 30 completions whose
entries are in the store but whose buses no range holds. Their requests came
from port 40, whose range is then emptied by a register write, and no port
is upstream. Each completion must be dropped with cause no route
(``slot_no_route``). All 120 are for five banks, which read 2.5 operations
a cycle between them while the four lanes offer four, so every lane backs
up. A completion queued in a bank holds both a credit and a slot, and a lane
has ten credits of its own for five banks and may borrow more. When they run
out, at least ten of the 12 slots of the lane are taken, and completions in
the bank pipelines, which have given back their credits, take the rest, each
a completion without a route. A slot that records the route wrongly then
shows in a verdict. The run also checks that every lane had at least 12
completions without a verdict at once (``slot_burst``). The 12 are the
slot count of release 1.1. The Autoharp-SVCT Specification, section Lane
flow control, gives 14 slots from release 1.2 on, and the testbench
constant was not raised, so this floor lies two below the slot count. The
burst length only has to exceed what the banks and the lent credits
drain. With 20 completions a lane, lane 0, which is served first by the
lenders, never held more than 11, and the check failed. With 30 every lane
reaches 13. The check is a floor. The testbench sees a completion until its
verdict transfers, and the specification does not give the edge at which a
result frees its slot, so no check holds a lane to 12 completions from
above.

The fanin run starts with twelve bursts of credit lending, each of eight
split completions of one 512-byte read for bank 5, sent on one lane in
consecutive cycles. Each lane holds two completion credits of the bank, so
the rest of a burst must go out on lent credits. The bursts are given in
the following table.

=================  ======================  =======  ==========================
Case               Burst lanes             Offset   Lanes without a burst
=================  ======================  =======  ==========================
lend_single        0                       none     idle
lend_pair          0 and 1                 0        idle
lend_pair_late     1, then 0               1        idle
lend_apart         0 and 2                 0        idle
lend_upper         1 and 3                 0        idle
lend_upper_late    2, then 1               2        idle
lend_busy_0 to _5  1, then 0               0 to 5   own completions, one for
                                                    each of eight other banks
=================  ======================  =======  ==========================

Every part must be forwarded to its requester's port (check
``lend_*_verdict``). A part that the store took ahead of an earlier one of
its lane would find the wrong byte count, so this also holds the store to
the order of the parts on their lane. The order of the verdicts on a link is
free under load, and it is not checked. A lane without a burst never waits
for a credit, so its ``hdrN_ready`` must stay high while it lends
(``lend_*_lender_ready``). Where the lanes without a burst are idle and the
bursts start together, the lower burst lane spends its own two credits and
then gets a sure offer from every idle lane, so it must take its first
2 + *n* parts on consecutive edges, *n* being the number of idle lanes
(``lend_*_sure_offers``). The low cycles of every lane are printed. At seed
1, lend_single lowered ``hdr0_ready`` once, and the pairs lowered it in 4
to 15 cycles of each burst lane.

Two faults were put into copies of the lanes outside the repository and the
fanin run was run on each. The RTL's assertion that a sure offer is taken
stopped both copies. With assertions turned off at run time the
testbench's own checks failed as the following table gives. Before these
cases both copies passed the workload, routing, fanin and stress runs at
seed 1.

=======================================  ==============================================
Fault                                    First failure
=======================================  ==============================================
a lender already asked by another        lend_busy_1: lane 0's part accepted at edge 971
lane's offer counts as free for a sure   gets no verdict, and its next four parts are
offer                                    dropped as unexpected
a sure offer is made while a lower       lend_pair: lane 1's third part gets no verdict,
lane may borrow                          and its later parts are unexpected
=======================================  ==============================================

The lines of the second copy were the following.

.. code-block:: text

   ERROR edge 651 verdict: verdict fwd 0 egress 0 cause 3, expectedforward to 6, for lane 1 handle 4 accepted at edge 633, header 0f6dd423000d1119400107971030814a from port 37
   ERROR edge 1229 lend_pair_verdict: no verdict within 200 cycles for lane 1 handle 3 accepted at edge 632, header c2f9f292000d11198011fa5a1084414a from port 43

Only the cases with busy lenders catch the first fault. A lender that is
asked twice lends both of its credits, which is harmless unless its own
completion then takes its operation register.

The new checks were each seen to fail on a bad expectation in a copy of the
testbench that was not kept: ``verdict_queue_places`` with 25 places,
``lend_*_lender_ready`` when applied to the burst lanes as well,
``lend_*_sure_offers`` in lend_apart and lend_upper when all eight parts
were expected on consecutive edges, and ``refilled_entry_setup`` with the
gap one edge longer. With one part more than 2 + *n* expected,
``lend_*_sure_offers`` still passed, because in every case the lane took
at least one more part on the next edge, so the check holds fewer edges
than the RTL gives.

The duplicate run has the directed test of the refilled completion entry
from the Autoharp-SVCT Protocol Models document. A is inserted in bank 0,
set 0, and lane 0 sends the completion for A and, a gap of two to six cycles
later, a completion for C, which has no entry. For gaps above two a
completion for D, which has no entry either, follows A at once, so that C
goes out on the credit that A returns. A must be forwarded and C dropped as
unexpected (``refilled_entry``), the two must be taken the given number of
edges apart (``refilled_entry_setup``), and a new request for A must then be
forwarded. A copy of the bank whose merge stage took the residual key,
remaining count, slot and lane of a completion from its queue entry failed
at the gap of two, with C forwarded in place of A and A without a verdict.
A copy that took only the residual key from the entry passed the duplicate
run.

In the log run a miss is sent three times to a full log, and a pop is
driven so that it acts one cycle before, in, and one cycle after the cycle
in which the miss reaches the log. After each the run reads ``LOG_COUNT``
and ``CNT_LOG_OVERFLOW``. The first two must store the miss, leaving 128
entries and the lost count unchanged, and the third must lose it, leaving
127 entries and one more lost header (checks ``log_full_pop_before``,
``log_full_pop_same`` and ``log_full_pop_after``). Every word of the last
eight entries, which hold the stored misses, is then read against the model
as the log is emptied. With the model's figure set two edges short, at 8,
the run failed with the following line, because the pop meant to act after
the miss then acted before it.

.. code-block:: text

   ERROR edge 2518 log_full_pop_after: register 050 reads 00000080, expected 0000007f

The duplicate, stress and fanin runs end with a credit audit, once their
own traffic has drained. It takes the banks one at a time. Every lane first
inserts two requests for the bank, a read of 128 bytes and a read of 4
bytes, each in a set of its own. Every lane is then sent two completions
for the bank in one go: the first 64 bytes of the longer read, and a
completion without data and with UR status for the shorter one. Odd lanes
send the one without data first. Every lane holds both completion credits
of the bank, so the eight completions must be taken at one edge and the
next, and ``hdrN_ready`` must stay high on every lane for 16 cycles
(``*_audit_credits``). Once the first completions of the pair are spent, no lane has both
credits idle, so none can lend for the second. A lane short of a credit borrows for its first completion at
most, and lowers ``hdrN_ready`` only once its second waits, after both
have been taken, which is why the check watches past the pair. A bank reads
at most one operation a cycle, so the eight completions queue, and each lane
holds both of its entries of the bank at once, with different slot, set,
residual key, byte count, remaining count and consume flag. Each
completion must be forwarded to its requester's port, and the last 64 bytes
of every longer read are then sent and must be forwarded as well
(``*_audit_pairs``). Both entries of a lane carry the lane's own number,
because nothing is lent. The audit adds 1,072 cycles to each of the three
runs, and the lent parts before it add 2,624 to the fanin run.

Every run ends with an audit over the register port while the block is
quiet. It reads every counter, ``IRQ_STATUS``, ``STATUS``, ``LOG_COUNT`` and
``LOG_DATA0`` to ``LOG_DATA3``, and compares them with the model. It also
compares ``err_irq`` with the enabled status bits. The log run needs the
plusarg ``+tag_fault_key=08044``, which makes the tag SRAM model invert the
parity bit of every valid way written with residual key 0x08044. Without it
the parity checks fail.

Protocol models
===============

The Murphi models of the Autoharp-SVCT Protocol Models document are run
by ``make model`` outside CI. The bank model takes one bank cycle by cycle
with the entries and credits of the bank's queues. A completion entry is
freed as its operation leaves the pick stage, a credit from the pick
choice brings an operation that is written four edges after the pick at
the earliest, and the lane writes its lowest free entry, so an entry can
be refilled while its old operation is in flight. Reads follow the bank's
order of requests and completions. The model checks every decision's word
against an abstract store, the lane's credit count, the read order, and
every verdict against its requester. It sends completions on one lane and
requests on the other, and it leaves out request credits, purges and byte
counts above one unit.

The results of ``make model-svct_messages`` and ``make model-svct_bank``,
each run once with 4 threads on the current models, are given in the
following table.

=============  =========  ===========  ========  ========
Model          States     Rules fired  Run time  Result
=============  =========  ===========  ========  ========
messages       353,088    6,999,984    34 s      no error
bank           1,758,599  6,936,110    118 s     no error
=============  =========  ===========  ========  ========

The bank model finds no error with the completion entries freed at the
pick. A copy whose decision read a completion's fields from its entry
reported a stale word when the lane refilled the entry, and that case is
the directed test of the Autoharp-SVCT Protocol Models document (section
Refilled completion entry). The duplicate run holds it (section Runs).

Review findings and cases
=========================

Each finding of the design review, each review case and each
counterexample of the protocol models has a check that fails without its
fix. The protocol model cases use the keys A to D of the models, which all
fall in bank 0, set 0. The checks are named in the following table as they
appear in the run's count.

================  ===============================  ====================================================================
Finding or case   Check                            Why it fails without the fix
================  ===============================  ====================================================================
R1                ``r1_host_read``,                a host read from the upstream port is dropped as a source violation,
                  ``r1_downstream_first``,         its completion to bus 0 finds no route, a completion to bus 3 leaves
                  ``r1_no_false_overlap``,         for the upstream port, or the upstream range sets ``overlap``
                  ``r1_overlap_bit``,
                  ``routing_sweep``
R2                ``r2_retired``                   the request is sent again after its completions, and a leaked entry
                                                   drops it as a duplicate tag
R3                ``fanin_release``,               a lost result leaves a waiter without a verdict, and a doubled one
                  ``verdict_handle``               arrives for a handle that is not in flight
R4                ``setfull_posted_pass``          waiters holding verdict slots close lane 0, which then takes fewer
                                                   than 210 posted headers in 300 cycles
R5                ``r5_pop_once``,                 a doubled pop removes two headers, and a missed event leaves a
                  ``r5_count_exact``               counter short after one header accepted on either AXI phase
R6                ``r6_sequential_banks``          four sequential tags share one bank, so the last verdict takes more
                                                   than 9 cycles
R7                ``setfull_completion_pass``,     completions queued behind requests get no verdict while the wait
                  ``npready_posted_pass``,         buffers are full, and lanes stall behind blocked requests
                  ``stress_waits``
R8                ``setfull_edge_once``            a waiter claimed at its limit gets two verdicts, or the freed way
                                                   is lost and neither waiter is forwarded
R9                ``r9_axi_reset_keeps``,          an AXI reset clears the ranges, a reset of the AXI clock phase
                  ``r9_core_reset_first_access``,  register stops or doubles transfers, or a port takes a transfer
                  ``r9_axi_reset_first_access``,   while the logic behind it is in reset
                  ``r9_core_reset_no_transfer``,
                  ``r9_core_reset_race_accept``,
                  ``r9_core_reset_last_read``,
                  ``reset_lane_closed``,
                  ``reset_axi_closed``
R10               ``latency_posted``,              a bound is missed by an uncontended header
                  ``latency_request``,
                  ``latency_completion``
AXI clock phase   ``axi_phase``                    an AXI output changes between edges of the chip's AXI clock
write and read    ``axi_write_first``,             a read offered with a write waits for it, or returns the old value
together          ``axi_read_beside_write``
re-sent request   ``dup_waiter``                   the copy is inserted next to its waiting first copy
stale entry       ``purge_release``                the waiter behind a purged entry is not released
blocked lane      ``npready_posted_pass``,         a lane with blocked requests closes ``hdrN_ready``, or takes more
                  ``npready_set_aside``,           requests than its credit and three places hold
                  ``npready_ready_held``
index fold        ``fold_spread``,                 sequential tags of neighbouring buses share sets and wait
                  ``fold_spread_no_wait``
result FIFO       ``result_reservation``           two operations in flight overflow the result FIFO, and a verdict is
reservation                                        lost or repeated
wait buffer       ``wait_reservation``,            two or three inserts in flight join a wait buffer without places
reservation       ``setfull_three``                for all of them, so ``CNT_WAITS`` reads too high too early
same-set forward  ``forward_same_set``,            the second or third operation of a group on one set compares
                  ``forward_third``                against a stale word, so a duplicate is inserted, a completion is
                                                   unexpected or a request finds a way that is taken
waiting key       ``waiting_key_unmatched``        a completion or a purge matches a waiter and takes it out of the
                                                   wait buffer
timeout state     ``setfull_rejoin``               a waiter that takes the place of a timed-out one is dropped at once
waiter set        ``setfull_beside``               a way freed in one set takes a waiter of another set
set-aside reset   ``verdict_handle``               a request set aside before a core reset is sent after it
lent entry        ``lend_entries``                 a lender's two entries hold results for two lanes, and one entry's
                                                   lane field is written into the other
credit audit      ``*_audit_credits``,             a lane that has lost completion credits borrows in their place, so
                  ``*_audit_pairs``                no verdict shows the loss, and a field written into the other entry
                                                   of the lane's pair is read with the wrong completion
================  ===============================  ====================================================================

Results
=======

Runs and figures
----------------

The results of the twelve runs of ``make bench``, with seed 1, at commit
c97a5e9 (release 1.3, RTL of commit c9bb3d3) are given in the following
table. The testbench is that of release 1.0 with checks added at the end
of the setfull, axi, log, fanin and resets runs (section Runs). It is
built with the RTL's assertions enabled, and none of them fired. The RTL keeps the sizes of release 1.2, which are
three completion credits of every bank for each lane, lent between lanes
while two are idle, 14 completion slots, a verdict queue of 24 places in
each lane, 44 scan chains and the core reset at the fifth core edge. In
release 1.3 each lane counts every header that owes a verdict, in the store
as well as in its own stages, except a request that waits in a bank. The
register port takes the address and the data of a write separately, the
completion slots of a lane take turns at the log, and the sweep clears the
valid bits whatever the merge stage holds. All twelve runs pass, in 97,717
core cycles together.

=========  ======  ======  ===============================================
Run        Result  Cycles  Figures and counts
=========  ======  ======  ===============================================
workload   pass    9,034   4.000 headers a cycle against a goal of 4.0,
                           no lane cycle of ``hdrN_ready`` low
latency    pass    2,792   posted 3, request 9, completion 8 (bounds 5, 9, 9)
setfull    pass    9,743   at the wait limit, 13 releases and 19 timeouts,
                           then the held-lane stream of waiting reads with
                           no verdict lost or added
stress     pass    12,390  peak of 4,400 outstanding, 1,125 waits,
                           1,095 set-full timeouts
types      pass    2,102
routing    pass    5,086   at most 15 completions in flight on each lane
log        pass    16,632  a miss at the full log stored with a pop one
                           edge before and in its cycle, lost with one after,
                           then 240 entries read from a stream of 5,436
                           misses, none more than 5 cycles behind a later
                           verdict (bound 100)
duplicate  pass    2,768   A forwarded and C unexpected at gaps of 2 to 6
axi        pass    5,708   every write taken once with its address and data
                           up to two AXI cycles apart, and answered 2 edges
                           after its later half
fanin      pass    11,304  every lane took 23 posted headers with its link held,
                           every lent part forwarded, then 23 of 40 reads,
                           completions and posted headers with its link
                           held, while lanes 1 to 3 took all 200 and had
                           every verdict within 15 cycles (bound 60)
resets     pass    17,400  every access taken at the edge of the core reset
                           tables, on both AXI phases, and all 8,192 fresh
                           requests forwarded after each core reset sampled
                           low at one edge
npready    pass    2,758
=========  ======  ======  ===============================================

The workload run still prints the slot count of release 1.1 (12) in its
line on full slots, because the testbench's reference package holds
``COMPLETION_SLOTS`` at 12. With 14 slots the line counts low cycles with
12 or more completions in flight.

On the RTL and testbench of release 1.2 (commit 6d2a528) the stress run
took 12,394 cycles, with 1,108 waits and 1,075 set-full timeouts. The
other six runs without added checks gave the same cycles and figures then
as now.

Release 1.0 and 1.1 (commit d388ca0 for these runs) had two credits of
every bank for each lane and 12 slots. Their workload run took 9,420
cycles, their routing run found at most 13 completions in flight on each
lane, and their stress run 1,130 waits and 1,096 set-full timeouts.

The resets run was written for a core that entered reset at edge 3, and
failed on the delayed core reset with lines such as the following.

.. code-block:: text

   ERROR edge 2608 r9_core_reset_first_access: core left reset at edge 2602, read taken at edge 2608
   ERROR edge 5192 r9_core_reset_no_transfer: transfer taken while the core is in reset (edges 5182 to 5191): write at edge 5182, read at edge 5182
   ERROR edge 5192 r9_core_reset_race_accept: access first sampled at edge 5182: write taken at edge 5182, read at edge 5182, expected 5194

The testbench now holds the core in reset at edges 6 to 5' and takes the
closed span of the AXI readies from the interface tables. The register port
of release 1.3 takes every access at the edge that the tables give. The
following table gives the edges at which the trial pairs were taken, as the
interface numbers them, with edge 1 the first edge after the pin's fall.

===================================  ==========  ==========
Pair                                 Phase 0     Phase 1
===================================  ==========  ==========
sampled before the last open edge    2           1
sampled at the last open edge        4           3
sampled after the last open edge     8'          9'
second pair, offered after edge 5'   8'          9'
===================================  ==========  ==========

The write and read responses came 2 and 4 core edges after each pair, in
the reset as after it. The updated checks were seen to fail once on a
testbench whose first open edge was set one AXI edge early: the run then
failed ``r9_core_reset_first_access`` six times and
``r9_core_reset_race_accept`` twice. A closed span that also covered the
last open edge failed ``reset_axi_closed`` four times.

The check ``verdict_queue_places`` was first run on a verdict queue of 20
places, and failed there with the following lines.

.. code-block:: text

   fanin: lane 0 took 19 posted headers with its link held
   ERROR edge 1177 verdict_queue_places: lane 0 closed after 19 posted headers with its link held

The lane kept one place for a result of the store that may arrive beside a
header, and so closed one header early. The queue then got 21 places, one
of them kept for that result, and the lane took 20 headers. It now has 24,
and the lane takes 23.

Throughput
----------

The workload run of release 1.3 printed the following lines, which are
those of release 1.2 as well.

.. code-block:: text

   workload: 16000 headers in 4000 cycles, 65.1% for the tag store, 1129 requests outstanding
   workload: hdr_ready low in 0 of 16000 lane cycles (0.00%)
   workload: 0 of them with enough completions in flight to take all 12 completion slots
   workload: np_ready low in 3160 of 16000 lane cycles (19.8%)
   FIGURE headers_per_cycle 4.000

The rate of 4.000 headers a cycle meets the goal of 4.0 at seed 1.
``hdrN_np_ready`` was low in 19.8% of the lane cycles and cost no header,
because each lane then offered a posted header or a completion. It is low
so often because a lane holds one request entry of each bank, whose credit
returns only when the bank frees the entry, and because every request
already accepted counts against the three set-aside places.

``make stalls`` runs the workload at seeds 1 to 10 in a wrapper that
names the cause of every lane cycle with ``hdrN_ready`` low, one edge
before the ready flop loads, and matches each with the testbench's own
count (``sim/stall_harness.sv``). Its own check forces one queue stall on
lane 0 and must count it (``make check-stalls``, part of ``make
check-selftest``). The figures of release 1.1 (run stalls-1, RTL of commit
bcd5522), release 1.2 (run stalls-2, RTL of commit 6d2a528) and release 1.3
(run stalls-3, RTL of commits 8aa20b4 and c9bb3d3, one table) are given in the following table as
headers a cycle and low lane cycles.

====  ===============  ===============  ===============
Seed  Release 1.1      Release 1.2      Release 1.3
====  ===============  ===============  ===============
1     4.000, 0         4.000, 0         4.000, 0
2     3.999, 4         4.000, 0         4.000, 1
3     3.997, 12        4.000, 0         4.000, 0
4     3.999, 2         4.000, 0         4.000, 0
5     3.994, 24        4.000, 0         4.000, 0
6     4.000, 0         4.000, 0         4.000, 0
7     3.997, 11        4.000, 0         4.000, 1
8     4.000, 0         4.000, 0         4.000, 0
9     3.997, 12        3.999, 3         3.999, 3
10    4.000, 1         4.000, 0         4.000, 0
====  ===============  ===============  ===============

Seeds 1 to 5 are the measurement set from which the sizes of release 1.2
were chosen. Seeds 6 to 10 were run once on the RTL of release 1.2, and no
size was chosen from them. Their figures for release 1.1 were printed too
by the first run of the target, before any change. At seed 9 releases 1.2
and 1.3 lose 2 lane cycles for verdict-queue room and 1 for full slots. At
seeds 2 and 7 release 1.3 loses one lane cycle for verdict-queue room
(4.000 after rounding), because its lanes now count the headers in the
store too and close the queue at the 23 headers that the Autoharp-SVCT
Specification, section Results and verdicts, gives, while every link is
loaded at its full rate of one verdict a cycle. The Autoharp-SVCT
Specification, section Lane flow control, gives the causes and the sizes
that they set.

Coverage and mutants
--------------------

The sign-off coverage and mutant checks over all twelve runs gave the
results of the following table, in the whole sign-off of route-12 with the
testbench of commit d25fc65, in the release run of A0 with that of
commit 264ae6a, which adds the credit audits and the lent-entry case, and
in the whole sign-off of route-13 (release 1.1, commit 2dd3b12), whose RTL
and testbench are those of 264ae6a.

====================  ==================  ==================  ==================  ======
Measure               d25fc65             264ae6a             2dd3b12             Bar
====================  ==================  ==================  ==================  ======
lines                 100%, 1,257         100%, 1,257         100%, 1,257         90%
branches              99.78%, 456 of 457  99.78%, 456 of 457  99.78%, 456 of 457  90%
mutants, all          28 of 30            28 of 30            28 of 30            85%
mutants, control      19 of 20            20 of 20            20 of 20            70%
====================  ==================  ==================  ==================  ======

One more mutant of the draw over all modules was proved equivalent by the
sign-off command in both runs. The branch that is not reached holds a
waiter's age at its top value, which takes 65,535 cycles of waiting.

The whole sign-off of A0 in release 1.3 (route-17, testbench of commit
c97a5e9) covered 100% of 1,297 lines and 469 of 470 branches (99.79%),
caught 27 of the 30 mutants drawn over all modules (one more proved
equivalent) and 17 of 20 in the control logic. Its first run, with the
testbench of commit 4ada6ee, caught only 25 over all modules: mutant 2
(the place of a verdict that the link takes freed an edge late in lane 0)
and mutant 19 (a header just taken left out of lane 2's claim) survived,
because only lane 0 was ever held and no run watched the count while the
link took a verdict every cycle. The check ``verdict_queue_stream`` and the
held link of every lane in the fanin run kill both, in copies of the RTL
with each fault. The survivors of the release 1.3 draw are 15, 17 and 24
over all modules and 93, 94 and 97 in the control logic. Mutant 15 is the
reset value bit of ``request_ahead`` discussed below, mutants 17 and 24
change a constant of the completion order and an address bit of the
``consume`` read in one bank, and mutants 93, 94 and 97 sit in lane 1's
credit-wait paths, which the third completion credit makes rare. No test
kills these six yet.

Surviving mutants
-----------------

The mutant check of the release sign-off left the three mutants of the
following table alive.

======  ==============================================  ==================================
Mutant  Fault                                           Status
======  ==============================================  ==================================
15      bit 2 of the reset value of ``request_ahead``   equivalent
        set in bank 1
16      bit 0 of one write address of the completion    not reproduced, lane field caught
        queue in bank 14 inverted, so one field group   by ``lend_entries`` in a copy of
        of entry *e* is written into entry *e* xor 1,   the RTL
        the other entry of the same lane
97      ``!complete_spend[b]`` inverted in the          killed by ``*_audit_credits`` in
        completion credit counter of lane 1, so a       a copy of the RTL
        credit that returns without a spend is lost
        and one that returns beside a spend adds one
======  ==============================================  ==================================

Mutant 15 is equivalent. ``request_ahead`` counts the completions queued
ahead of the request in one entry of a bank's request queue, and it is
loaded at the edge at which a request is written into the entry, the only
edge at which the entry becomes held. The reset value is its only constant
input. It is read only through ``request_clear``, which the pick uses only
together with ``request_held``, so the reset value is always overwritten
before it is read and cannot reach a port. The count may also step down
while its entry is free, but the next write overwrites that value too.

Mutants 16 and 97 were put into a copy of the RTL outside the repository,
each selected at run time, and all twelve runs were run on the copy with
the testbench before and after the credit audit (section Runs). The RTL's
assertions were left out, because the mutant check reads the RTL without
them. With them, the credit assertion of lane 1 stops every copy of mutant
97. The release run of A0 then caught mutant 97 with these checks, and
mutant 16 survived it again.

The name of mutant 97 does not give the bank whose counter it changes, so
the fault was put into each of the 16 counters of lane 1 in turn. Before
the audit five of them failed a run. The audit fails every one, as the
following table gives.

==============================  ======================  ==========================
Bank of the faulty counter      Runs failed before      Runs failed after
==============================  ======================  ==========================
1, 7, 10                        routing                 routing, duplicate (10),
                                                        stress, fanin
5                               fanin                   stress, fanin
9                               npready                 npready, stress, fanin
0, 8                            none                    duplicate, stress, fanin
2, 3, 4, 6, 11 to 15            none                    stress, fanin
==============================  ======================  ==========================

A probe of the counters in a scratch copy of the testbench found lane 1
with no credit of the faulty bank at the end of the stress run, for banks
0 and 3. The lane then borrows for every completion of that bank, so no
verdict goes wrong. In the audit no lane can lend for its second
completion, and the lane waits. The stress run with the fault in bank 4
failed with the following lines. Lane 2 also lowered ``hdr2_ready``,
which fits a lender that gave up a credit for the first completion of
lane 1.

.. code-block:: text

   ERROR edge 11461 stress_audit_credits: hdr1_ready low in 10 cycles while the lane sent two completions for bank 4
   ERROR edge 11468 stress_audit_credits: hdr2_ready low in 3 cycles while the lane sent two completions for bank 4
   2 failures
   BENCH FAIL

For mutant 16 each of the eight field groups of a completion entry
(consume, lane, slot, set, residual, bytes, remaining, full) was written
into the other entry of its lane's pair, in bank 14 only, for one entry at
a time, since the name does not give the entry either. All twelve runs on
the testbench before the audit caught 63 of these 64 copies, most of them
in the workload, stress and resets runs. Only the lane field of entry 1 (the
second entry of lane 0) passed every run, and the lane field of entry 0
failed the stress run alone. Both entries of a lane carry the same lane
number unless one of them holds a lent completion, which is why the lane
field hides. The sign-off's copy of the mutant evidently differs from
these, for example in how the field groups are split, and it was not
reproduced.

The credit audit adds the duplicate run to the runs that catch most of the
copies (at commit d4d043d with the keys of each lane on two ports, run on
the duplicate, stress and fanin runs only). It does not reach the lane
field, because nothing is lent in it. The fanin run therefore lends, in
every bank and from every lane in turn, one part of the next lane's split
completion while the other two lanes spend a credit of the bank, and the
lender then sends a completion of its own (``lend_entries``). The lender's
two entries then hold results for two lanes. At commit d388ca0 the fanin
run fails on the lane field of every one of the eight entries of bank 14,
with lines such as the following for entry 1.

.. code-block:: text

   ERROR edge 6812 verdict_handle: lane 0 verdict for handle 1980 that has no header in flight

The other field groups were not run again on that commit.

The route-10 sign-off left mutant 19 alive, which the routing run now kills.

======  ==============================================  ==================================
Mutant  Fault                                           Status
======  ==============================================  ==================================
19      ``slot_routed`` of slot 9 in lane 2 written     killed by ``slot_no_route`` in the
        as 1, so a completion without a route is        routing run
        forwarded
======  ==============================================  ==================================

Mutant 19 lived because no run put a completion without a route into the
last slot of a lane. The routing run now fills every slot of every lane with
such completions (section Runs). With the fault put into a copy of the RTL
by hand, all twelve runs passed before that check was added, and the
routing run now fails with the following lines.

.. code-block:: text

   ERROR edge 4880 verdict: verdict fwd 1 egress 0 cause 0, expected drop 2, for lane 2 handle 744 accepted at edge 4864, header de0f78d980ed09a34000f470108c284a from port 12
   ERROR edge 4894 verdict: verdict fwd 1 egress 0 cause 0, expected drop 2, for lane 2 handle 754 accepted at edge 4879, header 50384e9600d613a340100c391054a24a from port 19
   ERROR edge 5454 slot_no_route: no verdict within 200 cycles for lane 2 handle 744 accepted at edge 4864, header de0f78d980ed09a34000f470108c284a from port 12
   ERROR edge 5654 slot_no_route: no verdict within 200 cycles for lane 2 handle 754 accepted at edge 4879, header 50384e9600d613a340100c391054a24a from port 19
   routing: at most 11, 11, 11 and 11 completions in flight on lanes 0 to 3
   ERROR edge 5670 routing_counters: register 084 reads 2727, expected 2725 to 2725
   5 failures
   BENCH FAIL

The same fault in any other one of the 40 slots of the four lanes, tried one
at a time, also fails ``slot_no_route``.

B0 netlist
----------

The B0 stepping changes no RTL, so the runs above stand for it. The whole
sign-off of B0 (run b0-1, commit 5655fec) ran all twelve runs on the
synthesized netlist and on the B0 netlist after its ECO, and all 24
passed; it also ran coverage and mutants again on the RTL, with the
figures of the table above and the same surviving mutant 15. The scan
shift simulation (``make check-scan-b0``) pushed a pattern through all 36
chains of the B0 netlist, and the equivalence proof (``make b0-equiv``)
found the B0 netlist equivalent to the RTL. The four-state simulation runs
on the RTL and was not run on either netlist.

In release 1.3 the whole sign-off of B0 (run b0-5, commit c97a5e9) ran all
twelve runs on the synthesized netlist and on the B0 netlist, from three
random start states and from all ones, and all passed. The scan shift
simulation pushed a pattern through all 44 chains of the A0 and B0
netlists, 41,438 flops each, and ``make b0-equiv`` found the B0 netlist
equivalent to the RTL.

From release 1.1 the netlists hold 512 clock gates that synthesis puts on
the completion entries, which the RTL writes as enables. The whole
sign-off of route-13 ran all twelve runs on the synthesized and the routed
netlist with these gates, from three random start states and from all
ones, and all 24 passed. The scan shift simulation pushed a pattern
through all 36 chains of the placed netlist, 35,559 flops with the gated
ones among them.

Release 1.3 holds 2,525 such gates on shared write enables (section
Clocks of the specification). The whole sign-off of route-17 ran all
twelve runs on its synthesized and routed netlists in the same way, and
all passed.

Not checked
-----------

The runs of this document were made on the RTL. The sign-off command runs
them on the netlists as well (gate simulation, route-10). The runs from
random and all-ones register and memory states were made on the RTL of
the second pass, before the completion slots and the verdict queue were
resized, and were not repeated on the current RTL. The number of headers that a lane takes beyond
its slots is not judged, and no check holds a lane to 12 completions
without a result from above. The order of verdicts on a link is not
checked, because it is free under load. The rule that a lender already
asked gives no sure offer is caught only by the lending cases with busy
lenders and by the RTL's assertion on sure offers. The lending cases, the
refilled-entry test, the credit audit and ``lend_entries`` were run on the
RTL only, not on a netlist. Mutants 16 and 97 were checked only on copies
of the RTL that emulate them, and the sign-off's form of mutant 16 still
survives. Log
entries of unexpected completions in flight together are not checked for
exact order. The stream of misses in the log run fails only an entry that
is stored after one whose verdict came more than 100 cycles later
(``log_order_bound``).

Running
=======

``make bench`` builds the testbench with the simulator in
``build/bench/`` and runs every run listed in the ``bench`` entry of
``design.json``. It fails when any run does not end with ``BENCH PASS``.
``make bench-one TEST=name`` builds and runs one, and ``ARGS`` adds
plusargs, for example ``ARGS=+seed=7``. Runs that fail against the RTL and
cannot be mended in the testbench are listed in ``signoff/pending``.
