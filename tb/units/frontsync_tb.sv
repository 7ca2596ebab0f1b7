`timescale 1ns / 1ps

module frontsync_tb;

  localparam int DEPTH = 131072;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WRITES = 32;
  localparam int STATUS_WORDS = 5;
  localparam int SYNC_LATENCY = 9;  // x_valid_i of u_sync to phase_valid_o
  localparam int WATCHDOG_CYCLES = DEPTH + 20000;
  localparam int ERROR_LIMIT = 10;

  // VECTORS
  logic [31:0] counts [5];
  logic [15:0] stimulus [DEPTH];
  logic [43:0] writes [MAX_WRITES];
  logic [31:0] readbacks [MAX_WRITES];
  logic [31:0] status_words [STATUS_WORDS];
  logic [27:0] x_words [MAX_SAMPLES];
  logic [32:0] loop_words [MAX_SAMPLES];
  logic [37:0] sync_words [MAX_SAMPLES];
  string       case_dir;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.6295 clk = ~clk;

  // DESIGN
  logic               adc_valid = 1'b0;
  logic signed [11:0] adc_data = '0;
  logic               reg_wr = 1'b0;
  logic [9:0]         reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic [31:0]        cpll_rdata;
  logic [31:0]        sync_rdata;
  logic [31:0]        reg_rdata;
  logic [2:0]         standard = '0;

  logic               mix_valid;
  logic signed [13:0] mix_i;
  logic signed [13:0] mix_q;
  logic               adc_error;
  logic               hb1_valid;
  logic signed [13:0] hb1_i;
  logic signed [13:0] hb1_q;
  logic               hb2_valid;
  logic signed [13:0] hb2_i;
  logic signed [13:0] hb2_q;
  logic               x_valid;
  logic signed [13:0] x_i;
  logic signed [13:0] x_q;
  logic [31:0]        freq;
  logic               invert;

  logic               cap_valid;
  logic [9:0]         cap_addr;
  logic [6:0]         cap_phase;
  logic signed [13:0] cap_i;
  logic signed [13:0] cap_q;
  logic               field_start;
  logic               line_start;
  logic               lock;
  logic               agc_valid;
  logic signed [13:0] agc_level;
  logic               agc_window;
  logic               agc_line;
  logic               phase_valid;
  logic               phase_emit;
  logic [12:0]        phase_mu;
  logic               phase_hs;
  logic               phase_vs;

  assign reg_rdata = cpll_rdata | sync_rdata;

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
    .clk_i    (clk),
    .rst_ni   (rst_n),
    .scan_en_i(1'b0),
    .valid_i  (hb2_valid),
    .i_i      (hb2_i),
    .q_i      (hb2_q),
    .invert_i (invert),
    .valid_o  (x_valid),
    .i_o      (x_i),
    .q_o      (x_q)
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
    .reg_rdata_o(cpll_rdata),
    .freq_o     (freq),
    .invert_o   (invert)
  );

  // The block's equalizer length, which the sync stress model takes too
  vif_sync #(.EQ_TAPS(16)) u_sync (
    .clk_i         (clk),
    .rst_ni        (rst_n),
    .scan_en_i     (1'b0),
    .standard_i    (standard),
    .x_valid_i     (x_valid),
    .x_i_i         (x_i),
    .x_q_i         (x_q),
    .reg_wr_i      (reg_wr),
    .reg_addr_i    (reg_addr),
    .reg_wdata_i   (reg_wdata),
    .reg_rdata_o   (sync_rdata),
    .cap_valid_o   (cap_valid),
    .cap_addr_o    (cap_addr),
    .cap_phase_o   (cap_phase),
    .cap_i_o       (cap_i),
    .cap_q_o       (cap_q),
    .field_start_o (field_start),
    .line_start_o  (line_start),
    .lock_o        (lock),
    .agc_valid_o   (agc_valid),
    .agc_level_o   (agc_level),
    .agc_window_o  (agc_window),
    .agc_line_o    (agc_line),
    .phase_valid_o (phase_valid),
    .phase_emit_o  (phase_emit),
    .phase_mu_o    (phase_mu),
    .phase_hs_o    (phase_hs),
    .phase_vs_o    (phase_vs)
  );

  // CHECKERS
  int errors = 0;
  int cycle = 0;
  int x_count = 0;
  int sync_count = 0;
  int dropped = 0;
  int x_cycles [MAX_SAMPLES];
  int lock_sample = -1;
  int losses = 0;
  int locked_starts = 0;
  logic lock_previous = 1'b0;
  logic checking = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH %s", message);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n && adc_error) begin
      dropped++;
    end
    if (checking) begin
      if (x_valid) begin
        if (x_count >= int'(counts[2])) begin
          fail($sformatf("extra x sample %0d", x_count));
        end else begin
          if ({x_i, x_q} !== x_words[x_count]) begin
            fail($sformatf("x sample %0d: got i %0d q %0d, expected i %0d q %0d", x_count, x_i, x_q,
                           $signed(x_words[x_count][27:14]), $signed(x_words[x_count][13:0])));
          end
          if ({invert, freq} !== loop_words[x_count]) begin
            fail($sformatf("loop at x sample %0d: got invert %0d freq %08h, expected %09h", x_count, invert, freq,
                           loop_words[x_count]));
          end
          x_cycles[x_count] = cycle;
        end
        x_count++;
      end

      if (phase_valid) begin
        logic [37:0] word;
        word = {lock, field_start, line_start, cap_valid, cap_valid ? cap_addr : 10'd0, cap_valid ? cap_phase : 7'd0,
                agc_window, phase_emit, phase_emit ? phase_mu : 13'd0, phase_hs, phase_vs};
        if (sync_count >= x_count || sync_count >= int'(counts[2])) begin
          fail($sformatf("extra sync sample %0d", sync_count));
        end else begin
          if (cycle != x_cycles[sync_count] + SYNC_LATENCY) begin
            fail($sformatf("sync sample %0d in cycle %0d, expected %0d", sync_count, cycle,
                           x_cycles[sync_count] + SYNC_LATENCY));
          end
          if (word !== sync_words[sync_count]) begin
            fail($sformatf("sync sample %0d: got %010h, expected %010h", sync_count, word, sync_words[sync_count]));
          end
          if (cap_valid && {cap_i, cap_q} !== x_words[sync_count]) begin
            fail($sformatf("capture data at sample %0d", sync_count));
          end
        end
        if (lock && lock_sample < 0) begin
          lock_sample = sync_count;
        end
        if (lock_previous && !lock) begin
          losses++;
        end
        if (lock && line_start) begin
          locked_starts++;
        end
        lock_previous = lock;
        sync_count++;
      end
    end
  end

  // REGISTER ACCESS
  // Inputs change in the low phase, so that no clock gate sees a change at the edge that
  // samples it.
  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    @(posedge clk);
    @(negedge clk);
    reg_wr <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk);
    @(negedge clk);
    reg_wr <= 1'b0;
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    @(posedge clk);
    @(negedge clk);
    reg_addr <= address;
    repeat (2) @(posedge clk);
    data = reg_rdata;
  endtask

  // STIMULUS
  task automatic run_case();
    logic [31:0] value;
    int line_length;

    $readmemh({case_dir, "/in.hex"}, stimulus);
    $readmemh({case_dir, "/regs.hex"}, writes);
    $readmemh({case_dir, "/readback.hex"}, readbacks);
    $readmemh({case_dir, "/status.hex"}, status_words);
    $readmemh({case_dir, "/x.hex"}, x_words);
    $readmemh({case_dir, "/loop.hex"}, loop_words);
    $readmemh({case_dir, "/sync.hex"}, sync_words);
    $display("case %s: %0d cycles, %0d writes, %0d x samples", case_dir, counts[0], counts[1], counts[2]);

    standard = counts[3][2:0];
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Registers and their read-back
    line_length = 0;
    for (int k = 0; k < int'(counts[1]); k++) begin
      write_register(writes[k][41:32], writes[k][31:0]);
      read_register(writes[k][41:32], value);
      if (value !== readbacks[k]) begin
        fail($sformatf("read-back of %03h: got %08h, expected %08h", writes[k][41:32], value, readbacks[k]));
      end
      if (writes[k][41:32] == 10'h040) begin
        line_length = int'(writes[k][9:0]);
      end
    end
    repeat (40) @(posedge clk);
    checking = 1'b1;

    // IF samples, one entry per cycle
    @(negedge clk);
    for (int c = 0; c < int'(counts[0]); c++) begin
      adc_valid = stimulus[c][12];
      adc_data = stimulus[c][11:0];
      @(negedge clk);
    end
    adc_valid = 1'b0;
    repeat (100) @(posedge clk);

    // Line and carrier status after the last sample
    for (int k = 0; k < STATUS_WORDS; k++) begin
      logic [9:0] address;
      address = (k < 4) ? 10'h04A + 10'(k) : 10'h014;
      read_register(address, value);
      if (value !== status_words[k]) begin
        fail($sformatf("read-back of %03h: got %08h, expected %08h", address, value, status_words[k]));
      end
    end

    if (x_count != int'(counts[2]) || sync_count != int'(counts[2])) begin
      fail($sformatf("%0d x and %0d sync samples, expected %0d", x_count, sync_count, counts[2]));
    end
    if (dropped != int'(counts[4])) begin
      fail($sformatf("%0d dropped ADC samples, expected %0d", dropped, counts[4]));
    end
    $display("frontsync %s: %0d x samples, lock from sample %0d (line %0.2f), lost %0d times, %0d locked line starts",
             case_dir, x_count, lock_sample, line_length > 0 ? real'(lock_sample) / line_length : 0.0, losses,
             locked_starts);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/units/frontsync/stress_mn03_2029";
    end
    counts[0] = 'x;
    $readmemh({case_dir, "/counts.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0) begin
      $display("BENCH FAIL no case in %s", case_dir);
    end else if (counts[0] > DEPTH || counts[1] > MAX_WRITES || counts[2] > MAX_SAMPLES) begin
      $display("BENCH FAIL case of %0d cycles, %0d writes and %0d x samples exceeds %0d, %0d and %0d", counts[0],
               counts[1], counts[2], DEPTH, MAX_WRITES, MAX_SAMPLES);
    end else begin
      run_case();
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
