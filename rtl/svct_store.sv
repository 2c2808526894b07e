// ----------------------------------------------------------------------
// svct_store.sv : tag store with crossbars and sixteen banks
// ----------------------------------------------------------------------

module svct_store
  import svct_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,

  // lane operations and purge
  input  logic [NUM_LANES-1:0] lane_op_valid,
  input  store_op_t            lane_op [NUM_LANES],
  input  logic [BANK_BITS-1:0] lane_op_bank [NUM_LANES],
  input  logic                 purge_valid,
  input  store_op_t            purge_op,
  input  logic [BANK_BITS-1:0] purge_bank,
  output logic                 purge_taken,
  output logic [NUM_BANKS-1:0] insert_credit [NUM_LANES],
  output logic [NUM_BANKS-1:0] complete_credit [NUM_LANES],

  // results
  output logic [NUM_LANES-1:0] result_valid,
  output store_result_t        result [NUM_LANES],
  input  logic [NUM_LANES-1:0] waiter_ready,
  output logic [4:0]           lane_joins [NUM_LANES],

  // status and events
  output logic                 sweep_busy,
  input  logic [15:0]          wait_limit,
  output logic                 purge_done,
  output logic                 purge_found,
  output logic [4:0]           wait_events,
  output logic [4:0]           parity_events
);

  store_op_t                bank_op [NUM_LANES];
  logic [BYTES_BITS-1:0]    bank_remaining [NUM_LANES];
  logic [NUM_LANES-1:0]     bank_full;
  logic [NUM_LANES-1:0]     bank_insert_valid [NUM_BANKS];
  logic [NUM_LANES-1:0]     bank_complete_valid [NUM_BANKS];
  logic [NUM_LANES-1:0]     bank_insert_credit [NUM_BANKS];
  logic [NUM_LANES-1:0]     bank_complete_credit [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_purge_request;
  logic [SET_BITS-1:0]      bank_purge_set;
  logic [RESIDUAL_BITS-1:0] bank_purge_residual;
  logic [NUM_BANKS-1:0]     bank_purge_done;
  logic [NUM_BANKS-1:0]     bank_purge_found;
  logic [NUM_BANKS-1:0]     bank_result_valid;
  store_result_t            bank_result [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_result_pop;
  logic [NUM_BANKS-1:0]     bank_wait_event;
  logic [LANE_BITS-1:0]     bank_wait_lane [NUM_BANKS];
  logic [4:0]               join_sum [NUM_LANES];
  logic [1:0]               bank_parity_events [NUM_BANKS];
  logic [SET_BITS-1:0]      sweep_address;
  logic [15:0]              limit_copy;
  logic [5:0]               wait_sum;
  logic [5:0]               parity_sum;

  // ------------------------------------------------------------------
  // Clear sweep after core reset, and the wait limit
  // ------------------------------------------------------------------

  // Every bank clears the same word in the same cycle, so one counter
  // serves them all.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_busy    <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy) begin
      sweep_busy    <= sweep_address != SET_BITS'(SWEEP_CYCLES - 1);
      sweep_address <= sweep_address + 1'b1;
    end
  end

  // the wait limit comes from across the die
  always_ff @(posedge clk) begin
    if (core_reset) begin
      limit_copy <= '0;
    end else begin
      limit_copy <= wait_limit;
    end
  end

  // ------------------------------------------------------------------
  // Request crossbar
  // ------------------------------------------------------------------

  svct_req_xbar u_req_xbar (
    .clk                 (clk),
    .core_reset          (core_reset),
    .lane_op_valid       (lane_op_valid),
    .lane_op             (lane_op),
    .lane_op_bank        (lane_op_bank),
    .purge_valid         (purge_valid),
    .purge_op            (purge_op),
    .purge_bank          (purge_bank),
    .purge_taken         (purge_taken),
    .bank_op             (bank_op),
    .bank_remaining      (bank_remaining),
    .bank_full           (bank_full),
    .bank_insert_valid   (bank_insert_valid),
    .bank_complete_valid (bank_complete_valid),
    .bank_purge_request  (bank_purge_request),
    .bank_purge_set      (bank_purge_set),
    .bank_purge_residual (bank_purge_residual),
    .purge_finished      (|bank_purge_done)
  );

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    svct_bank u_bank (
      .clk             (clk),
      .core_reset      (core_reset),
      .lane_op         (bank_op),
      .lane_remaining  (bank_remaining),
      .lane_full       (bank_full),
      .insert_valid    (bank_insert_valid[b]),
      .complete_valid  (bank_complete_valid[b]),
      .insert_credit   (bank_insert_credit[b]),
      .complete_credit (bank_complete_credit[b]),
      .purge_request   (bank_purge_request[b]),
      .purge_set       (bank_purge_set),
      .purge_residual  (bank_purge_residual),
      .purge_done      (bank_purge_done[b]),
      .purge_found     (bank_purge_found[b]),
      .result_valid    (bank_result_valid[b]),
      .result          (bank_result[b]),
      .result_pop      (bank_result_pop[b]),
      .wait_limit      (limit_copy),
      .sweep_busy      (sweep_busy),
      .sweep_address   (sweep_address),
      .wait_event      (bank_wait_event[b]),
      .wait_lane       (bank_wait_lane[b]),
      .parity_events   (bank_parity_events[b])
    );
  end

  // credits leave from the banks' own flops
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        insert_credit[l][b]   = bank_insert_credit[b][l];
        complete_credit[l][b] = bank_complete_credit[b][l];
      end
    end
  end

  // ------------------------------------------------------------------
  // Response crossbar
  // ------------------------------------------------------------------

  svct_rsp_xbar u_rsp_xbar (
    .clk               (clk),
    .core_reset        (core_reset),
    .bank_result_valid (bank_result_valid),
    .bank_result       (bank_result),
    .bank_result_pop   (bank_result_pop),
    .result_valid      (result_valid),
    .result            (result),
    .waiter_ready      (waiter_ready)
  );

  // ------------------------------------------------------------------
  // Status and event counts
  // ------------------------------------------------------------------

  // Joins and parity faults are decided late in the merge, so each bank
  // registers its own before they are added.
  always_comb begin
    wait_sum   = '0;
    parity_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      wait_sum   = wait_sum + 6'(bank_wait_event[b]);
      parity_sum = parity_sum + 6'(bank_parity_events[b]);
    end
  end

  // A request that joins a wait buffer owes its lane no verdict until it
  // leaves, so each lane learns how many of its requests joined.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      join_sum[l] = '0;
      for (int b = 0; b < NUM_BANKS; b++)
        join_sum[l] = join_sum[l] + 5'(bank_wait_event[b] && bank_wait_lane[b] == LANE_BITS'(l));
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (core_reset)
        lane_joins[l] <= '0;
      else
        lane_joins[l] <= join_sum[l];
    end
  end

  // Sixteen banks can free 32 entries for parity in one cycle, one more
  // than the output holds, so the count saturates at 31.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wait_events   <= '0;
      parity_events <= '0;
      purge_done    <= 1'b0;
      purge_found   <= 1'b0;
    end else begin
      wait_events   <= wait_sum[4:0];
      parity_events <= parity_sum[4:0] | {5{parity_sum[5]}};
      purge_done    <= |bank_purge_done;
      purge_found   <= |bank_purge_found;
    end
  end

endmodule
