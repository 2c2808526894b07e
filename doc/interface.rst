==========================================
Autoharp-SVCT Interface
==========================================

.. sectnum::

Ports
=====

All ports but the resets are synchronous to ``clk`` or to ``axi_clk``. The
ports are listed in the following table, with lane *N* from 0 to 3.

=====================  ====  =====  ==========  =================================================
Port                   Dir   Width  Clock       Function
=====================  ====  =====  ==========  =================================================
clk                    in    1                  core clock, 1.125 GHz
core_rst_n             in    1      async       core domain reset, active low
axi_rst_n              in    1      async       AXI domain reset, active low
axi_clk_en             in    1      clk         high one core cycle before each AXI clock edge
hdrN_valid             in    1      clk         header offered
hdrN_ready             out   1      clk         lane takes a posted header or a completion
hdrN_np_ready          out   1      clk         lane also takes a non-posted request
hdrN_tlp               in    128    clk         header, byte k at bits [8k+7:8k]
hdrN_port              in    6      clk         ingress port, 0 to 47
hdrN_handle            in    12     clk         handle, returned with the verdict
vrdN_valid             out   1      clk         verdict presented
vrdN_ready             in    1      clk         verdict taken
vrdN_handle            out   12     clk         handle of the header
vrdN_fwd               out   1      clk         1 forward, 0 drop
vrdN_egress            out   6      clk         egress port of a forwarded completion, else 0
vrdN_cause             out   3      clk         drop cause, 0 when forwarded
s_axi_awvalid          in    1      axi_clk     AXI4-Lite write address
s_axi_awready          out   1      axi_clk
s_axi_awaddr           in    12     axi_clk
s_axi_wvalid           in    1      axi_clk     AXI4-Lite write data
s_axi_wready           out   1      axi_clk
s_axi_wdata            in    32     axi_clk
s_axi_wstrb            in    4      axi_clk
s_axi_bvalid           out   1      axi_clk     AXI4-Lite write response
s_axi_bready           in    1      axi_clk
s_axi_bresp            out   2      axi_clk     always OKAY
s_axi_arvalid          in    1      axi_clk     AXI4-Lite read address
s_axi_arready          out   1      axi_clk
s_axi_araddr           in    12     axi_clk
s_axi_rvalid           out   1      axi_clk     AXI4-Lite read data
s_axi_rready           in    1      axi_clk
s_axi_rdata            out   32     axi_clk
s_axi_rresp            out   2      axi_clk     always OKAY
err_irq                out   1      axi_clk     error interrupt, active high
scan_en                in    1      clk         scan shift enable
scan_in                in    44     clk         scan chain inputs
scan_out               out   44     clk         scan chain outputs
=====================  ====  =====  ==========  =================================================

A header transfers when ``hdrN_valid`` and ``hdrN_ready`` are high at a
clock edge, and a non-posted request needs ``hdrN_np_ready`` high as well.
A verdict transfers when ``vrdN_valid`` and ``vrdN_ready`` are high. A
presented verdict holds its fields until it transfers. The sender of a
header may change or withdraw an offer that has not transferred.

Register port
=============

The slave handles one write and one read at a time. The address and the
data of a write transfer at one edge or at different edges, in either
order. ``s_axi_awready`` is high while no write address is held and no
write response is pending, and ``s_axi_wready`` likewise for the data. The
half that transfers first is held until the other half transfers, and the
write is accepted at that edge. It accepts a
read when ``s_axi_arvalid`` is high and no read data is pending. Every ready
is driven from a flop. A write and a read accepted at the same edge are both
taken, and the write acts first, so the read data reflect it. Byte strobes
are honoured byte by byte on read-write and RW1C registers. A write to a
command register or a counter acts when any strobe bit is set. ``PURGE``
takes its key from all of ``s_axi_wdata``, so it is written with all four
strobes. Reads of unmapped addresses return 0, and writes to them and to
read-only registers are ignored. Write-only registers and bits outside a
register's fields read as 0, and writes to those bits are ignored. Every
response is OKAY.

Core reset
----------

The core acts on a write at the core edge after the AXI edge that takes it,
and the register values of a read are taken one AXI cycle later. The port
therefore closes before the core enters reset, and the core acts on every
transfer that the port has taken. Core edges are numbered from 1, the first
core edge at which ``core_rst_n`` is sampled low, and from 1', the first at
which it is sampled high again. AXI edges fall on every second core edge.
The following table gives the closing for both phases of the AXI clock.

======================================  ==================  ==================
Event                                   Edge 3 is an AXI    Edge 4 is an AXI
                                        edge                edge
======================================  ==================  ==================
AXI readies fall                        3                   4
last AXI edge that takes a transfer     3                   4
last write acts on the core             4                   5
core enters reset                       5                   5
======================================  ==================  ==================

A half of a write that has transferred when the port closes is held
through the core reset, and the write is accepted when its other half
transfers after the port opens again, so it acts on the core after the
reset. An AXI reset discards a held half, so ``axi_rst_n`` must reset
the AXI master with the slave: a master that kept the other half would
have it paired with the next write. A read taken at the last AXI
edge returns the register values from before the reset. Responses to transfers taken before the port closed are given as
usual while the core is in reset. The core leaves reset at edge 5', and the
port opens again during the sweep, as the following table gives.

======================================  ==================  ==================
Event                                   Edge 5' is an AXI   Edge 6' is an AXI
                                        edge                edge
======================================  ==================  ==================
core leaves reset                       5'                  5'
AXI readies rise                        7'                  6'
first AXI edge that takes a transfer    9'                  8'
======================================  ==================  ==================

The readies rise at the first AXI edge after the core leaves reset, so a
transfer that is offered from inside the reset, or in the first AXI cycle
after the core has left it, is taken one AXI cycle after they rise. The
readies of the port change only at AXI edges.

Registers
=========

The registers are listed in the following table. Offsets are in bytes.
Counters are 32 bits wide, wrap, and are cleared by any write.

==============  ================  ======  ==========  ===========================================
Offset          Name              Access  Reset       Content
==============  ================  ======  ==========  ===========================================
0x000           ID                RO      0x53564354  block identifier
0x004           UPSTREAM          RW      0x00000000  [5:0] upstream port; 48 to 63 name none
0x008           WAIT_LIMIT        RW      0x00001000  [15:0] wait limit in core cycles
0x00C           STATUS            RO      0x00000001  [0] sweep running, [1] purge busy, [2] purge
                                                      found, 0 while a purge is busy, [3] log not
                                                      empty
0x010           IRQ_STATUS        RW1C    0x00000000  [0] parity, [1] overlap, [2] log_overflow,
                                                      [3] unexpected
0x014           IRQ_ENABLE        RW      0x00000000  same bits as IRQ_STATUS
0x018           PURGE             WO      0x00000000  [29:0] key {requester ID, tag}, starts a purge
0x040           LOG_DATA0         RO      0x00000000  oldest logged header, bits [31:0], 0 while
                                                      the log is empty
0x044           LOG_DATA1         RO      0x00000000  bits [63:32]
0x048           LOG_DATA2         RO      0x00000000  bits [95:64]
0x04C           LOG_DATA3         RO      0x00000000  bits [127:96]
0x050           LOG_COUNT         RO      0x00000000  [7:0] headers in the log, 0 to 128
0x054           LOG_POP           WO      0x00000000  removes the oldest header
0x080           CNT_ACCEPTED      RC      0x00000000  headers accepted
0x084           CNT_FORWARDED     RC      0x00000000  verdicts with fwd = 1 transferred
0x088 + 4c      CNT_DROP[c]       RC      0x00000000  drops with cause c, for c = 1 to 7
0x0A8           CNT_WAITS         RC      0x00000000  requests that joined a wait buffer
0x0AC           CNT_PARITY        RC      0x00000000  entries freed for a parity error
0x0B0           CNT_LOG_OVERFLOW  RC      0x00000000  logged headers lost to a full log
0x100 + 4p      RANGE[p]          RW      0x000000FF  [7:0] secondary bus, [15:8] subordinate bus,
                                                      for p = 0 to 47
==============  ================  ======  ==========  ===========================================

RC marks a counter that any write clears. ``CNT_DROP[c]`` counts verdicts
with cause *c* as they transfer on the verdict links, at 0x08C for cause 1
up to 0x0A4 for cause 7. ``err_irq`` is registered on ``axi_clk`` and
follows the OR of ``IRQ_STATUS & IRQ_ENABLE`` at the next AXI edge. The
reset value of ``RANGE[p]`` gives an empty range. Every register but ``ID``
is cleared by a core reset and left as it is by an AXI reset.

A purge removes the entry of one key, for a request whose completion will
never come. Its operation runs in the bank like a retire without a verdict,
and releases a waiter as a retire does. ``STATUS`` shows it busy until its
write-back, and then whether an entry was found. A write to ``PURGE`` while
a purge is busy is ignored.

Requests that meet
==================

The outcome of every pair of requests that can meet on one resource is
given below. Where the order is free, both outcomes are correct and a test
must accept either.

Two lanes, one set, one cycle
  Each bank queue takes up to four operations in one cycle, in lane order,
  lane 0 first. The operations then see each other's effect in that order.
  Two inserts of different keys into a set with one free way give the way
  to the lower lane, and the other request waits.

Insert against retire on one set
  Operations on one set take effect in the order in which they reach the
  bank's queues. A completion is never held behind a request, so between a
  request and a completion that arrive in the same cycle on different lanes
  the order is free. An insert that finds the set full before the retire
  waits and is released by it.

Release against timeout
  A waiter leaves exactly once. A release claims the waiter in the bank's
  operation slot. A waiter that reaches its limit in a later slot than the
  claim is released and forwarded. One that reaches it earlier is dropped
  with cause set-full timeout, and the operation releases the next oldest
  waiter for the set, if any.

Two requests for one key
  A second insert of a key that is in the store, or among the bank's
  waiters, is a duplicate tag, including a waiter that is being released by
  the operation ahead of it.

AXI write to a range while headers use it
  The write takes effect at one core edge. A header uses the table as it
  stands in its decode cycle, and sees the whole old or the whole new entry.
  Which headers near the write see which entry is free.

Log write against an AXI read or pop
  The log writes at most one header in each core cycle, and the lanes take
  turns. Within a lane, the completion slots whose headers wait for the log
  take turns in slot order, upwards from the slot after the one last
  logged, and a round ends with a cycle in which the lane offers none. A
  header therefore waits at most one round of the lane's waiting slots. A pop takes effect in the core cycle after the AXI edge that takes
  the write to ``LOG_POP``. A header whose write falls in that cycle is
  held and written in the next cycle, after the pop, and the log takes no
  other header in the cycle of the pop. The pop has then freed a place, so
  the held header is stored even when the log held 128 entries. A header
  is lost when its write falls in a cycle without a pop while the log holds
  128 entries. On a full log that is every write before the pop, and every
  write after the held header, which fills the log again. Of the headers
  that reach a full log around one pop, the first whose write falls in or
  after the cycle of the pop is therefore stored and the others are lost.
  Every header sent to the log is either stored or counted once in
  ``CNT_LOG_OVERFLOW``. ``LOG_DATA0`` to ``LOG_DATA3`` show the oldest
  entry from the core edge after a write to an empty log or a pop, and a read
  returns one entry's words only if no pop falls between the reads.

Counter read while it counts
  A read returns the counter's value at the core edge at which the read data
  is taken, and an event in that cycle shows in the next read. A clear takes
  effect at one core edge, and events of that cycle count after it. An
  event counts at the core edge after its transfer, so a header or verdict
  that transfers at the AXI edge that takes the clear is counted after it,
  and one that transfers at an earlier edge is cleared.

Interrupt status write against a new event
  A new event in the same core cycle as the write that clears its bit leaves
  the bit set.
