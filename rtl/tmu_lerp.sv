module tmu_lerp (
  input  logic [7:0] first,
  input  logic [7:0] second,
  input  logic [8:0] weight,
  output logic [7:0] result
);

  logic signed [8:0]  step;
  logic signed [17:0] scaled;
  logic [17:0]        total;

  // first * (256 - weight) + second * weight + 128, as one signed multiply-add
  assign step = $signed({1'b0, second}) - $signed({1'b0, first});
  assign scaled = step * $signed({1'b0, weight});
  assign total = $unsigned(scaled) + {2'd0, first, 8'd128};
  assign result = total[15:8];

endmodule
