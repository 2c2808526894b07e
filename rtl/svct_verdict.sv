// ----------------------------------------------------------------------
// svct_verdict.sv : verdict queue and link register of one lane
// ----------------------------------------------------------------------

module svct_verdict
  import svct_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               core_reset_early,

  // verdicts given by the lane
  input  logic                               lane_valid,
  input  logic [HANDLE_BITS-1:0]             lane_handle,
  input  cause_t                             lane_cause,
  input  logic                               header_accepted,
  input  logic                               lane_ready,
  output logic                               verdict_room,

  // tag-store results
  input  logic                               result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // the lane field of a result names this lane
  input  store_result_t                      result,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               waiter_ready,
  input  logic [4:0]                         joins,

  // completion slots
  input  logic [CPL_SLOTS-1:0][127:0]        slot_header,
  input  logic [CPL_SLOTS-1:0][HANDLE_BITS-1:0] slot_handle,
  input  logic [CPL_SLOTS-1:0][PORT_BITS-1:0] slot_egress,
  input  logic [CPL_SLOTS-1:0]               slot_routed,
  output logic [CPL_SLOTS-1:0]               slot_release,

  // error log
  output logic                               log_valid,
  output logic [127:0]                       log_header,
  input  logic                               log_taken,

  // verdict link
  output logic                               vrd_valid,
  input  logic                               vrd_ready,
  output logic [HANDLE_BITS-1:0]             vrd_handle,
  output logic                               vrd_fwd,
  output logic [PORT_BITS-1:0]               vrd_egress,
  output logic [2:0]                         vrd_cause,

  // events
  output logic                               transfer,
  output cause_t                             transfer_cause,
  output logic                               unexpected_event
);

  localparam int DEPTH        = 24;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = POINTER_BITS + 1;
  localparam int CLAIM_BITS   = COUNT_BITS + 1;

  typedef struct packed {
    logic [HANDLE_BITS-1:0] handle;
    logic [PORT_BITS-1:0]   egress;
    cause_t                 cause;
  } verdict_t;

  // ------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------

  // Results are registered as they arrive, which keeps the crossbar's
  // choice among sixteen banks off every path inside the lane.
  typedef struct packed {
    logic [HANDLE_BITS-1:0] handle;
    logic [SLOT_BITS-1:0]   slot;
    logic                   completion;
    logic                   waiter;
    cause_t                 cause;
  } taken_t;

  logic          waiter_ready_q;
  logic          taken_valid;
  taken_t        taken;

  always_ff @(posedge clk) begin
    if (core_reset)
      taken_valid <= 1'b0;
    else
      taken_valid <= result_valid;
  end

  always_ff @(posedge clk) begin
    taken.handle     <= result.handle;
    taken.slot       <= result.slot;
    taken.completion <= result.completion;
    taken.waiter     <= result.waiter;
    taken.cause      <= result.cause;
  end

  // ------------------------------------------------------------------
  // Store result to verdict
  // ------------------------------------------------------------------

  verdict_t lane_entry;
  verdict_t result_entry;

  assign lane_entry.handle = lane_handle;
  assign lane_entry.egress = '0;
  assign lane_entry.cause  = lane_cause;

  // A completion result names its slot, which holds the handle. The
  // store's cause wins over a missing route.
  always_comb begin
    result_entry.handle = taken.completion ? slot_handle[taken.slot] : taken.handle;
    result_entry.egress = '0;
    result_entry.cause  = taken.cause;
    if (taken.completion && taken.cause == CAUSE_NONE) begin
      if (slot_routed[taken.slot])
        result_entry.egress = slot_egress[taken.slot];
      else
        result_entry.cause = CAUSE_NO_ROUTE;
    end
  end

  // ------------------------------------------------------------------
  // Completion slots and log requests
  // ------------------------------------------------------------------

  logic                 unexpected;
  logic [CPL_SLOTS-1:0] log_pending;
  logic [CPL_SLOTS-1:0] log_after;
  logic [CPL_SLOTS-1:0] log_later;
  logic [SLOT_BITS-1:0] log_slot;

  assign unexpected       = taken_valid && taken.completion && taken.cause == CAUSE_UNEXPECTED;
  assign unexpected_event = unexpected;

  // Pending slots are offered in turn, upwards from the one after the slot
  // last logged, so a slot that new completions keep passing still comes
  // up within one round. A round ends with a cycle without an offer.
  assign log_later = log_pending & log_after;

  always_comb begin
    log_slot = '0;
    for (int s = CPL_SLOTS - 1; s >= 0; s--)
      if (log_later[s])
        log_slot = SLOT_BITS'(s);
  end

  always_ff @(posedge clk) begin
    if (core_reset || !log_valid) begin
      log_after <= '1;
    end else if (log_taken) begin
      for (int s = 0; s < CPL_SLOTS; s++)
        log_after[s] <= SLOT_BITS'(s) > log_slot;
    end
  end

  assign log_valid = |log_later;
  assign log_header = slot_header[log_slot];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      log_pending <= '0;
    end else begin
      if (log_taken)
        log_pending[log_slot] <= 1'b0;
      if (unexpected)
        log_pending[taken.slot] <= 1'b1;
    end
  end

  // A logged slot is released a cycle after the log takes its header,
  // which keeps the log's choice among the lanes off the path to the
  // lanes' ready flops.
  logic                 logged;
  logic [SLOT_BITS-1:0] logged_slot;

  always_ff @(posedge clk) begin
    if (core_reset)
      logged <= 1'b0;
    else
      logged <= log_valid && log_taken;
  end

  always_ff @(posedge clk) begin
    logged_slot <= log_slot;
  end

  always_comb begin
    slot_release = '0;
    if (taken_valid && taken.completion && !unexpected)
      slot_release[taken.slot] = 1'b1;
    if (logged)
      slot_release[logged_slot] = 1'b1;
  end

  // ------------------------------------------------------------------
  // Verdict queue
  // ------------------------------------------------------------------

  verdict_t   queue [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [CLAIM_BITS-1:0]   claimed;
  logic                    vrd_valid_q;
  logic                    queue_empty;
  logic                    queue_full;
  verdict_t                first_entry;

  // queue places in a ring of DEPTH
  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] place, input int distance);
    int next;
    next = int'(place) + distance;
    return POINTER_BITS'(next >= DEPTH ? next - DEPTH : next);
  endfunction

  assign queue_empty = count == '0;
  assign queue_full  = count == COUNT_BITS'(DEPTH);

  // lane_valid arrives late from the source check, so it only picks the
  // data of the first free entry. That entry is written in every cycle
  // with room, and the result is written to the next one as well. A write
  // that is not counted lands beyond the queue's end and does no harm. A
  // result that goes past an empty queue into the link register is
  // written but not counted either, which keeps the link ready off the
  // write enables.
  assign first_entry = lane_valid ? lane_entry : result_entry;

  always_ff @(posedge clk) begin
    if (!queue_full)
      queue[write_pointer] <= first_entry;
    if (taken_valid && count < COUNT_BITS'(DEPTH - 1))
      queue[step(write_pointer, 1)] <= result_entry;
  end

  // Every header that the lane has taken holds a place from the edge after
  // it is taken until its verdict leaves for the link, wherever it is,
  // except a request that waits in a bank. A verdict that is queued keeps
  // the place of its header, and a waiter's result takes one as it is
  // queued. Joins are counted late, so the count is never low. The places
  // of all results but a waiter's are therefore always free.
  logic [COUNT_BITS-1:0] places;
  logic [COUNT_BITS-1:0] places_kept;
  logic                  taken_waiter;
  logic                  link_open;
  logic                  load_open;

  assign taken_waiter = taken_valid && taken.waiter;
  assign places_kept  = places + COUNT_BITS'(header_accepted) + COUNT_BITS'(taken_waiter) - COUNT_BITS'(joins);

  always_ff @(posedge clk) begin
    if (core_reset)
      places <= '0;
    else
      places <= link_open && load_open ? places_kept - COUNT_BITS'(1) : places_kept;
  end

  // A header taken in the last cycle and one that may be taken now count
  // too, which keeps the issue choice off the path to the ready flops. One
  // place is kept for a waiter's result, which it takes while it passes the
  // result register. With the link register, the lane then holds the
  // verdicts of 23 headers. A verdict that leaves at this edge frees its
  // place, and the late link ready only selects between the two bounds. A
  // waiter's result is let in only while the queue has room for it besides
  // every header counted and the one that the ready flop may still admit,
  // because the header bound does not count the waiters' results in flight.
  logic [CLAIM_BITS-1:0] claimed_waiter;
  logic                  room_held;
  logic                  room_left;

  assign claimed        = CLAIM_BITS'(places) + CLAIM_BITS'(header_accepted) + CLAIM_BITS'(lane_ready);
  assign claimed_waiter = claimed + CLAIM_BITS'(taken_waiter) + CLAIM_BITS'(waiter_ready_q);
  assign room_held      = claimed <= CLAIM_BITS'(DEPTH - 3);
  assign room_left      = claimed <= CLAIM_BITS'(DEPTH - 2);
  assign verdict_room   = link_open && load_open ? room_left : room_held;

  always_ff @(posedge clk) begin
    if (core_reset)
      waiter_ready_q <= 1'b0;
    else
      waiter_ready_q <= claimed_waiter <= CLAIM_BITS'(DEPTH - 2);
  end

  assign waiter_ready = waiter_ready_q;

  // ------------------------------------------------------------------
  // Next state with the link open and with it held
  // ------------------------------------------------------------------

  // vrd_ready and lane_valid arrive late, so every register that they
  // steer has its next values ready and they only select one. The link is
  // open when its register is empty or its verdict transfers.
  logic [POINTER_BITS-1:0] write_open;
  logic [POINTER_BITS-1:0] write_held;
  logic [COUNT_BITS-1:0]   count_open;
  logic [COUNT_BITS-1:0]   count_held;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [COUNT_BITS-1:0]   count_next;
  verdict_t                next_verdict;

  assign link_open  = !vrd_valid_q || vrd_ready;

  assign write_open = step(write_pointer, int'(taken_valid && !queue_empty));
  assign write_held = step(write_pointer, int'(taken_valid));
  assign count_open = count + COUNT_BITS'(taken_valid && !queue_empty) - COUNT_BITS'(!queue_empty);
  assign count_held = count + COUNT_BITS'(taken_valid);

  always_comb begin
    case ({link_open, lane_valid})
      2'b00:   write_pointer_next = write_held;
      2'b01:   write_pointer_next = step(write_held, 1);
      2'b10:   write_pointer_next = write_open;
      default: write_pointer_next = step(write_open, 1);
    endcase
    case ({link_open, lane_valid})
      2'b00:   count_next = count_held;
      2'b01:   count_next = count_held + COUNT_BITS'(1);
      2'b10:   count_next = count_open;
      default: count_next = count_open + COUNT_BITS'(1);
    endcase
  end

  assign load_open    = !queue_empty || taken_valid;
  assign next_verdict = queue_empty ? result_entry : queue[read_pointer];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      count         <= count_next;
      if (link_open)
        read_pointer <= step(read_pointer, int'(!queue_empty));
    end
  end

  // ------------------------------------------------------------------
  // Link register
  // ------------------------------------------------------------------

  // The early reset empties the link two core edges before the core enters
  // reset, so no verdict is offered from a pipeline that is being cleared.
  always_ff @(posedge clk) begin
    if (core_reset || core_reset_early)
      vrd_valid_q <= 1'b0;
    else if (link_open)
      vrd_valid_q <= load_open;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      vrd_handle <= '0;
      vrd_fwd    <= 1'b0;
      vrd_egress <= '0;
      vrd_cause  <= '0;
    end else if (link_open && load_open) begin
      vrd_handle <= next_verdict.handle;
      vrd_fwd    <= next_verdict.cause == CAUSE_NONE;
      vrd_egress <= next_verdict.egress;
      vrd_cause  <= next_verdict.cause;
    end
  end

  assign vrd_valid = vrd_valid_q;

  // ------------------------------------------------------------------
  // Transfer events
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset)
      transfer <= 1'b0;
    else
      transfer <= vrd_valid_q && vrd_ready;
  end

  always_ff @(posedge clk) begin
    transfer_cause <= cause_t'(vrd_cause);
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  // The state is random until the first reset, so the checks wait for one.
  // A plain always block sets the flag, because the initial block also
  // writes it, and always_ff allows no second writer.
  bit checks_armed;

  initial
    checks_armed = 1'b0;

  always @(posedge clk) begin
    if (core_reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (count <= COUNT_BITS'(DEPTH));
      assert (!(queue_full && (lane_valid || taken_valid)));
      assert (!(count == COUNT_BITS'(DEPTH - 1) && lane_valid && taken_valid));
      assert (!(unexpected && log_pending[taken.slot]));
    end
  end
`endif

endmodule
