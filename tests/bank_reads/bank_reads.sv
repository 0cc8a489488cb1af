// Bank reads of the texel macros and the lookups that reach them, bound from
// outside tb/. With +bank_reads=FILE every instance appends its counts to
// FILE at the end of the run.

// One texel macro. A change of its address is idle when the next edge is no
// access, and unused when no access takes the new address at all, so a read
// held over a stall is idle but used. Changes go by the path that loaded the
// register at the previous edge; a lookup's read cut off by a reset counts
// apart.
module bank_read_count #(
  parameter int ADDRESS_BITS = 8
) (
  input logic       clk,
  input logic       enable,
  input logic       read,
  input logic [ADDRESS_BITS-1:0] address,
  input logic       request_open,
  input logic       test_mode,
  input logic       rst_n
);

  typedef enum int {FILL, TEST, RESET, LOOKUP} path_t;

  longint     edges = 0;
  longint     reads = 0;
  longint     changes = 0;
  longint     idle[4] = '{0, 0, 0, 0};
  longint     unused[4] = '{0, 0, 0, 0};
  logic [ADDRESS_BITS-1:0] address_q;
  path_t      path_q = LOOKUP;
  path_t      pending_path = LOOKUP;
  logic       pending = 1'b0;
  int         fd;
  string      name;

  always @(posedge clk) begin
    if (enable && read) begin
      reads <= reads + 1;
    end
    if (edges > 0 && address != address_q) begin
      changes <= changes + 1;
      if (!enable) begin
        idle[path_q] <= idle[path_q] + 1;
      end
      if (pending) begin
        unused[pending_path] <= unused[pending_path] + 1;
      end
      pending <= !enable;
      pending_path <= path_q;
    end else if (enable) begin
      pending <= 1'b0;
    end else if (!rst_n && pending_path == LOOKUP) begin
      pending_path <= RESET;
    end
    address_q <= address;
    path_q <= request_open ? FILL : test_mode ? TEST : !rst_n ? RESET : LOOKUP;
    edges <= edges + 1;
  end

  final begin
    if (pending) begin
      unused[pending_path] = unused[pending_path] + 1;
    end
    if ($value$plusargs("bank_reads=%s", name)) begin
      fd = $fopen(name, "a");
      if (fd == 0) begin
        $display("BENCH FAIL bank reads: cannot open %s", name);
      end else begin
        $fwrite(fd, "bank %m edges=%0d reads=%0d changes=%0d ", edges, reads, changes);
        $fwrite(fd, "idle_fill=%0d idle_test=%0d idle_reset=%0d idle_lookup=%0d ",
                idle[FILL], idle[TEST], idle[RESET], idle[LOOKUP]);
        $fwrite(fd, "unused_fill=%0d unused_test=%0d unused_reset=%0d unused_lookup=%0d\n",
                unused[FILL], unused[TEST], unused[RESET], unused[LOOKUP]);
        $fclose(fd);
      end
    end
  end

endmodule

// One pipe: every lookup that the tag stage hands to the banks, counted by
// its weights, level weight, level and test mode.
module bank_lookup_record (
  input logic            clk,
  input logic            test_mode,
  input logic            read,
  input logic            far,
  input logic [3:0]      level_weight,
  input logic [1:0][8:0] weight
);

  longint      edges = 0;
  longint      lookups = 0;
  longint      counts[logic [23:0]];
  logic [23:0] key;
  int          fd;
  string       name;

  always @(posedge clk) begin
    if (read) begin
      key = {test_mode, far, level_weight, weight[1], weight[0]};
      if (counts.exists(key)) begin
        counts[key] = counts[key] + 1;
      end else begin
        counts[key] = 1;
      end
      lookups <= lookups + 1;
    end
    edges <= edges + 1;
  end

  final begin
    if ($value$plusargs("bank_reads=%s", name)) begin
      fd = $fopen(name, "a");
      if (fd == 0) begin
        $display("BENCH FAIL bank reads: cannot open %s", name);
      end else begin
        foreach (counts[entry]) begin
          $fwrite(fd, "lookup %m test_mode=%0d far=%0d level_weight=%0d weight_u=%0d weight_v=%0d count=%0d\n",
                  entry[23], entry[22], entry[21:18], entry[8:0], entry[17:9], counts[entry]);
        end
        $fwrite(fd, "pipe %m edges=%0d lookups=%0d\n", edges, lookups);
        $fclose(fd);
      end
    end
  end

endmodule

// the request state, reset and test mode come from the pipe's tag and bank
// blocks, found upwards by name; derivative D's banks are the 512 x 32 macro
`ifdef BANK_MACRO_512
bind RM_IHPSG13_1P_512x32_c2_bm_bist bank_read_count #(.ADDRESS_BITS(9)) u_bank_read_count (
`else
bind RM_IHPSG13_1P_256x32_c2_bm_bist bank_read_count u_bank_read_count (
`endif
  .clk          (A_CLK),
  .enable       (A_MEN),
  .read         (A_REN),
  .address      (A_ADDR),
  .request_open (u_tags.request_open),
  .test_mode    (u_banks.test_mode),
  .rst_n        (u_tags.rst_n)
);

bind tmu_pipe bank_lookup_record u_bank_lookup_record (
  .clk          (clk),
  .test_mode    (test_mode),
  .read         (bank_read),
  .far          (tag_far),
  .level_weight (tag_info[5:2]),
  .weight       (tag_weight)
);
