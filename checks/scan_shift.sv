// ----------------------------------------------------------------------
// scan_shift.sv : pattern through every scan chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 44;
  localparam int CHAIN_LIMIT = 1000;
  localparam int COMPARED    = 256;
  localparam int CYCLES      = CHAIN_LIMIT + COMPARED;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open. In shift every flop loads from SI, and
  // scan_en also opens the AXI clock gate.
  /* verilator lint_off PINMISSING */
  svct dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
  /* verilator lint_on PINMISSING */

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  // scan_out is sampled just before each rising edge, so a chain of N
  // flops shows at cycle t the bit that went in at cycle t - N. Every
  // SDFH flop stores SI and drives only QN, so a chain of odd length
  // returns the pattern inverted.
  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][CYCLES];

  task automatic shift();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain][cycle] = 1'($urandom());
        scan_in[chain]         = stimulus[chain][cycle];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain][cycle] = scan_out[chain];
      clk = 1'b1;
      #1;
      clk = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Chain lengths
  // ------------------------------------------------------------------

  // The shortest delay at which every compared bit matches, in either
  // polarity, is the length of the chain. 0 means that none matched.
  function automatic int chain_length(int chain, output bit inverted);
    for (int delay = 1; delay <= CHAIN_LIMIT; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++)
          match = response[chain][cycle] == (stimulus[chain][cycle - delay] ^ polarity[0]);
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  function automatic string direction(bit inverted);
    return inverted ? "inverted" : "plain";
  endfunction

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    int expected;
    int total    = 0;
    int failures = 0;

    if (!$value$plusargs("flops=%d", expected)) begin
      $display("scan shift: FAIL no +flops=N given");
      $fatal(1);
    end

    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int length;
      length = chain_length(chain, inverted);
      if (length == 0) begin
        $display("chain %2d  FAIL  scan_in does not reach scan_out within %0d cycles", chain, CHAIN_LIMIT);
        failures++;
      end else if (inverted != length[0]) begin
        $display("chain %2d  FAIL  %0d flops but the pattern returns %s", chain, length, direction(inverted));
        failures++;
      end else begin
        $display("chain %2d  pass  %0d flops, pattern returns %s", chain, length, direction(inverted));
      end
      total += length;
    end

    if (total != expected) begin
      $display("scan shift: FAIL chains hold %0d flops, the netlist has %0d scan flops", total, expected);
      failures++;
    end

    if (failures != 0) begin
      $display("scan shift: FAIL %0d faults", failures);
      $fatal(1);
    end
    $display("scan shift: pass, %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------
// Physical cells
// ----------------------------------------------------------------------

module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule
