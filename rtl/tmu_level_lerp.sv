module tmu_level_lerp (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_hold,
  input  logic        load_out,

  input  logic [31:0] color,
  input  logic        err,
  input  logic [3:0]  weight,      // in sixteenths
  input  logic        last,
  input  logic        lane,

  output logic [31:0] pixel,
  output logic        err_out,
  output logic        last_out,
  output logic        lane_out
);

  logic [31:0] near;
  logic        near_err;
  logic [31:0] pixel_next;
  logic        hold_clk;
  logic        out_clk;

  // the near level waits here for the far one
  tmu_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (load_hold),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    near <= color;
    near_err <= err;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    tmu_lerp u_lerp (
      .first  (near[8*channel +: 8]),
      .second (color[8*channel +: 8]),
      .weight ({1'b0, weight, 4'd0}),
      .result (pixel_next[8*channel +: 8])
    );
  end

  tmu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pixel <= pixel_next;
    err_out <= near_err | err;
    last_out <= last;
    lane_out <= lane;
  end

endmodule
