module tmu_clamp
  import tmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   load,

  input  logic [CLIP_LEVELS-1:0] in_window,
  input  logic [7:0]             lod,
  input  logic [27:0]            s,
  input  logic [27:0]            t,
  input  logic                   last,
  input  logic                   lane,

  output logic [3:0]             level0,
  output logic [3:0]             level1,
  output logic [3:0]             weight,         // level weight in sixteenths
  output logic [27:0]            s_out,
  output logic [27:0]            t_out,
  output logic                   last_out,
  output logic                   lane_out
);

  logic [3:0] finest;
  logic [3:0] lod_level;
  logic [3:0] near;
  logic [3:0] far;
  logic [3:0] fraction;
  logic       stage_clk;

  // finest clip level whose window and every coarser one hold the point
  always_comb begin
    logic nested;
    nested = 1'b1;
    finest = 4'(CLIP_LEVELS);
    for (int level = CLIP_LEVELS - 1; level >= 0; level--) begin
      nested = nested & in_window[level];
      if (nested) begin
        finest = 4'(level);
      end
    end
  end

  // level pair and weight
  assign lod_level = lod[7:4];
  assign near = finest > lod_level ? finest : lod_level;
  assign far = near == 4'd15 ? near : near + 4'd1;
  assign fraction = finest > lod_level ? 4'd0 : lod[3:0];

  tmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    level0 <= near;
    level1 <= far;
    weight <= fraction;
    s_out <= s;
    t_out <= t;
    last_out <= last;
    lane_out <= lane;
  end

endmodule
