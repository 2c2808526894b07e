// ----------------------------------------------------------------------
// reset_sync_stuck.sv : reset synchronizer that never asserts reset
// ----------------------------------------------------------------------

module svct_reset_sync #(
  parameter int DELAY_STAGES = 1
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_early,
  output logic reset_n_out
);

  assign reset_n_early = 1'b1;
  assign reset_n_out   = 1'b1;

endmodule
