module tmu_hazard_count (
  input logic clk,
  input logic rst_n
);

  int   segment = 0;
  int   held_fills = 0;
  int   own_fills = 0;
  logic waited = 1'b0;
  logic own;
  logic held;

  always @(posedge clk) begin
    if (!rst_n) begin
      waited = 1'b0;
    end else begin
      if (tmu_pipe.u_miss.retag) begin
        own = 1'b0;
        held = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
          if (!tmu_pipe.u_tags.miss[bank] && tmu_pipe.u_tags.slot[bank] == tmu_pipe.u_miss.victim) begin
            own = 1'b1;
          end
          if (tmu_pipe.u_tags.address[bank] >> 4 == tmu_pipe.u_miss.victim) begin
            held = waited;
          end
        end
        own_fills += int'(own);
        held_fills += int'(held);
      end
      waited = tmu_pipe.u_miss.lookup_valid && |tmu_pipe.u_miss.miss && !tmu_pipe.u_miss.request_open
               && tmu_pipe.u_miss.reads_pending;
    end
  end

  always @(negedge loach_tmu_tb.rst_n) begin
    if (loach_tmu_tb.judge) begin
      $display("- HAZARDS %m segment %0d held_fills %0d own_fills %0d", segment, held_fills, own_fills);
      segment++;
      held_fills = 0;
      own_fills = 0;
    end
  end

  final $display("- HAZARDS %m segment %0d held_fills %0d own_fills %0d", segment, held_fills, own_fills);

endmodule

bind tmu_pipe tmu_hazard_count u_hazard_count (.clk(clk), .rst_n(rst_n_sync));
