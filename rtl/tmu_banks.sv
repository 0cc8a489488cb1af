module tmu_banks #(
  parameter int INFO_BITS = 1
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // reads, one stage per advance
  input  logic                 read,
  input  logic                 capture,
  input  logic [3:0][7:0]      address,
  input  logic                 err,
  input  logic [1:0][8:0]      weight,
  input  logic [INFO_BITS-1:0] info,

  // fills
  input  logic                 write,
  input  logic [127:0]         write_data,

  // bank output registers
  output logic [3:0][31:0]     texel,
  output logic                 err_out,
  output logic [1:0][8:0]      weight_out,
  output logic [INFO_BITS-1:0] info_out
);

  logic [3:0][31:0]     read_data;
  logic                 access_err;
  logic [1:0][8:0]      access_weight;
  logic [INFO_BITS-1:0] access_info;
  logic                 access_clk;
  logic                 output_clk;

  // bank b holds the texels of parity b
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    tmu_sram_bank u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .read       (read),
      .write      (write),
      .address    (address[bank]),
      .write_data (write_data[32*bank +: 32]),
      .read_data  (read_data[bank])
    );
  end

  // access stage, while the macros read
  tmu_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_err <= err;
    access_weight <= weight;
    access_info <= info;
  end

  // The macro output has about 1.3 ns left at the slow corner, so the read
  // data goes straight into these registers with no logic in between.
  tmu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    texel <= read_data;
    err_out <= access_err;
    weight_out <= access_weight;
    info_out <= access_info;
  end

endmodule
