==========================================
Autoharp-SVCT Design Review
==========================================

.. sectnum::

Findings
========

The plan was reviewed against the statement of work before design work
started, by working concrete cases through it. Each row of the following
table gives the failing case, its severity, the fix that the specification
now holds, and the test or run that covers it. Test names are runs of the
testbench (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host on bus 0 behind upstream port U (range 1 to 10) fails the
       source check, and a completion to bus 3 matches both U and a
       downstream port with range 3 to 3.
     - high
     - ``UPSTREAM`` names the upstream port, whose requests must come from
       outside its range. Completions take the lowest matching downstream
       port, else the upstream port for a bus outside the switch, else no
       route. Overlaps set a status bit.
     - ``routing``
   * - R2
     - A configuration write inserts 4 bytes, its completion carries no
       data, and the entry never retires. UR and CA completions, I/O writes,
       AtomicOps and zero-length reads leak the same way.
     - high
     - Each request inserts the byte count that its completions carry. A
       completion without data or with a non-successful status retires on a
       key match. CplD retires once it carries all remaining bytes.
     - ``types``
   * - R3
     - Two banks and a posted verdict reach one lane's verdict queue in one
       cycle, and a release gives two results, with no way to stall the
       write-back.
     - high
     - Each bank has a result FIFO and stops starting reads, never its
       write-back, when the FIFO could not take another operation's
       results. The response crossbar moves one result a cycle into each
       lane.
     - ``fanin``, ``workload``
   * - R4
     - Waiting requests hold verdict-queue slots, about 180 waiters fill a
       16-slot queue, and posted headers stop.
     - high
     - A waiter reserves no verdict slot until it is released.
     - ``setfull``
   * - R5
     - A log pop written over AXI4-Lite lasts two core cycles and pops two
       headers, and one-cycle core events are missed half the time.
     - medium
     - The core acts on an AXI-domain signal once, in the cycle after an AXI
       edge, and core events stay sticky until read.
     - ``axi``
   * - R6
     - With the bank taken from the top index bits, one requester with
       sequential tags reaches two banks and every lane stalls.
     - high
     - The bank is the low four index bits, so consecutive tags stripe over
       all banks.
     - ``workload`` (figure ``headers_per_cycle``)
   * - R7
     - At 4,096 outstanding, 26% of requests find their set full, and a full
       wait buffer stalls the bank, every lane and the completions that
       would free the sets.
     - high
     - Each bank has separate request and completion queues, a full wait
       buffer stops only inserts, and the capacity is stated. A second
       candidate set in another bank was rejected, because it doubles the
       reads of every operation and adds a cross-bank join to the latency
       path.
     - bank protocol model, ``workload``, ``stress``
   * - R8
     - A waiter reaches its limit while a completion that read its set one
       cycle earlier releases it, and it gets two verdicts.
     - high
     - Release and timeout are decided in the bank's operation slot, and a
       claimed waiter cannot time out.
     - bank protocol model, ``setfull``
   * - R9
     - An AXI reset alone cleared the range table, and a core reset of the
       AXI clock-enable register stopped or doubled the AXI clock.
     - high
     - Core-used configuration lives in the core domain and only a core
       reset clears it. The enable register has no reset. The slave accepts
       nothing while either domain is in reset.
     - ``resets``
   * - R10
     - Three requests and then a posted header every cycle on one lane give
       seven verdicts due in six link slots, so one misses its bound under
       any arbitration.
     - high
     - Latency is specified without contention, and verdict order within a
       lane is free.
     - ``latency`` (figures ``latency_*``)
   * - R11
     - The output budgets seemed to leave out the clock insertion delay.
     - medium
     - Not a fault. Budgets count from the mean clock arrival at the
       registers, so insertion delay cancels. The clock pin sits at the
       middle of the north edge, and port registers must lie within 30 ps
       of the mean arrival.
     - sign-off clocks check

Second review
=============

A second reading of the plan against the statement of work gave the cases in
the following table. Their fixes are in the specification and the interface
document.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every lane sets aside one request for a full bank, a second request
       then reaches the head of each lane, and all four lanes stall with the
       completions that would free the bank behind them.
     - high
     - Each lane has ``hdrN_np_ready``. While it is low the ingress pipeline
       offers posted headers and completions from behind its requests, and
       requests never lower ``hdrN_ready``.
     - ``npready``
   * - S2
     - With a fold of the upper key bits, 47 endpoints on buses 1 to 47, each
       with tags 0 to 31, fall into 171 sets, so over 1,100 requests wait
       while most ways are empty.
     - high
     - The index mixes the bus in bit-reversed order and the function over
       the set bits, so these requests each find a set of their own.
     - ``npready``
   * - S3
     - The enable register delays the gated edge by one core cycle, so the
       block's AXI clock ran one core cycle behind the chip's, which timing
       against an aligned generated clock cannot see.
     - high
     - ``axi_clk_en`` must be high one core cycle before each rising edge of
       the chip's AXI clock. The testbench makes that clock independently
       and checks that the block's AXI outputs change only after its edges.
     - ``axi``
   * - S4
     - An entry whose completion never comes blocks its tag, and two such
       entries fill a set, until a core reset.
     - medium
     - A purge command removes one key as a bank operation, and releases a
       waiter as a retire does.
     - ``duplicate``
   * - S5
     - An AXI reset asserted asynchronously reaches the synchronous-reset
       logic of a half-written range write inside its setup window.
     - high
     - Reset assertion passes through the two-flop synchronizer too, so
       reset is an ordinary synchronous path that timing checks.
     - sign-off timing, ``resets``
   * - S6
     - A request re-sent while its first copy waits finds the set full
       again, and both copies are released into the two ways.
     - high
     - An insert is compared with the bank's waiters as well as both ways,
       and a match is a duplicate tag.
     - ``duplicate``, bank protocol model

Changes after the RTL
=====================

The following table gives the changes of the design that were made after
the RTL was written, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A core reset whose third synchronized edge falls between two AXI
       edges closes the AXI readies one core edge after the core enters
       reset, so a write taken at that AXI edge is lost. At the other phase
       the readies close with the core, and the write taken at that edge
       acts one core edge later, also in reset.
     - high
     - The core reset passes two more registers and reaches the core at
       the fifth core edge, while the port handshake flops still close from
       the third. The core then acts on every register transfer taken
       before the readies fall. A gate from the core synchronizer to the
       readies was rejected because it misses the AXI output budget.
     - ``resets``
   * - C2
     - The sign-off goal of 4.0 headers a cycle is missed at 3.944, because a
       completion credit comes back only after the bank's decision, 7 cycles
       after the lane spent it, and split completions of one request reach
       one bank on one lane faster than two credits return.
     - medium
     - A completion entry is freed as its operation leaves the pick stage,
       and the read and merge stages keep the operation's fields in their
       own registers. The credit is registered from the pick choice, so the
       loop is 4 cycles.
     - ``workload``, ``stress``, bank protocol model
   * - C3
     - With the shorter credit loop more completions are in flight at once,
       and all 10 completion slots of a lane are taken in 18 of the 77 lane
       cycles lost at seed 1.
     - low
     - Each lane has 12 completion slots (11 with the loop of row C2, 12
       once credits are lent, row C4).
     - ``workload``, ``routing``
   * - C4
     - With two credits a lane and the loop of 4 cycles, a lane still
       lowers ``hdrN_ready`` in 25 lane cycles at seed 1, and in every
       credit wait another lane holds a free credit of the same bank. Once
       that is mended, the verdict queue of 21 places lacks room in 3 of
       the 4 cycles left.
     - medium
     - A completion that finds no credit is offered, through a register,
       to a lane with a free credit of its bank, which takes it into its
       own operation register. The bank entry keeps the completion's own
       lane for the result. Each verdict queue has 24 places.
     - ``workload``, ``fanin`` (lending bursts), ``routing``, the RTL's
       sure-offer assertion
   * - C5
     - Release 1.0 fills 46.8% of its core, where the specification asks
       for 46%. At 46% its netlist needs a die of 82,456 um2, over the
       outline bound of 81,000 um2.
     - medium
     - Synthesis turns the write enables of the completion-entry fields
       into 512 clock gates in place of a hold multiplexer and an inverter
       before each of the 7,424 bits. The standard cells shrink by
       1,106 um2, and 46% gives a die of 79,838 um2. The RTL is unchanged.
     - layout target check (utilization), runs place-5 and route-13,
       equivalence proofs
   * - C6
     - Release 1.1 gives four headers a cycle at seed 1 only: 42 lane
       cycles of ``hdrN_ready`` low at seeds 1 to 5, 30 of them completions
       without a credit, although an idle credit of the bank was held in
       some lane every time (run stalls-1).
     - medium
     - Each lane owns three completion entries of every bank, so each
       bank's completion queue has 12 entries (run perf-1).
     - ``make stalls`` (seeds 1 to 5), ``workload``, ``fanin``, bank
       protocol model with three entries
   * - C7
     - With three credits, full slots still lower ``hdrN_ready`` at seed 4,
       and with 13 slots at seeds 2 and 5.
     - low
     - Each lane has 14 completion slots, and a lane lends while it holds
       two idle credits of the bank (run perf-2).
     - ``make stalls``, ``routing`` (slot burst), ``fanin``
   * - C8
     - The third entry takes the netlist 1,936 um2 past the standard-cell
       budget of the outline bound at 46% (run perf-1), and gates on the
       named held fields still leave it 561 um2 over (run perf-2).
     - medium
     - Synthesis gates every write enable that four or more bits share,
       2,629 gates beside the AXI gate (run perf-3).
     - layout target check (utilization), equivalence proofs, ``resets``
   * - C9
     - The consume arithmetic after the request repeater drives up to 48
       completion-entry D pins over the die, -54.8 ps placed in release 1.1.
     - low
     - The arithmetic works on the lane operations before the repeater and
       is registered there (run perf-3).
     - placed timing of perf-3, sign-off timing, ``workload``, ``stress``
   * - C10
     - The store adds the parity events of 16 banks straight from their
       merge stages, -134.6 ps placed in release 1.1.
     - low
     - Each bank registers its parity events first. The count and the
       interrupt follow a parity fault one cycle later (run perf-3).
     - placed timing of perf-3, ``log`` (parity count and interrupt)
   * - C11
     - The 41,299 flops of the netlist need chains of 1,148 flops with 36
       chains, over the limit of 1,000.
     - medium
     - 44 chains of at most 939 flops, with 44 more scan pin pairs on the
       west edge. The scan stitch now stops with an error when a chain
       would be over the limit, where it only printed the overflow.
     - layout target check (scan chains), scan shift simulation

Review of the completion-entry clock gates
==========================================

The change of row C5 was reviewed before it landed, from the statement of
work, the specification and the change alone, apart from its making. Each
finding is given in the following table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The clock-tree stage hangs each SRAM clock pin on a nearby leaf
       driver. A gated leaf beside a bank would clock its SRAM only when a
       completion entry is written.
     - high
     - No change. A driver is taken only among the leaves whose tree root
       is the SRAM's own clock net, and the walk to the root stops at a
       gate, so a gated leaf has another root. The stage's log names the
       root of each of the 18 SRAMs, ``clk`` for all.
     - clock-tree log of route-13, sign-off timing
   * - G2
     - The AXI clock was taken as the output of every ICG cell, which now
       puts ``axi_clk`` on all 513 gates. A pattern by instance name could
       instead match none where the design is still hierarchical.
     - medium
     - The functional constraints take the one ICG under
       ``u_axi_clock_gate`` and stop with an error unless exactly one cell
       matches. Synthesis, the layout and the sign-off timer each found
       the one gate.
     - synthesis and layout logs, sign-off timing (two clocks)
   * - G3
     - The B0 ECO could buffer, size or move a gate or a gated clock net.
     - medium
     - No change. The ECO holds every ICG cell and every clock net with its
       driver, and all 513 gate outputs are clock nets.
     - ``make check-b0``, sign-off frozen check of B0
   * - G4
     - An equivalence proof that pairs registers could fail on gated flops
       without hold feedback, or leave their clocks unproven.
     - medium
     - No change. The proof of the placed netlist against the RTL passes
       with the gates.
     - CI equivalence, ``make b0-equiv``, sign-off equivalence
   * - G5
     - The gates stand in no RTL wrapper. They come from a synthesis
       setting, and a synthesis without it gives the larger netlist.
     - medium
     - Kept in synthesis. The RTL writes the enable, and the gates
       implement it with exactly its cycles. Gates in the RTL would give
       the locked testbench 128 more clock domains in the banks without a
       change of function. A netlist without the gates fails the
       utilization target at its first floorplan.
     - layout target check (utilization), equivalence proofs
   * - G6
     - A scan hop from an ungated flop into a gated one, whose clock comes
       later, can miss hold in the shift mode at FF.
     - medium
     - No change. The layout repairs hold with ``scan_en`` free after the
       tree, so shift paths into gated flops are repaired under the same
       clock arrivals. Sign-off times the shift mode at SS and FF.
     - sign-off timing, shift mode
   * - G7
     - The entry inputs lost their multiplexer and may need many hold
       buffers, against the 10% bound.
     - low
     - No change. The bound is checked on A0 and on B0.
     - layout target check (hold buffers), ``make check-b0``
   * - G8
     - A late write enable at a gate would leave the fields of the previous
       completion in its entry.
     - low
     - No change. The enable of each gate is a timed endpoint of the core
       clock.
     - sign-off timing
   * - G9
     - A gate whose test enable synthesis left open would keep it off
       ``scan_en``, and its flops would leave their chains in shift.
     - low
     - The scan step joins an open test enable too, and stops with an
       error unless every gate's test enable is on ``scan_en``.
     - floorplan stage, scan shift simulation of A0 and B0
   * - G10
     - Four outline figures of the specification were wrong by a few um2,
       and the core row gave 46% for a rounded core at 45.9%.
     - low
     - Corrected (Autoharp-SVCT Specification, section Outline).
     - reading
   * - G11
     - The clock-gate text read as if synthesis put in the AXI gate, did
       not say how the saving was counted, and the B0 section did not name
       the gates.
     - low
     - Rewritten. The synthesis setting lands in a commit of its own.
     - reading

Review of the release 1.2 flow control
======================================

The changes of rows C6 to C10 were reviewed before they landed, from the
statement of work, the specification and the change alone, apart from
their making. Every case was worked by hand. Each finding is given in the
following table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The change adds about 4,960 flops, and 36 chains of 1,000 flops no
       longer hold them.
     - high
     - Row C11. The first layout of the change had already printed the
       overflow and gone on, which the scan step now refuses.
     - layout target check (scan chains), scan shift simulation
   * - R2
     - No figure showed the netlist within 150,000 cells, the standard-cell
       budget of the outline or the clock.
     - medium
     - Shown by runs perf-1 to perf-3: 118,879 synthesized cells, 23,943
       um2 of standard cells against 23,979, and -52.0 ps placed.
     - runs perf-3 and route-14, sign-off size check
   * - R3
     - The specification's sections Clocks, Modes and Floorplan and the
       synthesis script comment gave the sizes of release 1.1.
     - low
     - Rewritten for release 1.2. The flow-control history keeps its
       earlier figures and is followed by the sizes of release 1.2.
     - reading
   * - R4
     - The specification said that the lender keeps a credit for itself.
       A lender with two idle credits that spends one between its flag and
       the lend ends with none.
     - low
     - The sentence now says that the second credit is there for the lend.
       The RTL asserts that no lend goes without a free credit and that no
       returned credit passes the lane's count.
     - RTL assertions in every testbench run
   * - R5
     - The specification and an RTL comment state the sure-offer rule in
       different words, and under the specification's words a sure offer
       could meet a completion of the lender's own.
     - low
     - No change. The RTL asserts that every sure offer is won at the next
       edge, over every run of the testbench.
     - RTL sure-offer assertion, ``fanin`` (lending bursts)
   * - R6
     - Logic that assumes two entries a lane (a one-bit toggle, a wrap at
       four, an owner lane taken by a shift) would break with three.
     - medium
     - No change. The bank takes a lane's entries by division and loops
       over ``LANE_COMPLETE_CREDITS``, the bank model checks credit
       conservation with three entries, and the entry-pair audit runs on
       every bank.
     - bank protocol model, ``*_audit`` runs, RTL credit assertions
   * - R7
     - With 14 of the 16 slot codes used, a look-ahead sum of slots kept
       in four bits would wrap.
     - low
     - No change. The count of free slots has five bits, and the RTL
       asserts that no busy slot is taken again.
     - ``routing`` (slot burst, 15 completions in flight a lane)
   * - R8
     - The gate enables lose the clock branch delay after the tree.
     - medium
     - No change. Every gate enable is a timed endpoint at both corners.
     - clock-tree and routed timing of route-14, sign-off timing
   * - R9
     - Thousands of gated branches raise skew, hold buffers and the work
       of the B0 ECO.
     - medium
     - No change. The B0 ECO holds every gate and clock net.
     - route-14 and b0-4, layout target check (hold buffers), B0 targets
   * - R10
     - The scan step could miss the test enables of the new gates.
     - medium
     - No change. The scan step joins the test enable of every ICG cell
       and stops unless all are on ``scan_en``.
     - floorplan stage log, scan shift simulation
   * - R11
     - A register behind the AXI gate in another module could get a gate
       of its own.
     - low
     - No change. The netlist has no gate whose clock is the AXI gate's
       output.
     - netlist count in run perf-3
   * - R12
     - Counters and configuration with a reset now sit behind gates, whose
       enable must also open for the reset.
     - medium
     - No change. Synthesis takes the reset into the enable, and the
       netlist is proved equal to the RTL.
     - ``resets``, equivalence proofs, four-state simulation
   * - R13
     - The synthesis setting must land apart from the RTL, and the
       testbench is locked.
     - low
     - The setting lands in a commit of its own, and the testbench is
       unchanged.
     - reading

Review of the release 1.3 port mends
====================================

The four mends of commit 8aa20b4 against d4451ac (write halves held apart
in the AXI4-Lite slave, slot turns for the log, verdict-queue places with
join reports and waiter readiness, and valid bits of the macro write
register cleared at reset and through the sweep) were reviewed from the
statement of work, the specification, the interface and the change alone.
Cases were worked cycle by cycle on the RTL and then run in Verilator 5.046
on a copy of 8aa20b4. The runs named ``rv_*`` were added to a copy of the
testbench for this review and are not part of it. A random testbench was
also built around one ``svct_verdict``, with a model of the lane, the
banks and the crossbar. The twelve testbench runs pass on that copy. Each
finding is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Lane 0 is offered, in 70% of cycles, posted writes and reads into
       sets that are full in all 16 banks, with ``WAIT_LIMIT`` at 20, so
       every read waits and times out. ``vrd0_ready`` is high in 40% of
       cycles. With the link held and 21 places counted, a header is taken
       at edge 858 while a timed-out waiter's result passes the crossbar
       and a join is reported. The count drops to 20, ``hdr0_ready`` rises
       again, and two more waiter results pass at edges 859 and 860 while a
       second header is taken at 860. The count reaches 25 for 24 entries,
       and the posted verdict written at edge 862 finds the queue full (RTL
       assertion). Lane 0 then presents verdicts for handles 0 and 90,
       which have no header in flight, and handles 91 and 114 never get
       one. The header bound (21 held, 22 open) leaves out the waiter
       results in the result register and in the crossbar, and the waiter
       bound (23) leaves out the header that the ready flop admits at the
       same edge. The kept place covers one waiter where three arrive.
     - high
     - A waiter's result is let in only while ``claimed_waiter`` is at most
       ``DEPTH - 2`` (commit c9bb3d3), so the claim, which counts every
       header, waiter result and admission in flight, never exceeds the 24
       places. The random testbench then passed 120 seeds and ``rv_stream``
       seeds 1 to 8. Autoharp-SVCT Specification, section Results and
       verdicts, gives the bound.
     - the held-link stream at the end of the ``setfull`` run, which fails
       on the RTL of 8aa20b4 at seeds 1 to 4 (RTL assertion on the queue
       count) and passes at seed 5; random testbench of the review
   * - P2
     - Lane 0 holds 23 posted headers with its link held. Its two waiters
       in bank 4 expire and take the lane's last two places, then its four
       waiters in bank 3 expire, and three of their results fill that
       bank's leave FIFO, so bank 3 starts no reads. Lanes 1 to 3, whose
       links are ready, are offered 48 reads with fresh keys and 48
       completions of stored entries. The 4 completions for bank 3 get no
       verdict in 2,000 cycles and are answered only after ``vrd0_ready``
       rises. By reading, a waiter of another lane behind a lane 0 result
       in that FIFO waits the same way, and leaving waiters keep their
       wait-buffer places, which stops the bank's inserts from every lane.
       Neither document gives this outcome of a held link.
     - medium
     - Stated in Autoharp-SVCT Specification, section Results and verdicts.
       No change of the RTL: a leave FIFO per lane, or one of four entries
       without a read reservation, would remove the read stall but not the
       held wait-buffer places.
     - ``rv_block`` (fails at seeds 1 to 3)
   * - P3
     - The address of a ``WAIT_LIMIT`` write transfers, and ``axi_rst_n``
       is low for 12 core cycles while the master is not reset. The master
       then sends that write's data, which is taken and held without a
       response. Its next write (0x4567, address and data together) is
       answered with the held data, so ``WAIT_LIMIT`` reads 0x3456, and its
       own data waits to pair with the next address. Before the change the
       lone data was never taken. Autoharp-SVCT Integration Notes, section
       Resets, let any chip reset drive ``axi_rst_n``.
     - medium
     - Stated in Autoharp-SVCT Interface, section Core reset, and
       Autoharp-SVCT Integration Notes, section Resets: ``axi_rst_n`` must
       also reset the master's side of the port.
     - ``rv_axi`` in its first form (whole write after the lone data)
   * - P4
     - A half of a ``WAIT_LIMIT`` write transfers, address first in one
       case and data first in another, and ``core_rst_n`` is then low for
       12 cycles while the other half is offered. In a third case the
       address transfers before an AXI reset.
     - none
     - No change. After the core reset the other half is taken once the
       port opens, 20 core edges after the first, with one OKAY response, and
       ``WAIT_LIMIT`` reads the new value. After the AXI reset, data
       offered alone is held with no response, so the held address was
       discarded, and a later address pairs with the data.
     - ``rv_axi`` cases 0 to 2, ``axi`` (split writes)
   * - P5
     - All four lanes are offered a miss every cycle for 6,000 cycles with
       no pop, so the log stays full and each lane's round ends with an
       idle cycle.
     - none
     - No change. Of 6,055 misses 128 are stored and 5,927 counted in
       ``CNT_LOG_OVERFLOW``, and no header waits more than 47 cycles from
       its result to the log's take (59 cycles in the ``log`` run, with
       pops). A waiting slot is passed by at most the 13 other slots of its
       lane and one idle cycle, and each take waits for at most three other
       lanes. The interface states the bound as a round, and the 100-cycle
       limit of the log order check stands only in the testbench.
     - ``rv_logfull``, ``log`` with a monitor of the wait
   * - P6
     - A one-edge core reset catches operations in the read, merge and
       write stages of the banks.
     - none
     - No change. An operation in the read stage is dropped with
       ``merge_valid``, so its merged word is zero, and one in the write
       stage writes at the reset edge and is swept over. In 24 one-edge
       resets at different traffic phases, 76 merge stages were caught, and
       after every sweep all 8,192 ways read invalid. Set 0 of one to four
       banks keeps non-zero fields with both valid bits clear.
     - ``rv_short``, ``resets``
   * - P7
     - Autoharp-SVCT Specification, section Entry and word, still says that
       the sweep writes a word of all zeros, which section Resets now
       contradicts for set 0.
     - low
     - Section Entry and word now refers to section Resets for the
       exception.
     - reading
   * - P8
     - Autoharp-SVCT Specification, section Results and verdicts, counts a
       header "until the header's verdict is queued". The RTL keeps the
       place while the verdict is queued and frees it as the verdict enters
       the link register, which the 23 headers need.
     - low
     - Reworded: the place is counted until the verdict leaves the queue
       for the link register.
     - reading
   * - P9
     - The place count could go low or negative through join reports from
       many banks in one cycle, or through a lent completion counted in one
       lane and answered in another.
     - none
     - No change. A join reaches the count two edges after its bank's
       decision edge, and the header's own place counts from the second
       edge after it is taken, long before. Sixteen joins in a cycle fit the
       five-bit report. A lent completion's result carries the borrower's
       lane, which counted it. Over the twelve testbench runs and
       ``rv_block``, ``rv_logfull``, ``rv_axi`` and ``rv_short`` at seeds 1
       to 3, every lane's count is 0 at the end and never above 24,
       ``fanin`` lending bursts included.
     - monitor of the count over those 48 runs
   * - P10
     - A result passes an empty queue into the link register at the edge at
       which a header is taken, a lane verdict and a result arrive in one
       cycle, or a lane offered a header every cycle with its link ready
       keeps a waiter's result out.
     - none
     - No change. The random testbench drives these edges and finds no fault
       beyond P1. With the bound of P1 both bounds are 22, a waiter's result
       still gets in once the lane's ready falls for a cycle.
     - random testbench, ``workload``

Not settled
-----------

* Timing of the changed paths (the waiter gate in the crossbar request, the
  place arithmetic, the valid-bit clear on the macro write register) was
  only read. No synthesis, layout, equivalence proof or sign-off was run.
* The stall of whole lanes in P2 through spent credits, and of inserts
  through held wait-buffer places, was reasoned and not run.
* The four-state simulation after reset was not run for the macro write
  register, whose other bits still have no reset.
* The lend choice, lowest borrowing lane first, was read for starvation and
  not worked.
