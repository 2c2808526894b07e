// ----------------------------------------------------------------------
// svct.sv : source validation and completion tracking, top level
// ----------------------------------------------------------------------

module svct
  import svct_pkg::*;
(
  // clock, resets and AXI clock phase
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     axi_rst_n,
  input  logic                     axi_clk_en,

  // header lanes
  input  logic                     hdr0_valid,
  output logic                     hdr0_ready,
  output logic                     hdr0_np_ready,
  input  logic [127:0]             hdr0_tlp,
  input  logic [PORT_BITS-1:0]     hdr0_port,
  input  logic [HANDLE_BITS-1:0]   hdr0_handle,
  input  logic                     hdr1_valid,
  output logic                     hdr1_ready,
  output logic                     hdr1_np_ready,
  input  logic [127:0]             hdr1_tlp,
  input  logic [PORT_BITS-1:0]     hdr1_port,
  input  logic [HANDLE_BITS-1:0]   hdr1_handle,
  input  logic                     hdr2_valid,
  output logic                     hdr2_ready,
  output logic                     hdr2_np_ready,
  input  logic [127:0]             hdr2_tlp,
  input  logic [PORT_BITS-1:0]     hdr2_port,
  input  logic [HANDLE_BITS-1:0]   hdr2_handle,
  input  logic                     hdr3_valid,
  output logic                     hdr3_ready,
  output logic                     hdr3_np_ready,
  input  logic [127:0]             hdr3_tlp,
  input  logic [PORT_BITS-1:0]     hdr3_port,
  input  logic [HANDLE_BITS-1:0]   hdr3_handle,

  // verdict links
  output logic                     vrd0_valid,
  input  logic                     vrd0_ready,
  output logic [HANDLE_BITS-1:0]   vrd0_handle,
  output logic                     vrd0_fwd,
  output logic [PORT_BITS-1:0]     vrd0_egress,
  output logic [2:0]               vrd0_cause,
  output logic                     vrd1_valid,
  input  logic                     vrd1_ready,
  output logic [HANDLE_BITS-1:0]   vrd1_handle,
  output logic                     vrd1_fwd,
  output logic [PORT_BITS-1:0]     vrd1_egress,
  output logic [2:0]               vrd1_cause,
  output logic                     vrd2_valid,
  input  logic                     vrd2_ready,
  output logic [HANDLE_BITS-1:0]   vrd2_handle,
  output logic                     vrd2_fwd,
  output logic [PORT_BITS-1:0]     vrd2_egress,
  output logic [2:0]               vrd2_cause,
  output logic                     vrd3_valid,
  input  logic                     vrd3_ready,
  output logic [HANDLE_BITS-1:0]   vrd3_handle,
  output logic                     vrd3_fwd,
  output logic [PORT_BITS-1:0]     vrd3_egress,
  output logic [2:0]               vrd3_cause,

  // register port
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [11:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     err_irq,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule
