module tmu_miss
  import tmu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // lookup at the tag stage
  input  logic                           lookup_valid,
  input  logic [3:0]                     miss,
  input  logic [3:0]                     lookup_level,
  input  logic [1:0][1:0][TILE_BITS-1:0] tile,
  input  logic                           reads_pending,

  // victim line
  output logic                           retag,
  output logic [3:0]                     victim,
  output logic [3:0]                     retag_level,
  output logic [TILE_BITS-1:0]           retag_tile_s,
  output logic [TILE_BITS-1:0]           retag_tile_t,

  // request pins
  output logic                           miss_valid,
  input  logic                           miss_ready,
  output logic [3:0]                     miss_level,
  output logic [TILE_BITS-1:0]           miss_tile_s,
  output logic [TILE_BITS-1:0]           miss_tile_t,

  // fill pins
  input  logic                           fill_valid,
  input  logic [127:0]                   fill_data,
  input  logic                           fill_last,
  input  logic                           fill_err,

  // fill towards the banks and tags
  output logic                           request_open,
  output logic [3:0]                     fill_slot,
  output logic [3:0]                     fill_beat,
  output logic                           fill_write,
  output logic [127:0]                   fill_write_data,
  output logic                           fill_write_err,
  output logic                           fill_done
);

  logic       fill_last_q;
  logic [3:0] pointer;
  logic [3:0] beat;
  logic [1:0] bank;
  logic       request_clk;
  logic       fill_clk;

  // One line at a time, and only once no read waits at the banks, because a
  // held read and a fill into its slot would meet on a single-port macro.
  assign retag = lookup_valid & |miss & ~request_open & ~reads_pending;
  assign victim = pointer;

  // lowest missing bank first
  always_comb begin
    bank = 2'd3;
    for (int index = 3; index >= 0; index--) begin
      if (miss[index]) begin
        bank = 2'(index);
      end
    end
  end

  assign retag_level = lookup_level;
  assign retag_tile_s = tile[0][bank[0]];
  assign retag_tile_t = tile[1][bank[1]];

  // request state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_open <= 1'b0;
      pointer <= '0;
      fill_slot <= '0;
      miss_valid <= 1'b0;
    end else begin
      if (retag) begin
        request_open <= 1'b1;
        pointer <= pointer + 4'd1;
        fill_slot <= pointer;
      end else if (fill_done) begin
        request_open <= 1'b0;
      end
      miss_valid <= retag | (miss_valid & ~miss_ready);
    end
  end

  // request pins
  tmu_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (retag),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    miss_level <= retag_level;
    miss_tile_s <= retag_tile_s;
    miss_tile_t <= retag_tile_t;
  end

  // fill pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
      fill_last_q <= 1'b0;
      fill_write_err <= 1'b0;
    end else begin
      fill_write <= fill_valid;
      fill_last_q <= fill_last;
      fill_write_err <= fill_err;
    end
  end

  tmu_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_write_data <= fill_data;
  end

  // beat count; the bank address register takes the next beat's quad ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (retag) begin
      beat <= '0;
    end else if (fill_write) begin
      beat <= beat + 4'd1;
    end
  end

  assign fill_beat = beat + 4'(fill_write);
  assign fill_done = fill_write & fill_last_q;

endmodule
