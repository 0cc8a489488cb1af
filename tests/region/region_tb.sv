module region_tb #(
  parameter int LEVELS = tmu_pkg::CLIP_LEVELS
);

  localparam int RECORDS = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [3:0]  cfg_level = '0;
  logic [19:0] cfg_lo_s = '0;
  logic [19:0] cfg_lo_t = '0;
  logic        enable = 1'b0;
  logic [27:0] s = '0;
  logic [27:0] t = '0;
  logic [LEVELS-1:0] window;

  logic [79:0] vectors [RECORDS];
  int          checks = 0;
  int          errors = 0;

  tmu_region #(.LEVELS(LEVELS)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid),
    .cfg_level (cfg_level),
    .cfg_lo_s  (cfg_lo_s),
    .cfg_lo_t  (cfg_lo_t),
    .enable    (enable),
    .s         (s),
    .t         (t),
    .in_window (window)
  );

  always #5 clk = ~clk;

  // watchdog
  initial begin
    #(RECORDS * 40 + 1000);
    $display("REGION FAIL levels=%0d: watchdog", LEVELS);
    $fatal(1);
  end

  initial begin
    logic [79:0] record;
    logic [LEVELS-1:0] want;
    bit done;

    done = 0;
    foreach (vectors[i]) vectors[i] = '0;
    $readmemh($sformatf("tests/cases/region_%0d.hex", LEVELS), vectors);
    if (vectors[0][79:76] == 4'd0) begin
      $display("REGION FAIL levels=%0d: no vectors in tests/cases/region_%0d.hex", LEVELS, LEVELS);
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < RECORDS && !done; i++) begin
      record = vectors[i];
      case (record[79:76])
        4'd1: begin
          @(negedge clk);
          cfg_valid = 1'b1;
          cfg_level = record[3:0];
          cfg_lo_s  = record[23:4];
          cfg_lo_t  = record[43:24];
          @(negedge clk);
          cfg_valid = 1'b0;
          cfg_lo_s  = 20'($urandom);
          cfg_lo_t  = 20'($urandom);
        end

        // load with enable high, then hold for a cycle with other inputs
        4'd2: begin
          @(negedge clk);
          enable = 1'b1;
          s = record[27:0];
          t = record[55:28];
          @(negedge clk);
          enable = 1'b0;
          s = 28'($urandom);
          t = 28'($urandom);
          @(negedge clk);
          want = record[56 +: LEVELS];
          checks++;
          if (window !== want) begin
            errors++;
            if (errors <= 10)
              $display("mismatch at record %0d: s %h t %h inside %b expected %b", i, record[27:0],
                       record[55:28], window, want);
          end
        end

        4'd3: begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
        end

        4'd15: done = 1;

        default: begin
          $display("REGION FAIL levels=%0d: bad record %0d", LEVELS, i);
          $fatal(1);
        end
      endcase
    end

    if (!done || checks == 0) begin
      $display("REGION FAIL levels=%0d: vector file has no end record", LEVELS);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("REGION FAIL levels=%0d: %0d of %0d checks wrong", LEVELS, errors, checks);
      $fatal(1);
    end
    $display("REGION PASS levels=%0d: %0d checks", LEVELS, checks);
    $finish;
  end

endmodule
