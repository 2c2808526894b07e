// ----------------------------------------------------------------------
// svct_tb.sv : self-checking top-level testbench of svct
// ----------------------------------------------------------------------

module svct_tb;

  import svct_ref_pkg::*;

  // ------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------

  string test_name       = "workload";
  int    seed            = 1;
  real   period_ns       = 0.88889;
  int    watchdog_cycles = 200000;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic clk        = 1'b0;
  logic axi_clock  = 1'b0;
  logic axi_clk_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n  = 1'b0;
  int   cycle      = 0;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic         hdr_valid    [LANES] = '{default: 1'b0};
  logic         hdr_ready    [LANES];
  logic         hdr_np_ready [LANES];
  logic [127:0] hdr_tlp      [LANES] = '{default: '0};
  logic [5:0]   hdr_port     [LANES] = '{default: '0};
  logic [11:0]  hdr_handle   [LANES] = '{default: '0};

  logic         vrd_valid    [LANES];
  logic         vrd_ready    [LANES] = '{default: 1'b0};
  logic [11:0]  vrd_handle   [LANES];
  logic         vrd_fwd      [LANES];
  logic [5:0]   vrd_egress   [LANES];
  logic [2:0]   vrd_cause    [LANES];

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         err_irq;

  logic                             scan_en  = 1'b0;
  logic [svct_pkg::SCAN_CHAINS-1:0] scan_in  = '0;
  logic [svct_pkg::SCAN_CHAINS-1:0] scan_out;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  svct dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_en    (axi_clk_en),
    .hdr0_valid    (hdr_valid[0]),
    .hdr0_ready    (hdr_ready[0]),
    .hdr0_np_ready (hdr_np_ready[0]),
    .hdr0_tlp      (hdr_tlp[0]),
    .hdr0_port     (hdr_port[0]),
    .hdr0_handle   (hdr_handle[0]),
    .hdr1_valid    (hdr_valid[1]),
    .hdr1_ready    (hdr_ready[1]),
    .hdr1_np_ready (hdr_np_ready[1]),
    .hdr1_tlp      (hdr_tlp[1]),
    .hdr1_port     (hdr_port[1]),
    .hdr1_handle   (hdr_handle[1]),
    .hdr2_valid    (hdr_valid[2]),
    .hdr2_ready    (hdr_ready[2]),
    .hdr2_np_ready (hdr_np_ready[2]),
    .hdr2_tlp      (hdr_tlp[2]),
    .hdr2_port     (hdr_port[2]),
    .hdr2_handle   (hdr_handle[2]),
    .hdr3_valid    (hdr_valid[3]),
    .hdr3_ready    (hdr_ready[3]),
    .hdr3_np_ready (hdr_np_ready[3]),
    .hdr3_tlp      (hdr_tlp[3]),
    .hdr3_port     (hdr_port[3]),
    .hdr3_handle   (hdr_handle[3]),
    .vrd0_valid    (vrd_valid[0]),
    .vrd0_ready    (vrd_ready[0]),
    .vrd0_handle   (vrd_handle[0]),
    .vrd0_fwd      (vrd_fwd[0]),
    .vrd0_egress   (vrd_egress[0]),
    .vrd0_cause    (vrd_cause[0]),
    .vrd1_valid    (vrd_valid[1]),
    .vrd1_ready    (vrd_ready[1]),
    .vrd1_handle   (vrd_handle[1]),
    .vrd1_fwd      (vrd_fwd[1]),
    .vrd1_egress   (vrd_egress[1]),
    .vrd1_cause    (vrd_cause[1]),
    .vrd2_valid    (vrd_valid[2]),
    .vrd2_ready    (vrd_ready[2]),
    .vrd2_handle   (vrd_handle[2]),
    .vrd2_fwd      (vrd_fwd[2]),
    .vrd2_egress   (vrd_egress[2]),
    .vrd2_cause    (vrd_cause[2]),
    .vrd3_valid    (vrd_valid[3]),
    .vrd3_ready    (vrd_ready[3]),
    .vrd3_handle   (vrd_handle[3]),
    .vrd3_fwd      (vrd_fwd[3]),
    .vrd3_egress   (vrd_egress[3]),
    .vrd3_cause    (vrd_cause[3]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .err_irq       (err_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Core clock and edge count
  // ------------------------------------------------------------------

  // The half period comes from a plusarg, so the simulator cannot prove
  // it non-zero and would warn.
  /* verilator lint_off ZERODLY */
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.88889;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end
  /* verilator lint_on ZERODLY */

  // The edge number of a posedge is the value of cycle read at that edge.
  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // AXI clock of the chip and its phase enable
  // ------------------------------------------------------------------

  // The chip's AXI clock rises at every second core edge. The enable is
  // high in the core cycle that ends one edge before each of its rises.
  always @(posedge clk) begin
    axi_clock  <= !axi_clock;
    axi_clk_en <= !axi_clock;
  end

  function automatic bit axi_edge_now();
    return !axi_clock;
  endfunction

  // ------------------------------------------------------------------
  // Checks and their counts
  // ------------------------------------------------------------------

  int check_count [string];
  int failures = 0;

  function automatic void check(bit ok, string name, string text);
    if (!check_count.exists(name))
      check_count[name] = 0;
    check_count[name]++;
    if (!ok) begin
      failures++;
      if (failures <= 40)
        $display("ERROR edge %0d %s: %s", cycle, name, text);
    end
  endfunction

  `include "svct_tb_lanes.svh"
  `include "svct_tb_axi.svh"

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // The runs are methods of one object, so that the simulator builds
  // each step once instead of copying it into every caller.
  class svct_runs;
    `include "svct_tb_steps.svh"
    `include "svct_tb_runs.svh"
    `include "svct_tb_cases.svh"
  endclass

  svct_runs runs = new();

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("ERROR edge %0d watchdog: run did not finish within %0d cycles", cycle, watchdog_cycles);
      report_checks();
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void report_checks();
    foreach (check_count[name])
      $display("CHECK %-28s %0d", name, check_count[name]);
    $display("FIGURE cycles %0d", cycle);
    $display("%0d failures", failures);
  endfunction

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("svct_tb: test %s seed %0d period %0.5f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":  runs.run_workload();
      "latency":   runs.run_latency();
      "setfull":   runs.run_setfull();
      "stress":    runs.run_stress();
      "types":     runs.run_types();
      "routing":   runs.run_routing();
      "log":       runs.run_log();
      "duplicate": runs.run_duplicate();
      "axi":       runs.run_axi();
      "fanin":     runs.run_fanin();
      "resets":    runs.run_resets();
      "npready":   runs.run_npready();
      default:     check(1'b0, "run", {"no run named ", test_name});
    endcase

    drain_errors();
    report_checks();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
