// ----------------------------------------------------------------------
// svct_range_table.sv : port bus ranges and the upstream port
// ----------------------------------------------------------------------

module svct_range_table
  import svct_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,

  // register writes, core domain
  input  logic                               range_write,
  input  logic [PORT_BITS-1:0]               range_index,
  input  logic [1:0]                         range_strobe,
  input  logic [15:0]                        range_data,
  input  logic                               upstream_write,
  input  logic [PORT_BITS-1:0]               upstream_data,

  // table
  output logic [NUM_PORTS-1:0][7:0]          secondary,
  output logic [NUM_PORTS-1:0][7:0]          subordinate,
  output logic [PORT_BITS-1:0]               upstream
);

  // ------------------------------------------------------------------
  // Ranges
  // ------------------------------------------------------------------

  // An empty range (secondary above subordinate) after reset keeps every
  // downstream request failing its source check until software sets it.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (core_reset) begin
        secondary[p]   <= 8'hff;
        subordinate[p] <= 8'h00;
      end else if (range_write && range_index == PORT_BITS'(p)) begin
        if (range_strobe[0])
          secondary[p] <= range_data[7:0];
        if (range_strobe[1])
          subordinate[p] <= range_data[15:8];
      end
    end
  end

  // ------------------------------------------------------------------
  // Upstream port
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset)
      upstream <= '0;
    else if (upstream_write)
      upstream <= upstream_data;
  end

endmodule
