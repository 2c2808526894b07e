// ----------------------------------------------------------------------
// svct_log.sv : header log of unexpected completions
// ----------------------------------------------------------------------

module svct_log
  import svct_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,

  // log requests of the lanes
  input  logic [NUM_LANES-1:0]               request_valid,
  input  logic [NUM_LANES-1:0][127:0]        request_header,
  output logic [NUM_LANES-1:0]               request_taken,

  // register side
  input  logic                               pop,
  output logic [7:0]                         count,
  output logic [127:0]                       oldest,
  output logic                               overflow_event
);

  // ------------------------------------------------------------------
  // Lane arbitration
  // ------------------------------------------------------------------

  logic                 write_valid;
  logic [127:0]         write_header;
  logic                 write_now;
  logic                 write_open;
  logic [LANE_BITS-1:0] next_lane;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 grant;

  // The lane after the last one served goes first.
  always_comb begin
    grant      = 1'b0;
    grant_lane = next_lane;
    for (int step = NUM_LANES - 1; step >= 0; step--) begin
      if (request_valid[next_lane + LANE_BITS'(step)]) begin
        grant      = 1'b1;
        grant_lane = next_lane + LANE_BITS'(step);
      end
    end
  end

  assign write_open = !write_valid || write_now;

  always_comb begin
    request_taken = '0;
    if (grant && write_open)
      request_taken[grant_lane] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
      next_lane   <= '0;
    end else if (write_open) begin
      write_valid <= grant;
      if (grant)
        next_lane <= grant_lane + LANE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (grant && write_open)
      write_header <= request_header[grant_lane];
  end

  // ------------------------------------------------------------------
  // FIFO pointers
  // ------------------------------------------------------------------

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       pop_taken;
  logic       pop_read;
  logic       full;
  logic       store;

  // A pop owns the single-port macros for its cycle, so a pending write
  // waits one cycle and never meets a pop.
  assign pop_taken = pop && count != 8'd0;
  assign pop_read  = pop_taken && count != 8'd1;
  assign write_now = write_valid && !pop;
  assign full      = count == 8'(LOG_DEPTH);
  assign store     = write_now && !full;

  assign overflow_event = write_now && full;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 7'(store);
      read_pointer  <= read_pointer + 7'(pop_taken);
      count         <= count + 8'(store) - 8'(pop_taken);
    end
  end

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------

  logic [6:0]   address;
  logic [127:0] read_data;

  assign address = pop_read ? read_pointer + 7'd1 : write_pointer;

  svct_sram_128x64 u_low (
    .clk        (clk),
    .enable     (store || pop_read),
    .write      (store),
    .address    (address),
    .write_data (write_header[63:0]),
    .read_data  (read_data[63:0])
  );

  svct_sram_128x64 u_high (
    .clk        (clk),
    .enable     (store || pop_read),
    .write      (store),
    .address    (address),
    .write_data (write_header[127:64]),
    .read_data  (read_data[127:64])
  );

  // ------------------------------------------------------------------
  // Oldest entry
  // ------------------------------------------------------------------

  logic         read_returned;
  logic [127:0] head;

  always_ff @(posedge clk) begin
    if (core_reset)
      read_returned <= 1'b0;
    else
      read_returned <= pop_read;
  end

  always_ff @(posedge clk) begin
    if (store && count == 8'd0)
      head <= write_header;
    else if (read_returned)
      head <= read_data;
  end

  // The macro output is shown in the cycle it returns, so a read of the
  // log data right after a pop already sees the new oldest entry.
  always_comb begin
    if (count == 8'd0)
      oldest = '0;
    else if (read_returned)
      oldest = read_data;
    else
      oldest = head;
  end

endmodule
