// Port trace of loach_tmu for the cycle comparison of revision C against B1
// (scripts/compare_traces.py). Bound to the module loach_tmu from outside
// tb/, so the locked bench stays as it is:
//
//   bind loach_tmu loach_port_trace u_port_trace (...);   (end of this file)
//
// With +port_trace=FILE it writes FILE: a header naming every column and its
// width in bits, then one line a rising edge of clk with every port of the
// unit but clk as the flops of the design see it at that edge (the edge's
// number in decimal, from 0, which is the bench's own cycle count at that
// edge, then each port in hex, ceil(width / 4) digits), and a last
// line "# end cycles=N" written by the final block, so that a run cut short
// (a bench failure ends in $fatal) leaves a trace the comparator refuses.
// Without the plusarg the module writes nothing.
//
// The values are sampled in an always block at the rising edge, before the
// edge's nonblocking updates, which is how the bench's own monitor samples:
// a transfer of an interface is a line whose valid and ready are both 1.

module loach_port_trace
  import tmu_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   frag_valid,
  input logic                   frag_ready,
  input logic [127:0]           frag_data,
  input logic [1:0]             frag_keep,
  input logic                   frag_cfg,
  input logic                   pix_valid,
  input logic                   pix_ready,
  input logic [63:0]            pix_data,
  input logic [1:0]             pix_keep,
  input logic [1:0]             pix_err,
  input logic                   m_axi_arvalid,
  input logic                   m_axi_arready,
  input logic [39:0]            m_axi_araddr,
  input logic [1:0]             m_axi_arid,
  input logic [7:0]             m_axi_arlen,
  input logic [2:0]             m_axi_arsize,
  input logic [1:0]             m_axi_arburst,
  input logic                   m_axi_rvalid,
  input logic                   m_axi_rready,
  input logic [127:0]           m_axi_rdata,
  input logic [1:0]             m_axi_rid,
  input logic [1:0]             m_axi_rresp,
  input logic                   m_axi_rlast,
  input logic                   scan_en,
  input logic                   test_mode,
  input logic [SCAN_CHAINS-1:0] scan_in,
  input logic [SCAN_CHAINS-1:0] scan_out
);

  int    fd = 0;
  int    edges = 0;
  string path;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      fd = $fopen(path, "w");
      if (fd == 0) begin
        $display("BENCH FAIL port trace: cannot open %s", path);
        $fatal(1, "port trace: cannot open %s", path);
      end
      $fdisplay(fd, "# loach_tmu port trace 1");
      $fdisplay(fd, "# scope %m");
      $fdisplay(fd, "# columns cycle:32 rst_n:1 scan_en:1 test_mode:1 scan_in:%0d scan_out:%0d %s %s %s %s",
                SCAN_CHAINS, SCAN_CHAINS,
                "frag_valid:1 frag_ready:1 frag_cfg:1 frag_keep:2 frag_data:128",
                "pix_valid:1 pix_ready:1 pix_keep:2 pix_err:2 pix_data:64",
                "m_axi_arvalid:1 m_axi_arready:1 m_axi_arid:2 m_axi_arlen:8 m_axi_arsize:3 m_axi_arburst:2 m_axi_araddr:40",
                "m_axi_rvalid:1 m_axi_rready:1 m_axi_rid:2 m_axi_rresp:2 m_axi_rlast:1 m_axi_rdata:128");
    end
  end

  always @(posedge clk) begin
    if (fd != 0) begin
      $fdisplay(fd, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                edges, rst_n, scan_en, test_mode, scan_in, scan_out,
                frag_valid, frag_ready, frag_cfg, frag_keep, frag_data,
                pix_valid, pix_ready, pix_keep, pix_err, pix_data,
                m_axi_arvalid, m_axi_arready, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_araddr,
                m_axi_rvalid, m_axi_rready, m_axi_rid, m_axi_rresp, m_axi_rlast, m_axi_rdata);
    end
    edges <= edges + 1;
  end

  final begin
    if (fd != 0) begin
      $fdisplay(fd, "# end cycles=%0d", edges);
      $fclose(fd);
    end
  end

endmodule

bind loach_tmu loach_port_trace u_port_trace (
  .clk           (clk),
  .rst_n         (rst_n),
  .frag_valid    (frag_valid),
  .frag_ready    (frag_ready),
  .frag_data     (frag_data),
  .frag_keep     (frag_keep),
  .frag_cfg      (frag_cfg),
  .pix_valid     (pix_valid),
  .pix_ready     (pix_ready),
  .pix_data      (pix_data),
  .pix_keep      (pix_keep),
  .pix_err       (pix_err),
  .m_axi_arvalid (m_axi_arvalid),
  .m_axi_arready (m_axi_arready),
  .m_axi_araddr  (m_axi_araddr),
  .m_axi_arid    (m_axi_arid),
  .m_axi_arlen   (m_axi_arlen),
  .m_axi_arsize  (m_axi_arsize),
  .m_axi_arburst (m_axi_arburst),
  .m_axi_rvalid  (m_axi_rvalid),
  .m_axi_rready  (m_axi_rready),
  .m_axi_rdata   (m_axi_rdata),
  .m_axi_rid     (m_axi_rid),
  .m_axi_rresp   (m_axi_rresp),
  .m_axi_rlast   (m_axi_rlast),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);
