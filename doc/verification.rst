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
sample it. A domain enters and leaves reset at the third edge of its own
clock that samples its pin, and the port handshake flops close at the edge
at which it enters. No output is judged before both resets have acted, so
the runs can start from a random state. One more AXI edge is counted at the
start, because the gated AXI clock may or may not give an edge at core
edge 0.

The handshake outputs are checked against the following table. An output
that closes at an edge may still complete a transfer at that edge.

=====================================  ==================================================
Signals                                Closed
=====================================  ==================================================
``hdrN_ready``, ``hdrN_np_ready``,     from the core edge at which the core enters reset
``vrdN_valid``                         to the end of the sweep, 256 cycles after the core
                                       leaves reset
AXI readies, core reset                at every AXI edge after the core edge at which the
                                       core enters reset, up to the first AXI edge after
                                       it leaves, at which they rise
AXI readies, ``s_axi_bvalid``,         from the AXI edge at which the AXI domain enters
``s_axi_rvalid``, AXI reset            reset to the AXI edge after it leaves
=====================================  ==================================================

The first header offered when ``hdrN_ready`` rises after the sweep must be
accepted. A transfer offered from inside a reset must be taken one AXI
cycle after the readies rise again. For the AXI reset the specification
says that the readies rise at the first AXI edge after the reset ends. For
the core reset it says that the port accepts again from the first AXI edge
after the reset ends, and the testbench reads it the same way.

The resets run drives the core reset pin low just after an AXI edge, and
in another trial one core cycle later, so that the core enters reset
between two AXI edges and at one. In each phase a write of ``WAIT_LIMIT``
and a read of ``STATUS`` are offered after the AXI edge at or just before
the pin's fall, or after one of the next two AXI edges. A master changes AXI inputs only after AXI edges, so these
three offers cover every AXI edge around the one at which the core enters
reset. An access first sampled at or before the edge at which the core
enters reset must be taken there, since the readies are flops that cannot
see the reset any earlier. Any later one must wait and be taken one AXI
edge after the readies rise (``r9_core_reset_race_accept``), and no write or
read may be taken at an edge at which the core is in reset
(``r9_core_reset_no_transfer``). Where the first pair is taken before the
reset, a second pair is offered from the first AXI cycle after the reset
ends and must be taken one AXI edge after the readies rise
(``r9_core_reset_first_access``). A read taken after the reset must show the
sweep running in ``STATUS``, and ``WAIT_LIMIT`` must then hold the last write
taken after the reset, or its reset value.

These checks rest on two rules of the Autoharp-SVCT Specification, section
Resets. The synchronizer output closes the port handshake flops, the AXI
readies among them, at the same edge at which the domain enters reset, so
no port accepts a transfer while the logic behind it is in reset. The
register port accepts no transfer while the core is in reset, and accepts
again from the first AXI edge after the core reset ends. The Autoharp-SVCT
Interface has no section on resets, so nothing there is used.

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

The twelve runs are listed in the following table. Together they take
about 5 s on the full-size RTL.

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
           lane, posted headers and completions passing, release of the         reservation
           oldest waiter, 32 trials of a release landing from 12 cycles before
           to 19 cycles after the wait limit, then in every bank: waiters
           joining the places of timed-out ones, three inserts meeting two
           free places, and a join beside a release in another set
stress     random keys at about 4,096 outstanding with a wait limit of 100      R7
           cycles, showing waits, timeouts and a low ``hdrN_np_ready``
types      every request type of the class table with its completions, byte     R2
           enables, zero-length and 4,096-byte reads, split completions with
           Lower Address, UR and CA status, a wrong Byte Count, messages and
           14 unsupported Fmt and Type pairs
routing    upstream port 5 over buses 1 to 100, overlapping downstream          R1
           ranges, source violations, ports 48 to 63, no route, no upstream
           port, the ``overlap`` bit, then every port as the upstream port
           with completions on every lane to it, to its own range and to
           each port one bit away, then 20 completions without a route on
           every lane at once, for five banks, which take every completion
           slot
log        misses and wrong byte counts through ``LOG_DATA0`` to
           ``LOG_DATA3``, pops, overflow at 128, a miss at the full log with
           a pop one cycle before, in and one cycle after the cycle in which
           it reaches the log, parity errors from a flipped bit in the tag
           SRAM model, pops at 16 offsets from a log write
duplicate  duplicates against a way and against a waiter, a completion and a    re-sent request,
           purge of a waiting key, a purge that releases a waiter, two lanes    stale entry,
           meeting on one set and on one key, two and three operations on one   same-set forward
           set in one group
axi        reset values of every register, unmapped and read-only addresses,    R5, AXI clock phase
           byte strobes, RW1C, exact counts and clears, one pop per write,
           a write and a read taken at one edge, a read beside a held write
           response with a second write held back
fanin      two retires in one cycle with the links held, one releasing a        R3, result FIFO
           waiter, 32 waiters of lane 0 released in eight cycles from 16        reservation
           banks, posted headers on lane 0 with its link held until the
           verdict queue closes it, random ``vrdN_ready``, a lane whose link
           is held off
resets     a one-cycle core reset while every lane holds requests set aside,    R9
           two longer core resets and an AXI reset, each alone in
           mid-traffic with an access offered from inside it, the longer
           core resets in both phases of the AXI clock, then six core
           resets in both phases with a write and a read offered at each
           AXI edge around the reset's start and after its end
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
those had at least 11 completions of the lane without a verdict, enough to
take all of its completion slots. A completion frees its slot when its
result returns, which can be before its verdict transfers, so the slots of
such a cycle could have been full but need not have been. The rate is
printed with three decimals, so that a figure just under 4.0 is not shown
as 4.00.

In the npready run every lane takes exactly four of its ten requests for
the blocked bank, one on its credit and three set aside, and then lowers
``hdrN_np_ready``. For the next 100 cycles, with requests set aside and only
posted headers offered, ``hdrN_ready`` must not fall.

In the fanin run lane 0 is offered 40 posted headers, one a cycle, while
its link is held. Posted headers take no completion slot and no credit, so
only the verdict queue may lower ``hdrN_ready``. The Autoharp-SVCT
Specification, section Results and verdicts, gives the queue 21 places, one
of them kept for a result that arrives at the edge at which the lane takes a
header, so the queue takes the verdicts of 20 headers. The lane must take
exactly 20, in consecutive cycles, and no further header while the link
stays held, 100 cycles from the first offer (check
``verdict_queue_places``). The check was seen to fail once with the
expected count raised to 21 in a copy of the testbench that was not kept.

At the end of the routing run every lane is sent 20 completions whose
entries are in the store but whose buses no range holds. Their requests came
from port 40, whose range is then emptied by a register write, and no port
is upstream. Each completion must be dropped with cause no route
(``slot_no_route``). All 80 are for five banks, which read 2.5 operations a
cycle between them while the four lanes offer four, so every lane backs up.
A completion queued in a bank holds both a credit and a slot, and a lane has
ten credits for five banks. When they run out, at least ten of the 11 slots
of the lane are taken, and completions in the bank pipelines, which have
given back their credits, take the rest, each a completion without a route.
A slot that records the route wrongly then shows in a verdict. The run also
checks that every lane had at least 11 completions without a verdict at once
(``slot_burst``). How many completions a lane takes beyond its slots is not
judged, because the specification does not give the edge at which a result
frees its slot.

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
Refilled completion entry). The testbench does not have it yet.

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
================  ===============================  ====================================================================

Results
=======

Runs and figures
----------------

The results of the twelve runs of ``make bench``, with seed 1, on the RTL
of the current working tree are given in the following table. That RTL has
two completion credits of every bank, returned from the bank's pick choice,
11 completion slots and a verdict queue of 21 places in each lane. Eleven runs
pass, and the resets run fails.

=========  ======  ======  ===============================================
Run        Result  Cycles  Figures and counts
=========  ======  ======  ===============================================
workload   pass    9,324   3.991 headers a cycle against a goal of 4.0
latency    pass    2,790   posted 3, request 9, completion 8 (bounds 5, 9, 9)
setfull    pass    3,928   at the wait limit, 13 releases and 19 timeouts
stress     pass    11,260  peak of 4,400 outstanding, 1,146 waits,
                           1,109 set-full timeouts
types      pass    2,100
routing    pass    5,054   at most 11 or 12 completions in flight on each lane
log        pass    6,092   a miss at the full log stored with a pop one
                           edge before and in its cycle, lost with one after
duplicate  pass    1,382
axi        pass    4,714
fanin      pass    3,752   lane 0 took 20 posted headers with its link held
resets     fail    8,334   a write and a read taken while the core is in
                           reset
npready    pass    2,752
=========  ======  ======  ===============================================

The resets run fails with the following lines.

.. code-block:: text

   ERROR edge 1660 reset_axi_closed: AXI readies aw 1 w 1 ar 1 while core in reset and AXI runs
   ERROR edge 2582 reset_axi_closed: AXI readies aw 1 w 1 ar 1 while core in reset and AXI runs
   ERROR edge 5174 reset_axi_closed: AXI readies aw 1 w 1 ar 1 while core in reset and AXI runs
   ERROR edge 5184 r9_core_reset_no_transfer: transfer taken while the core is in reset (edges 5174 to 5183): write at edge 5174, read at edge 5174
   ERROR edge 5184 r9_core_reset_race_accept: access first sampled at edge 5174: write taken at edge 5174, read at edge 5174, expected 5186
   ERROR edge 5594 reset_axi_closed: AXI readies aw 1 w 1 ar 1 while core in reset and AXI runs

The four failing resets are those whose pin falls just after an AXI edge.
The core then enters reset one core edge before an AXI edge, and its first
edge in reset is that AXI edge. The early output of the synchronizer falls
at the AXI edge before, too late to be sampled there, so the AXI readies
see it only at the AXI edge at which the core is already in reset, and are
still high at that edge (``reset_axi_closed``). In the trial with the access
offered after the pin's first AXI edge the port takes both the write and
the read at that edge. In the two other trials of this phase no access is
sampled at that edge, and only ``reset_axi_closed`` fails. The three trials
of the other phase pass. The run stays in the bench and is listed
in ``signoff/pending`` until the register port closes in time.

The check ``verdict_queue_places`` was first run on a verdict queue of 20
places, and failed there with the following lines.

.. code-block:: text

   fanin: lane 0 took 19 posted headers with its link held
   ERROR edge 1177 verdict_queue_places: lane 0 closed after 19 posted headers with its link held

The lane kept one place for a result of the store that may arrive beside a
header, and so closed one header early. The queue now has 21 places, one of
them kept for that result, and the lane takes 20 headers.

Throughput
----------

The workload run printed the following lines.

.. code-block:: text

   workload: 15964 headers in 4000 cycles, 67.7% for the tag store, 1142 requests outstanding
   workload: hdr_ready low in 36 of 16000 lane cycles (0.23%)
   workload: 8 of them with enough completions in flight to take all 11 completion slots
   workload: np_ready low in 3768 of 16000 lane cycles (23.6%)
   FIGURE headers_per_cycle 3.991

The rate of 3.991 headers a cycle passes the run's threshold of 3.8 but
misses the goal of 4.0. ``hdrN_np_ready`` was low in 23.6% of the lane
cycles and cost no header, because each lane then offered a posted header
or a completion. It is low so often because a lane holds one request entry
of each bank, whose credit returns only when the bank frees the entry, and
because every request already accepted counts against the three set-aside
places.

The whole loss comes from ``hdrN_ready``, which was low in 36 of 16,000
lane cycles (0.23%), one header for each. In 8 of them the lane had at
least 11 completions without a verdict, so its completion slots could have
been full. In the other 28 the slots cannot have been full, which leaves a
completion waiting for a credit of its bank, or the verdict queue. The
Autoharp-SVCT Specification, section Lane flow control, gives the reason
for the shortfall. Most of the rest is lost while a completion waits for
one of the two credits of its bank, most often for split completions of
one request, which reach one bank one after another on one lane. With the
credit returned from the pick choice the credit loop is 4 cycles, so the
wait is now mostly the time that a completion spends in its bank's queue.
The run gives 3.977 to 3.993 headers a cycle over seeds 1 to 5.

Coverage and mutants
--------------------

The sign-off coverage and mutant checks over all twelve runs, run again
with the routing run's slot burst (``signoff run --only
lock,design,bench,coverage,mutants`` at commit 3d90eff), gave the results
in the following table.

====================  =========  ======  ===========================================
Measure               Result     Bar     Note
====================  =========  ======  ===========================================
lines                 100%       90%     1,169 of 1,169
branches              99.77%     90%     434 of 435
mutants, all          29 of 30   85%     96.7%, one more proved equivalent
mutants, control      20 of 20   70%     100%
====================  =========  ======  ===========================================

The branch that is not reached holds a waiter's age at its top value, which
takes 65,535 cycles of waiting.

Surviving mutants
-----------------

The mutant check of the whole sign-off run of route-10 left the two
mutants of the following table alive. In the run again at commit 3d90eff
only mutant 15 lived.

======  ==============================================  ==================================
Mutant  Fault                                           Status
======  ==============================================  ==================================
19      ``slot_routed`` of slot 9 in lane 2 written     killed by ``slot_no_route`` in the
        as 1, so a completion without a route is        routing run
        forwarded
15      bit 2 of the reset value of ``request_ahead``   equivalent
        set in bank 1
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

Mutant 15 is equivalent. ``request_ahead`` counts the completions queued
ahead of the request in one entry of a bank's request queue, and it is
loaded at the edge at which a request is written into the entry, the only
edge at which the entry becomes held. It is read only through
``request_clear``, which counts only for a held entry, so the reset value is
always overwritten before it is read and cannot reach a port.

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

Not checked
-----------

The runs of this document were made on the RTL. The sign-off command runs
them on the netlists as well (gate simulation, route-10). The runs from
random and all-ones register and memory states were made on the RTL of
the second pass, before the completion slots and the verdict queue were
resized, and were not repeated on the current RTL. The number of headers that a lane takes beyond
its slots is not judged. Log
entries of unexpected completions in flight together are not checked for
order.

Running
=======

``make bench`` builds the testbench with the simulator in
``build/bench/`` and runs every run listed in the ``bench`` entry of
``design.json``. It fails when any run does not end with ``BENCH PASS``.
``make bench-one TEST=name`` builds and runs one, and ``ARGS`` adds
plusargs, for example ``ARGS=+seed=7``. Runs that fail against the RTL and
cannot be mended in the testbench are listed in ``signoff/pending``.
