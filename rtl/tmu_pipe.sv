module tmu_pipe
  import tmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // fragments
  input  logic                        frag_valid,
  output logic                        frag_ready,
  input  logic [63:0]                 frag_data,
  input  logic                        frag_last,
  input  logic                        frag_lane,

  // pixels
  output logic                        pix_valid,
  input  logic                        pix_ready,
  output logic [31:0]                 pix_data,
  output logic                        pix_last,
  output logic                        pix_lane,
  output logic                        pix_err,

  // configuration
  input  logic                        cfg_valid,
  input  logic [3:0]                  cfg_level,
  input  logic [19:0]                 cfg_lo_s,
  input  logic [19:0]                 cfg_lo_t,

  // line requests
  output logic                        miss_valid,
  input  logic                        miss_ready,
  output logic [3:0]                  miss_level,
  output logic [TILE_BITS-1:0]        miss_tile_s,
  output logic [TILE_BITS-1:0]        miss_tile_t,

  // line fills
  input  logic                        fill_valid,
  input  logic [127:0]                fill_data,
  input  logic                        fill_last,
  input  logic                        fill_err,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PIPE_SCAN_CHAINS-1:0] scan_in,
  output logic [PIPE_SCAN_CHAINS-1:0] scan_out
);

endmodule
