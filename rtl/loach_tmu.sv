module loach_tmu
  import tmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // fragments
  input  logic                   frag_valid,
  output logic                   frag_ready,
  input  logic [127:0]           frag_data,
  input  logic [1:0]             frag_keep,
  input  logic                   frag_cfg,

  // pixels
  output logic                   pix_valid,
  input  logic                   pix_ready,
  output logic [63:0]            pix_data,
  output logic [1:0]             pix_keep,
  output logic [1:0]             pix_err,

  // AXI4 read address
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [39:0]            m_axi_araddr,
  output logic [1:0]             m_axi_arid,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,

  // AXI4 read data
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [127:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rid,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
