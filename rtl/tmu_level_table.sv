module tmu_level_table
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration packet
  input  logic        write,
  input  logic [3:0]  write_level,
  input  logic [19:0] write_centre_s,
  input  logic [19:0] write_centre_t,
  input  logic [31:0] write_base,

  // broadcast to the pipes
  output logic        cfg_valid,
  output logic [3:0]  cfg_level,
  output logic [19:0] cfg_lo_s,
  output logic [19:0] cfg_lo_t,

  // base read for line requests
  input  logic [3:0]  read_level,
  output logic [31:0] read_base
);

  logic [LEVELS-1:0][31:0] base;
  logic [19:0]             level_mask;
  logic [19:0]             lo_s;
  logic [19:0]             lo_t;
  logic                    broadcast_clk;

  // base rows
  for (genvar level = 0; level < LEVELS; level++) begin : gen_row
    logic        row_clk;
    logic [31:0] row_q;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_level == 4'(level)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_q <= '0;
      end else begin
        row_q <= write_base;
      end
    end

    assign base[level] = row_q;
  end

  assign read_base = base[read_level];

  // window low corners, modulo the level size
  assign level_mask = 20'hfffff >> write_level;
  assign lo_s = (write_centre_s - 20'd512) & level_mask;
  assign lo_t = (write_centre_t - 20'd512) & level_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write;
    end
  end

  tmu_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    cfg_level <= write_level;
    cfg_lo_s <= lo_s;
    cfg_lo_t <= lo_t;
  end

endmodule
