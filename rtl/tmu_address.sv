module tmu_address
  import tmu_pkg::*;
#(
  parameter int INFO_BITS = 1
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 load_a,
  input  logic                                 load_b,

  input  logic [27:0]                          s,
  input  logic [27:0]                          t,
  input  logic [3:0]                           level,
  input  logic [INFO_BITS-1:0]                 info,

  // axis 0 is s and axis 1 is t; tiles and quads by texel parity, weights towards the odd texel
  output logic [3:0]                           lookup_level,
  output logic [1:0][1:0][TILE_BITS-1:0]       tile,
  output logic [1:0][1:0][1:0]                 quad,
  output logic [1:0][8:0]                      weight,
  output logic [INFO_BITS-1:0]                 info_out
);

  logic [1:0][27:0]      coordinate;
  logic [1:0][19:0]      texel_next;
  logic [1:0][7:0]       fraction_next;
  logic [19:0]           size_mask;
  logic [19:0]           size_mask_a;
  logic                  clip_a;
  logic [1:0][1:0][TILE_BITS-1:0] tile_next;
  logic [1:0][1:0][1:0]  quad_next;
  logic [1:0][8:0]       weight_next;

  logic [3:0]            level_a;
  logic [1:0][19:0]      texel_a;
  logic [1:0][7:0]       fraction_a;
  logic [INFO_BITS-1:0]  info_a;
  logic                  a_clk;
  logic                  b_clk;

  assign coordinate[0] = s;
  assign coordinate[1] = t;
  assign size_mask = 20'hfffff >> level;

  // stage a: scale to the level and step back half a texel
  for (genvar axis = 0; axis < 2; axis++) begin : g_scale
    logic [27:0] scaled;
    logic [27:0] corner;

    assign scaled = coordinate[axis] >> level;
    assign corner = scaled - 28'd128;
    assign texel_next[axis] = corner[27:8] & size_mask;
    assign fraction_next[axis] = corner[7:0];
  end

  tmu_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (load_a),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    level_a <= level;
    texel_a <= texel_next;
    fraction_a <= fraction_next;
    info_a <= info;
  end

  // stage b: second texel, storage coordinates, tiles and quads by parity, weights
  assign size_mask_a = 20'hfffff >> level_a;
  assign clip_a = level_a < 4'(CLIP_LEVELS);

  for (genvar axis = 0; axis < 2; axis++) begin : g_footprint
    logic [19:0] second;
    logic [1:0][19:0] by_parity;

    assign second = (texel_a[axis] + 20'd1) & size_mask_a;
    assign by_parity[0] = texel_a[axis][0] ? second : texel_a[axis];
    assign by_parity[1] = texel_a[axis][0] ? texel_a[axis] : second;

    for (genvar odd = 0; odd < 2; odd++) begin : g_parity
      logic [19:0] stored;

      assign stored = clip_a ? {10'd0, by_parity[odd][9:0]} : by_parity[odd];
      assign tile_next[axis][odd] = stored[TILE_BITS+2:3];
      assign quad_next[axis][odd] = by_parity[odd][2:1];
    end

    // Since lerp(a, b, x) equals lerp(b, a, 256 - x), the weight is turned
    // towards the odd texel here, and the filter takes the banks unswizzled.
    assign weight_next[axis] = texel_a[axis][0] ? 9'd256 - 9'(fraction_a[axis]) : 9'(fraction_a[axis]);
  end

  tmu_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (load_b),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    lookup_level <= level_a;
    tile <= tile_next;
    quad <= quad_next;
    weight <= weight_next;
    info_out <= info_a;
  end

endmodule
