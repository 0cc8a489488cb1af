module tmu_tags
  import tmu_pkg::*;
#(
  parameter int INFO_BITS = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // lookup from the address stage
  input  logic [3:0]                     lookup_level,
  input  logic [1:0][1:0][TILE_BITS-1:0] tile,
  input  logic [1:0][1:0][1:0]           quad,
  input  logic [1:0][8:0]                weight,
  input  logic [INFO_BITS-1:0]           info,
  output logic [3:0]                     miss,
  input  logic                           load,

  // tag stage register
  output logic [3:0][7:0]                address,
  output logic                           err,
  output logic [1:0][8:0]                weight_out,
  output logic [INFO_BITS-1:0]           info_out,

  // line request
  input  logic                           retag,
  input  logic [3:0]                     victim,
  input  logic [3:0]                     retag_level,
  input  logic [TILE_BITS-1:0]           retag_tile_s,
  input  logic [TILE_BITS-1:0]           retag_tile_t,

  // line fill
  input  logic                           request_open,
  input  logic [3:0]                     fill_slot,
  input  logic [3:0]                     fill_beat,
  input  logic                           fill_write,
  input  logic                           fill_err,
  input  logic                           fill_done,

  // configuration
  input  logic                           cfg_valid,
  input  logic [3:0]                     cfg_level
);

  logic [LINES-1:0]                line_valid;
  logic [LINES-1:0]                line_err;
  logic [LINES-1:0][3:0]           line_level;
  logic [LINES-1:0][TILE_BITS-1:0] line_tile_s;
  logic [LINES-1:0][TILE_BITS-1:0] line_tile_t;

  logic [3:0][LINES-1:0]           hit;
  logic [LINES-1:0]                hit_err;
  logic [3:0][3:0]                 slot;
  logic [3:0][7:0]                 address_next;
  logic                            stage_clk;

  // tag fields, written when the line is requested
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic [3:0]           level_q;
    logic [TILE_BITS-1:0] tile_s_q;
    logic [TILE_BITS-1:0] tile_t_q;
    logic                 tag_clk;

    tmu_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (retag && victim == 4'(line)),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      level_q <= retag_level;
      tile_s_q <= retag_tile_s;
      tile_t_q <= retag_tile_t;
    end

    assign line_level[line] = level_q;
    assign line_tile_s[line] = tile_s_q;
    assign line_tile_t[line] = tile_t_q;
  end

  // valid and error bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_err <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (retag && victim == 4'(line)) begin
          line_valid[line] <= 1'b0;
          line_err[line] <= 1'b0;
        end else begin
          if (cfg_valid && line_level[line] == cfg_level) begin
            line_valid[line] <= 1'b0;
          end
          if (fill_done && fill_slot == 4'(line)) begin
            line_valid[line] <= 1'b1;
          end
          if (fill_write && fill_slot == 4'(line)) begin
            line_err[line] <= line_err[line] | fill_err;
          end
        end
      end
    end
  end

  // The level and the two tiles of each axis are compared once per line and
  // combined per bank, which halves the comparators of a full key match.
  for (genvar line = 0; line < LINES; line++) begin : g_compare
    logic       level_match;
    logic [1:0] s_match;
    logic [1:0] t_match;

    assign level_match = line_valid[line] && line_level[line] == lookup_level;

    for (genvar odd = 0; odd < 2; odd++) begin : g_parity
      assign s_match[odd] = line_tile_s[line] == tile[0][odd];
      assign t_match[odd] = line_tile_t[line] == tile[1][odd];
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign hit[bank][line] = level_match & s_match[bank % 2] & t_match[bank / 2];
    end

    assign hit_err[line] = line_err[line] & (hit[0][line] | hit[1][line] | hit[2][line] | hit[3][line]);
  end

  // The encode ORs the numbers of the hit lines, which is exact because a tag
  // is valid in one line at most.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      miss[bank] = ~|hit[bank];
      slot[bank] = '0;
      for (int line = 0; line < LINES; line++) begin
        slot[bank] = slot[bank] | ({4{hit[bank][line]}} & 4'(line));
      end
    end
  end

  // bank address, taken by the fill while a line request is open
  for (genvar bank = 0; bank < 4; bank++) begin : g_address
    assign address_next[bank] = request_open ? {fill_slot, fill_beat} : {slot[bank], quad[1][bank / 2], quad[0][bank % 2]};
  end

  tmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | request_open),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    address <= address_next;
    err <= |hit_err;
    weight_out <= weight;
    info_out <= info;
  end

endmodule
