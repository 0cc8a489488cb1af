module tmu_error_places
  import tmu_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  logic [LINES*4-1:0]              covered = '0;
  int                              lone = 0;
  logic [3:0]                      bad;
  logic [3:0]                      near_bad = '0;
  logic [3:0]                      near_used = '0;
  logic [3:0][SLOT_BITS-1:0]       near_slot = '0;

  // A pixel's near and far lookups leave the tag stage one after the other.
  // The error bit of each bank's texel is that of the line it hit.
  always @(posedge clk) begin
    if (rst_n && tmu_pipe.lookup_valid && tmu_pipe.front_advance) begin
      for (int bank = 0; bank < 4; bank++) begin
        bad[bank] = tmu_pipe.u_tags.line_err[tmu_pipe.u_tags.slot[bank]];
      end
      if (!tmu_pipe.lookup_far) begin
        near_bad = bad;
        near_used = tmu_pipe.lookup_used;
        near_slot = tmu_pipe.u_tags.slot;
      end else if ($countones(near_bad) + $countones(bad) == 1) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (near_bad[bank] && near_used[bank]) begin
            covered[4 * near_slot[bank] + bank] = 1'b1;
            lone++;
          end
          if (bad[bank] && tmu_pipe.lookup_used[bank]) begin
            covered[4 * tmu_pipe.u_tags.slot[bank] + bank] = 1'b1;
            lone++;
          end
        end
      end
    end
  end

  final $display("- ERROR PLACES %m lone %0d covered %h", lone, covered);

endmodule

bind tmu_pipe tmu_error_places u_error_places (.clk(clk), .rst_n(rst_n_sync));
