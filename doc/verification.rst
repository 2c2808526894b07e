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

The testbench keeps its own copy of each reset synchronizer, so it knows in
which cycles each domain is in reset. No output is judged before both
resets have acted, which lets the runs start from a random state. From the
first cycle of a core reset until the sweep ends, ``hdrN_ready``,
``hdrN_np_ready`` and ``vrdN_valid`` must be low. The AXI readies must be
low at every AXI edge of an AXI reset, and at every AXI edge that ends an
AXI cycle spent wholly in core reset. During an AXI reset no response may be
pending.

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
reported as a fault of the design. Where the specification leaves an order
free, the model accepts every allowed outcome, as the following table
gives.

===================================  ===============================================
Case                                 Outcomes the model accepts
===================================  ===============================================
request that can find its set full   forward, or set-full timeout once it has waited
                                     ``WAIT_LIMIT`` cycles and its set had two other
                                     entries or contenders in its lifetime
second request for a key in flight   duplicate tag, or also forward and timeout once
                                     the first copy could have timed out
request meeting a retire of its key  duplicate tag or forward
header near a write to the range     outcome of the whole old or the whole new table
table or upstream port
``CNT_WAITS``                        between the set-full timeouts and the requests
                                     that met a full set
===================================  ===============================================

The runs then hold the design to the single outcome that they arrange,
for example a waiter that must be released and not dropped.

Runs
====

The twelve runs are listed in the following table. Together they take
about 3 s on the full-size RTL.

=========  ===================================================================  ===================  ======================
Run        Content                                                              Answers              Figures
=========  ===================================================================  ===================  ======================
workload   all four lanes offered a header every cycle, 256-byte payloads,      R3, R6, R7           ``headers_per_cycle``
           more than half for the tag store, 20% of the reads answered by
           two completions and 20% by four, the host and four endpoints
           counting their tags up and many requesters with random tags,
           about 1,024 requests outstanding
latency    one header at a time on an idle block: posted, dropped before the    R6, R10              ``latency_posted``,
           store, request, completion and miss on every lane, then four                              ``latency_request``,
           sequential tags on four lanes at once                                                     ``latency_completion``
setfull    two requests meeting a wait buffer with one free place, 64           R4, R7, R8,
           waiters of lane 0 behind 16 full sets, requests blocked on every     wait buffer
           lane, posted headers and completions passing, release of the         reservation
           oldest waiter, 32 trials of a release landing from 12 cycles before
           to 19 cycles after the wait limit
stress     random keys at about 4,096 outstanding with a wait limit of 100      R7
           cycles, showing waits, timeouts and a low ``hdrN_np_ready``
types      every request type of the class table with its completions, byte     R2
           enables, zero-length and 4,096-byte reads, split completions with
           Lower Address, UR and CA status, a wrong Byte Count, messages and
           14 unsupported Fmt and Type pairs
routing    upstream port 5 over buses 1 to 100, overlapping downstream          R1
           ranges, source violations, ports 48 to 63, no route, no upstream
           port, the ``overlap`` bit
log        misses and wrong byte counts through ``LOG_DATA0`` to
           ``LOG_DATA3``, pops, overflow at 128, parity errors from a flipped
           bit in the tag SRAM model
duplicate  duplicates against a way and against a waiter, a completion and a    re-sent request,
           purge of a waiting key, a purge that releases a waiter, two lanes    stale entry,
           meeting on one set and on one key, back-to-back operations on one    same-set forward
           set
axi        reset values of every register, unmapped and read-only addresses,    R5, AXI clock phase
           byte strobes, RW1C, exact counts and clears, one pop per write,
           a write and a read offered together
fanin      two retires in one cycle with the links held, one releasing a        R3, result FIFO
           waiter, 32 waiters of lane 0 released in eight cycles from 16        reservation
           banks, random ``vrdN_ready``, a lane whose link is held off
resets     a core reset and an AXI reset, each alone in mid-traffic, with an    R9
           access offered from inside each reset
npready    a full wait buffer in bank 9 blocking requests on every lane while   blocked lane,
           posted headers and completions flow, a lowered wait limit that       index fold
           expires its waiters, then 47 endpoints counting their tags up
           from 0
=========  ===================================================================  ===================  ======================

The workload measures its figure over 4,000 cycles after a warm-up of
2,500, and fails below 3.8 headers a cycle against the goal of 4.0.

Every run ends with an audit over the register port while the block is
quiet. It reads every counter, ``IRQ_STATUS``, ``STATUS``, ``LOG_COUNT`` and
``LOG_DATA0`` to ``LOG_DATA3``, and compares them with the model. It also
compares ``err_irq`` with the enabled status bits. The log run needs the
plusarg ``+tag_fault_key=08044``, which makes the tag SRAM model invert the
parity bit of every valid way written with residual key 0x08044. Without it
the parity checks fail.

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
                  ``r1_overlap_bit``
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
R9                ``r9_axi_reset_keeps``,          an AXI reset clears the ranges, or a reset of the AXI clock phase
                  ``r9_core_reset_first_access``,  register stops or doubles transfers
                  ``r9_axi_reset_first_access``
R10               ``latency_posted``,              a bound is missed by an uncontended header
                  ``latency_request``,
                  ``latency_completion``
AXI clock phase   ``axi_phase``                    an AXI output changes between edges of the chip's AXI clock
re-sent request   ``dup_waiter``                   the copy is inserted next to its waiting first copy
stale entry       ``purge_release``                the waiter behind a purged entry is not released
blocked lane      ``npready_posted_pass``          a lane with a second blocked request closes ``hdrN_ready``
index fold        ``fold_spread``,                 sequential tags of neighbouring buses share sets and wait
                  ``fold_spread_no_wait``
result FIFO       ``result_reservation``           two operations in flight overflow the result FIFO, and a verdict is
reservation                                        lost or repeated
wait buffer       ``wait_reservation``             two inserts in flight both join a wait buffer with one free place,
reservation                                        so ``CNT_WAITS`` reads 5 too early
same-set forward  ``forward_same_set``             the second of two operations on one set compares against a stale
                                                   word, so a duplicate is inserted or a completion is unexpected
waiting key       ``waiting_key_unmatched``        a completion or a purge matches a waiter and takes it out of the
                                                   wait buffer
================  ===============================  ====================================================================

Running
=======

``make bench`` builds the testbench with the simulator in
``build/bench/`` and runs every run listed in the ``bench`` entry of
``design.json``. It fails when any run does not end with ``BENCH PASS``.
``make bench-one TEST=name`` builds and runs one, and ``ARGS`` adds
plusargs, for example ``ARGS=+seed=7``. Runs that fail against the RTL and
cannot be mended in the testbench are listed in ``tb/pending``.
