// ----------------------------------------------------------------------
// svct_verdict.sv : verdict queue and link register of one lane
// ----------------------------------------------------------------------

module svct_verdict
  import svct_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,

  // verdicts given by the lane
  input  logic                               lane_valid,
  input  logic [HANDLE_BITS-1:0]             lane_handle,
  input  cause_t                             lane_cause,
  input  logic [1:0]                         in_flight,
  output logic                               verdict_room,

  // tag-store results
  input  logic                               result_valid,
  input  store_result_t                      result,
  output logic                               result_ready,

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

  localparam int DEPTH = 16;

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
  logic          result_ready_q;
  logic          taken_valid;
  store_result_t taken;

  always_ff @(posedge clk) begin
    if (core_reset)
      taken_valid <= 1'b0;
    else
      taken_valid <= result_valid && result_ready_q;
  end

  always_ff @(posedge clk) begin
    if (result_ready_q)
      taken <= result;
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
  logic [SLOT_BITS-1:0] log_slot;

  assign unexpected       = taken_valid && taken.completion && taken.cause == CAUSE_UNEXPECTED;
  assign unexpected_event = unexpected;

  always_comb begin
    log_slot = '0;
    for (int s = CPL_SLOTS - 1; s >= 0; s--)
      if (log_pending[s])
        log_slot = SLOT_BITS'(s);
  end

  assign log_valid  = |log_pending;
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

  always_comb begin
    slot_release = '0;
    if (taken_valid && taken.completion && !unexpected)
      slot_release[taken.slot] = 1'b1;
    if (log_valid && log_taken)
      slot_release[log_slot] = 1'b1;
  end

  // ------------------------------------------------------------------
  // Verdict queue
  // ------------------------------------------------------------------

  verdict_t   queue [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [5:0] claimed;
  logic       link_open;
  logic       pop;
  logic       bypass;
  logic       result_write;
  logic       vrd_valid_q;

  // A result that finds the queue empty and the link register free goes
  // past the queue, which keeps a store verdict at seven cycles.
  assign link_open    = !vrd_valid_q || vrd_ready;
  assign pop          = count != 5'd0 && link_open;
  assign bypass       = count == 5'd0 && taken_valid && link_open;
  assign result_write = taken_valid && !bypass;

  // A bypassed result is written too but not counted, which keeps the link
  // ready off the queue's write enables.
  always_ff @(posedge clk) begin
    if (lane_valid)
      queue[write_pointer] <= lane_entry;
    if (taken_valid)
      queue[write_pointer + 4'(lane_valid)] <= result_entry;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(lane_valid) + 4'(result_write);
      read_pointer  <= read_pointer + 4'(pop);
      count         <= count + 5'(lane_valid) + 5'(result_write) - 5'(pop);
    end
  end

  // Headers still in the lane may each need an entry, so they are counted
  // as taken. The bound leaves out this cycle's pop and counts a result
  // whenever one may arrive, which keeps the link and the crossbar off the
  // path to the ready flops.
  assign claimed      = 6'(count) + 6'(lane_valid) + 6'(taken_valid) + 6'(result_ready_q) + 6'(in_flight);
  assign verdict_room = claimed <= 6'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (core_reset)
      result_ready_q <= 1'b0;
    else
      result_ready_q <= claimed <= 6'(DEPTH - 1);
  end

  assign result_ready = result_ready_q;

  // ------------------------------------------------------------------
  // Link register
  // ------------------------------------------------------------------

  verdict_t next_verdict;

  assign next_verdict = pop ? queue[read_pointer] : result_entry;

  always_ff @(posedge clk) begin
    if (core_reset)
      vrd_valid_q <= 1'b0;
    else if (pop || bypass)
      vrd_valid_q <= 1'b1;
    else if (vrd_ready)
      vrd_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      vrd_handle <= '0;
      vrd_fwd    <= 1'b0;
      vrd_egress <= '0;
      vrd_cause  <= '0;
    end else if (pop || bypass) begin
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

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (count <= 5'(DEPTH));
      assert (!(unexpected && log_pending[taken.slot]));
    end
  end

endmodule
