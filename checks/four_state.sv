// ----------------------------------------------------------------------
// four_state.sv : control outputs known after each reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  import svct_pkg::*;

  localparam int RESET_CYCLES   = 32;
  localparam int SETTLE_CYCLES  = 24;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int AXI_WAIT       = 64;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic                   clk        = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   axi_rst_n  = 1'b0;
  logic                   axi_clk_en = 1'b0;

  logic                   hdr0_valid = 1'b0, hdr1_valid = 1'b0, hdr2_valid = 1'b0, hdr3_valid = 1'b0;
  logic                   hdr0_ready, hdr1_ready, hdr2_ready, hdr3_ready;
  logic                   hdr0_np_ready, hdr1_np_ready, hdr2_np_ready, hdr3_np_ready;
  logic [127:0]           hdr0_tlp, hdr1_tlp, hdr2_tlp, hdr3_tlp;
  logic [PORT_BITS-1:0]   hdr0_port, hdr1_port, hdr2_port, hdr3_port;
  logic [HANDLE_BITS-1:0] hdr0_handle, hdr1_handle, hdr2_handle, hdr3_handle;

  logic                   vrd0_valid, vrd1_valid, vrd2_valid, vrd3_valid;
  logic                   vrd0_ready, vrd1_ready, vrd2_ready, vrd3_ready;
  logic [HANDLE_BITS-1:0] vrd0_handle, vrd1_handle, vrd2_handle, vrd3_handle;
  logic                   vrd0_fwd, vrd1_fwd, vrd2_fwd, vrd3_fwd;
  logic [PORT_BITS-1:0]   vrd0_egress, vrd1_egress, vrd2_egress, vrd3_egress;
  logic [2:0]             vrd0_cause, vrd1_cause, vrd2_cause, vrd3_cause;

  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr  = '0;
  logic                   s_axi_wvalid  = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata   = '0;
  logic [3:0]             s_axi_wstrb   = '0;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready  = 1'b0;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr  = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready  = 1'b0;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   err_irq;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  svct dut (.*);

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  always #0.5 clk = !clk;

  // The AXI clock rises at every second core edge.
  logic axi_phase = 1'b0;

  always @(posedge clk) begin
    axi_phase  <= !axi_phase;
    axi_clk_en <= !axi_phase;
  end

  // ------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------

  localparam int CONTROLS = 18;

  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS] = '{
    "hdr0_ready", "hdr1_ready", "hdr2_ready", "hdr3_ready",
    "hdr0_np_ready", "hdr1_np_ready", "hdr2_np_ready", "hdr3_np_ready",
    "vrd0_valid", "vrd1_valid", "vrd2_valid", "vrd3_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_arready",
    "s_axi_bvalid", "s_axi_rvalid", "err_irq"
  };

  assign controls = {
    err_irq, s_axi_rvalid, s_axi_bvalid,
    s_axi_arready, s_axi_wready, s_axi_awready,
    vrd3_valid, vrd2_valid, vrd1_valid, vrd0_valid,
    hdr3_np_ready, hdr2_np_ready, hdr1_np_ready, hdr0_np_ready,
    hdr3_ready, hdr2_ready, hdr1_ready, hdr0_ready
  };

  // ------------------------------------------------------------------
  // X check
  // ------------------------------------------------------------------

  // Outputs are judged at the falling edge, half a cycle after they
  // change, once both resets have passed their synchronizers.
  bit    armed   = 1'b0;
  int    cycle   = 0;
  int    checked = 0;
  int    unknown = 0;
  string phase   = "start";

  always @(posedge clk)
    cycle <= cycle + 1;

  // Traffic is counted so that a run without it cannot pass.
  int headers   = 0;
  int verdicts  = 0;
  int responses = 0;

  always @(posedge clk) begin
    headers   <= headers + int'(hdr0_valid && hdr0_ready === 1'b1) + int'(hdr1_valid && hdr1_ready === 1'b1)
                         + int'(hdr2_valid && hdr2_ready === 1'b1) + int'(hdr3_valid && hdr3_ready === 1'b1);
    verdicts  <= verdicts + int'(vrd0_ready && vrd0_valid === 1'b1) + int'(vrd1_ready && vrd1_valid === 1'b1)
                          + int'(vrd2_ready && vrd2_valid === 1'b1) + int'(vrd3_ready && vrd3_valid === 1'b1);
  end

  always @(negedge clk) begin
    if (armed) begin
      checked++;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(controls[bit_index])) begin
          unknown++;
          if (unknown <= 20)
            $display("four-state: %s is %b at cycle %0d (%s)",
                     control_names[bit_index], controls[bit_index], cycle, phase);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Header lanes and verdict links
  // ------------------------------------------------------------------

  // Offers change every cycle whether they transfer or not, which the
  // lanes allow. Every bit is known, so any X comes from the design.
  bit traffic = 1'b0;

  function automatic logic [127:0] random_header();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  always @(negedge clk) begin
    {hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid} <= traffic ? 4'($urandom()) : 4'b0;
    {vrd3_ready, vrd2_ready, vrd1_ready, vrd0_ready} <= 4'($urandom()) | 4'b0101;
    hdr0_tlp    <= random_header();
    hdr1_tlp    <= random_header();
    hdr2_tlp    <= random_header();
    hdr3_tlp    <= random_header();
    hdr0_port   <= PORT_BITS'($urandom_range(NUM_PORTS - 1));
    hdr1_port   <= PORT_BITS'($urandom_range(NUM_PORTS - 1));
    hdr2_port   <= PORT_BITS'($urandom_range(NUM_PORTS - 1));
    hdr3_port   <= PORT_BITS'($urandom_range(NUM_PORTS - 1));
    hdr0_handle <= HANDLE_BITS'($urandom());
    hdr1_handle <= HANDLE_BITS'($urandom());
    hdr2_handle <= HANDLE_BITS'($urandom());
    hdr3_handle <= HANDLE_BITS'($urandom());
  end

  // ------------------------------------------------------------------
  // Register accesses
  // ------------------------------------------------------------------

  // Each request is held until its response shows, and the response is
  // taken only after the request has dropped. The slave then never sees
  // a second request, without the driver knowing the AXI clock phase.
  // Waits are bounded because an AXI reset may drop a response.
  task automatic wait_for(const ref logic signal, input logic level);
    for (int waited = 0; waited < AXI_WAIT && signal !== level; waited++)
      @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    wait_for(s_axi_bvalid, 1'b1);
    responses += int'(s_axi_bvalid === 1'b1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    wait_for(s_axi_bvalid, 1'b0);
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    @(negedge clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    wait_for(s_axi_rvalid, 1'b1);
    responses += int'(s_axi_rvalid === 1'b1);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    wait_for(s_axi_rvalid, 1'b0);
    s_axi_rready  = 1'b0;
  endtask

  // Ranges for the first ports, all interrupts enabled, then reads of
  // status, log and counters.
  task automatic axi_traffic();
    for (int port = 0; port < 4; port++)
      axi_write(12'h100 + 12'(4 * port), {16'h0, 8'(16 * port + 15), 8'(16 * port)});
    axi_write(12'h014, 32'h0000_001F);
    axi_read(12'h00C);
    axi_read(12'h050);
    axi_read(12'h040);
    axi_read(12'h080);
    axi_read(12'h010);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    // both resets from an unknown state
    phase = "both resets";
    run(SETTLE_CYCLES);
    armed = 1'b1;
    run(RESET_CYCLES - SETTLE_CYCLES);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;

    phase = "traffic";
    traffic = 1'b1;
    fork
      run(TRAFFIC_CYCLES);
      axi_traffic();
    join

    // core reset alone, in mid-traffic
    phase = "core reset";
    core_rst_n = 1'b0;
    run(RESET_CYCLES);
    core_rst_n = 1'b1;
    phase = "after core reset";
    fork
      run(TRAFFIC_CYCLES);
      axi_traffic();
    join

    // AXI reset alone, during register accesses
    phase = "AXI reset";
    fork
      axi_traffic();
      begin
        run(8);
        axi_rst_n = 1'b0;
        run(RESET_CYCLES);
        axi_rst_n = 1'b1;
      end
    join
    phase = "after AXI reset";
    fork
      run(TRAFFIC_CYCLES);
      axi_traffic();
    join

    $display("four-state: %0d headers met a ready lane, %0d verdicts and %0d register responses transferred",
             headers, verdicts, responses);
    if (unknown != 0)
      $error("four-state: %0d unknown control outputs in %0d cycles", unknown, checked);
    else if (checked == 0 || headers == 0 || verdicts == 0 || responses == 0)
      $error("four-state: the run checked nothing or moved no traffic");
    else
      $display("four-state: pass, %0d control outputs known in each of %0d cycles", CONTROLS, checked);
    $finish;
  end

endmodule
