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

  // banks
  output store_op_t                bank_op [NUM_LANES],
  output logic [BYTES_BITS-1:0]    bank_remaining [NUM_LANES],
  output logic [NUM_LANES-1:0]     bank_full,
  output logic [NUM_LANES-1:0]     bank_insert_valid [NUM_BANKS],
  output logic [NUM_LANES-1:0]     bank_complete_valid [NUM_BANKS],
  output logic [NUM_BANKS-1:0]     bank_purge_request,
  output logic [SET_BITS-1:0]      bank_purge_set,
  output logic [RESIDUAL_BITS-1:0] bank_purge_residual,
  input  logic                     purge_finished
);

  logic [NUM_LANES-1:0]  repeat_valid;
  logic [BANK_BITS-1:0]  repeat_bank [NUM_LANES];
  logic [BYTES_BITS:0]   expected_bytes [NUM_LANES];
  logic [BYTES_BITS:0]   carried_bytes [NUM_LANES];
  logic [BYTES_BITS+1:0] consume_difference [NUM_LANES];
  logic                  purge_held;
  logic [BANK_BITS-1:0]  purge_held_bank;

  // ------------------------------------------------------------------
  // Repeater
  // ------------------------------------------------------------------

  // The lane operation registers and the bank queues lie too far apart
  // for one cycle, so the operations are registered here first, with no
  // logic in front of the register.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      repeat_valid <= '0;
    end else begin
      repeat_valid <= lane_op_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      bank_op[l]     <= lane_op[l];
      repeat_bank[l] <= lane_op_bank[l];
    end
  end

  // ------------------------------------------------------------------
  // Consume arithmetic
  // ------------------------------------------------------------------

  // The count that a consume leaves, and whether it frees the entry, are
  // worked out once here for all banks. Both counts stand 4,096 as 0. The
  // subtraction lies before the repeater, so that the long wires from it
  // to the completion entries of every bank carry no logic.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      expected_bytes[l]     = {lane_op[l].bytes == '0, lane_op[l].bytes};
      carried_bytes[l]      = {lane_op[l].carried[BYTES_BITS-1:0] == '0, lane_op[l].carried[BYTES_BITS-1:0]};
      consume_difference[l] = {1'b0, expected_bytes[l]} - {1'b0, carried_bytes[l]};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      bank_remaining[l] <= consume_difference[l][BYTES_BITS-1:0];
      bank_full[l]      <= consume_difference[l][BYTES_BITS+1] || consume_difference[l][BYTES_BITS:0] == '0;
    end
  end

  // ------------------------------------------------------------------
  // Bank decode
  // ------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        bank_insert_valid[b][l]   = repeat_valid[l] && repeat_bank[l] == BANK_BITS'(b)
                                    && bank_op[l].kind == OP_INSERT;
        bank_complete_valid[b][l] = repeat_valid[l] && repeat_bank[l] == BANK_BITS'(b)
                                    && bank_op[l].kind != OP_INSERT;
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
