// ----------------------------------------------------------------------
// svct.sv : source validation and completion tracking, top level
// ----------------------------------------------------------------------

module svct
  import svct_pkg::*;
(
  // clock, resets and AXI clock phase
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     axi_rst_n,
  input  logic                     axi_clk_en,

  // header lanes
  input  logic                     hdr0_valid,
  output logic                     hdr0_ready,
  output logic                     hdr0_np_ready,
  input  logic [127:0]             hdr0_tlp,
  input  logic [PORT_BITS-1:0]     hdr0_port,
  input  logic [HANDLE_BITS-1:0]   hdr0_handle,
  input  logic                     hdr1_valid,
  output logic                     hdr1_ready,
  output logic                     hdr1_np_ready,
  input  logic [127:0]             hdr1_tlp,
  input  logic [PORT_BITS-1:0]     hdr1_port,
  input  logic [HANDLE_BITS-1:0]   hdr1_handle,
  input  logic                     hdr2_valid,
  output logic                     hdr2_ready,
  output logic                     hdr2_np_ready,
  input  logic [127:0]             hdr2_tlp,
  input  logic [PORT_BITS-1:0]     hdr2_port,
  input  logic [HANDLE_BITS-1:0]   hdr2_handle,
  input  logic                     hdr3_valid,
  output logic                     hdr3_ready,
  output logic                     hdr3_np_ready,
  input  logic [127:0]             hdr3_tlp,
  input  logic [PORT_BITS-1:0]     hdr3_port,
  input  logic [HANDLE_BITS-1:0]   hdr3_handle,

  // verdict links
  output logic                     vrd0_valid,
  input  logic                     vrd0_ready,
  output logic [HANDLE_BITS-1:0]   vrd0_handle,
  output logic                     vrd0_fwd,
  output logic [PORT_BITS-1:0]     vrd0_egress,
  output logic [2:0]               vrd0_cause,
  output logic                     vrd1_valid,
  input  logic                     vrd1_ready,
  output logic [HANDLE_BITS-1:0]   vrd1_handle,
  output logic                     vrd1_fwd,
  output logic [PORT_BITS-1:0]     vrd1_egress,
  output logic [2:0]               vrd1_cause,
  output logic                     vrd2_valid,
  input  logic                     vrd2_ready,
  output logic [HANDLE_BITS-1:0]   vrd2_handle,
  output logic                     vrd2_fwd,
  output logic [PORT_BITS-1:0]     vrd2_egress,
  output logic [2:0]               vrd2_cause,
  output logic                     vrd3_valid,
  input  logic                     vrd3_ready,
  output logic [HANDLE_BITS-1:0]   vrd3_handle,
  output logic                     vrd3_fwd,
  output logic [PORT_BITS-1:0]     vrd3_egress,
  output logic [2:0]               vrd3_cause,

  // register port
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [11:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     err_irq,

  // scan
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched into the netlist after synthesis
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic core_reset_n_early;
  logic core_reset_n;
  logic core_reset_early;
  logic core_reset;
  /* verilator lint_off SYNCASYNCNET */
  // the simulation model of the clock gate reads its enable as a latch
  logic axi_clk_enable;
  /* verilator lint_on SYNCASYNCNET */
  logic axi_clk;
  logic axi_reset_n_early;
  logic axi_reset_n;
  logic axi_reset_early;
  logic axi_reset;

  // The early outputs feed only the next state of the port handshake
  // flops. The core reset passes two registers more than the AXI reset.
  // The AXI readies can fall only at an AXI edge, and the core acts on a
  // register transfer one core edge after the AXI edge that takes it, so
  // the core stays out of reset until the last transfer has acted.
  svct_reset_sync #(
    .DELAY_STAGES (3)
  ) u_core_reset_sync (
    .clk           (clk),
    .reset_n_in    (core_rst_n),
    .reset_n_early (core_reset_n_early),
    .reset_n_out   (core_reset_n)
  );

  assign core_reset_early = !core_reset_n_early;
  assign core_reset       = !core_reset_n;

  // No reset here, so the AXI clock keeps running through either reset.
  always_ff @(posedge clk) begin
    axi_clk_enable <= axi_clk_en;
  end

  svct_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  svct_reset_sync u_axi_reset_sync (
    .clk           (axi_clk),
    .reset_n_in    (axi_rst_n),
    .reset_n_early (axi_reset_n_early),
    .reset_n_out   (axi_reset_n)
  );

  assign axi_reset_early = !axi_reset_n_early;
  assign axi_reset       = !axi_reset_n;

  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Lane ports as arrays
  // ------------------------------------------------------------------

  logic [NUM_LANES-1:0]                   hdr_valid;
  logic [NUM_LANES-1:0]                   hdr_ready;
  logic [NUM_LANES-1:0]                   hdr_np_ready;
  logic [NUM_LANES-1:0][127:0]            hdr_tlp;
  logic [NUM_LANES-1:0][PORT_BITS-1:0]    hdr_port;
  logic [NUM_LANES-1:0][HANDLE_BITS-1:0]  hdr_handle;
  logic [NUM_LANES-1:0]                   vrd_valid;
  logic [NUM_LANES-1:0]                   vrd_ready;
  logic [NUM_LANES-1:0][HANDLE_BITS-1:0]  vrd_handle;
  logic [NUM_LANES-1:0]                   vrd_fwd;
  logic [NUM_LANES-1:0][PORT_BITS-1:0]    vrd_egress;
  logic [NUM_LANES-1:0][2:0]              vrd_cause;

  assign hdr_valid  = {hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid};
  assign hdr_tlp    = {hdr3_tlp, hdr2_tlp, hdr1_tlp, hdr0_tlp};
  assign hdr_port   = {hdr3_port, hdr2_port, hdr1_port, hdr0_port};
  assign hdr_handle = {hdr3_handle, hdr2_handle, hdr1_handle, hdr0_handle};
  assign vrd_ready  = {vrd3_ready, vrd2_ready, vrd1_ready, vrd0_ready};

  assign {hdr3_ready, hdr2_ready, hdr1_ready, hdr0_ready}             = hdr_ready;
  assign {hdr3_np_ready, hdr2_np_ready, hdr1_np_ready, hdr0_np_ready} = hdr_np_ready;
  assign {vrd3_valid, vrd2_valid, vrd1_valid, vrd0_valid}             = vrd_valid;
  assign {vrd3_handle, vrd2_handle, vrd1_handle, vrd0_handle}         = vrd_handle;
  assign {vrd3_fwd, vrd2_fwd, vrd1_fwd, vrd0_fwd}                     = vrd_fwd;
  assign {vrd3_egress, vrd2_egress, vrd1_egress, vrd0_egress}         = vrd_egress;
  assign {vrd3_cause, vrd2_cause, vrd1_cause, vrd0_cause}             = vrd_cause;

  // ------------------------------------------------------------------
  // Range table
  // ------------------------------------------------------------------

  logic                               range_write;
  logic [PORT_BITS-1:0]               range_index;
  logic [1:0]                         range_strobe;
  logic [15:0]                        range_data;
  logic                               upstream_write;
  logic [PORT_BITS-1:0]               upstream_data;
  logic [NUM_PORTS-1:0][7:0]          secondary;
  logic [NUM_PORTS-1:0][7:0]          subordinate;
  logic [PORT_BITS-1:0]               upstream;

  svct_range_table u_range_table (
    .clk            (clk),
    .core_reset     (core_reset),
    .range_write    (range_write),
    .range_index    (range_index),
    .range_strobe   (range_strobe),
    .range_data     (range_data),
    .upstream_write (upstream_write),
    .upstream_data  (upstream_data),
    .secondary      (secondary),
    .subordinate    (subordinate),
    .upstream       (upstream)
  );

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  logic [NUM_LANES-1:0]               lane_op_valid;
  store_op_t                          lane_op [NUM_LANES];
  logic [BANK_BITS-1:0]               lane_op_bank [NUM_LANES];
  logic [NUM_BANKS-1:0]               insert_credit [NUM_LANES];
  logic [NUM_BANKS-1:0]               complete_credit [NUM_LANES];
  logic [NUM_LANES-1:0]               result_valid;
  store_result_t                      result [NUM_LANES];
  logic [NUM_LANES-1:0]               waiter_ready;
  logic [4:0]                         lane_joins [NUM_LANES];
  logic                               sweep_busy;

  logic [NUM_LANES-1:0]               lend_offer;
  logic [LANE_BITS-1:0]               lend_lender [NUM_LANES];
  store_op_t                          lend_op [NUM_LANES];
  logic [BANK_BITS-1:0]               lend_bank [NUM_LANES];
  logic [NUM_BANKS-1:0]               lend_spare [NUM_LANES];
  logic [NUM_LANES-1:0]               lend_busy;
  logic [NUM_LANES-1:0]               lend_may_borrow;

  logic [NUM_LANES-1:0]               accepted;
  logic [NUM_LANES-1:0]               overlap_events;
  logic [NUM_LANES-1:0]               unexpected_events;
  logic [NUM_LANES-1:0]               transfer;
  logic [NUM_LANES-1:0][2:0]          transfer_cause;
  logic [NUM_LANES-1:0]               log_valid;
  logic [NUM_LANES-1:0][127:0]        log_header;
  logic [NUM_LANES-1:0]               log_taken;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane

    logic                               lane_verdict_valid;
    logic [HANDLE_BITS-1:0]             lane_verdict_handle;
    cause_t                             lane_verdict_cause;
    logic                               verdict_room;
    logic [CPL_SLOTS-1:0][127:0]        slot_header;
    logic [CPL_SLOTS-1:0][HANDLE_BITS-1:0] slot_handle;
    logic [CPL_SLOTS-1:0][PORT_BITS-1:0] slot_egress;
    logic [CPL_SLOTS-1:0]               slot_routed;
    logic [CPL_SLOTS-1:0]               slot_release;
    cause_t                             link_cause;

    svct_ingress #(
      .LANE (lane)
    ) u_ingress (
      .clk                 (clk),
      .core_reset          (core_reset),
      .core_reset_early    (core_reset_early),
      .sweep_busy          (sweep_busy),
      .hdr_valid           (hdr_valid[lane]),
      .hdr_ready           (hdr_ready[lane]),
      .hdr_np_ready        (hdr_np_ready[lane]),
      .hdr_tlp             (hdr_tlp[lane]),
      .hdr_port            (hdr_port[lane]),
      .hdr_handle          (hdr_handle[lane]),
      .secondary           (secondary),
      .subordinate         (subordinate),
      .upstream            (upstream),
      .insert_credit       (insert_credit[lane]),
      .complete_credit     (complete_credit[lane]),
      .op_valid            (lane_op_valid[lane]),
      .op                  (lane_op[lane]),
      .op_bank             (lane_op_bank[lane]),
      .lend_offer          (lend_offer[lane]),
      .lend_lender         (lend_lender[lane]),
      .lend_op             (lend_op[lane]),
      .lend_bank           (lend_bank[lane]),
      .lend_spare          (lend_spare[lane]),
      .lend_busy           (lend_busy[lane]),
      .lend_may_borrow     (lend_may_borrow[lane]),
      .peer_offer          (lend_offer),
      .peer_lender         (lend_lender),
      .peer_op             (lend_op),
      .peer_bank           (lend_bank),
      .peer_spare          (lend_spare),
      .peer_busy           (lend_busy),
      .peer_may_borrow     (lend_may_borrow),
      .lane_verdict_valid  (lane_verdict_valid),
      .lane_verdict_handle (lane_verdict_handle),
      .lane_verdict_cause  (lane_verdict_cause),
      .verdict_room        (verdict_room),
      .slot_header         (slot_header),
      .slot_handle         (slot_handle),
      .slot_egress         (slot_egress),
      .slot_routed         (slot_routed),
      .slot_release        (slot_release),
      .accepted            (accepted[lane]),
      .overlap_event       (overlap_events[lane])
    );

    svct_verdict u_verdict (
      .clk              (clk),
      .core_reset       (core_reset),
      .core_reset_early (core_reset_early),
      .lane_valid       (lane_verdict_valid),
      .lane_handle      (lane_verdict_handle),
      .lane_cause       (lane_verdict_cause),
      .header_accepted  (accepted[lane]),
      .lane_ready       (hdr_ready[lane]),
      .verdict_room     (verdict_room),
      .result_valid     (result_valid[lane]),
      .result           (result[lane]),
      .waiter_ready     (waiter_ready[lane]),
      .joins            (lane_joins[lane]),
      .slot_header      (slot_header),
      .slot_handle      (slot_handle),
      .slot_egress      (slot_egress),
      .slot_routed      (slot_routed),
      .slot_release     (slot_release),
      .log_valid        (log_valid[lane]),
      .log_header       (log_header[lane]),
      .log_taken        (log_taken[lane]),
      .vrd_valid        (vrd_valid[lane]),
      .vrd_ready        (vrd_ready[lane]),
      .vrd_handle       (vrd_handle[lane]),
      .vrd_fwd          (vrd_fwd[lane]),
      .vrd_egress       (vrd_egress[lane]),
      .vrd_cause        (vrd_cause[lane]),
      .transfer         (transfer[lane]),
      .transfer_cause   (link_cause),
      .unexpected_event (unexpected_events[lane])
    );

    assign transfer_cause[lane] = link_cause;

  end

  // ------------------------------------------------------------------
  // Tag store
  // ------------------------------------------------------------------

  logic [15:0]                        wait_limit;
  logic                               purge_valid;
  store_op_t                          purge_op;
  logic [BANK_BITS-1:0]               purge_bank;
  logic                               purge_taken;
  logic                               purge_done;
  logic                               purge_found;
  logic [4:0]                         wait_events;
  logic [4:0]                         parity_events;

  svct_store u_store (
    .clk             (clk),
    .core_reset      (core_reset),
    .lane_op_valid   (lane_op_valid),
    .lane_op         (lane_op),
    .lane_op_bank    (lane_op_bank),
    .purge_valid     (purge_valid),
    .purge_op        (purge_op),
    .purge_bank      (purge_bank),
    .purge_taken     (purge_taken),
    .insert_credit   (insert_credit),
    .complete_credit (complete_credit),
    .result_valid    (result_valid),
    .result          (result),
    .waiter_ready    (waiter_ready),
    .lane_joins      (lane_joins),
    .sweep_busy      (sweep_busy),
    .wait_limit      (wait_limit),
    .purge_done      (purge_done),
    .purge_found     (purge_found),
    .wait_events     (wait_events),
    .parity_events   (parity_events)
  );

  // ------------------------------------------------------------------
  // Error log
  // ------------------------------------------------------------------

  logic                               log_pop;
  logic [7:0]                         log_count;
  logic [127:0]                       log_oldest;
  logic                               log_overflow;

  svct_log u_log (
    .clk            (clk),
    .core_reset     (core_reset),
    .request_valid  (log_valid),
    .request_header (log_header),
    .request_taken  (log_taken),
    .pop            (log_pop),
    .count          (log_count),
    .oldest         (log_oldest),
    .overflow_event (log_overflow)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  svct_regs u_regs (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .core_reset        (core_reset),
    .core_reset_early  (core_reset_early),
    .axi_reset         (axi_reset),
    .axi_reset_early   (axi_reset_early),
    .axi_clk_enable    (axi_clk_enable),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .err_irq           (err_irq),
    .range_write       (range_write),
    .range_index       (range_index),
    .range_strobe      (range_strobe),
    .range_data        (range_data),
    .upstream_write    (upstream_write),
    .upstream_data     (upstream_data),
    .secondary         (secondary),
    .subordinate       (subordinate),
    .upstream          (upstream),
    .wait_limit        (wait_limit),
    .purge_valid       (purge_valid),
    .purge_op          (purge_op),
    .purge_bank        (purge_bank),
    .purge_taken       (purge_taken),
    .purge_done        (purge_done),
    .purge_found       (purge_found),
    .sweep_busy        (sweep_busy),
    .wait_events       (wait_events),
    .parity_events     (parity_events),
    .accepted          (accepted),
    .transfer          (transfer),
    .transfer_cause    (transfer_cause),
    .overlap_events    (overlap_events),
    .unexpected_events (unexpected_events),
    .log_pop           (log_pop),
    .log_count         (log_count),
    .log_oldest        (log_oldest),
    .log_overflow      (log_overflow)
  );

endmodule
