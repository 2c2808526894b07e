// ----------------------------------------------------------------------
// svct_tb_axi.svh : register port driver, phase check and audits
// ----------------------------------------------------------------------

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  int   axi_limit        = 400;
  bit   bready_random    = 1'b0;
  int   axi_resets_seen  = 0;
  int   write_accept_edge = -1;
  int   read_accept_edge  = -1;

  // Counted at the edge at which the AXI domain enters reset, and seen by
  // the transfers from the next AXI edge on.
  always @(posedge clk)
    if (axi_edge_now() && axi_history[2] && !axi_history[1])
      axi_resets_seen <= axi_resets_seen + 1;

  task automatic axi_edge();
    do
      @(posedge clk);
    while (!axi_edge_now());
  endtask

  // Address and data are offered together and must be taken together.
  // An AXI reset during the transfer abandons it, and ok returns 0.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, output bit ok);
    bit address_done;
    bit data_done;
    int resets;
    int waited;

    ok           = 1'b0;
    address_done = 1'b0;
    data_done    = 1'b0;
    resets       = axi_resets_seen;
    axi_edge();
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= address;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= strobes;

    for (waited = 0; waited < axi_limit && !(address_done && data_done); waited++) begin
      axi_edge();
      if (axi_resets_seen != resets)
        break;
      if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready))
        check(1'b0, "axi_write_together", $sformatf("write %03h took address %0d and data %0d apart", address,
                                                    s_axi_awready, s_axi_wready));
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (address_done && data_done) begin
        write_accept_edge = cycle;
        model.register_write(address, data, strobes, cycle);
      end
    end
    if (!(address_done && data_done)) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
      if (axi_resets_seen == resets)
        check(1'b0, "axi_write", $sformatf("write %03h not accepted", address));
      return;
    end

    s_axi_bready <= bready_random ? 1'($urandom()) : 1'b1;
    for (waited = 0; waited < axi_limit; waited++) begin
      axi_edge();
      if (axi_resets_seen != resets)
        break;
      if (s_axi_bvalid && s_axi_bready) begin
        check(s_axi_bresp == 2'b00, "axi_response", $sformatf("write %03h response %0d", address, s_axi_bresp));
        ok = 1'b1;
        break;
      end
      s_axi_bready <= bready_random ? 1'($urandom()) : 1'b1;
    end
    s_axi_bready <= 1'b0;
    model.register_write_done(address, cycle);
    if (!ok && axi_resets_seen == resets)
      check(1'b0, "axi_response", $sformatf("write %03h got no response", address));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output bit ok);
    bit taken;
    int resets;
    int waited;

    ok     = 1'b0;
    taken  = 1'b0;
    data   = '0;
    resets = axi_resets_seen;
    axi_edge();
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;

    for (waited = 0; waited < axi_limit; waited++) begin
      axi_edge();
      if (axi_resets_seen != resets)
        break;
      if (s_axi_arready) begin
        taken = 1'b1;
        read_accept_edge = cycle;
        s_axi_arvalid <= 1'b0;
        break;
      end
    end
    if (!taken) begin
      s_axi_arvalid <= 1'b0;
      if (axi_resets_seen == resets)
        check(1'b0, "axi_read", $sformatf("read %03h not accepted", address));
      return;
    end

    s_axi_rready <= bready_random ? 1'($urandom()) : 1'b1;
    for (waited = 0; waited < axi_limit; waited++) begin
      axi_edge();
      if (axi_resets_seen != resets)
        break;
      if (s_axi_rvalid && s_axi_rready) begin
        check(s_axi_rresp == 2'b00, "axi_response", $sformatf("read %03h response %0d", address, s_axi_rresp));
        data = s_axi_rdata;
        ok   = 1'b1;
        break;
      end
      s_axi_rready <= bready_random ? 1'($urandom()) : 1'b1;
    end
    s_axi_rready <= 1'b0;
    if (!ok && axi_resets_seen == resets)
      check(1'b0, "axi_response", $sformatf("read %03h got no data", address));
  endtask

  // One process runs every queued access, so that the transfer code
  // stands once in the bench however many runs use it.
  axi_access axi_requests [$];

  always begin : axi_master
    axi_access   access;
    logic [31:0] data;
    bit          ok;
    @(posedge clk);
    if (axi_requests.size() > 0) begin
      access = axi_requests.pop_front();
      if (access.write) begin
        axi_write(access.address, access.data, access.strobes, ok);
      end
      else begin
        axi_read(access.address, data, ok);
        access.read_data = data;
      end
      access.abandoned = !ok;
      access.done      = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // AXI clock phase and reset behaviour
  // ------------------------------------------------------------------

  // Outputs sampled at an edge hold the values of the cycle that ends
  // there. A change between two samples happened at the previous edge,
  // which must be an edge of the chip's AXI clock.
  logic [41:0] axi_outputs_last = '0;
  bit          last_edge_axi    = 1'b0;

  function automatic logic [41:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
            s_axi_rresp, err_irq};
  endfunction

  // The readies fall at the first AXI edge at or after the third edge
  // that samples core_rst_n low, and rise at the first AXI edge after the
  // core leaves reset. A ready read at AXI edge E was set at E-2, so it is
  // low whenever the pin was sampled low at any of E-4 to E-7.
  function automatic bit axi_closed_by_core();
    return !(&core_history[6:3]);
  endfunction

  always @(posedge clk) begin
    if (armed && cycle > 4) begin
      if (!last_edge_axi)
        check(axi_outputs() == axi_outputs_last, "axi_phase",
              $sformatf("AXI outputs changed at edge %0d, which is not an AXI clock edge: %011h to %011h",
                        cycle - 1, axi_outputs_last, axi_outputs()));
      if (axi_edge_now() && (axi_closed_by_core() || !axi_history[2]))
        check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "reset_axi_closed",
              $sformatf("AXI readies aw %0d w %0d ar %0d while core %0s and AXI %0s", s_axi_awready,
                        s_axi_wready, s_axi_arready, axi_closed_by_core() ? "closes the port" : "runs",
                        axi_history[2] ? "runs" : "in reset"));
      if (axi_edge_now() && !axi_history[2])
        check(!s_axi_bvalid && !s_axi_rvalid, "reset_axi_idle", "AXI response pending during an AXI reset");
    end
    axi_outputs_last <= axi_outputs();
    last_edge_axi    <= axi_edge_now();
  end
