module tmu_victim_check
  import tmu_tb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       retag,
  input logic [3:0] victim
);

  logic [3:0] expected;

  // slot 0 after reset, then one on for every line request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
    end else if (retag) begin
      if (victim !== expected) begin
        fail($sformatf("cycle %0d: %m: victim slot %0d, expected %0d", loach_tmu_tb.cycle, victim, expected));
      end
      expected <= expected + 4'd1;
    end
  end

endmodule

// A victim order that only renumbers the slots shows at no port, so the
// order that the interface states is checked inside the design.
bind tmu_miss tmu_victim_check u_victim_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .retag  (retag),
  .victim (victim)
);
