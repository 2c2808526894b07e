// ----------------------------------------------------------------------
// svct_reset_sync.sv : two-flop reset synchronizer
// ----------------------------------------------------------------------

// Assertion and release both pass through the two flops. An asynchronous
// clear would reach the synchronous-reset logic of the domain inside its
// setup window and could leave a half-written register behind.
module svct_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= reset_n_in;
    stage_2 <= stage_1;
  end

  assign reset_n_out = stage_2;

endmodule
