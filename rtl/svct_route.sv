// ----------------------------------------------------------------------
// svct_route.sv : range compares, source check and egress encoder
// ----------------------------------------------------------------------

module svct_route
  import svct_pkg::*;
(
  input  logic                               clk,

  // header in the lane register
  input  logic                               load,
  input  logic [7:0]                         bus,
  input  logic [PORT_BITS-1:0]               port,

  // range table
  input  logic [NUM_PORTS-1:0][7:0]          secondary,
  input  logic [NUM_PORTS-1:0][7:0]          subordinate,
  input  logic [PORT_BITS-1:0]               upstream,

  // decode stage
  output logic                               source_ok,
  output logic                               routed,
  output logic [PORT_BITS-1:0]               egress,
  output logic                               overlap
);

  // ------------------------------------------------------------------
  // Compare stage
  // ------------------------------------------------------------------

  logic [NUM_PORTS-1:0] hit;
  logic [NUM_PORTS-1:0] upstream_select;
  logic                 port_hit;
  logic                 port_valid;
  logic                 from_upstream;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      hit[p]             = bus >= secondary[p] && bus <= subordinate[p];
      upstream_select[p] = upstream == PORT_BITS'(p);
    end
  end

  // Ports 48 to 63 have no range, so they never pass.
  assign port_valid    = port < PORT_BITS'(NUM_PORTS);
  assign port_hit      = port_valid && hit[port];
  assign from_upstream = port == upstream;

  logic [NUM_PORTS-1:0] hit_q;
  logic [NUM_PORTS-1:0] upstream_select_q;
  logic [PORT_BITS-1:0] upstream_q;

  always_ff @(posedge clk) begin
    if (load) begin
      hit_q             <= hit;
      upstream_select_q <= upstream_select;
      upstream_q        <= upstream;
      source_ok         <= port_valid && (from_upstream ? !port_hit : port_hit);
    end
  end

  // ------------------------------------------------------------------
  // Egress encoder
  // ------------------------------------------------------------------

  logic [NUM_PORTS-1:0] downstream_hit;
  logic [PORT_BITS-1:0] lowest;
  logic                 found;
  logic                 several;
  logic                 in_upstream;
  logic                 upstream_named;

  assign downstream_hit = hit_q & ~upstream_select_q;
  assign in_upstream    = |(hit_q & upstream_select_q);
  assign upstream_named = |upstream_select_q;

  always_comb begin
    lowest  = '0;
    found   = 1'b0;
    several = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (downstream_hit[p]) begin
        if (found)
          several = 1'b1;
        else
          lowest = PORT_BITS'(p);
        found = 1'b1;
      end
    end
  end

  // A bus outside the upstream range belongs to the host side. With no
  // upstream port named, such a completion has no route.
  always_comb begin
    if (found) begin
      routed = 1'b1;
      egress = lowest;
    end else if (upstream_named && !in_upstream) begin
      routed = 1'b1;
      egress = upstream_q;
    end else begin
      routed = 1'b0;
      egress = '0;
    end
  end

  assign overlap = several;

endmodule
