// ----------------------------------------------------------------------
// svct_rsp_xbar.sv : bank result FIFOs to lane verdict queues
// ----------------------------------------------------------------------

module svct_rsp_xbar
  import svct_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,

  // bank result FIFO heads
  input  logic [NUM_BANKS-1:0] bank_result_valid,
  input  store_result_t        bank_result [NUM_BANKS],
  output logic [NUM_BANKS-1:0] bank_result_pop,

  // lanes
  output logic [NUM_LANES-1:0] result_valid,
  output store_result_t        result [NUM_LANES],
  input  logic [NUM_LANES-1:0] waiter_ready
);

  logic [NUM_BANKS-1:0]   request [NUM_LANES];
  logic [NUM_BANKS-1:0]   above [NUM_LANES];
  logic [NUM_BANKS-1:0]   masked [NUM_LANES];
  logic [NUM_BANKS-1:0]   grant [NUM_LANES];
  logic [NUM_LANES-1:0]   transfer;
  logic                   waiter_held [NUM_BANKS];

  // Each bit is set when a bit below it is set. The ORs form a tree,
  // where an increment would ripple through all sixteen banks.
  function automatic logic [NUM_BANKS-1:0] lower_set(input logic [NUM_BANKS-1:0] bits);
    logic [NUM_BANKS-1:0] lower;
    lower = bits << 1;
    for (int shift = 1; shift < NUM_BANKS; shift = shift * 2) begin
      lower = lower | (lower << shift);
    end
    return lower;
  endfunction

  // ------------------------------------------------------------------
  // Round-robin choice per lane
  // ------------------------------------------------------------------

  // Every result but a waiter's has its place reserved in the lane's
  // verdict queue, so only a waiter's result waits for the lane.
  // above[l] holds the banks after the one last served on lane l.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      waiter_held[b] = bank_result[b].waiter && !waiter_ready[bank_result[b].lane];
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request[l][b] = bank_result_valid[b] && bank_result[b].lane == LANE_BITS'(l) && !waiter_held[b];
      end
      masked[l] = request[l] & above[l];
      if (|masked[l]) begin
        grant[l] = masked[l] & ~lower_set(masked[l]);
      end else begin
        grant[l] = request[l] & ~lower_set(request[l]);
      end
      result_valid[l] = |request[l];
      transfer[l]     = result_valid[l];
    end
  end

  // A bank gives a completion result its slot in the low handle bits too,
  // so only the handle is selected.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      result[l]      = '0;
      result[l].lane = LANE_BITS'(l);
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (grant[l][b]) begin
          result[l].handle     = result[l].handle | bank_result[b].handle;
          result[l].completion = result[l].completion | bank_result[b].completion;
          result[l].waiter     = result[l].waiter | bank_result[b].waiter;
          result[l].cause      = cause_t'(result[l].cause | bank_result[b].cause);
        end
      end
      result[l].slot = result[l].handle[SLOT_BITS-1:0];
    end
  end

  // a bank head belongs to one lane, so at most one lane pops it
  always_comb begin
    bank_result_pop = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      bank_result_pop = bank_result_pop | (transfer[l] ? grant[l] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        above[l] <= '1;
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (transfer[l]) begin
          above[l] <= lower_set(grant[l]);
        end
      end
    end
  end

endmodule
