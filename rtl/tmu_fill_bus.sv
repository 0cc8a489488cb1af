module tmu_fill_bus
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // AXI4 read data
  input  logic                    read_beat,
  input  logic [127:0]            read_data,
  input  logic [1:0]              read_id,
  input  logic [1:0]              read_resp,
  input  logic                    read_last,

  // fills to the pipes
  output logic [PIPES-1:0]        fill_valid,
  output logic [PIPES-1:0][127:0] fill_data,
  output logic [PIPES-1:0]        fill_last,
  output logic [PIPES-1:0]        fill_err
);

  logic [PIPES-1:0] north_valid_q;
  logic [129:0]     north_q;
  logic             north_clk;
  logic [1:0]       mid_valid_q;
  logic             mid_load;
  logic [129:0]     mid_q;
  logic             mid_clk;

  // north end of the spine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_valid_q <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        north_valid_q[p] <= read_beat && read_id == 2'(p);
      end
    end
  end

  tmu_clock_gate u_north_gate (
    .clk       (clk),
    .enable    (read_beat),
    .scan_en   (scan_en),
    .gated_clk (north_clk)
  );

  always_ff @(posedge north_clk) begin
    north_q <= {read_resp != 2'b00, read_last, read_data};
  end

  // mid-spine stage for the southern pair
  assign mid_load = north_valid_q[2] | north_valid_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid_q <= '0;
    end else begin
      mid_valid_q <= north_valid_q[3:2];
    end
  end

  tmu_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    (mid_load),
    .scan_en   (scan_en),
    .gated_clk (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_q <= north_q;
  end

  assign fill_valid = {mid_valid_q, north_valid_q[1:0]};

  for (genvar p = 0; p < PIPES; p++) begin : gen_pipe
    logic [129:0] source;

    assign source = (p < 2) ? north_q : mid_q;
    assign {fill_err[p], fill_last[p], fill_data[p]} = source;
  end

endmodule
