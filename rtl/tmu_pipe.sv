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

  // level weight, last and lane travel with each lookup to the level lerp
  localparam int INFO_BITS = 6;

  logic                           rst_n_sync;

  logic                           frag_out_valid;
  logic [65:0]                    frag_out_data;
  logic                           region_free;
  logic                           region_load;
  logic                           region_clk;
  logic [27:0]                    region_s;
  logic [27:0]                    region_t;
  logic [7:0]                     region_lod;
  logic                           region_last;
  logic                           region_lane;
  logic [CLIP_LEVELS-1:0]         in_window;

  logic                           cfg_valid_q;
  logic [3:0]                     cfg_level_q;
  logic [19:0]                    cfg_lo_s_q;
  logic [19:0]                    cfg_lo_t_q;
  logic                           cfg_clk;

  logic                           region_valid;
  logic                           clamp_valid;
  logic                           clamp_far;
  logic                           address_valid;
  logic                           address_far;
  logic                           lookup_valid;
  logic                           lookup_far;
  logic                           tag_valid;
  logic                           tag_far;
  logic                           access_valid;
  logic                           access_far;
  logic                           texel_valid;
  logic                           texel_far;
  logic                           row_valid;
  logic                           row_far;
  logic                           color_valid;
  logic                           color_far;
  logic                           pixel_valid;

  logic                           back_advance;
  logic                           front_advance;
  logic                           clamp_free;
  logic                           clamp_load;
  logic                           lookup_miss;
  logic                           bank_read;
  logic                           bank_capture;

  logic [3:0]                     clamp_level0;
  logic [3:0]                     clamp_level1;
  logic [3:0]                     clamp_weight;
  logic [27:0]                    clamp_s;
  logic [27:0]                    clamp_t;
  logic                           clamp_last;
  logic                           clamp_lane;

  logic [3:0]                     lookup_level;
  logic [1:0][1:0][TILE_BITS-1:0] lookup_tile;
  logic [1:0][1:0][1:0]           lookup_quad;
  logic [1:0][8:0]                lookup_weight;
  logic [INFO_BITS-1:0]           lookup_info;
  logic [3:0]                     miss;

  logic [3:0][7:0]                bank_address;
  logic                           tag_err;
  logic [1:0][8:0]                tag_weight;
  logic [INFO_BITS-1:0]           tag_info;

  logic                           retag;
  logic [3:0]                     victim;
  logic [3:0]                     retag_level;
  logic [TILE_BITS-1:0]           retag_tile_s;
  logic [TILE_BITS-1:0]           retag_tile_t;
  logic                           request_open;
  logic [3:0]                     fill_slot;
  logic [3:0]                     fill_beat;
  logic                           fill_write;
  logic [127:0]                   fill_write_data;
  logic                           fill_write_err;
  logic                           fill_done;

  logic [3:0][31:0]               texel;
  logic                           texel_err;
  logic [1:0][8:0]                texel_weight;
  logic [INFO_BITS-1:0]           texel_info;

  logic [31:0]                    color;
  logic                           color_err;
  logic [INFO_BITS-1:0]           color_info;

  logic [31:0]                    pixel;
  logic                           pixel_err;
  logic                           pixel_last;
  logic                           pixel_lane;
  logic [34:0]                    pix_out_data;

  tmu_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // fragment input
  tmu_skid #(
    .WIDTH (66)
  ) u_frag_skid (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .scan_en   (scan_en),
    .in_valid  (frag_valid),
    .in_ready  (frag_ready),
    .in_data   ({frag_lane, frag_last, frag_data}),
    .out_valid (frag_out_valid),
    .out_ready (region_free),
    .out_data  (frag_out_data)
  );

  // configuration input
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  tmu_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_level_q <= cfg_level;
    cfg_lo_s_q <= cfg_lo_s;
    cfg_lo_t_q <= cfg_lo_t;
  end

  // The back end stops only on the output skid, whose ready is a register.
  // The front end also stops while the lookup at the tag stage misses.
  assign lookup_miss = |miss;
  assign front_advance = back_advance & ~(lookup_valid & lookup_miss);
  assign clamp_free = ~clamp_valid | (clamp_far & front_advance);
  assign clamp_load = region_valid & clamp_free;
  assign region_free = ~region_valid | clamp_free;
  assign region_load = frag_out_valid & region_free;
  assign bank_read = tag_valid & back_advance;
  assign bank_capture = access_valid & back_advance;

  // stage valids
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      region_valid <= 1'b0;
      clamp_valid <= 1'b0;
      clamp_far <= 1'b0;
      address_valid <= 1'b0;
      address_far <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_far <= 1'b0;
    end else begin
      if (region_free) begin
        region_valid <= frag_out_valid;
      end
      if (clamp_free) begin
        clamp_valid <= region_valid;
      end
      if (front_advance) begin
        clamp_far <= clamp_far ^ clamp_valid;
        address_valid <= clamp_valid;
        address_far <= clamp_far;
        lookup_valid <= address_valid;
        lookup_far <= address_far;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      tag_valid <= 1'b0;
      tag_far <= 1'b0;
      access_valid <= 1'b0;
      access_far <= 1'b0;
      texel_valid <= 1'b0;
      texel_far <= 1'b0;
      row_valid <= 1'b0;
      row_far <= 1'b0;
      color_valid <= 1'b0;
      color_far <= 1'b0;
      pixel_valid <= 1'b0;
    end else if (back_advance) begin
      tag_valid <= lookup_valid & ~lookup_miss;
      tag_far <= lookup_far;
      access_valid <= tag_valid;
      access_far <= tag_far;
      texel_valid <= access_valid;
      texel_far <= access_far;
      row_valid <= texel_valid;
      row_far <= texel_far;
      color_valid <= row_valid;
      color_far <= row_far;
      pixel_valid <= color_valid & color_far;
    end
  end

  // region
  tmu_region u_region (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .cfg_valid (cfg_valid_q),
    .cfg_level (cfg_level_q),
    .cfg_lo_s  (cfg_lo_s_q),
    .cfg_lo_t  (cfg_lo_t_q),
    .enable    (region_load),
    .s         (frag_out_data[27:0]),
    .t         (frag_out_data[55:28]),
    .in_window (in_window)
  );

  tmu_clock_gate u_region_gate (
    .clk       (clk),
    .enable    (region_load),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  always_ff @(posedge region_clk) begin
    region_s <= frag_out_data[27:0];
    region_t <= frag_out_data[55:28];
    region_lod <= frag_out_data[63:56];
    region_last <= frag_out_data[64];
    region_lane <= frag_out_data[65];
  end

  // clamp
  tmu_clamp u_clamp (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (clamp_load),
    .in_window (in_window),
    .lod       (region_lod),
    .s         (region_s),
    .t         (region_t),
    .last      (region_last),
    .lane      (region_lane),
    .level0    (clamp_level0),
    .level1    (clamp_level1),
    .weight    (clamp_weight),
    .s_out     (clamp_s),
    .t_out     (clamp_t),
    .last_out  (clamp_last),
    .lane_out  (clamp_lane)
  );

  // footprint address, near level then far level
  tmu_address #(
    .INFO_BITS (INFO_BITS)
  ) u_address (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_a       (clamp_valid & front_advance),
    .load_b       (address_valid & front_advance),
    .s            (clamp_s),
    .t            (clamp_t),
    .level        (clamp_far ? clamp_level1 : clamp_level0),
    .info         ({clamp_weight, clamp_last, clamp_lane}),
    .lookup_level (lookup_level),
    .tile         (lookup_tile),
    .quad         (lookup_quad),
    .weight       (lookup_weight),
    .info_out     (lookup_info)
  );

  // tags
  tmu_tags #(
    .INFO_BITS (INFO_BITS)
  ) u_tags (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .lookup_level (lookup_level),
    .tile         (lookup_tile),
    .quad         (lookup_quad),
    .weight       (lookup_weight),
    .info         (lookup_info),
    .miss         (miss),
    .load         (lookup_valid & front_advance),
    .address      (bank_address),
    .err          (tag_err),
    .weight_out   (tag_weight),
    .info_out     (tag_info),
    .retag        (retag),
    .victim       (victim),
    .retag_level  (retag_level),
    .retag_tile_s (retag_tile_s),
    .retag_tile_t (retag_tile_t),
    .request_open (request_open),
    .fill_slot    (fill_slot),
    .fill_beat    (fill_beat),
    .fill_write   (fill_write),
    .fill_err     (fill_write_err),
    .fill_done    (fill_done),
    .cfg_valid    (cfg_valid_q),
    .cfg_level    (cfg_level_q)
  );

  // line requests and fills
  tmu_miss u_miss (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .miss            (miss),
    .lookup_level    (lookup_level),
    .tile            (lookup_tile),
    .reads_pending   (tag_valid | access_valid),
    .retag           (retag),
    .victim          (victim),
    .retag_level     (retag_level),
    .retag_tile_s    (retag_tile_s),
    .retag_tile_t    (retag_tile_t),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_level      (miss_level),
    .miss_tile_s     (miss_tile_s),
    .miss_tile_t     (miss_tile_t),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_err        (fill_err),
    .request_open    (request_open),
    .fill_slot       (fill_slot),
    .fill_beat       (fill_beat),
    .fill_write      (fill_write),
    .fill_write_data (fill_write_data),
    .fill_write_err  (fill_write_err),
    .fill_done       (fill_done)
  );

  // banks
  tmu_banks #(
    .INFO_BITS (INFO_BITS)
  ) u_banks (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .read       (bank_read),
    .capture    (bank_capture),
    .address    (bank_address),
    .err        (tag_err),
    .weight     (tag_weight),
    .info       (tag_info),
    .write      (fill_write),
    .write_data (fill_write_data),
    .texel      (texel),
    .err_out    (texel_err),
    .weight_out (texel_weight),
    .info_out   (texel_info)
  );

  // bilinear
  tmu_bilinear #(
    .INFO_BITS (INFO_BITS)
  ) u_bilinear (
    .clk        (clk),
    .scan_en    (scan_en),
    .load_row   (texel_valid & back_advance),
    .load_color (row_valid & back_advance),
    .texel      (texel),
    .err        (texel_err),
    .weight     (texel_weight),
    .info       (texel_info),
    .color      (color),
    .err_out    (color_err),
    .info_out   (color_info)
  );

  // level lerp
  tmu_level_lerp u_level_lerp (
    .clk       (clk),
    .scan_en   (scan_en),
    .load_hold (color_valid & ~color_far & back_advance),
    .load_out  (color_valid & color_far & back_advance),
    .color     (color),
    .err       (color_err),
    .weight    (color_info[5:2]),
    .last      (color_info[1]),
    .lane      (color_info[0]),
    .pixel     (pixel),
    .err_out   (pixel_err),
    .last_out  (pixel_last),
    .lane_out  (pixel_lane)
  );

  // pixel output
  tmu_skid #(
    .WIDTH (35)
  ) u_pix_skid (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .scan_en   (scan_en),
    .in_valid  (pixel_valid),
    .in_ready  (back_advance),
    .in_data   ({pixel_err, pixel_lane, pixel_last, pixel}),
    .out_valid (pix_valid),
    .out_ready (pix_ready),
    .out_data  (pix_out_data)
  );

  assign pix_data = pix_out_data[31:0];
  assign pix_last = pix_out_data[32];
  assign pix_lane = pix_out_data[33];
  assign pix_err = pix_out_data[34];

  // chains are stitched in layout
  assign scan_out = '0;

  // checks
  // From a random power-up state the local synchronizer can read released
  // while the pin already holds reset, so both keep the checks off.
  logic in_reset;

  assign in_reset = !rst_n || !rst_n_sync;

  single_port: assert property (
    @(posedge clk) disable iff (in_reset)
    !(bank_read && fill_write)
  );

  // stronger than the slot rule: no read at all waits between the tag stage
  // and the bank output registers while a fill writes
  fill_avoids_reads: assert property (
    @(posedge clk) disable iff (in_reset)
    !(fill_write && (tag_valid || access_valid))
  );

  no_fill_without_request: assert property (
    @(posedge clk) disable iff (in_reset)
    !fill_valid || (request_open && !miss_valid && !fill_done)
  );

  // a write of beat 15 advances the beat count to 0 and must be the last
  at_most_sixteen_beats: assert property (
    @(posedge clk) disable iff (in_reset)
    !(fill_write && fill_beat == 4'd0) || fill_done
  );

  cfg_when_empty: assert property (
    @(posedge clk) disable iff (in_reset)
    !(cfg_valid && (frag_out_valid || !frag_ready || region_valid || clamp_valid || address_valid || lookup_valid ||
                    tag_valid || access_valid || texel_valid || row_valid || color_valid || pixel_valid ||
                    pix_valid || !back_advance))
  );

endmodule
