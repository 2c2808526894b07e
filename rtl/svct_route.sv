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

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      hit[p] = bus >= secondary[p] && bus <= subordinate[p];
  end

  // The source check uses the same compares as the egress lookup. Only
  // the compares are registered here, because the table lies far from the
  // lane and a port select behind them did not fit in the cycle.
  logic [NUM_PORTS-1:0] hit_q;
  logic [PORT_BITS-1:0] port_q;
  logic [PORT_BITS-1:0] upstream_q;

  always_ff @(posedge clk) begin
    if (load) begin
      hit_q      <= hit;
      port_q     <= port;
      upstream_q <= upstream;
    end
  end

  // ------------------------------------------------------------------
  // Source check
  // ------------------------------------------------------------------

  // Ports 48 to 63 have no range, so they never pass.
  logic [2**PORT_BITS-1:0] hit_by_port;
  logic                    port_valid;
  logic                    port_hit;
  logic                    from_upstream;

  assign hit_by_port   = (2**PORT_BITS)'(hit_q);
  assign port_valid    = port_q < PORT_BITS'(NUM_PORTS);
  assign port_hit      = hit_by_port[port_q];
  assign from_upstream = port_q == upstream_q;
  assign source_ok     = port_valid && (from_upstream ? !port_hit : port_hit);

  // ------------------------------------------------------------------
  // Egress encoder
  // ------------------------------------------------------------------

  logic [NUM_PORTS-1:0] upstream_select;
  logic [NUM_PORTS-1:0] downstream_hit;
  logic [PORT_BITS-1:0] lowest;
  logic                 found;
  logic                 several;
  logic                 in_upstream;
  logic                 upstream_named;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      upstream_select[p] = upstream_q == PORT_BITS'(p);
  end

  assign downstream_hit = hit_q & ~upstream_select;
  assign in_upstream    = |(hit_q & upstream_select);
  assign upstream_named = |upstream_select;

  // Lowest hit, any hit and more than one hit, merged pairwise in a tree
  // of PORT_BITS levels, because a scan from port 0 up made a chain of
  // some twenty gates.
  localparam int LEAVES = 2**PORT_BITS;

  logic [LEAVES-1:0]    any_hit [PORT_BITS+1];
  logic [LEAVES-1:0]    two_hits [PORT_BITS+1];
  logic [PORT_BITS-1:0] first_hit [PORT_BITS+1][LEAVES];

  always_comb begin
    any_hit[0]  = LEAVES'(downstream_hit);
    two_hits[0] = '0;
    for (int i = 0; i < LEAVES; i++)
      first_hit[0][i] = '0;
    for (int level = 1; level <= PORT_BITS; level++) begin
      any_hit[level]  = '0;
      two_hits[level] = '0;
      for (int i = 0; i < LEAVES; i++)
        first_hit[level][i] = '0;
      for (int i = 0; i < (LEAVES >> level); i++) begin
        any_hit[level][i]  = any_hit[level-1][2*i] || any_hit[level-1][2*i+1];
        two_hits[level][i] = two_hits[level-1][2*i] || two_hits[level-1][2*i+1]
                             || (any_hit[level-1][2*i] && any_hit[level-1][2*i+1]);
        first_hit[level][i] = any_hit[level-1][2*i]
                              ? first_hit[level-1][2*i]
                              : first_hit[level-1][2*i+1] | PORT_BITS'(1 << (level - 1));
      end
    end
  end

  assign found   = any_hit[PORT_BITS][0];
  assign several = two_hits[PORT_BITS][0];
  assign lowest  = first_hit[PORT_BITS][0];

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
