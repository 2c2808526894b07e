// ----------------------------------------------------------------------
// fakeram_256x64.v : behavioural model of the tag-bank macro
// ----------------------------------------------------------------------

// A write cycle also returns the old word; the design never reads it.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  // Fault injection, off by default. +tag_fault_key=HEX inverts the parity
  // bit of every valid way that is written with that residual key.
  reg        fault_on;
  reg [17:0] fault_key;

  initial begin
    fault_key = 18'd0;
    fault_on  = $value$plusargs("tag_fault_key=%h", fault_key);
  end

  function [63:0] faulty;
    input [63:0] word;
    begin
      faulty = word;
      if (fault_on && word[31] && word[30:13] == fault_key)
        faulty[0] = ~word[0];
      if (fault_on && word[63] && word[62:45] == fault_key)
        faulty[32] = ~word[32];
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= faulty(wd_in);
      rd_out <= mem[addr_in];
    end
  end

endmodule
