// ----------------------------------------------------------------------
// svct_reset_sync.sv : reset synchronizer with an early output
// ----------------------------------------------------------------------

// Assertion and release both pass through the two synchronizer flops. An
// asynchronous clear would reach the synchronous-reset logic of the domain
// inside its setup window and could leave a half-written register behind.
// The early output is low from the synchronizer output until the domain
// reset, so that port handshake flops close ahead of the domain and stay
// closed until the domain reset holds them.
module svct_reset_sync #(
  parameter int DELAY_STAGES = 1
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_early,
  output logic reset_n_out
);

  logic                    stage_1;
  logic                    stage_2;
  logic [DELAY_STAGES-1:0] delay;

  always_ff @(posedge clk) begin
    stage_1 <= reset_n_in;
    stage_2 <= stage_1;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DELAY_STAGES; k++)
      delay[k] <= k == 0 ? stage_2 : delay[k - 1];
  end

  always_comb begin
    reset_n_early = stage_2;
    for (int k = 0; k < DELAY_STAGES - 1; k++)
      reset_n_early = reset_n_early && delay[k];
  end

  assign reset_n_out = delay[DELAY_STAGES-1];

endmodule
