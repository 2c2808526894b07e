// ----------------------------------------------------------------------
// svct_reset_sync.sv : reset synchronizer with an early output
// ----------------------------------------------------------------------

// Assertion and release both pass through the two synchronizer flops. An
// asynchronous clear would reach the synchronous-reset logic of the domain
// inside its setup window and could leave a half-written register behind.
// The early output leads the domain reset by one edge, so that port
// handshake flops can close at the same edge as the domain enters reset.
module svct_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_early,
  output logic reset_n_out
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  always_ff @(posedge clk) begin
    stage_1 <= reset_n_in;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  assign reset_n_early = stage_2;
  assign reset_n_out   = stage_3;

endmodule
