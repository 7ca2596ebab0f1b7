`timescale 1ns / 1ps

module cpll_tb;

  localparam int          LOOP_LIMIT = 7;
  localparam logic [31:0] BASE       = 32'h1234_5678;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic adc_valid = 1'b0;
  logic x_valid = 1'b0;
  logic signed [13:0] x_i = '0;
  logic signed [13:0] x_q = '0;
  logic reg_wr = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [31:0] freq;
  logic invert;
  logic mix_valid;
  logic signed [13:0] mix_i;
  logic signed [13:0] mix_q;
  logic adc_error;

  int failures = 0;
  int cycle = 0;

  always #4.6295 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICES UNDER TEST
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

  vif_nco u_nco (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .scan_en_i  (1'b0),
    .adc_valid_i(adc_valid),
    .adc_data_i (12'sd100),
    .freq_i     (freq),
    .mix_valid_o(mix_valid),
    .mix_i_o    (mix_i),
    .mix_q_o    (mix_q),
    .adc_error_o(adc_error)
  );

  // ADC VALID EVERY SECOND CYCLE
  logic adc_run = 1'b0;

  always @(negedge clk) begin
    adc_valid <= adc_run & ~adc_valid;
  end

  // GATE DUTY
  // Each loop stage may take a clock edge only in the cycle after one of its sources changed,
  // so an enable that is too wide or stuck high fails here although no port would change.
  int x_total = 0;
  int write_total = 0;
  int host_edges = 0;
  int detect_edges = 0;
  int integ_edges = 0;
  int integ_enabled_edges = 0;
  int prop_edges = 0;
  int sum_edges = 0;
  int freq_edges = 0;
  int polarity_enabled_edges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      x_total <= x_total + int'(x_valid);
      write_total <= write_total + int'(reg_wr);
    end
  end

  always @(posedge u_cpll.host_clk) if (rst_n) host_edges++;
  always @(posedge u_cpll.detect_clk) if (rst_n) detect_edges++;
  always @(posedge u_cpll.prop_clk) if (rst_n) prop_edges++;
  always @(posedge u_cpll.sum_clk) if (rst_n) sum_edges++;
  always @(posedge u_cpll.freq_clk) if (rst_n) freq_edges++;

  always @(posedge u_cpll.integ_clk) begin
    if (rst_n) begin
      integ_edges++;
      if (u_cpll.ctrl_q[0]) integ_enabled_edges++;
    end
  end

  always @(posedge u_cpll.polarity_clk) begin
    if (rst_n && u_cpll.ctrl_q[1:0] == 2'b11) polarity_enabled_edges++;
  end

  task automatic check_duties();
    if (host_edges != write_total) fail("host register gate opened without a write");
    if (detect_edges != x_total) fail("detector gate opened without an x sample");
    if (integ_enabled_edges > x_total) fail("integrator gate opened without an x sample");
    if (polarity_enabled_edges > x_total) fail("polarity gate opened without an x sample");
    if (prop_edges > x_total + write_total) fail("prop_q gate too wide");
    if (sum_edges > prop_edges + integ_edges) fail("sum_q gate too wide");
    if (freq_edges > sum_edges + write_total) fail("freq_q gate too wide");
    $display("gate edges: host %0d detect %0d integ %0d prop %0d sum %0d freq %0d, x %0d writes %0d",
             host_edges, detect_edges, integ_edges, prop_edges, sum_edges, freq_edges, x_total,
             write_total);
  endtask

  // BUS AND SAMPLE TASKS
  task automatic fail(input string reason);
    failures++;
    $display("FAIL %s", reason);
  endtask

  task automatic write_reg(input logic [9:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_wr = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_wr = 1'b0;
  endtask

  task automatic read_reg(input logic [9:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_addr = address;
    @(negedge clk);
    @(negedge clk);
    data = reg_rdata;
  endtask

  task automatic expect_reg(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic send_x(input logic signed [13:0] value_i, input logic signed [13:0] value_q);
    @(negedge clk);
    x_valid = 1'b1;
    x_i = value_i;
    x_q = value_q;
    @(negedge clk);
    x_valid = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // LOOP LATENCY
  // Counts the cycles from the phase error register taking the impulse to
  // the first NCO phase step that differs from the frequency word before it.
  task automatic measure_latency(input int skew, input logic signed [13:0] value_i,
                                 input logic signed [13:0] value_q, input logic signed [14:0] error,
                                 output int latency);
    logic [31:0] last_phase;
    logic [31:0] step;
    int start;
    repeat (20) @(negedge clk);
    repeat (skew) @(negedge clk);
    x_valid = 1'b1;
    x_i = value_i;
    x_q = value_q;
    @(posedge clk);
    #1;
    x_valid = 1'b0;
    start = cycle;
    if (u_cpll.phase_error_q != error) begin
      fail($sformatf("phase error register holds %0d after the impulse (%0d, %0d), expected %0d",
                     u_cpll.phase_error_q, value_i, value_q, error));
    end
    last_phase = u_nco.phase_q;
    step = freq;
    latency = -1;
    for (int c = 1; c <= 12 && latency < 0; c++) begin
      @(posedge clk);
      #1;
      if (u_nco.phase_q != last_phase) begin
        if (u_nco.phase_q - last_phase != step) begin
          latency = cycle - start;
        end
        last_phase = u_nco.phase_q;
      end
    end
    if (latency < 0 || latency > LOOP_LIMIT) begin
      fail($sformatf("NCO phase moved %0d cycles after the phase error register", latency));
    end
    send_x(14'sd2000, 14'sd0);
    repeat (10) @(negedge clk);
  endtask

  // PHASE DETECTOR OUTPUT
  // Sends one sample above the envelope floor and checks the registered error
  // and the integrator step that follows from it.
  task automatic expect_error(input logic signed [13:0] value_i, input logic signed [13:0] value_q,
                              input logic signed [14:0] error, input string label);
    logic signed [31:0] integ_before;
    integ_before = u_cpll.integ_q;
    send_x(value_i, value_q);
    if (u_cpll.phase_error_q != error) begin
      fail($sformatf("%s: phase error %0d for (%0d, %0d), expected %0d", label, u_cpll.phase_error_q,
                     value_i, value_q, error));
    end
    if (u_cpll.integ_q != integ_before + (32'(error) <<< 6)) begin
      fail($sformatf("%s: integrator stepped by %0d, expected %0d", label, u_cpll.integ_q - integ_before,
                     32'(error) <<< 6));
    end
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [31:0] integ_before;
    int latency_even;
    int latency_odd;
    int weak_even;
    int weak_odd;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // reset values and masks
    expect_reg(10'h010, 32'h0000_0000);
    expect_reg(10'h011, 32'h000d_06c0);
    expect_reg(10'h012, 32'h0000_0000);
    expect_reg(10'h013, 32'h0000_0000);
    expect_reg(10'h014, 32'h0000_0000);
    write_reg(10'h011, 32'hffff_ffff);
    expect_reg(10'h011, 32'h000f_0ff3);
    write_reg(10'h012, 32'hffff_ffff);
    expect_reg(10'h012, 32'h0000_7fff);
    write_reg(10'h013, 32'hffff_ffff);
    write_reg(10'h014, 32'hffff_ffff);
    write_reg(10'h015, 32'hffff_ffff);
    expect_reg(10'h015, 32'h0000_0000);
    expect_reg(10'h020, 32'h0000_0000);

    // base frequency with the loop open
    write_reg(10'h011, 32'h0004_06c0);
    write_reg(10'h012, 32'd400);
    write_reg(10'h010, BASE);
    expect_reg(10'h010, BASE);
    expect_reg(10'h013, BASE);

    // impulse at both ADC phases with the loop closed
    adc_run = 1'b1;
    write_reg(10'h011, 32'h0004_06c1);
    measure_latency(0, 14'sd2000, 14'sd300, 15'sd300, latency_even);
    measure_latency(1, 14'sd2000, 14'sd300, 15'sd300, latency_odd);
    $display("carrier loop latency %0d and %0d cycles", latency_even, latency_odd);
    if (latency_even == latency_odd) begin
      fail("both impulses met the same ADC phase");
    end
    if (latency_even + latency_odd != 9 || (latency_even != 4 && latency_even != 5)) begin
      fail($sformatf("loop latency %0d and %0d cycles, expected 4 and 5", latency_even, latency_odd));
    end

    // a weak impulse takes the same path
    measure_latency(0, 14'sd100, 14'sd3000, 15'sd188, weak_even);
    measure_latency(1, 14'sd100, 14'sd3000, 15'sd188, weak_odd);
    $display("carrier loop latency %0d and %0d cycles for a weak sample", weak_even, weak_odd);
    if (weak_even != latency_even || weak_odd != latency_odd) begin
      fail($sformatf("weak sample latency %0d and %0d cycles, full gain %0d and %0d", weak_even, weak_odd,
                     latency_even, latency_odd));
    end

    // envelope below the floor holds the integrator
    integ_before = u_cpll.integ_q;
    send_x(14'sd150, -14'sd200);
    if (u_cpll.phase_error_q != 15'sd0) begin
      fail("phase error not forced to zero below the floor");
    end
    if (u_cpll.integ_q != integ_before) begin
      fail("integrator moved below the floor");
    end
    send_x(-14'sd150, 14'sd200);
    if (u_cpll.phase_error_q != 15'sd0) begin
      fail("phase error not forced to zero below the floor with negative I");
    end
    if (u_cpll.integ_q != integ_before) begin
      fail("integrator moved below the floor with negative I");
    end
    expect_reg(10'h014, 32'h0000_0002);

    // I below the floor with the envelope above it is weak, D / 16 rounded half up
    expect_error(14'sd0, -14'sd500, -15'sd31, "I = 0 at floor 400");
    expect_reg(10'h014, 32'h0000_0000);
    expect_error(14'sd395, -14'sd8, 15'sd0, "weak D = -8");
    expect_error(14'sd395, -14'sd9, -15'sd1, "weak D = -9");
    expect_error(14'sd395, 14'sd7, 15'sd0, "weak D = 7");
    expect_error(14'sd395, 14'sd8, 15'sd1, "weak D = 8");
    expect_error(14'sd399, -14'sd24, -15'sd1, "weak D = -24");
    expect_error(14'sd399, -14'sd500, -15'sd31, "weak D = -500");
    expect_error(14'sd100, 14'sd500, 15'sd31, "weak D = 500");
    expect_error(14'sd100, -14'sd8192, -15'sd512, "weak D = -8192");
    expect_error(-14'sd1000, 14'sd300, -15'sd19, "negative I at floor 400");
    expect_error(-14'sd8192, -14'sd8192, 15'sd512, "weak D = 8192");

    // I at the floor takes the full gain
    expect_error(14'sd400, -14'sd500, -15'sd500, "I at the floor");
    expect_error(14'sd400, 14'sd8, 15'sd8, "I at the floor, small Q");
    expect_error(-14'sd400, 14'sd500, -15'sd31, "I at minus the floor");

    // floor 0 makes only negative I weak
    write_reg(10'h012, 32'd0);
    expect_error(14'sd0, -14'sd500, -15'sd500, "sign(0) at floor 0");
    expect_error(14'sd1, 14'sd9, 15'sd9, "I = 1 at floor 0");
    expect_error(-14'sd1000, 14'sd300, -15'sd19, "negative I at floor 0");
    expect_error(-14'sd1, -14'sd500, 15'sd31, "I = -1 at floor 0");
    expect_error(-14'sd2000, 14'sd8, 15'sd0, "negative I at floor 0, D = -8");
    expect_error(-14'sd2000, 14'sd9, -15'sd1, "negative I at floor 0, D = -9");
    write_reg(10'h012, 32'd400);

    // polarity check over 16 samples
    write_reg(10'h011, 32'h0004_06c3);
    for (int n = 0; n < 16; n++) begin
      send_x(n == 3 ? 14'sd4000 : -14'sd500, 14'sd0);
    end
    if (!invert) begin
      fail("invert not set after a negative sum");
    end
    for (int n = 0; n < 16; n++) begin
      send_x(n == 3 ? -14'sd4000 : 14'sd500, 14'sd0);
    end
    if (!invert) begin
      fail("invert changed after a positive sum");
    end
    expect_reg(10'h014, 32'h0000_0101);
    write_reg(10'h011, 32'h0004_06c0);
    repeat (2) @(negedge clk);
    if (invert) begin
      fail("invert not cleared with the loop disabled");
    end

    // integrator and frequency saturate
    write_reg(10'h011, 32'h0004_0ff1);
    for (int n = 0; n < 12; n++) begin
      send_x(14'sd8000, 14'sd8000);
    end
    expect_reg(10'h013, 32'h7fff_ffff);
    if (u_cpll.integ_q != 32'sh7fff_ffff) begin
      fail("integrator did not saturate");
    end

    // polarity interval after a lower POL_LOG2
    // 645 samples of a 4096-sample interval leave a sum of -1,466,625. POL_LOG2 then drops to 0
    // in the stream gap, so the next sample ends the interval, which has counted past its length.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    write_reg(10'h011, 32'h000c_06c3);
    for (int n = 0; n < 645; n++) begin
      send_x(n < 540 ? -14'sd2274 : -14'sd2273, n % 2 == 0 ? 14'sd6 : -14'sd6);
    end
    expect_reg(10'h014, 32'h0000_0000);
    write_reg(10'h011, 32'h0000_06c3);
    send_x(-14'sd2290, 14'sd6);
    if (!invert) begin
      fail("no polarity toggle at the first sample after POL_LOG2 was lowered");
    end
    expect_reg(10'h014, 32'h0000_0101);

    // the rotator then turns x by half a turn, and each later sample is an interval of its own
    send_x(14'sd2290, -14'sd6);
    expect_reg(10'h014, 32'h0000_0101);
    send_x(-14'sd2290, 14'sd6);
    expect_reg(10'h014, 32'h0000_0200);

    check_duties();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish(0);
  end

endmodule
