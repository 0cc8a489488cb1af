module tmu_distributor
  import tmu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // beats from the ingress register
  input  logic                         beat_valid,
  output logic                         beat_ready,
  input  logic [127:0]                 beat_data,
  input  logic [1:0]                   beat_keep,
  input  logic                         beat_cfg,

  // fragments to the pipes
  output logic [PIPES-1:0]             frag_valid,
  input  logic [PIPES-1:0]             frag_ready,
  output logic [PIPES-1:0][63:0]       frag_data,
  output logic [PIPES-1:0]             frag_last,
  output logic [PIPES-1:0]             frag_lane,

  // pixels taken from the pipes
  input  logic [PIPES-1:0]             collected,

  // configuration
  output logic                         cfg_write,
  input  logic                         cfg_valid
);

  localparam int COUNT_BITS = 6;

  logic [1:0]                          next_pipe_q;
  logic [1:0]                          second_pipe;
  logic [PIPES-1:0]                    lane0_target;
  logic [PIPES-1:0]                    lane1_target;
  logic [PIPES-1:0]                    needed;
  logic                                pipes_free;
  logic                                frag_move;
  logic [PIPES-1:0]                    push;
  logic [PIPES-1:0]                    skid_ready;
  logic [PIPES-1:0][COUNT_BITS-1:0]    in_flight_q;
  logic [PIPES-1:0]                    pipe_empty;
  logic                                drained;

  // pipe assignment
  assign second_pipe = next_pipe_q + {1'b0, beat_keep[0]};

  always_comb begin
    lane0_target = '0;
    lane1_target = '0;
    lane0_target[next_pipe_q] = beat_keep[0];
    lane1_target[second_pipe] = beat_keep[1];
  end

  assign needed = lane0_target | lane1_target;
  assign pipes_free = &(skid_ready | ~needed);

  // configuration drain
  // the packet stays at the head through its broadcast cycle, so the next fragment
  // reaches a pipe two cycles after cfg_valid and meets the new window corners
  assign drained = &pipe_empty;
  assign cfg_write = beat_valid & beat_cfg & drained & ~cfg_valid;
  assign frag_move = beat_valid & ~beat_cfg & pipes_free;
  assign beat_ready = beat_cfg ? cfg_valid : pipes_free;
  assign push = needed & {PIPES{frag_move}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pipe_q <= '0;
    end else if (frag_move) begin
      next_pipe_q <= second_pipe + {1'b0, beat_keep[1]};
    end
  end

  // boundary registers and in-flight counts
  for (genvar p = 0; p < PIPES; p++) begin : gen_pipe
    logic [65:0] skid_in;

    assign skid_in[63:0] = lane1_target[p] ? beat_data[127:64] : beat_data[63:0];
    assign skid_in[64] = lane1_target[p] | ~beat_keep[1];
    assign skid_in[65] = lane1_target[p];

    tmu_skid #(
      .WIDTH (66)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (push[p]),
      .in_ready  (skid_ready[p]),
      .in_data   (skid_in),
      .out_valid (frag_valid[p]),
      .out_ready (frag_ready[p]),
      .out_data  ({frag_lane[p], frag_last[p], frag_data[p]})
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_flight_q[p] <= '0;
      end else if (push[p] != collected[p]) begin
        in_flight_q[p] <= push[p] ? in_flight_q[p] + 1'b1 : in_flight_q[p] - 1'b1;
      end
    end

    assign pipe_empty[p] = in_flight_q[p] == '0;

    in_flight_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(push[p] && !collected[p]) || in_flight_q[p] != '1);

    in_flight_underflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(collected[p] && !push[p]) || in_flight_q[p] != '0);
  end

  cfg_while_busy : assert property (@(posedge clk) disable iff (!rst_n)
    !cfg_valid || in_flight_q == '0);

endmodule
