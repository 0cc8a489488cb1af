module tmu_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             in_take;
  logic             load_out;
  logic             load_skid;
  logic             out_clk;
  logic             skid_clk;

  // both outputs come from flops, so each side of a boundary sees a register;
  // in_ready stays low in reset so that no transfer is taken then
  assign in_ready = ready_q;
  assign in_take = in_valid & ready_q;
  assign out_free = ~out_valid | out_ready;
  assign load_out = out_free & (skid_valid | in_take);
  assign load_skid = in_take & ~out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= out_free | ~(skid_valid | load_skid);
      if (out_free) begin
        out_valid <= skid_valid | in_take;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (load_skid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  tmu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  tmu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
