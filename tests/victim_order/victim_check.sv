`ifndef VICTIM_SLOTS
`define VICTIM_SLOTS 16
`endif

module tmu_victim_check
  import tmu_tb_pkg::*;
#(
  parameter int SLOTS = 16,
  parameter int WIDTH = $clog2(SLOTS)
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     retag,
  input logic [$clog2(SLOTS)-1:0] victim
);

  localparam int BITS = $clog2(SLOTS);

  logic [BITS-1:0] expected;

  // a pointer of another width would be cut or padded at the bind, so the
  // check is refused rather than run on part of it
  initial begin
    if (WIDTH != BITS) begin
      fail($sformatf("%m: victim is %0d bits wide, %0d slots need %0d", WIDTH, SLOTS, BITS));
    end
  end

  // slot 0 after reset, then one on for every line request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
    end else if (retag) begin
      if (victim !== expected) begin
        fail($sformatf("cycle %0d: %m: victim slot %0d, expected %0d", loach_tmu_tb.cycle, victim, expected));
      end
      expected <= expected + 1'b1;
    end
  end

endmodule

// A victim order that only renumbers the slots shows at no port, so the
// order that the interface states is checked inside the design.
bind tmu_miss tmu_victim_check #(
  .SLOTS (`VICTIM_SLOTS),
  .WIDTH ($bits(victim))
) u_victim_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .retag  (retag),
  .victim (victim)
);
