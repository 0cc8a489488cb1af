module tmu_axi_master
  import tmu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // line requests from the pipes
  input  logic [PIPES-1:0]                 miss_valid,
  output logic [PIPES-1:0]                 miss_ready,
  input  logic [PIPES-1:0][3:0]            miss_level,
  input  logic [PIPES-1:0][TILE_BITS-1:0]  miss_tile_s,
  input  logic [PIPES-1:0][TILE_BITS-1:0]  miss_tile_t,

  // level table
  output logic [3:0]                       table_level,
  input  logic [31:0]                      table_base,

  // read data seen at the pins
  input  logic                             read_beat,
  input  logic [1:0]                       read_id,
  input  logic                             read_last,

  // AXI4 read address
  output logic                             arvalid,
  input  logic                             arready,
  output logic [39:0]                      araddr,
  output logic [1:0]                       arid,
  output logic [7:0]                       arlen,
  output logic [2:0]                       arsize,
  output logic [1:0]                       arburst
);

  localparam int REQUEST_BITS = 4 + 2 * TILE_BITS;
  localparam int INDEX_BITS = 2 * TILE_BITS;

  logic [PIPES-1:0]                    request;
  logic [PIPES-1:0][REQUEST_BITS-1:0]  request_data;
  logic [PIPES-1:0]                    outstanding_q;
  logic [PIPES-1:0]                    eligible;
  logic [1:0]                          last_grant_q;
  logic [1:0]                          winner;
  logic                                found;
  logic [PIPES-1:0]                    grant;
  logic                                take;
  logic [3:0]                          level;
  logic [TILE_BITS-1:0]                tile_s;
  logic [TILE_BITS-1:0]                tile_t;
  logic [4:0]                          row_shift;
  logic [INDEX_BITS-1:0]               index;
  logic                                request_valid_q;
  logic [1:0]                          request_id_q;
  logic [31:0]                         request_base_q;
  logic [INDEX_BITS-1:0]               request_index_q;
  logic                                request_clk;
  logic                                address_free;
  logic                                address_load;
  logic                                address_clk;
  logic [31:0]                         line_q;
  logic [1:0]                          arid_q;

  // request registers on the top side of the boundary
  for (genvar p = 0; p < PIPES; p++) begin : gen_pipe
    tmu_skid #(
      .WIDTH (REQUEST_BITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (miss_valid[p]),
      .in_ready  (miss_ready[p]),
      .in_data   ({miss_level[p], miss_tile_t[p], miss_tile_s[p]}),
      .out_valid (request[p]),
      .out_ready (grant[p]),
      .out_data  (request_data[p])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding_q[p] <= 1'b0;
      end else if (grant[p]) begin
        outstanding_q[p] <= 1'b1;
      end else if (read_beat && read_last && read_id == 2'(p)) begin
        outstanding_q[p] <= 1'b0;
      end
    end
  end

  // round robin from the pipe after the last grant
  assign eligible = request & ~outstanding_q;

  always_comb begin
    logic [1:0] candidate;
    winner = last_grant_q;
    found = 1'b0;
    for (int offset = 1; offset <= PIPES; offset++) begin
      candidate = last_grant_q + 2'(offset);
      if (!found && eligible[candidate]) begin
        winner = candidate;
        found = 1'b1;
      end
    end
  end

  assign address_free = ~arvalid | arready;
  assign take = found & (~request_valid_q | address_free);

  always_comb begin
    grant = '0;
    grant[winner] = take;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant_q <= '0;
    end else if (take) begin
      last_grant_q <= winner;
    end
  end

  // tile index within the level
  assign {level, tile_t, tile_s} = request_data[winner];
  assign table_level = level;
  assign row_shift = (level < 4'(CLIP_LEVELS)) ? 5'd7 : 5'd17 - {1'b0, level};
  assign index = (INDEX_BITS'(tile_t) << row_shift) | INDEX_BITS'(tile_s);

  // base read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (take) begin
      request_valid_q <= 1'b1;
    end else if (address_free) begin
      request_valid_q <= 1'b0;
    end
  end

  tmu_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_id_q <= winner;
    request_base_q <= table_base;
    request_index_q <= index;
  end

  // address stage
  assign address_load = request_valid_q & address_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid <= 1'b0;
    end else if (address_free) begin
      arvalid <= request_valid_q;
    end
  end

  tmu_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    line_q <= request_base_q + 32'(request_index_q);
    arid_q <= request_id_q;
  end

  assign araddr = {line_q, 8'h00};
  assign arid = arid_q;
  assign arlen = 8'd15;
  assign arsize = 3'd4;
  assign arburst = 2'b01;

  fill_without_read : assert property (@(posedge clk) disable iff (!rst_n)
    !read_beat || outstanding_q[read_id]);

endmodule
