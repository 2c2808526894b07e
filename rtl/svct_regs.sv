// ----------------------------------------------------------------------
// svct_regs.sv : AXI4-Lite slave, configuration, counters, interrupt
// ----------------------------------------------------------------------

module svct_regs
  import svct_pkg::*;
(
  input  logic                               clk,
  input  logic                               axi_clk,
  input  logic                               core_reset,
  input  logic                               core_reset_early,
  input  logic                               axi_reset,
  input  logic                               axi_reset_early,
  input  logic                               axi_clk_enable,

  // register port
  input  logic                               s_axi_awvalid,
  output logic                               s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  // registers are words, and none holds more than 30 bits
  input  logic [11:0]                        s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               s_axi_wvalid,
  output logic                               s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                         s_axi_wstrb,
  output logic                               s_axi_bvalid,
  input  logic                               s_axi_bready,
  output logic [1:0]                         s_axi_bresp,
  input  logic                               s_axi_arvalid,
  output logic                               s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                        s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               s_axi_rvalid,
  input  logic                               s_axi_rready,
  output logic [31:0]                        s_axi_rdata,
  output logic [1:0]                         s_axi_rresp,
  output logic                               err_irq,

  // range table
  output logic                               range_write,
  output logic [PORT_BITS-1:0]               range_index,
  output logic [1:0]                         range_strobe,
  output logic [15:0]                        range_data,
  output logic                               upstream_write,
  output logic [PORT_BITS-1:0]               upstream_data,
  input  logic [NUM_PORTS-1:0][7:0]          secondary,
  input  logic [NUM_PORTS-1:0][7:0]          subordinate,
  input  logic [PORT_BITS-1:0]               upstream,

  // tag store
  output logic [15:0]                        wait_limit,
  output logic                               purge_valid,
  output store_op_t                          purge_op,
  output logic [BANK_BITS-1:0]               purge_bank,
  input  logic                               purge_taken,
  input  logic                               purge_done,
  input  logic                               purge_found,
  input  logic                               sweep_busy,
  input  logic [4:0]                         wait_events,
  input  logic [4:0]                         parity_events,

  // lanes
  input  logic [NUM_LANES-1:0]               accepted,
  input  logic [NUM_LANES-1:0]               transfer,
  input  logic [NUM_LANES-1:0][2:0]          transfer_cause,
  input  logic [NUM_LANES-1:0]               overlap_events,
  input  logic [NUM_LANES-1:0]               unexpected_events,

  // error log
  output logic                               log_pop,
  input  logic [7:0]                         log_count,
  input  logic [127:0]                       log_oldest,
  input  logic                               log_overflow
);

  // ------------------------------------------------------------------
  // Register map, word offsets
  // ------------------------------------------------------------------

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_UPSTREAM    = 10'h001;
  localparam logic [9:0] WORD_WAIT_LIMIT  = 10'h002;
  localparam logic [9:0] WORD_STATUS      = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0] WORD_PURGE       = 10'h006;
  localparam logic [9:0] WORD_LOG_DATA0   = 10'h010;
  localparam logic [9:0] WORD_LOG_COUNT   = 10'h014;
  localparam logic [9:0] WORD_LOG_POP     = 10'h015;
  localparam logic [9:0] WORD_RANGE       = 10'h040;

  localparam logic [31:0] ID_VALUE        = 32'h5356_4354;
  localparam int          NUM_COUNTERS    = 12;

  // counters in register order
  localparam int C_ACCEPTED     = 0;
  localparam int C_FORWARDED    = 1;
  localparam int C_DROP         = 2;
  localparam int C_WAITS        = 9;
  localparam int C_PARITY       = 10;
  localparam int C_LOG_OVERFLOW = 11;

  // CNT_DROP[c] sits at 0x088 + 4c for c from 1, so 0x088 itself is a gap.
  function automatic logic [9:0] counter_word(input int k);
    if (k < C_DROP)
      return 10'h020 + 10'(k);
    else
      return 10'h021 + 10'(k);
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite slave
  // ------------------------------------------------------------------

  logic        address_ready;
  logic        data_ready;
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic        read_ready;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        write_accept;
  logic        read_accept;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        read_wait;
  logic        port_open;

  logic        write_pending;
  logic [9:0]  write_word;
  logic [29:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  // Address and data may transfer at different edges, in either order.
  // The half that transfers first is held, with its ready low, until the
  // other has transferred.
  assign address_take = s_axi_awvalid && address_ready;
  assign data_take    = s_axi_wvalid && data_ready;
  assign write_accept = (address_take || address_held) && (data_take || data_held);
  assign read_accept  = s_axi_arvalid && read_ready;
  assign bvalid_next  = write_accept || (bvalid_q && !s_axi_bready);
  assign rvalid_next  = read_wait || (rvalid_q && !s_axi_rready);

  // The AXI reset closes the port at the AXI edge at which the slave
  // enters reset. The early core reset closes it at least one core edge
  // before the core enters reset, so the core acts on the last transfer
  // taken. Each reset opens the port again at the first AXI edge after its
  // domain has left reset.
  assign port_open = !axi_reset_early && !core_reset_early && !core_reset;

  // The write and the read sides have readies of their own, so a write
  // and a read offered together are both taken at one edge.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      address_ready <= 1'b0;
      data_ready    <= 1'b0;
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      read_ready    <= 1'b0;
      bvalid_q      <= 1'b0;
      rvalid_q      <= 1'b0;
      read_wait     <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      address_held  <= (address_held || address_take) && !write_accept;
      data_held     <= (data_held || data_take) && !write_accept;
      address_ready <= port_open && !bvalid_next && !((address_held || address_take) && !write_accept);
      data_ready    <= port_open && !bvalid_next && !((data_held || data_take) && !write_accept);
      read_ready    <= port_open && !read_accept && !rvalid_next;
      bvalid_q      <= bvalid_next && !axi_reset_early;
      rvalid_q      <= rvalid_next && !axi_reset_early;
      read_wait     <= read_accept;
      write_pending <= write_accept;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take)
      write_word <= s_axi_awaddr[11:2];
    if (data_take) begin
      write_data   <= s_axi_wdata[29:0];
      write_strobe <= s_axi_wstrb;
    end
    if (read_accept)
      read_word <= s_axi_araddr[11:2];
  end

  // A read taken with a write is answered two AXI edges later, after the
  // write has acted on the core, so its data reflect the write.
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      s_axi_rdata <= '0;
    else if (read_wait)
      s_axi_rdata <= read_value;
  end

  assign s_axi_awready = address_ready;
  assign s_axi_wready  = data_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  // ------------------------------------------------------------------
  // Core-side write
  // ------------------------------------------------------------------

  // A write stays in the AXI flops for two core cycles. The core acts in
  // the first, which follows the AXI edge.
  logic axi_edge;
  logic core_write;
  logic any_strobe;

  always_ff @(posedge clk) begin
    axi_edge <= axi_clk_enable;
  end

  assign core_write = write_pending && axi_edge;
  assign any_strobe = |write_strobe;

  assign range_write    = core_write && write_word >= WORD_RANGE && write_word < WORD_RANGE + 10'(NUM_PORTS);
  assign range_index    = PORT_BITS'(write_word - WORD_RANGE);
  assign range_strobe   = write_strobe[1:0];
  assign range_data     = write_data[15:0];
  assign upstream_write = core_write && write_word == WORD_UPSTREAM && write_strobe[0];
  assign upstream_data  = write_data[PORT_BITS-1:0];

  assign log_pop = core_write && write_word == WORD_LOG_POP && any_strobe;

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  logic [3:0] irq_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wait_limit <= 16'h1000;
      irq_enable <= '0;
    end else if (core_write) begin
      if (write_word == WORD_WAIT_LIMIT && write_strobe[0])
        wait_limit[7:0] <= write_data[7:0];
      if (write_word == WORD_WAIT_LIMIT && write_strobe[1])
        wait_limit[15:8] <= write_data[15:8];
      if (write_word == WORD_IRQ_ENABLE && write_strobe[0])
        irq_enable <= write_data[3:0];
    end
  end

  // ------------------------------------------------------------------
  // Purge
  // ------------------------------------------------------------------

  logic        purge_busy;
  logic        purge_found_q;
  logic        purge_start;
  logic [29:0] purge_key;

  assign purge_start = core_write && write_word == WORD_PURGE && any_strobe && !purge_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      purge_busy    <= 1'b0;
      purge_valid   <= 1'b0;
      purge_found_q <= 1'b0;
    end else if (purge_start) begin
      purge_busy    <= 1'b1;
      purge_valid   <= 1'b1;
      purge_found_q <= 1'b0;
    end else begin
      if (purge_taken)
        purge_valid <= 1'b0;
      if (purge_done) begin
        purge_busy    <= 1'b0;
        purge_found_q <= purge_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (purge_start)
      purge_key <= write_data[29:0];
  end

  // key {bus, devfn, tag} folded as in the lanes
  logic [7:0]  purge_bus;
  logic [7:0]  purge_devfn;
  logic [13:0] purge_tag;
  logic [7:0]  bus_reversed;
  logic [11:0] fold;
  logic [11:0] index;

  assign purge_bus   = purge_key[29:22];
  assign purge_devfn = purge_key[21:14];
  assign purge_tag   = purge_key[13:0];

  always_comb begin
    for (int b = 0; b < 8; b++)
      bus_reversed[b] = purge_bus[7-b];
  end

  assign fold[11:4] = bus_reversed ^ {purge_devfn[3:0], purge_devfn[7:4]} ^ {6'b0, purge_tag[13:12]};
  assign fold[3:0]  = purge_bus[3:0] ^ purge_bus[7:4] ^ purge_devfn[3:0] ^ purge_devfn[7:4];
  assign index      = purge_tag[11:0] ^ fold;

  assign purge_op.kind     = OP_PURGE;
  assign purge_op.lane     = '0;
  assign purge_op.handle   = '0;
  assign purge_op.slot     = '0;
  assign purge_op.set      = index[INDEX_BITS-1:BANK_BITS];
  assign purge_op.residual = {purge_bus, purge_devfn, purge_tag[13:12]};
  assign purge_op.bytes    = '0;
  assign purge_op.carried  = '0;
  assign purge_bank        = index[BANK_BITS-1:0];

  // ------------------------------------------------------------------
  // Interrupt status
  // ------------------------------------------------------------------

  logic [3:0] irq_status;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  always_ff @(posedge clk) begin
    if (core_reset)
      irq_events <= '0;
    else
      irq_events <= {|unexpected_events, log_overflow, |overlap_events, parity_events != 5'd0};
  end

  assign irq_clear = core_write && write_word == WORD_IRQ_STATUS && write_strobe[0] ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_events;
  end

  always_ff @(posedge axi_clk) begin
    err_irq <= |(irq_status & irq_enable);
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  logic [4:0] wait_count;
  logic [4:0] parity_count;
  logic       overflow_count;
  logic [4:0] increment [NUM_COUNTERS];
  logic [31:0] counter [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wait_count     <= '0;
      parity_count   <= '0;
      overflow_count <= 1'b0;
    end else begin
      wait_count     <= wait_events;
      parity_count   <= parity_events;
      overflow_count <= log_overflow;
    end
  end

  // Each lane's transfer is matched against every cause at once and the
  // matches are added per counter, which keeps a lane-by-lane chain out of
  // the counters' next state.
  logic [NUM_LANES-1:0] forwarded;
  logic [NUM_LANES-1:0] dropped [1:7];

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      forwarded[lane] = transfer[lane] && transfer_cause[lane] == CAUSE_NONE;
      for (int c = 1; c <= 7; c++)
        dropped[c][lane] = transfer[lane] && transfer_cause[lane] == 3'(c);
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_COUNTERS; k++)
      increment[k] = '0;
    increment[C_ACCEPTED]  = 5'($countones(accepted));
    increment[C_FORWARDED] = 5'($countones(forwarded));
    for (int c = 1; c <= 7; c++)
      increment[C_DROP + c - 1] = 5'($countones(dropped[c]));
    increment[C_WAITS]        = wait_count;
    increment[C_PARITY]       = parity_count;
    increment[C_LOG_OVERFLOW] = 5'(overflow_count);
  end

  // The low byte adds the increment while the upper bits are incremented
  // beside it, and its carry picks one of the two, which keeps the carry
  // out of a 32-bit chain.
  logic [8:0]  counter_low [NUM_COUNTERS];
  logic [23:0] counter_high [NUM_COUNTERS];

  always_comb begin
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      counter_low[k]  = 9'(counter[k][7:0]) + 9'(increment[k]);
      counter_high[k] = counter[k][31:8] + 24'd1;
    end
  end

  // A clear and an event in one cycle leave the event counted.
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      if (core_reset)
        counter[k] <= '0;
      else if (core_write && write_word == counter_word(k) && any_strobe)
        counter[k] <= 32'(increment[k]);
      else
        counter[k] <= {counter_low[k][8] ? counter_high[k] : counter[k][31:8], counter_low[k][7:0]};
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  // ports 48 to 63 read as 0
  logic [PORT_BITS-1:0]          read_port;
  logic [2**PORT_BITS-1:0][15:0] range_by_port;

  assign read_port = PORT_BITS'(read_word - WORD_RANGE);

  always_comb begin
    range_by_port = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      range_by_port[p] = {subordinate[p], secondary[p]};
  end

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_UPSTREAM:   read_value = 32'(upstream);
      WORD_WAIT_LIMIT: read_value = 32'(wait_limit);
      WORD_STATUS:     read_value = {28'd0, log_count != 8'd0, purge_found_q, purge_busy, sweep_busy};
      WORD_IRQ_STATUS: read_value = 32'(irq_status);
      WORD_IRQ_ENABLE: read_value = 32'(irq_enable);
      WORD_LOG_DATA0:  read_value = log_oldest[31:0];
      WORD_LOG_DATA0 + 10'd1: read_value = log_oldest[63:32];
      WORD_LOG_DATA0 + 10'd2: read_value = log_oldest[95:64];
      WORD_LOG_DATA0 + 10'd3: read_value = log_oldest[127:96];
      WORD_LOG_COUNT:  read_value = 32'(log_count);
      default: begin
        for (int k = 0; k < NUM_COUNTERS; k++)
          if (read_word == counter_word(k))
            read_value = counter[k];
        if (read_word >= WORD_RANGE && read_word < WORD_RANGE + 10'(NUM_PORTS))
          read_value = {16'd0, range_by_port[read_port]};
      end
    endcase
  end

endmodule
