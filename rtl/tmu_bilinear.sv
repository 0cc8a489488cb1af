module tmu_bilinear #(
  parameter int INFO_BITS = 1
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load_row,
  input  logic                 load_color,

  // bank b holds the texel of parity b, weights are those of the odd texels
  input  logic [3:0][31:0]     texel,
  input  logic                 err,
  input  logic [1:0][8:0]      weight,
  input  logic [INFO_BITS-1:0] info,

  output logic [31:0]          color,
  output logic                 err_out,
  output logic [INFO_BITS-1:0] info_out
);

  logic [1:0][31:0]     row_next;
  logic [31:0]          color_next;

  logic [1:0][31:0]     row;
  logic [8:0]           row_weight;
  logic                 row_err;
  logic [INFO_BITS-1:0] row_info;
  logic                 row_clk;
  logic                 color_clk;

  // horizontal, even row and odd row
  for (genvar y = 0; y < 2; y++) begin : g_row
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      tmu_lerp u_lerp (
        .first  (texel[2*y][8*channel +: 8]),
        .second (texel[2*y+1][8*channel +: 8]),
        .weight (weight[0]),
        .result (row_next[y][8*channel +: 8])
      );
    end
  end

  tmu_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (load_row),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= row_next;
    row_weight <= weight[1];
    row_err <= err;
    row_info <= info;
  end

  // vertical
  for (genvar channel = 0; channel < 4; channel++) begin : g_vertical
    tmu_lerp u_lerp (
      .first  (row[0][8*channel +: 8]),
      .second (row[1][8*channel +: 8]),
      .weight (row_weight),
      .result (color_next[8*channel +: 8])
    );
  end

  tmu_clock_gate u_color_gate (
    .clk       (clk),
    .enable    (load_color),
    .scan_en   (scan_en),
    .gated_clk (color_clk)
  );

  always_ff @(posedge color_clk) begin
    color <= color_next;
    err_out <= row_err;
    info_out <= row_info;
  end

endmodule
