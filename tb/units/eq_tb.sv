`ifndef EQ_TAPS
`define EQ_TAPS 24
`endif

module eq_tb;

  localparam int TAPS = `EQ_TAPS;
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_RESETS = 16;
  localparam int DRAIN_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_REPORTS = 10;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        x_valid;
  logic [13:0] x_i;
  logic [13:0] x_q;
  logic        coef_we;
  logic [4:0]  coef_tap;
  logic [13:0] coef_i;
  logic [13:0] coef_q;
  logic        y_valid;
  logic [13:0] y_i;
  logic [13:0] y_q;
  logic [2:0]  frame_cycle;

  vif_eq #(
    .EQ_TAPS (TAPS)
  ) u_eq (
    .clk_i         (clk),
    .rst_ni        (rst_n),
    .scan_en_i     (1'b0),
    .x_valid_i     (x_valid),
    .x_i           (x_i),
    .x_q           (x_q),
    .coef_we_i     (coef_we),
    .coef_tap_i    (coef_tap),
    .coef_i_i      (coef_i),
    .coef_q_i      (coef_q),
    .y_valid_o     (y_valid),
    .y_i_o         (y_i),
    .y_q_o         (y_q),
    .frame_cycle_o (frame_cycle)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS
  logic [63:0] x_words [MAX_SAMPLES];
  logic [63:0] write_words [MAX_WRITES];
  logic [63:0] y_words [MAX_SAMPLES];
  logic [31:0] reset_cycles [MAX_RESETS];
  logic [31:0] counts [5];
  int          sample_count;
  int          write_count;
  int          output_count;
  int          latency;
  int          reset_count;

  function automatic int word_cycle(input logic [63:0] word, input int width);
    return int'(word >> (64 - width));
  endfunction

  // CHECKS
  int cycle;
  int errors;
  int reports;

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("cycle %0d: %s", cycle, message);
      reports++;
    end
  endtask

  int x_index;
  int write_index;
  int y_index;
  int reset_index;
  int last_x_cycle;
  int last_y_cycle;
  int expected_frame_cycle;
  int continuous_intervals;
  logic [13:0] last_y_i;
  logic [13:0] last_y_q;

  task automatic check_reset_values();
    if (y_valid !== 1'b0 || y_i !== '0 || y_q !== '0 || frame_cycle !== 3'd7) begin
      fail("outputs are not at their reset values");
    end
  endtask

  initial begin
    string directory;

    directory = $sformatf("tests/cases/units/eq/taps%0d", TAPS);
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/x.hex"}, x_words);
    $readmemh({directory, "/writes.hex"}, write_words);
    $readmemh({directory, "/y.hex"}, y_words);
    $readmemh({directory, "/resets.hex"}, reset_cycles);
    sample_count = int'(counts[0]);
    write_count  = int'(counts[1]);
    output_count = int'(counts[2]);
    latency      = int'(counts[3]);
    reset_count  = int'(counts[4]);
    if (output_count == 0 || sample_count > MAX_SAMPLES || write_count > MAX_WRITES || reset_count > MAX_RESETS) begin
      $display("BENCH FAIL vectors in %s are missing or too long", directory);
      $finish;
    end

    errors       = 0;
    reports      = 0;
    x_index      = 0;
    write_index  = 0;
    y_index      = 0;
    reset_index  = 0;
    last_x_cycle = -1;
    last_y_cycle = -1;
    continuous_intervals = 0;
    last_y_i     = '0;
    last_y_q     = '0;

    rst_n    = 1'b0;
    x_valid  = 1'b0;
    x_i      = '0;
    x_q      = '0;
    coef_we  = 1'b0;
    coef_tap = '0;
    coef_i   = '0;
    coef_q   = '0;
    repeat (3) @(negedge clk);

    // RESET VALUES
    cycle = -1;
    check_reset_values();
    rst_n = 1'b1;

    // STREAM
    for (cycle = 0; y_index < output_count || cycle < last_x_cycle + DRAIN_CYCLES; cycle++) begin
      @(negedge clk);

      // reset pulse from the middle of the previous cycle
      if (rst_n === 1'b0) begin
        check_reset_values();
        rst_n = 1'b1;
      end else if ((y_i !== last_y_i || y_q !== last_y_q) && y_valid !== 1'b1) begin
        fail("y_i_o or y_q_o changed without y_valid_o");
      end
      last_y_i = y_i;
      last_y_q = y_q;

      // outputs of this cycle
      expected_frame_cycle = last_x_cycle < 0 ? 7 : (cycle - last_x_cycle - 1 < 7 ? cycle - last_x_cycle - 1 : 7);
      if (frame_cycle !== 3'(expected_frame_cycle)) begin
        fail($sformatf("frame_cycle_o %0d, expected %0d", frame_cycle, expected_frame_cycle));
      end

      if (y_valid === 1'b1) begin
        if (y_index >= output_count) begin
          fail("y_valid_o after the last y");
        end else begin
          if (cycle != word_cycle(y_words[y_index], 32)) begin
            fail($sformatf("y %0d in cycle %0d, expected in cycle %0d", y_index, cycle, word_cycle(y_words[y_index], 32)));
          end
          if (y_index == 0 && cycle - word_cycle(x_words[0], 32) != latency) begin
            fail($sformatf("latency %0d cycles, expected %0d", cycle - word_cycle(x_words[0], 32), latency));
          end
          if ({y_i, y_q} !== y_words[y_index][27:0]) begin
            fail($sformatf("y %0d is (%h, %h), expected (%h, %h)", y_index, y_i, y_q, y_words[y_index][27:14], y_words[y_index][13:0]));
          end
          if (y_index > 0 && word_cycle(y_words[y_index], 32) - word_cycle(y_words[y_index-1], 32) == 8) begin
            continuous_intervals++;
            if (cycle - last_y_cycle != 8) begin
              fail($sformatf("y_valid_o %0d cycles after the previous one under continuous input", cycle - last_y_cycle));
            end
          end
          last_y_cycle = cycle;
          y_index++;
        end
      end else if (y_valid !== 1'b0) begin
        fail("y_valid_o is unknown");
      end else if (y_index < output_count && cycle >= word_cycle(y_words[y_index], 32)) begin
        fail($sformatf("y %0d missing", y_index));
        y_index++;
      end

      // inputs of this cycle
      x_valid = 1'b0;
      if (x_index < sample_count && word_cycle(x_words[x_index], 32) == cycle) begin
        if (last_x_cycle >= 0 && cycle - last_x_cycle < 8) begin
          fail($sformatf("x_valid_i %0d cycles after the previous one", cycle - last_x_cycle));
        end
        x_valid      = 1'b1;
        x_i          = x_words[x_index][29:16];
        x_q          = x_words[x_index][13:0];
        last_x_cycle = cycle;
        x_index++;
      end

      coef_we = 1'b0;
      if (write_index < write_count && word_cycle(write_words[write_index], 24) == cycle) begin
        coef_we  = 1'b1;
        coef_tap = write_words[write_index][36:32];
        coef_i   = write_words[write_index][29:16];
        coef_q   = write_words[write_index][13:0];
        write_index++;
      end

      if (reset_index < reset_count && int'(reset_cycles[reset_index]) == cycle) begin
        rst_n        = 1'b0;
        last_x_cycle = -1;
        reset_index++;
      end
    end

    // RESULT
    if (x_index != sample_count || write_index != write_count || reset_index != reset_count) begin
      fail($sformatf("drove %0d of %0d samples, %0d of %0d writes and %0d of %0d resets",
                     x_index, sample_count, write_index, write_count, reset_index, reset_count));
    end
    $display("EQ_TAPS %0d: %0d y samples checked, latency %0d cycles, %0d intervals of 8 cycles under continuous input",
             TAPS, y_index, latency, continuous_intervals);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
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
