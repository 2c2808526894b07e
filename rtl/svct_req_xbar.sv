// ----------------------------------------------------------------------
// svct_req_xbar.sv : lane operations and purges to bank queues
// ----------------------------------------------------------------------

module svct_req_xbar
  import svct_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,

  // lanes and register block
  input  logic [NUM_LANES-1:0]     lane_op_valid,
  input  store_op_t                lane_op [NUM_LANES],
  input  logic [BANK_BITS-1:0]     lane_op_bank [NUM_LANES],
  input  logic                     purge_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // a purge needs only its set and residual key
  input  store_op_t                purge_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BANK_BITS-1:0]     purge_bank,
  output logic                     purge_taken,
  output logic [NUM_BANKS-1:0]     insert_room,
  output logic [NUM_BANKS-1:0]     complete_room,
  input  logic                     sweep_next,

  // banks
  output logic [NUM_LANES-1:0]     bank_insert_valid [NUM_BANKS],
  output logic [NUM_LANES-1:0]     bank_complete_valid [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]     bank_insert_space,
  input  logic [NUM_BANKS-1:0]     bank_complete_space,
  output logic [NUM_BANKS-1:0]     bank_purge_request,
  output logic [SET_BITS-1:0]      bank_purge_set,
  output logic [RESIDUAL_BITS-1:0] bank_purge_residual,
  input  logic                     purge_finished
);

  logic                 purge_held;
  logic [BANK_BITS-1:0] purge_held_bank;

  // ------------------------------------------------------------------
  // Queue room, registered
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      insert_room   <= '0;
      complete_room <= '0;
    end else begin
      insert_room   <= sweep_next ? '0 : bank_insert_space;
      complete_room <= sweep_next ? '0 : bank_complete_space;
    end
  end

  // ------------------------------------------------------------------
  // Bank decode
  // ------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        bank_insert_valid[b][l]   = lane_op_valid[l] && lane_op_bank[l] == BANK_BITS'(b)
                                    && lane_op[l].kind == OP_INSERT;
        bank_complete_valid[b][l] = lane_op_valid[l] && lane_op_bank[l] == BANK_BITS'(b)
                                    && lane_op[l].kind != OP_INSERT;
      end
    end
  end

  // ------------------------------------------------------------------
  // Purge hold
  // ------------------------------------------------------------------

  // One purge is held for all banks until its write-back. The register
  // block starts no other before then, so none waits here.
  assign purge_taken = purge_valid && !purge_held;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      purge_held <= 1'b0;
    end else if (purge_taken) begin
      purge_held <= 1'b1;
    end else if (purge_finished) begin
      purge_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (purge_taken) begin
      purge_held_bank     <= purge_bank;
      bank_purge_set      <= purge_op.set;
      bank_purge_residual <= purge_op.residual;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_purge_request[b] = purge_held && purge_held_bank == BANK_BITS'(b);
    end
  end

endmodule
