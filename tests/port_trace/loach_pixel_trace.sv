// pixels of each pipe and of the unit, one line a transfer
// Sampled at the rising edge before its nonblocking updates, as the port trace is.

module loach_pixel_trace
  import tmu_pkg::*;
(
  input logic                   clk,
  input logic                   pix_valid,
  input logic                   pix_ready,
  input logic [1:0]             pix_keep,
  input logic [1:0]             pix_err,
  input logic [63:0]            pix_data,
  input logic [PIPES-1:0]       pipe_valid,
  input logic [PIPES-1:0]       pipe_ready,
  input logic [PIPES-1:0]       pipe_lane,
  input logic [PIPES-1:0]       pipe_last,
  input logic [PIPES-1:0]       pipe_err,
  input logic [PIPES-1:0][31:0] pipe_data
);

  int    fd = 0;
  int    edges = 0;
  string path;

  initial begin
    if ($value$plusargs("pixel_trace=%s", path)) begin
      fd = $fopen(path, "w");
      if (fd == 0) begin
        $display("BENCH FAIL pixel trace: cannot open %s", path);
        $fatal(1, "pixel trace: cannot open %s", path);
      end
      $fdisplay(fd, "# loach_tmu pixel trace 1");
      $fdisplay(fd, "# scope %m");
      $fdisplay(fd, "# pipes %0d", PIPES);
      $fdisplay(fd, "# unit cycle keep:2 err:2 data:64");
      $fdisplay(fd, "# pipe cycle lane:1 last:1 err:1 data:32");
    end
  end

  always @(posedge clk) begin
    if (fd != 0) begin
      for (int p = 0; p < PIPES; p++) begin
        if (pipe_valid[p] === 1'b1 && pipe_ready[p] === 1'b1) begin
          $fdisplay(fd, "pipe%0d %0d %h %h %h %h", p, edges, pipe_lane[p], pipe_last[p], pipe_err[p], pipe_data[p]);
        end
      end
      if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
        $fdisplay(fd, "unit %0d %h %h %h", edges, pix_keep, pix_err, pix_data);
      end
    end
    edges <= edges + 1;
  end

  // a bench failure ends in $fatal, which skips this block
  final begin
    if (fd != 0) begin
      $fdisplay(fd, "# end cycles=%0d", edges);
      $fclose(fd);
    end
  end

endmodule

bind loach_tmu loach_pixel_trace u_pixel_trace (
  .clk        (clk),
  .pix_valid  (pix_valid),
  .pix_ready  (pix_ready),
  .pix_keep   (pix_keep),
  .pix_err    (pix_err),
  .pix_data   (pix_data),
  .pipe_valid (pix_valid_pipe),
  .pipe_ready (pix_ready_pipe),
  .pipe_lane  (pix_lane_pipe),
  .pipe_last  (pix_last_pipe),
  .pipe_err   (pix_err_pipe),
  .pipe_data  (pix_data_pipe)
);
