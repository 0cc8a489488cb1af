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

  // assertions sample this reset in their disable clause, which lint takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  logic                          rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                          running_q;
  logic                          pipes_running_q;
  logic                          ingress_ready;
  logic                          beat_valid;
  logic                          beat_ready;
  logic [127:0]                  beat_data;
  logic [1:0]                    beat_keep;
  logic                          beat_cfg;
  logic                          cfg_write;
  logic                          cfg_valid;
  logic [3:0]                    cfg_level;
  logic [19:0]                   cfg_lo_s;
  logic [19:0]                   cfg_lo_t;
  logic [3:0]                    table_level;
  logic [31:0]                   table_base;
  logic                          read_beat;
  logic                          out_valid;
  logic                          out_ready;
  logic [63:0]                   out_data;
  logic [1:0]                    out_keep;
  logic [1:0]                    out_err;
  logic [PIPES-1:0]              collected;

  logic [PIPES-1:0]              frag_valid_pipe;
  logic [PIPES-1:0]              frag_ready_pipe;
  logic [PIPES-1:0][63:0]        frag_data_pipe;
  logic [PIPES-1:0]              frag_last_pipe;
  logic [PIPES-1:0]              frag_lane_pipe;
  logic [PIPES-1:0]              pix_valid_pipe;
  logic [PIPES-1:0]              pix_ready_pipe;
  logic [PIPES-1:0][31:0]        pix_data_pipe;
  logic [PIPES-1:0]              pix_last_pipe;
  logic [PIPES-1:0]              pix_lane_pipe;
  logic [PIPES-1:0]              pix_err_pipe;
  logic [PIPES-1:0]              miss_valid_pipe;
  logic [PIPES-1:0]              miss_ready_pipe;
  logic [PIPES-1:0][3:0]         miss_level_pipe;
  logic [PIPES-1:0][TILE_BITS-1:0] miss_tile_s_pipe;
  logic [PIPES-1:0][TILE_BITS-1:0] miss_tile_t_pipe;
  logic [PIPES-1:0]              fill_valid_pipe;
  logic [PIPES-1:0][127:0]       fill_data_pipe;
  logic [PIPES-1:0]              fill_last_pipe;
  logic [PIPES-1:0]              fill_err_pipe;

  // reset
  tmu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_sync_n)
  );

  // the pipes synchronize this reset again, so they leave it two edges later;
  // pipes_running_q marks the edge after which the whole unit is out of reset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      running_q <= 1'b0;
      pipes_running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
      pipes_running_q <= running_q;
    end
  end

  assign m_axi_rready = pipes_running_q;

  // ingress
  assign frag_ready = pipes_running_q & ingress_ready;

  tmu_skid #(
    .WIDTH (131)
  ) u_ingress (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (frag_valid & pipes_running_q),
    .in_ready  (ingress_ready),
    .in_data   ({frag_cfg, frag_keep, frag_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_cfg, beat_keep, beat_data})
  );

  tmu_distributor u_distributor (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_cfg   (beat_cfg),
    .frag_valid (frag_valid_pipe),
    .frag_ready (frag_ready_pipe),
    .frag_data  (frag_data_pipe),
    .frag_last  (frag_last_pipe),
    .frag_lane  (frag_lane_pipe),
    .collected  (collected),
    .cfg_write  (cfg_write),
    .cfg_valid  (cfg_valid)
  );

  tmu_level_table u_level_table (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .write          (cfg_write),
    .write_level    (beat_data[3:0]),
    .write_centre_s (beat_data[23:4]),
    .write_centre_t (beat_data[43:24]),
    .write_base     (beat_data[75:44]),
    .cfg_valid      (cfg_valid),
    .cfg_level      (cfg_level),
    .cfg_lo_s       (cfg_lo_s),
    .cfg_lo_t       (cfg_lo_t),
    .read_level     (table_level),
    .read_base      (table_base)
  );

  // memory
  assign read_beat = m_axi_rvalid & m_axi_rready;

  tmu_axi_master u_axi_master (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .miss_valid  (miss_valid_pipe),
    .miss_ready  (miss_ready_pipe),
    .miss_level  (miss_level_pipe),
    .miss_tile_s (miss_tile_s_pipe),
    .miss_tile_t (miss_tile_t_pipe),
    .table_level (table_level),
    .table_base  (table_base),
    .read_beat   (read_beat),
    .read_id     (m_axi_rid),
    .read_last   (m_axi_rlast),
    .arvalid     (m_axi_arvalid),
    .arready     (m_axi_arready),
    .araddr      (m_axi_araddr),
    .arid        (m_axi_arid),
    .arlen       (m_axi_arlen),
    .arsize      (m_axi_arsize),
    .arburst     (m_axi_arburst)
  );

  tmu_fill_bus u_fill_bus (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .read_beat  (read_beat),
    .read_data  (m_axi_rdata),
    .read_id    (m_axi_rid),
    .read_resp  (m_axi_rresp),
    .read_last  (m_axi_rlast),
    .fill_valid (fill_valid_pipe),
    .fill_data  (fill_data_pipe),
    .fill_last  (fill_last_pipe),
    .fill_err   (fill_err_pipe)
  );

  // pipes
  tmu_pipe u_pipe0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .frag_valid  (frag_valid_pipe[0]),
    .frag_ready  (frag_ready_pipe[0]),
    .frag_data   (frag_data_pipe[0]),
    .frag_last   (frag_last_pipe[0]),
    .frag_lane   (frag_lane_pipe[0]),
    .pix_valid   (pix_valid_pipe[0]),
    .pix_ready   (pix_ready_pipe[0]),
    .pix_data    (pix_data_pipe[0]),
    .pix_last    (pix_last_pipe[0]),
    .pix_lane    (pix_lane_pipe[0]),
    .pix_err     (pix_err_pipe[0]),
    .cfg_valid   (cfg_valid),
    .cfg_level   (cfg_level),
    .cfg_lo_s    (cfg_lo_s),
    .cfg_lo_t    (cfg_lo_t),
    .miss_valid  (miss_valid_pipe[0]),
    .miss_ready  (miss_ready_pipe[0]),
    .miss_level  (miss_level_pipe[0]),
    .miss_tile_s (miss_tile_s_pipe[0]),
    .miss_tile_t (miss_tile_t_pipe[0]),
    .fill_valid  (fill_valid_pipe[0]),
    .fill_data   (fill_data_pipe[0]),
    .fill_last   (fill_last_pipe[0]),
    .fill_err    (fill_err_pipe[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  tmu_pipe u_pipe1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .frag_valid  (frag_valid_pipe[1]),
    .frag_ready  (frag_ready_pipe[1]),
    .frag_data   (frag_data_pipe[1]),
    .frag_last   (frag_last_pipe[1]),
    .frag_lane   (frag_lane_pipe[1]),
    .pix_valid   (pix_valid_pipe[1]),
    .pix_ready   (pix_ready_pipe[1]),
    .pix_data    (pix_data_pipe[1]),
    .pix_last    (pix_last_pipe[1]),
    .pix_lane    (pix_lane_pipe[1]),
    .pix_err     (pix_err_pipe[1]),
    .cfg_valid   (cfg_valid),
    .cfg_level   (cfg_level),
    .cfg_lo_s    (cfg_lo_s),
    .cfg_lo_t    (cfg_lo_t),
    .miss_valid  (miss_valid_pipe[1]),
    .miss_ready  (miss_ready_pipe[1]),
    .miss_level  (miss_level_pipe[1]),
    .miss_tile_s (miss_tile_s_pipe[1]),
    .miss_tile_t (miss_tile_t_pipe[1]),
    .fill_valid  (fill_valid_pipe[1]),
    .fill_data   (fill_data_pipe[1]),
    .fill_last   (fill_last_pipe[1]),
    .fill_err    (fill_err_pipe[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  tmu_pipe u_pipe2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .frag_valid  (frag_valid_pipe[2]),
    .frag_ready  (frag_ready_pipe[2]),
    .frag_data   (frag_data_pipe[2]),
    .frag_last   (frag_last_pipe[2]),
    .frag_lane   (frag_lane_pipe[2]),
    .pix_valid   (pix_valid_pipe[2]),
    .pix_ready   (pix_ready_pipe[2]),
    .pix_data    (pix_data_pipe[2]),
    .pix_last    (pix_last_pipe[2]),
    .pix_lane    (pix_lane_pipe[2]),
    .pix_err     (pix_err_pipe[2]),
    .cfg_valid   (cfg_valid),
    .cfg_level   (cfg_level),
    .cfg_lo_s    (cfg_lo_s),
    .cfg_lo_t    (cfg_lo_t),
    .miss_valid  (miss_valid_pipe[2]),
    .miss_ready  (miss_ready_pipe[2]),
    .miss_level  (miss_level_pipe[2]),
    .miss_tile_s (miss_tile_s_pipe[2]),
    .miss_tile_t (miss_tile_t_pipe[2]),
    .fill_valid  (fill_valid_pipe[2]),
    .fill_data   (fill_data_pipe[2]),
    .fill_last   (fill_last_pipe[2]),
    .fill_err    (fill_err_pipe[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  tmu_pipe u_pipe3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .frag_valid  (frag_valid_pipe[3]),
    .frag_ready  (frag_ready_pipe[3]),
    .frag_data   (frag_data_pipe[3]),
    .frag_last   (frag_last_pipe[3]),
    .frag_lane   (frag_lane_pipe[3]),
    .pix_valid   (pix_valid_pipe[3]),
    .pix_ready   (pix_ready_pipe[3]),
    .pix_data    (pix_data_pipe[3]),
    .pix_last    (pix_last_pipe[3]),
    .pix_lane    (pix_lane_pipe[3]),
    .pix_err     (pix_err_pipe[3]),
    .cfg_valid   (cfg_valid),
    .cfg_level   (cfg_level),
    .cfg_lo_s    (cfg_lo_s),
    .cfg_lo_t    (cfg_lo_t),
    .miss_valid  (miss_valid_pipe[3]),
    .miss_ready  (miss_ready_pipe[3]),
    .miss_level  (miss_level_pipe[3]),
    .miss_tile_s (miss_tile_s_pipe[3]),
    .miss_tile_t (miss_tile_t_pipe[3]),
    .fill_valid  (fill_valid_pipe[3]),
    .fill_data   (fill_data_pipe[3]),
    .fill_last   (fill_last_pipe[3]),
    .fill_err    (fill_err_pipe[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // egress
  tmu_collector u_collector (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .pix_valid  (pix_valid_pipe),
    .pix_ready  (pix_ready_pipe),
    .pix_data   (pix_data_pipe),
    .pix_last   (pix_last_pipe),
    .pix_lane   (pix_lane_pipe),
    .pix_err    (pix_err_pipe),
    .collected  (collected),
    .beat_valid (out_valid),
    .beat_ready (out_ready),
    .beat_data  (out_data),
    .beat_keep  (out_keep),
    .beat_err   (out_err)
  );

  tmu_skid #(
    .WIDTH (68)
  ) u_egress (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   ({out_err, out_keep, out_data}),
    .out_valid (pix_valid),
    .out_ready (pix_ready),
    .out_data  ({pix_err, pix_keep, pix_data})
  );

  // the top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:PIPES*PIPE_SCAN_CHAINS] = '0;

endmodule
