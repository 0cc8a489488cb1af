module tmu_region #(
  parameter int LEVELS = tmu_pkg::CLIP_LEVELS
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_valid,
  input  logic [3:0]        cfg_level,
  input  logic [19:0]       cfg_lo_s,
  input  logic [19:0]       cfg_lo_t,

  input  logic              enable,
  input  logic [27:0]       s,
  input  logic [27:0]       t,
  output logic [LEVELS-1:0] in_window
);

  // a window is 1024 texels of its level, counted in 1/256 texels
  localparam int WINDOW = 1 << 18;

  logic [LEVELS-1:0] pass;
  logic [LEVELS-1:0] inside_q;

  // The module has no scan enable, so its registers use load enables instead
  // of clock gates to stay shiftable.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [19:0] lo_s_q;
    logic [19:0] lo_t_q;
    logic [1:0]  axis_pass;

    // window corner
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lo_s_q <= '0;
        lo_t_q <= '0;
      end else if (cfg_valid && cfg_level == 4'(level)) begin
        lo_s_q <= cfg_lo_s;
        lo_t_q <= cfg_lo_t;
      end
    end

    // Every comparison of the level is made here, so a change of the
    // accepted range touches this block alone.
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      if (level >= 10) begin : g_resident
        assign axis_pass[axis] = 1'b1;
      end else begin : g_window
        logic [27-level:0] point;
        logic [27-level:0] low;
        logic [27-level:0] offset;

        assign point = axis == 0 ? s[27:level] : t[27:level];
        assign low = axis == 0 ? {lo_s_q[19-level:0], 8'd0} : {lo_t_q[19-level:0], 8'd0};
        assign offset = point - low;
        assign axis_pass[axis] = offset < (28-level)'(WINDOW);
      end
    end

    assign pass[level] = &axis_pass;
  end

  // result
  always_ff @(posedge clk) begin
    if (enable) begin
      inside_q <= pass;
    end
  end

  assign in_window = inside_q;

endmodule
