module tmu_collector
  import tmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // pixels from the pipes
  input  logic [PIPES-1:0]       pix_valid,
  output logic [PIPES-1:0]       pix_ready,
  input  logic [PIPES-1:0][31:0] pix_data,
  input  logic [PIPES-1:0]       pix_last,
  input  logic [PIPES-1:0]       pix_lane,
  input  logic [PIPES-1:0]       pix_err,
  output logic [PIPES-1:0]       collected,

  // output beats
  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [63:0]            beat_data,
  output logic [1:0]             beat_keep,
  output logic [1:0]             beat_err
);

  logic [PIPES-1:0]        held_valid;
  logic [PIPES-1:0]        held_take;
  logic [PIPES-1:0][31:0]  held_data;
  logic [PIPES-1:0]        held_last;
  logic [PIPES-1:0]        held_lane;
  logic [PIPES-1:0]        held_err;
  logic [1:0]              head_q;
  logic [1:0]              next;
  logic                    pair;
  logic                    take;
  logic                    lane1_only;

  // boundary registers
  for (genvar p = 0; p < PIPES; p++) begin : gen_pipe
    tmu_skid #(
      .WIDTH (35)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (pix_valid[p]),
      .in_ready  (pix_ready[p]),
      .in_data   ({pix_err[p], pix_lane[p], pix_last[p], pix_data[p]}),
      .out_valid (held_valid[p]),
      .out_ready (held_take[p]),
      .out_data  ({held_err[p], held_lane[p], held_last[p], held_data[p]})
    );

    assign collected[p] = pix_valid[p] & pix_ready[p];
  end

  // fragment order
  assign next = head_q + 2'd1;
  assign pair = ~held_last[head_q];
  assign beat_valid = held_valid[head_q] & (~pair | held_valid[next]);
  assign take = beat_valid & beat_ready;

  always_comb begin
    held_take = '0;
    held_take[head_q] = take;
    held_take[next] = take & pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (take) begin
      head_q <= pair ? head_q + 2'd2 : next;
    end
  end

  // lane placement
  assign lane1_only = ~pair & held_lane[head_q];
  assign beat_keep = pair ? 2'b11 : {held_lane[head_q], ~held_lane[head_q]};
  assign beat_data[31:0] = lane1_only ? 32'd0 : held_data[head_q];
  assign beat_data[63:32] = pair ? held_data[next] : (lane1_only ? held_data[head_q] : 32'd0);
  assign beat_err[0] = ~lane1_only & held_err[head_q];
  assign beat_err[1] = pair ? held_err[next] : lane1_only & held_err[head_q];

  lane_clash : assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && pair) || (!held_lane[head_q] && held_last[next] && held_lane[next]));

endmodule
