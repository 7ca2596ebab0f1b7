`timescale 1ns / 1ps

module frontend_tb;

  localparam int DEPTH = 262144;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic adc_valid = 1'b0;
  logic signed [11:0] adc_data = '0;
  logic reg_wr = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic mix_valid;
  logic signed [13:0] mix_i;
  logic signed [13:0] mix_q;
  logic adc_error;
  logic hb1_valid;
  logic signed [13:0] hb1_i;
  logic signed [13:0] hb1_q;
  logic hb2_valid;
  logic signed [13:0] hb2_i;
  logic signed [13:0] hb2_q;
  logic x_valid;
  logic signed [13:0] x_i;
  logic signed [13:0] x_q;
  logic [31:0] freq;
  logic invert;

  logic [31:0] counts [7];
  logic [31:0] regs [16];
  logic [15:0] stimulus [DEPTH];
  logic [27:0] mix_expect [DEPTH];
  logic [27:0] hb1_expect [DEPTH];
  logic [27:0] hb2_expect [DEPTH];
  logic [27:0] x_expect [DEPTH];
  logic [32:0] loop_expect [DEPTH];

  int mix_count = 0;
  int hb1_count = 0;
  int hb2_count = 0;
  int x_count = 0;
  int error_count = 0;
  int mismatches = 0;
  string case_dir;

  always #4.6295 clk = ~clk;

  // DEVICES UNDER TEST
  vif_nco u_nco (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .scan_en_i  (1'b0),
    .adc_valid_i(adc_valid),
    .adc_data_i (adc_data),
    .freq_i     (freq),
    .mix_valid_o(mix_valid),
    .mix_i_o    (mix_i),
    .mix_q_o    (mix_q),
    .adc_error_o(adc_error)
  );

  vif_hb1 u_hb1 (
    .clk_i    (clk),
    .rst_ni   (rst_n),
    .scan_en_i(1'b0),
    .valid_i  (mix_valid),
    .i_i      (mix_i),
    .q_i      (mix_q),
    .valid_o  (hb1_valid),
    .i_o      (hb1_i),
    .q_o      (hb1_q)
  );

  vif_hb2 u_hb2 (
    .clk_i    (clk),
    .rst_ni   (rst_n),
    .scan_en_i(1'b0),
    .valid_i  (hb1_valid),
    .i_i      (hb1_i),
    .q_i      (hb1_q),
    .valid_o  (hb2_valid),
    .i_o      (hb2_i),
    .q_o      (hb2_q)
  );

  vif_rot u_rot (
    .clk_i   (clk),
    .rst_ni  (rst_n),
    .scan_en_i (1'b0),
    .valid_i (hb2_valid),
    .i_i     (hb2_i),
    .q_i     (hb2_q),
    .invert_i(invert),
    .valid_o (x_valid),
    .i_o     (x_i),
    .q_o     (x_q)
  );

  vif_cpll u_cpll (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .scan_en_i  (1'b0),
    .x_valid_i  (x_valid),
    .x_i        (x_i),
    .x_q        (x_q),
    .reg_wr_i   (reg_wr),
    .reg_addr_i (reg_addr),
    .reg_wdata_i(reg_wdata),
    .reg_rdata_o(reg_rdata),
    .freq_o     (freq),
    .invert_o   (invert)
  );

  // STREAM CHECKS
  task automatic check_pair(input string name, input int index, input logic [27:0] expected,
                            input logic signed [13:0] got_i, input logic signed [13:0] got_q);
    if ({got_i, got_q} !== expected) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH %s sample %0d: got i %0d q %0d, expected i %0d q %0d", name, index,
                 got_i, got_q, $signed(expected[27:14]), $signed(expected[13:0]));
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (mix_valid) begin
        check_pair("mix", mix_count, mix_expect[mix_count], mix_i, mix_q);
        mix_count++;
      end
      if (hb1_valid) begin
        check_pair("hb1", hb1_count, hb1_expect[hb1_count], hb1_i, hb1_q);
        hb1_count++;
      end
      if (hb2_valid) begin
        check_pair("hb2", hb2_count, hb2_expect[hb2_count], hb2_i, hb2_q);
        hb2_count++;
      end
      if (x_valid) begin
        check_pair("x", x_count, x_expect[x_count], x_i, x_q);
        if ({invert, freq} !== loop_expect[x_count]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("MISMATCH loop sample %0d: got invert %0d freq %08h, expected %09h", x_count,
                     invert, freq, loop_expect[x_count]);
          end
        end
        x_count++;
      end
      if (adc_error) begin
        error_count++;
      end
    end
  end

  // GATE DUTY
  // A gated group takes one clock edge per load of release 1.3 and no more, so an enable that
  // is too wide or stuck high fails here although every port would still match. The counts
  // cover whole samples, less those still in the pipeline at the end.
  int edges [string];

  always @(posedge u_nco.sample_clk) if (rst_n) edges["nco sample"]++;
  always @(posedge u_nco.product_clk) if (rst_n) edges["nco product"]++;
  always @(posedge u_nco.output_clk) if (rst_n) edges["nco output"]++;
  always @(posedge u_hb1.acc_i_clk) if (rst_n) edges["hb1 acc_i"]++;
  always @(posedge u_hb1.acc_q_clk) if (rst_n) edges["hb1 acc_q"]++;
  always @(posedge u_hb1.output_clk) if (rst_n) edges["hb1 output"]++;
  always @(posedge u_hb2.operand_clk) if (rst_n) edges["hb2 operand"]++;
  always @(posedge u_hb2.product_clk) if (rst_n) edges["hb2 product"]++;
  always @(posedge u_hb2.acc_clk) if (rst_n) edges["hb2 acc"]++;
  always @(posedge u_hb2.output_clk) if (rst_n) edges["hb2 output"]++;
  always @(posedge u_rot.input_clk) if (rst_n) edges["rot input"]++;
  always @(posedge u_rot.operand_clk) if (rst_n) edges["rot operand"]++;
  always @(posedge u_rot.product_clk) if (rst_n) edges["rot product"]++;
  always @(posedge u_rot.acc_i_clk) if (rst_n) edges["rot acc_i"]++;
  always @(posedge u_rot.acc_q_clk) if (rst_n) edges["rot acc_q"]++;
  always @(posedge u_rot.output_clk) if (rst_n) edges["rot output"]++;
  always @(posedge u_cpll.host_clk) if (rst_n) edges["cpll host"]++;
  always @(posedge u_cpll.detect_clk) if (rst_n) edges["cpll detect"]++;

  int duty_failures = 0;

  task automatic check_duty(input string name, input int per_sample, input int samples,
                            input int in_flight);
    int low = per_sample * samples;
    int got = edges.exists(name) ? edges[name] : 0;
    if (got < low || got > low + in_flight) begin
      $display("GATE %s: %0d clock edges, expected %0d to %0d", name, got, low, low + in_flight);
      duty_failures++;
    end
  endtask

  task automatic check_duties();
    check_duty("nco sample", 1, mix_count, 2);
    check_duty("nco product", 1, mix_count, 1);
    check_duty("nco output", 1, mix_count, 0);
    check_duty("hb1 acc_i", 2, hb1_count, 2);
    check_duty("hb1 acc_q", 2, hb1_count, 2);
    check_duty("hb1 output", 1, hb1_count, 0);
    check_duty("hb2 operand", 6, hb2_count, 6);
    check_duty("hb2 product", 6, hb2_count, 6);
    check_duty("hb2 acc", 6, hb2_count, 6);
    check_duty("hb2 output", 1, hb2_count, 0);
    check_duty("rot input", 1, x_count, 1);
    check_duty("rot operand", 4, x_count, 4);
    check_duty("rot product", 4, x_count, 4);
    check_duty("rot acc_i", 2, x_count, 2);
    check_duty("rot acc_q", 2, x_count, 2);
    check_duty("rot output", 1, x_count, 0);
    check_duty("cpll host", 1, counts[1], 0);
    check_duty("cpll detect", 1, x_count, 0);
  endtask

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/units/front/lock";
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    if (counts[0] > DEPTH || counts[2] > DEPTH) begin
      $display("BENCH FAIL case of %0d cycles and %0d mix samples exceeds the depth of %0d", counts[0], counts[2],
               DEPTH);
      $finish(0);
    end
    $readmemh({case_dir, "/regs.hex"}, regs);
    $readmemh({case_dir, "/in.hex"}, stimulus);
    $readmemh({case_dir, "/mix.hex"}, mix_expect);
    $readmemh({case_dir, "/hb1.hex"}, hb1_expect);
    $readmemh({case_dir, "/hb2.hex"}, hb2_expect);
    $readmemh({case_dir, "/x.hex"}, x_expect);
    $readmemh({case_dir, "/loop.hex"}, loop_expect);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int w = 0; w < counts[1]; w++) begin
      reg_wr = 1'b1;
      reg_addr = regs[2*w][9:0];
      reg_wdata = regs[2*w+1];
      @(negedge clk);
    end
    reg_wr = 1'b0;

    for (int c = 0; c < counts[0]; c++) begin
      adc_valid = stimulus[c][12];
      adc_data = stimulus[c][11:0];
      @(negedge clk);
    end
    adc_valid = 1'b0;
    repeat (2) @(negedge clk);

    check_duties();
    if (mix_count != counts[2] || hb1_count != counts[3] || hb2_count != counts[4] ||
        x_count != counts[5]) begin
      $display("BENCH FAIL sample counts mix %0d hb1 %0d hb2 %0d x %0d, expected %0d %0d %0d %0d",
               mix_count, hb1_count, hb2_count, x_count, counts[2], counts[3], counts[4], counts[5]);
    end else if (error_count != counts[6]) begin
      $display("BENCH FAIL %0d dropped samples, expected %0d", error_count, counts[6]);
    end else if (mismatches != 0) begin
      $display("BENCH FAIL %0d mismatches against the model", mismatches);
    end else if (duty_failures != 0) begin
      $display("BENCH FAIL clock gate duty");
    end else begin
      $display("frontend %s: %0d x samples, %0d dropped, invert %0d", case_dir, x_count,
               error_count, invert);
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
