// Sync slicer, line oscillator, line and field counters, capture windows and output grid.
module vif_sync
  import vif_trap_pkg::*;
#(
  parameter int EQ_TAPS = 24
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic [2:0]         standard_i,
  input  logic               x_valid_i,
  input  logic signed [13:0] x_i_i,
  input  logic signed [13:0] x_q_i,
  input  logic               reg_wr_i,
  input  logic [9:0]         reg_addr_i,
  input  logic [31:0]        reg_wdata_i,
  output logic [31:0]        reg_rdata_o,
  output logic               cap_valid_o,
  output logic [9:0]         cap_addr_o,
  output logic [6:0]         cap_phase_o,
  output logic signed [13:0] cap_i_o,
  output logic signed [13:0] cap_q_o,
  output logic               field_start_o,
  output logic               line_start_o,
  output logic               lock_o,
  output logic               agc_valid_o,
  output logic signed [13:0] agc_level_o,
  output logic               agc_window_o,
  output logic               agc_line_o,
  output logic               phase_valid_o,
  output logic               phase_emit_o,
  output logic [12:0]        phase_mu_o,
  output logic               phase_hs_o,
  output logic               phase_vs_o
);

  localparam int LEAD_IN = EQ_TAPS - 1 + TRAP_SETTLE;
  localparam logic [9:0] LEAD_IN_WORDS = 10'(LEAD_IN);
  localparam logic [2:0] STANDARD_L = 3'd3;
  localparam logic signed [26:0] GATE = 27'sd4 <<< 16;
  localparam logic signed [26:0] TOLERANCE = 27'sd2 <<< 16;
  localparam logic signed [26:0] ACQUIRE_TOLERANCE = 27'sd3 <<< 16;  // edge step between two raw crossings
  localparam logic [2:0] LOCK_LINES = 3'd4;
  localparam logic [9:0] SYNC_WIDTH = 10'd4;
  localparam int LEVEL_SHIFT = 5;                            // level step once locked
  localparam logic [9:0] EDGE_OFFSET = SYNC_WIDTH - 10'd1;  // line position of a qualified edge

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDR_LINE_LENGTH = 10'h040;
  localparam logic [9:0] ADDR_FIELD_LINES = 10'h041;
  localparam logic [9:0] ADDR_SLICE_LEVEL = 10'h042;
  localparam logic [9:0] ADDR_LOOP_GAIN   = 10'h043;
  localparam logic [9:0] ADDR_TIP_START   = 10'h044;
  localparam logic [9:0] ADDR_TIP_LENGTH  = 10'h045;
  localparam logic [9:0] ADDR_TEST_START  = 10'h046;
  localparam logic [9:0] ADDR_TEST_LENGTH = 10'h047;
  localparam logic [9:0] ADDR_AGC_WINDOW  = 10'h048;
  localparam logic [9:0] ADDR_OUT_SAMPLES = 10'h049;
  localparam logic [9:0] ADDR_SYNC_STATUS = 10'h04A;
  localparam logic [9:0] ADDR_LINE_FREQ   = 10'h04B;
  localparam logic [9:0] ADDR_OUT_STEP    = 10'h04C;
  localparam logic [9:0] ADDR_LEAD_IN     = 10'h04D;
  localparam logic [9:0] ADDR_HYSTERESIS  = 10'h04E;
  localparam logic [9:0] ADDR_SLICE_BLACK = 10'h04F;
  localparam logic [9:0] ADDR_SYNC_LENGTH = 10'h053;

  // REGISTERS
  logic [9:0]         line_length_q;
  logic [9:0]         field_lines_q;
  logic signed [13:0] slice_level_q;
  logic [12:0]        hysteresis_q;
  logic [9:0]         slice_black_q;
  logic [9:0]         sync_length_q;  // nominal sync width W
  logic [3:0]         phase_shift_q;
  logic [3:0]         frequency_shift_q;
  logic [9:0]         tip_sample_q;
  logic [9:0]         tip_line_q;
  logic [8:0]         tip_length_q;
  logic [9:0]         test_sample_q;
  logic [9:0]         test_line_q;
  logic [8:0]         test_length_q;
  logic [9:0]         agc_sample_q;
  logic [9:0]         agc_length_q;
  logic [9:0]         out_samples_q;
  logic [25:0]        out_step_q;  // x samples per output sample, 16 fraction bits
  logic               config_clk;

  // The gates of registers with a nonzero reset value stay open while the reset is asserted, so
  // that a reset held from power-up reaches them through clock edges.
  vif_clock_gate u_cg_config (
    .clk_i     (clk_i),
    .enable_i  (reg_wr_i || !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      line_length_q <= 10'd864;
      field_lines_q <= 10'd312;
      slice_level_q <= 14'sd4096;
      hysteresis_q <= 13'd128;
      slice_black_q <= 10'd70;
      sync_length_q <= 10'd63;
      phase_shift_q <= 4'd2;
      frequency_shift_q <= 4'd14;
      tip_sample_q <= 10'd0;
      tip_line_q <= 10'd0;
      tip_length_q <= 9'd64;
      test_sample_q <= 10'd0;
      test_line_q <= 10'd1;
      test_length_q <= 9'd64;
      agc_sample_q <= 10'd8;
      agc_length_q <= 10'd16;
      out_samples_q <= 10'd852;
    end else begin
      case (reg_addr_i)
        ADDR_LINE_LENGTH: line_length_q <= reg_wdata_i[9:0];
        ADDR_FIELD_LINES: field_lines_q <= reg_wdata_i[9:0];
        ADDR_SLICE_LEVEL: slice_level_q <= reg_wdata_i[13:0];
        ADDR_HYSTERESIS: hysteresis_q <= reg_wdata_i[12:0];
        ADDR_SLICE_BLACK: slice_black_q <= reg_wdata_i[9:0];
        ADDR_SYNC_LENGTH: sync_length_q <= reg_wdata_i[9:0];
        ADDR_LOOP_GAIN: begin
          phase_shift_q <= reg_wdata_i[3:0];
          frequency_shift_q <= reg_wdata_i[7:4];
        end
        ADDR_TIP_START: begin
          tip_sample_q <= reg_wdata_i[9:0];
          tip_line_q <= reg_wdata_i[25:16];
        end
        ADDR_TIP_LENGTH: tip_length_q <= reg_wdata_i[8:0];
        ADDR_TEST_START: begin
          test_sample_q <= reg_wdata_i[9:0];
          test_line_q <= reg_wdata_i[25:16];
        end
        ADDR_TEST_LENGTH: test_length_q <= reg_wdata_i[8:0];
        ADDR_AGC_WINDOW: begin
          agc_sample_q <= reg_wdata_i[9:0];
          agc_length_q <= reg_wdata_i[25:16];
        end
        ADDR_OUT_SAMPLES: out_samples_q <= reg_wdata_i[9:0];
        default: ;
      endcase
    end
  end

  // OUTPUT STEP DIVIDER
  // The divider restarts after a write of the line length or the output sample count and takes
  // 27 cycles. Those registers only change while no samples flow.
  logic        divide_start_q;
  logic [4:0]  divide_count_q;
  logic [10:0] remainder_q;
  logic [25:0] quotient_q;
  logic [10:0] remainder_shifted;
  logic        quotient_bit;
  logic        divide_busy;
  logic        divide_clk;

  assign remainder_shifted = {remainder_q[9:0], quotient_q[25]};
  assign quotient_bit = remainder_shifted >= {1'b0, out_samples_q};
  assign divide_busy = divide_count_q != 5'd0;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      divide_start_q <= 1'b0;
    end else begin
      divide_start_q <= reg_wr_i && (reg_addr_i == ADDR_LINE_LENGTH || reg_addr_i == ADDR_OUT_SAMPLES);
    end
  end

  vif_clock_gate u_cg_divider (
    .clk_i     (clk_i),
    .enable_i  (divide_start_q || divide_busy || !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      divide_count_q <= '0;
      remainder_q <= '0;
      quotient_q <= '0;
      out_step_q <= 26'd66459;
    end else if (divide_start_q) begin
      divide_count_q <= 5'd26;
      remainder_q <= '0;
      quotient_q <= {line_length_q, 16'd0};
    end else begin
      divide_count_q <= divide_count_q - 5'd1;
      remainder_q <= quotient_bit ? remainder_shifted - {1'b0, out_samples_q} : remainder_shifted;
      quotient_q <= {quotient_q[24:0], quotient_bit};
      if (divide_count_q == 5'd1) begin
        out_step_q <= (out_samples_q == 10'd0) ? 26'd0 : {quotient_q[24:0], quotient_bit};
      end
    end
  end

  // INPUT
  logic [7:0]         stage_q;  // stage_q[k] is high k+1 cycles after x_valid_i
  logic signed [13:0] in_i_q;
  logic signed [13:0] in_q_q;
  logic signed [13:0] hold_i_q;
  logic signed [13:0] hold_q_q;
  logic [2:0]         standard_q;
  logic               input_clk;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stage_q <= '0;
      standard_q <= '0;
    end else begin
      stage_q <= {stage_q[6:0], x_valid_i};
      standard_q <= standard_i;
    end
  end

  vif_clock_gate u_cg_input (
    .clk_i     (clk_i),
    .enable_i  (x_valid_i),
    .test_en_i (scan_en_i),
    .gclk_o    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      in_i_q <= '0;
      in_q_q <= '0;
    end else begin
      in_i_q <= x_i_i;
      in_q_q <= x_q_i;
    end
  end

  // STAGE GATES
  // A register that is formed every cycle but read in one stage alone is loaded only in the stage
  // before that read. The stage 1 to 3 gates stay open in reset for the reset values of such copies.
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;

  vif_clock_gate u_cg_stage1 (
    .clk_i     (clk_i),
    .enable_i  (stage_q[1] || !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (stage1_clk)
  );

  vif_clock_gate u_cg_stage2 (
    .clk_i     (clk_i),
    .enable_i  (stage_q[2] || !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (stage2_clk)
  );

  vif_clock_gate u_cg_stage3 (
    .clk_i     (clk_i),
    .enable_i  (stage_q[3] || !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (stage3_clk)
  );

  vif_clock_gate u_cg_stage4 (
    .clk_i     (clk_i),
    .enable_i  (stage_q[4]),
    .test_en_i (scan_en_i),
    .gclk_o    (stage4_clk)
  );

  vif_clock_gate u_cg_stage5 (
    .clk_i     (clk_i),
    .enable_i  (stage_q[5]),
    .test_en_i (scan_en_i),
    .gclk_o    (stage5_clk)
  );

  vif_clock_gate u_cg_stage6 (
    .clk_i     (clk_i),
    .enable_i  (stage_q[6]),
    .test_en_i (scan_en_i),
    .gclk_o    (stage6_clk)
  );

  vif_clock_gate u_cg_stage7 (
    .clk_i     (clk_i),
    .enable_i  (stage_q[7]),
    .test_en_i (scan_en_i),
    .gclk_o    (stage7_clk)
  );

  // LOW-PASS
  logic               history_clk;
  logic signed [13:0] history_q [8];
  logic signed [16:0] total_q;
  logic signed [17:0] total_next;
  logic signed [16:0] total_history_q [4];
  logic signed [18:0] smooth_q;
  logic signed [19:0] smooth_next;

  vif_clock_gate u_cg_history (
    .clk_i     (clk_i),
    .enable_i  (stage_q[0]),
    .test_en_i (scan_en_i),
    .gclk_o    (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int k = 0; k < 8; k++) begin
        history_q[k] <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        total_history_q[k] <= '0;
      end
      hold_i_q <= '0;
      hold_q_q <= '0;
    end else begin
      history_q[0] <= in_i_q;
      total_history_q[0] <= total_q;
      for (int k = 1; k < 8; k++) begin
        history_q[k] <= history_q[k-1];
      end
      for (int k = 1; k < 4; k++) begin
        total_history_q[k] <= total_history_q[k-1];
      end
      hold_i_q <= in_i_q;
      hold_q_q <= in_q_q;
    end
  end

  // The running sums equal the sums over their windows because they start from zero with their
  // delay lines. The second delay line shifts with the first and so holds the sums one sample late.
  assign total_next = 18'(total_q) + 18'(in_i_q) - 18'(history_q[7]);
  assign smooth_next = 20'(smooth_q) + 20'(total_q) - 20'(total_history_q[3]);

  always_ff @(posedge history_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      total_q <= '0;
    end else begin
      total_q <= total_next[16:0];
    end
  end

  logic signed [13:0] level_q;
  logic signed [14:0] level_rounded;

  assign level_rounded = 15'((18'(total_q) + 18'sd4) >>> 3);

  logic signed [18:0] smooth_previous_q;

  always_ff @(posedge stage1_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      smooth_q <= '0;
      smooth_previous_q <= '0;
    end else begin
      smooth_q <= smooth_next[18:0];
      smooth_previous_q <= smooth_q;
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      level_q <= '0;
    end else begin
      if (level_rounded > 15'sd8191) begin
        level_q <= 14'sd8191;
      end else if (level_rounded < -15'sd8192) begin
        level_q <= -14'sd8192;
      end else begin
        level_q <= level_rounded[13:0];
      end
    end
  end

  // SLICING LEVEL
  logic signed [13:0] tip_level_q;    // measured tip level t
  logic signed [13:0] black_level_q;  // measured black level k
  logic signed [14:0] level_sum;
  logic signed [13:0] slice_now;

  assign level_sum = 15'(tip_level_q) + 15'(black_level_q) + 15'sd1;
  assign slice_now = level_sum[14:1];

  // SLICER THRESHOLDS
  // The slicer compares the smoothed sum with 32 v + 16 instead of narrowing it to a level first,
  // which gives the same result for every v and saves a stage. For L the tip lies below the
  // threshold, so v is taken one lower.
  logic               negative_q;
  logic signed [14:0] enter_level_q;
  logic signed [14:0] leave_level_q;
  logic signed [14:0] hysteresis_signed;

  assign hysteresis_signed = $signed({2'b00, hysteresis_q});

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      negative_q <= 1'b1;
      leave_level_q <= 15'sd3968;
    end else begin
      negative_q <= standard_q != STANDARD_L;
      if (standard_q == STANDARD_L) begin
        leave_level_q <= 15'(slice_now) + hysteresis_signed - 15'sd1;
      end else begin
        leave_level_q <= 15'(slice_now) - hysteresis_signed;
      end
    end
  end

  // Read in stage 2 alone
  always_ff @(posedge stage1_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      enter_level_q <= 15'sd4096;
    end else if (standard_q == STANDARD_L) begin
      enter_level_q <= 15'(slice_now) - 15'sd1;
    end else begin
      enter_level_q <= 15'(slice_now);
    end
  end

  // SLICER
  logic               tip;
  logic               tip_q;
  logic               edge_q;
  logic [9:0]         run_q;
  logic [9:0]         run_next;
  logic               broad_now_q;
  logic [9:0]         broad_run;      // 3/8 of the line
  logic signed [19:0] threshold;
  logic               above;

  assign threshold = tip_q ? {leave_level_q, 5'd16} : {enter_level_q, 5'd16};
  assign above = 20'(smooth_q) >= threshold;
  assign tip = negative_q ? above : !above;
  assign run_next = !tip ? 10'd0 : (run_q == 10'd1023) ? run_q : run_q + 10'd1;
  assign broad_run = 10'(({2'b00, line_length_q} + {1'b0, line_length_q, 1'b0}) >> 3);

  always_ff @(posedge stage2_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      tip_q <= 1'b0;
      edge_q <= 1'b0;
      run_q <= '0;
      broad_now_q <= 1'b0;
    end else begin
      tip_q <= tip;
      edge_q <= tip && (run_q == EDGE_OFFSET);
      run_q <= run_next;
      broad_now_q <= run_next >= broad_run;
    end
  end

  // CROSSING FRACTION
  // The first sample of a run gives the time of the crossing within the sample before it, as
  // 256 (sum - threshold) / (sum - previous sum) rounded half up. A restoring division forms nine
  // quotient bits in the cycles after the sample, well before the run reaches its edge. Remainder
  // and quotient run on in a stage 2 without an entry, because nothing reads them once the steps
  // are done and the next entry loads both.
  logic               entry;
  logic signed [20:0] crossing_past;
  logic signed [20:0] crossing_span;
  logic [3:0]         crossing_steps_q;
  logic [20:0]        crossing_remainder_q;
  logic [20:0]        crossing_divisor_q;
  logic [7:0]         crossing_quotient_q;
  logic [21:0]        crossing_shifted;
  logic               crossing_bit;
  logic [9:0]         crossing_rounded;
  logic [7:0]         crossing_q;
  logic               crossing_busy;
  logic               crossing_clk;

  assign entry = tip && !tip_q;
  assign crossing_past = negative_q ? 21'(smooth_q) - 21'(threshold) : 21'(threshold) - 21'(smooth_q);
  assign crossing_span = negative_q ? 21'(smooth_q) - 21'(smooth_previous_q) : 21'(smooth_previous_q) - 21'(smooth_q);
  assign crossing_shifted = {crossing_remainder_q, 1'b0};
  assign crossing_bit = crossing_shifted >= {1'b0, crossing_divisor_q};
  assign crossing_rounded = {1'b0, crossing_quotient_q[7:0], crossing_bit} + 10'd1;
  assign crossing_busy = crossing_steps_q != 4'd0;

  vif_clock_gate u_cg_crossing (
    .clk_i     (clk_i),
    .enable_i  (stage_q[2] || crossing_busy),
    .test_en_i (scan_en_i),
    .gclk_o    (crossing_clk)
  );

  always_ff @(posedge crossing_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      crossing_steps_q <= '0;
      crossing_remainder_q <= '0;
      crossing_divisor_q <= '0;
      crossing_quotient_q <= '0;
      crossing_q <= '0;
    end else if (stage_q[2] && entry) begin
      if (crossing_span <= crossing_past) begin
        crossing_steps_q <= '0;
        crossing_q <= 8'd255;
      end else begin
        crossing_steps_q <= 4'd9;
        crossing_remainder_q <= crossing_past[20:0];
        crossing_divisor_q <= crossing_span[20:0];
        crossing_quotient_q <= '0;
      end
    end else begin
      crossing_remainder_q <= crossing_bit ? 21'(crossing_shifted - {1'b0, crossing_divisor_q}) : crossing_shifted[20:0];
      crossing_quotient_q <= {crossing_quotient_q[6:0], crossing_bit};
      if (crossing_busy) begin
        crossing_steps_q <= crossing_steps_q - 4'd1;
      end
      if (crossing_steps_q == 4'd1) begin
        crossing_q <= crossing_rounded[9] ? 8'd255 : crossing_rounded[8:1];
      end
    end
  end

  // EXIT CROSSING
  // Before lock a line sync moves p to its mid-point in the sample that ends its run, so q' must
  // be ready by stage 5 of that sample. The divider loads in stage 1 of every sample from the
  // running sums and forms three quotient bits per cycle in stages 2 to 4. The quotient is 255
  // when the sum of the sample before already lay on the far side of the exit threshold.
  logic signed [19:0] exit_threshold;
  logic signed [20:0] exit_gap;
  logic signed [20:0] exit_span;
  logic signed [20:0] exit_past;
  logic               exit_full_q;
  logic [20:0]        exit_remainder_q;
  logic [20:0]        exit_divisor_q;
  logic [8:0]         exit_quotient_q;
  logic [21:0]        exit_first;     // quotient bit and remainder after each step of a cycle
  logic [21:0]        exit_second;
  logic [21:0]        exit_third;
  logic [8:0]         exit_rounded;
  logic [7:0]         exit_fraction;  // q'
  logic               exit_step;
  logic               exit_clk;

  function automatic logic [21:0] divide_step(input logic [20:0] remainder, input logic [20:0] divisor);
    logic [21:0] shifted;

    shifted = {remainder, 1'b0};
    if (shifted >= {1'b0, divisor}) begin
      return {1'b1, 21'(shifted - {1'b0, divisor})};
    end
    return {1'b0, shifted[20:0]};
  endfunction

  assign exit_threshold = {leave_level_q, 5'd16};
  assign exit_gap = negative_q ? 21'(exit_threshold) - 21'(smooth_q) : 21'(smooth_q) - 21'(exit_threshold);
  assign exit_span = negative_q ? 21'(total_history_q[3]) - 21'(total_q) : 21'(total_q) - 21'(total_history_q[3]);
  assign exit_past = exit_gap + exit_span;
  assign exit_first = divide_step(exit_remainder_q, exit_divisor_q);
  assign exit_second = divide_step(exit_first[20:0], exit_divisor_q);
  assign exit_third = divide_step(exit_second[20:0], exit_divisor_q);
  assign exit_rounded = {1'b0, exit_quotient_q[8:1]} + 9'(exit_quotient_q[0]);
  assign exit_fraction = (exit_full_q || exit_rounded[8]) ? 8'd255 : exit_rounded[7:0];
  assign exit_step = stage_q[2] || stage_q[3] || stage_q[4];

  always_ff @(posedge stage1_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      exit_full_q <= 1'b0;
      exit_divisor_q <= '0;
    end else begin
      exit_full_q <= !exit_gap[20];
      exit_divisor_q <= exit_span[20:0];
    end
  end

  vif_clock_gate u_cg_exit (
    .clk_i     (clk_i),
    .enable_i  (stage_q[1] || exit_step),
    .test_en_i (scan_en_i),
    .gclk_o    (exit_clk)
  );

  always_ff @(posedge exit_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      exit_remainder_q <= '0;
      exit_quotient_q <= '0;
    end else if (stage_q[1]) begin
      exit_remainder_q <= exit_past;
    end else begin
      exit_remainder_q <= exit_third[20:0];
      exit_quotient_q <= {exit_quotient_q[5:0], exit_first[21], exit_second[21], exit_third[21]};
    end
  end

  // LINE OSCILLATOR
  logic [25:0]        line_full;
  logic [25:0]        half_line;
  logic [9:0]         far_length_q;  // line length in force at stage 1
  logic [10:0]        half_offset_q;
  logic [25:0]        phase_q;
  logic [25:0]        phase_old_q;
  logic [17:0]        increment_q;
  logic [26:0]        phase_sum_q;
  logic signed [27:0] wrap_difference;
  logic               wrap_q;
  logic [25:0]        phase_wrapped_q;
  logic signed [11:0] frequency_q;
  logic signed [15:0] correction_q;

  assign line_full = {line_length_q, 16'd0};
  assign half_line = {1'b0, line_length_q[9:1], 16'd0};
  assign wrap_difference = $signed({1'b0, phase_sum_q}) - $signed({2'b00, line_full});

  always_ff @(posedge history_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      increment_q <= '0;
    end else begin
      increment_q <= 18'(18'sd65536 + 18'(frequency_q) + 18'(correction_q));
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      phase_sum_q <= '0;
      phase_old_q <= '0;
    end else begin
      phase_sum_q <= 27'(phase_q) + 27'(increment_q);
      phase_old_q <= phase_q;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      wrap_q <= 1'b0;
      phase_wrapped_q <= '0;
    end else begin
      wrap_q <= !wrap_difference[27];
      phase_wrapped_q <= wrap_difference[27] ? phase_sum_q[25:0] : wrap_difference[25:0];
    end
  end

  // PHASE DETECTOR
  // An edge is qualified EDGE_OFFSET samples after the slicer crossing, so the error is taken
  // from that position and an unlocked edge sets the phase to it.
  always_ff @(posedge stage1_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      far_length_q <= 10'd864;
    end else begin
      far_length_q <= line_length_q;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      half_offset_q <= 11'd435;
    end else begin
      half_offset_q <= {2'b00, line_length_q[9:1]} + {1'b0, EDGE_OFFSET};
    end
  end

  logic signed [12:0] skew_q;          // 2k in 1/256 sample
  logic [12:0]        skew_magnitude;
  logic signed [27:0] skew_scaled;
  logic signed [27:0] edge_near_q;     // edge position less k
  logic [9:0]         edge_bound_q;    // last line position that a snap leaves in the same line
  logic signed [26:0] error_q;
  logic               held_q;
  logic signed [19:0] held_error_q;
  logic               good_now_q;
  logic               line_start_q;
  logic               lock_q;
  logic               snap;
  logic               within_gate;
  logic               within_tolerance;
  logic               within_acquire;
  logic signed [27:0] leading_error;   // e - k
  logic               leading_good;
  logic               edge_clk;

  assign skew_magnitude = skew_q[12] ? 13'(-skew_q) : skew_q;
  assign skew_scaled = 28'(skew_q) <<< 7;

  // The references change only with q and k, which settle several samples before an edge.
  always_ff @(posedge stage2_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      edge_near_q <= 28'sd196608;
    end else begin
      edge_near_q <= $signed({2'b00, EDGE_OFFSET, crossing_q, 8'd0}) - skew_scaled;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      edge_bound_q <= EDGE_OFFSET;
    end else begin
      edge_bound_q <= 10'(({EDGE_OFFSET, crossing_q, 1'b0} + {6'd0, skew_magnitude}) >> 9);
    end
  end

  assign within_gate = (error_q > -GATE) && (error_q < GATE);
  assign within_tolerance = (error_q >= -TOLERANCE) && (error_q <= TOLERANCE);
  assign within_acquire = (error_q >= -ACQUIRE_TOLERANCE) && (error_q <= ACQUIRE_TOLERANCE);
  assign snap = edge_q && !lock_q;
  assign leading_error = 28'(error_q) - skew_scaled;
  assign leading_good = (leading_error >= -28'(TOLERANCE)) && (leading_error <= 28'(TOLERANCE));

  // A crossing in the far half of the line belongs to the next line, a line length later.
  always_ff @(posedge stage3_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      error_q <= '0;
    end else begin
      error_q <= 27'($signed({2'b00, phase_wrapped_q}) - edge_near_q
                     - (({1'b0, phase_wrapped_q} < {half_offset_q, crossing_q, 8'd0}) ? 28'sd0 : $signed({2'b00, far_length_q, 16'd0})));
    end
  end

  always_ff @(posedge stage4_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      good_now_q <= 1'b0;
      line_start_q <= 1'b0;
    end else begin
      good_now_q <= edge_q && (lock_q ? (within_tolerance || leading_good) : within_acquire);
      line_start_q <= wrap_q || (snap && phase_wrapped_q[25:16] > edge_bound_q);
    end
  end

  vif_clock_gate u_cg_edge (
    .clk_i     (clk_i),
    .enable_i  (stage_q[4] && edge_q),
    .test_en_i (scan_en_i),
    .gclk_o    (edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      held_q <= 1'b0;
      held_error_q <= '0;
    end else begin
      held_q <= lock_q && within_gate;
      held_error_q <= error_q[19:0];
    end
  end

  // MID-POINT
  // A run end is known in stage 2. Everything but q' is prepared in stages 3 and 4, so that
  // stage 5 only adds q' and compares it with the bounds of a line sync.
  logic               run_end_q;
  logic [9:0]         ended_q;              // r
  logic [18:0]        middle_base_q;        // W + r + q / 256, in 1/256 sample
  logic signed [18:0] skew_base_q;          // r + q / 256 - W, in 1/256 sample
  logic signed [19:0] fraction_low_q;       // q' range of a line sync
  logic signed [19:0] fraction_high_q;
  logic signed [27:0] middle_error_base_q;  // p less the mid-point without q'
  logic signed [27:0] wrap_margin_q;
  logic               middle_wrapped;
  logic               sync_like;
  logic signed [27:0] middle_error;
  logic [25:0]        middle_phase;
  logic               line_sync_q;
  logic               steer_half_q;
  logic signed [27:0] middle_error_q;
  logic               middle_held;
  logic               middle_good;
  logic               steer_q;
  logic signed [19:0] steer_error_q;
  logic signed [19:0] rounded_phase_q;
  logic signed [19:0] rounded_frequency_q;
  logic               rounding_late_q;         // the cycle after stage 7
  logic [3:0]         shift_amount_q;          // loop gain of the next rounding
  logic signed [26:0] rounded;
  logic               phase_clk;
  logic               round_clk;

  function automatic logic signed [26:0] round_shift(input logic signed [26:0] value, input logic [3:0] shift);
    logic signed [27:0] sum;

    if (shift == 4'd0) begin
      return value;
    end
    sum = 28'(value) + (28'sd1 <<< (shift - 4'd1));
    return 27'(sum >>> shift);
  endfunction

  assign middle_wrapped = wrap_margin_q >= $signed({13'd0, exit_fraction, 7'd0});
  assign sync_like = ($signed({12'd0, exit_fraction}) >= fraction_low_q) && ($signed({12'd0, exit_fraction}) <= fraction_high_q);
  assign middle_error = middle_error_base_q - $signed({13'd0, exit_fraction, 7'd0}) - (middle_wrapped ? $signed({2'b00, line_full}) : 28'sd0);
  assign middle_phase = {middle_base_q + 19'(exit_fraction), 7'd0};

  // Stage 6 still reads q', which holds until the next sample's divider shifts in stage 2.
  assign middle_held = line_sync_q && lock_q && (middle_error_q > -28'(GATE)) && (middle_error_q < 28'(GATE));
  assign middle_good = line_sync_q && lock_q && (middle_error_q >= -28'(TOLERANCE)) && (middle_error_q <= 28'(TOLERANCE));

  always_ff @(posedge stage2_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      run_end_q <= 1'b0;
      ended_q <= '0;
    end else begin
      run_end_q <= tip_q && !tip && (run_q >= SYNC_WIDTH);
      ended_q <= run_q;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      middle_base_q <= '0;
      skew_base_q <= '0;
    end else begin
      middle_base_q <= {1'b0, sync_length_q, 8'd0} + {1'b0, ended_q, crossing_q};
      skew_base_q <= $signed({1'b0, ended_q, crossing_q}) - $signed({1'b0, sync_length_q, 8'd0});
    end
  end

  always_ff @(posedge stage4_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      fraction_low_q <= '0;
      fraction_high_q <= '0;
      middle_error_base_q <= '0;
      wrap_margin_q <= '0;
    end else begin
      fraction_low_q <= 20'(skew_base_q) - 20'sd1024;
      fraction_high_q <= 20'(skew_base_q) + 20'sd2048;
      middle_error_base_q <= $signed({2'b00, phase_wrapped_q}) - $signed({2'b00, middle_base_q, 7'd0});
      wrap_margin_q <= $signed({2'b00, phase_wrapped_q}) - $signed({2'b00, middle_base_q, 7'd0}) - $signed({2'b00, half_line});
    end
  end

  always_ff @(posedge stage5_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      line_sync_q <= 1'b0;
      steer_half_q <= 1'b0;
      middle_error_q <= '0;
    end else begin
      line_sync_q <= run_end_q && sync_like;
      steer_half_q <= run_end_q && !sync_like && lock_q && held_q;
      middle_error_q <= middle_error;
    end
  end

  always_ff @(posedge stage6_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      steer_q <= 1'b0;
      steer_error_q <= '0;
    end else begin
      steer_q <= middle_held || steer_half_q;
      steer_error_q <= line_sync_q ? middle_error_q[19:0] : 20'((21'(held_error_q) + 21'sd1) >>> 1);
    end
  end

  // LINE PHASE
  // p and k load in stages 4 to 6. The terms after each stage stay inside, off the gate enable.
  vif_clock_gate u_cg_phase (
    .clk_i     (clk_i),
    .enable_i  (stage_q[4] || stage_q[5] || stage_q[6]),
    .test_en_i (scan_en_i),
    .gclk_o    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      phase_q <= '0;
    end else if (stage_q[4]) begin
      phase_q <= snap ? {EDGE_OFFSET, crossing_q, 8'd0} : phase_wrapped_q;
    end else if (stage_q[5] && run_end_q && sync_like && !lock_q) begin
      phase_q <= middle_phase;
    end
  end

  always_ff @(posedge phase_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      skew_q <= '0;
    end else begin
      if (stage_q[4] && snap) begin
        skew_q <= '0;
      end
      if (stage_q[5] && run_end_q && sync_like && !lock_q) begin
        skew_q <= 13'(skew_base_q - $signed({11'd0, exit_fraction}));
      end
      if (stage_q[6] && middle_held) begin
        skew_q <= 13'(skew_base_q - $signed({11'd0, exit_fraction}));
      end
    end
  end

  // LOOP ROUNDING
  // One shifter serves both paths, the phase term in stage 7 and the frequency term in the cycle
  // after it. The shift comes from a register, loaded with the phase gain in stage 6 (a LOOP_GAIN
  // write in that cycle is passed through, as the gain register takes it at the same edge) and with
  // the frequency gain of stage 7. Both results are read in stage 1 of the next sample, and 20 bits
  // hold every result of a 20-bit error.
  logic loop_gain_write;

  assign loop_gain_write = reg_wr_i && reg_addr_i == ADDR_LOOP_GAIN;
  assign rounded = round_shift(27'(steer_error_q), shift_amount_q);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rounding_late_q <= 1'b0;
      shift_amount_q <= '0;
    end else begin
      rounding_late_q <= stage_q[7];
      if (stage_q[6]) begin
        shift_amount_q <= loop_gain_write ? reg_wdata_i[3:0] : phase_shift_q;
      end else if (stage_q[7]) begin
        shift_amount_q <= frequency_shift_q;
      end
    end
  end

  always_ff @(posedge stage7_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      rounded_phase_q <= '0;
    end else begin
      rounded_phase_q <= rounded[19:0];
    end
  end

  vif_clock_gate u_cg_round (
    .clk_i     (clk_i),
    .enable_i  (rounding_late_q),
    .test_en_i (scan_en_i),
    .gclk_o    (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      rounded_frequency_q <= '0;
    end else begin
      rounded_frequency_q <= rounded[19:0];
    end
  end

  // LOOP FILTER
  // A pending error steers in stage 1 of the next sample, after its increment has been formed.
  // The correction is read in stage 0 alone, so it is written in every stage 1, with 0 when no
  // error is pending.
  logic signed [27:0] correction_next;
  logic signed [27:0] frequency_next;

  assign correction_next = -28'(rounded_phase_q);
  assign frequency_next = 28'(frequency_q) - 28'(rounded_frequency_q);

  always_ff @(posedge stage1_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      correction_q <= '0;
      frequency_q <= '0;
    end else if (steer_q) begin
      if (correction_next > 28'sd32767) begin
        correction_q <= 16'sd32767;
      end else if (correction_next < -28'sd32768) begin
        correction_q <= -16'sd32768;
      end else begin
        correction_q <= correction_next[15:0];
      end
      if (frequency_next > 28'sd2047) begin
        frequency_q <= 12'sd2047;
      end else if (frequency_next < -28'sd2048) begin
        frequency_q <= -12'sd2048;
      end else begin
        frequency_q <= frequency_next[11:0];
      end
    end else begin
      correction_q <= '0;
    end
  end

  // LOCK DETECTOR
  logic       crossing;
  logic       good_seen_q;
  logic       good_seen;
  logic [2:0] good_lines_q;
  logic [2:0] bad_lines_q;
  logic [2:0] good_lines_next;
  logic [2:0] bad_lines_next;

  assign crossing = !line_start_q && (phase_old_q < half_line) && (phase_q >= half_line);
  assign good_seen = good_seen_q || good_now_q || middle_good;
  assign good_lines_next = !good_seen ? 3'd0 : (good_lines_q == LOCK_LINES) ? good_lines_q : good_lines_q + 3'd1;
  assign bad_lines_next = good_seen ? 3'd0 : (bad_lines_q == LOCK_LINES) ? bad_lines_q : bad_lines_q + 3'd1;

  always_ff @(posedge stage6_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      good_seen_q <= 1'b0;
      good_lines_q <= '0;
      bad_lines_q <= '0;
      lock_q <= 1'b0;
    end else begin
      if (crossing) begin
        good_seen_q <= 1'b0;
        good_lines_q <= good_lines_next;
        bad_lines_q <= bad_lines_next;
        if (good_lines_next == LOCK_LINES) begin
          lock_q <= 1'b1;
        end
        if (bad_lines_next == LOCK_LINES) begin
          lock_q <= 1'b0;
        end
      end else begin
        good_seen_q <= good_seen;
      end
    end
  end

  // LINE AND FIELD COUNTERS
  logic [9:0]  line_q;
  logic [9:0]  line_next;
  logic [10:0] line_plus_one;
  logic        broad_line_q;
  logic        broad_previous_q;
  logic        field_start_q;
  logic        tip_armed_q;
  logic        test_armed_q;

  assign line_plus_one = {1'b0, line_q} + 11'd1;

  always_comb begin
    if (broad_line_q && !broad_previous_q) begin
      line_next = (field_lines_q > 10'd1) ? 10'd1 : 10'd0;
    end else if (line_plus_one >= {1'b0, field_lines_q}) begin
      line_next = 10'd0;
    end else begin
      line_next = line_plus_one[9:0];
    end
  end

  // OUTPUT GRID STATE
  logic [9:0]         out_index_q;
  logic [26:0]        out_time_q;

  // CAPTURE WINDOWS
  logic [9:0] position;
  logic [9:0] tip_count_q;
  logic [9:0] tip_index_q;
  logic [9:0] test_count_q;
  logic [9:0] test_index_q;
  logic       tip_begin;
  logic       test_begin;
  logic [9:0] tip_count;
  logic [9:0] tip_index;
  logic [9:0] test_count;
  logic [9:0] test_index;
  logic       capture_q;
  logic [9:0] address_q;
  logic [6:0] tip_phase_q;
  logic [6:0] test_phase_q;
  logic [6:0] tip_phase;
  logic [6:0] test_phase;
  logic [6:0] capture_phase_q;
  logic       agc_window_q;
  logic [10:0] agc_end;

  assign position = phase_q[25:16];
  assign tip_begin = tip_armed_q && (position >= tip_sample_q) && (tip_count_q == 10'd0);
  assign test_begin = test_armed_q && (position >= test_sample_q) && (test_count_q == 10'd0);
  assign tip_count = tip_begin ? LEAD_IN_WORDS + {1'b0, tip_length_q} : tip_count_q;
  assign tip_index = tip_begin ? 10'd0 : tip_index_q;
  assign test_count = test_begin ? LEAD_IN_WORDS + {1'b0, test_length_q} : test_count_q;
  assign test_index = test_begin ? 10'd0 : test_index_q;
  assign agc_end = {1'b0, agc_sample_q} + {1'b0, agc_length_q};
  assign tip_phase = tip_begin ? phase_index(phase_q, tip_sample_q) : tip_phase_q;
  assign test_phase = test_begin ? phase_index(phase_q, test_sample_q) : test_phase_q;

  // Phase of the window's words: round(32 (2 - d)) for the opening sample d samples past the start
  // sample, rounded half up. An edge without lock can move the phase two samples or more past the
  // start, and the index then stops at 0.
  function automatic logic [6:0] phase_index(input logic [25:0] phase, input logic [9:0] start);
    logic signed [27:0] offset;
    logic signed [27:0] value;

    offset = $signed({2'b00, phase}) - $signed({2'b00, start, 16'd0});
    value = 28'sd132096 - offset;
    if (value < 28'sd0) begin
      return 7'd0;
    end
    return 7'(value >>> 11);
  endfunction

  always_ff @(posedge stage5_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      line_q <= '0;
      broad_line_q <= 1'b0;
      broad_previous_q <= 1'b0;
      field_start_q <= 1'b0;
    end else begin
      field_start_q <= 1'b0;
      if (line_start_q) begin
        line_q <= line_next;
        broad_previous_q <= broad_line_q;
        broad_line_q <= broad_now_q;
        field_start_q <= line_next == 10'd0;
      end else begin
        broad_line_q <= broad_line_q || broad_now_q;
      end
    end
  end

  always_ff @(posedge stage6_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      tip_count_q <= '0;
      tip_index_q <= '0;
      test_count_q <= '0;
      test_index_q <= '0;
      capture_q <= 1'b0;
      address_q <= '0;
      tip_phase_q <= '0;
      test_phase_q <= '0;
      capture_phase_q <= '0;
      agc_window_q <= 1'b0;
    end else begin
      tip_phase_q <= tip_phase;
      test_phase_q <= test_phase;
      capture_q <= (tip_count != 10'd0) || (test_count != 10'd0);
      if (tip_count != 10'd0) begin
        address_q <= tip_index;
        capture_phase_q <= tip_phase;
      end else begin
        address_q <= 10'd512 + test_index;
        capture_phase_q <= test_phase;
      end
      if (tip_count != 10'd0) begin
        tip_count_q <= tip_count - 10'd1;
        tip_index_q <= tip_index + 10'd1;
      end
      if (test_count != 10'd0) begin
        test_count_q <= test_count - 10'd1;
        test_index_q <= test_index + 10'd1;
      end
      agc_window_q <= ({1'b0, position} >= {1'b0, agc_sample_q}) && ({1'b0, position} < agc_end);
    end
  end

  // LEVEL MEASUREMENT
  // The extremes of a line are taken at stage 6 of each sample. At a line start the tip and black
  // levels are updated from the line that has just ended before the sample itself is counted, and
  // the black level is checked against the new tip level in the next cycle.
  logic signed [13:0] smooth_level_q;
  logic signed [14:0] smooth_rounded;
  logic signed [13:0] line_extreme_q;
  logic signed [13:0] window_extreme_q;
  logic               line_seen_q;
  logic               tip_seen_q;
  logic               window_seen_q;
  logic               outside_seen_q;
  logic               pulse_seen_q;
  logic               in_window;
  logic               pulse_sample;
  logic               line_nearer;
  logic               window_nearer;
  logic               black_beyond;
  logic signed [13:0] tip_next;
  logic signed [13:0] black_next;
  logic [10:0]        window_end;
  logic               level_write;
  logic               level_update;
  logic               level_check;
  logic               level_clk;

  // Once locked, a level moves by 1/32 of the difference instead of half of it.
  function automatic logic signed [13:0] approach(input logic signed [13:0] level,
                                                 input logic signed [13:0] target, input logic locked);
    logic signed [15:0] difference;
    difference = 16'(target) - 16'(level);
    if (locked) begin
      difference = (difference + 16'sd16) >>> LEVEL_SHIFT;
    end else begin
      difference = (difference + 16'sd1) >>> 1;
    end
    return 14'(16'(level) + difference);
  endfunction

  function automatic logic nearer_tip(input logic negative, input logic signed [13:0] level,
                                      input logic signed [13:0] other);
    return negative ? (level > other) : (level < other);
  endfunction

  assign smooth_rounded = 15'((20'(smooth_q) + 20'sd16) >>> 5);
  assign window_end = {1'b0, line_length_q} - 11'd8;
  assign in_window = (position >= slice_black_q) && ({1'b0, position} < window_end);
  assign pulse_sample = run_q >= SYNC_WIDTH;
  assign line_nearer = nearer_tip(negative_q, smooth_level_q, line_extreme_q);
  assign window_nearer = nearer_tip(negative_q, smooth_level_q, window_extreme_q);
  assign black_beyond = nearer_tip(negative_q, black_level_q, tip_level_q);
  assign tip_next = tip_seen_q ? approach(tip_level_q, line_extreme_q, lock_q) : line_extreme_q;
  assign black_next = approach(black_level_q, window_extreme_q, lock_q);

  always_ff @(posedge stage2_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      smooth_level_q <= '0;
    end else begin
      if (smooth_rounded > 15'sd8191) begin
        smooth_level_q <= 14'sd8191;
      end else if (smooth_rounded < -15'sd8192) begin
        smooth_level_q <= -14'sd8192;
      end else begin
        smooth_level_q <= smooth_rounded[13:0];
      end
    end
  end

  always_ff @(posedge stage6_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      line_extreme_q <= '0;
      window_extreme_q <= '0;
      line_seen_q <= 1'b0;
      tip_seen_q <= 1'b0;
      window_seen_q <= 1'b0;
      outside_seen_q <= 1'b0;
      pulse_seen_q <= 1'b0;
    end else begin
      line_seen_q <= 1'b1;
      if (line_start_q || !line_seen_q || line_nearer) begin
        line_extreme_q <= smooth_level_q;
      end
      if (line_start_q) begin
        tip_seen_q <= tip_q;
        window_seen_q <= in_window;
        outside_seen_q <= in_window && !tip_q;
        pulse_seen_q <= in_window && pulse_sample;
        if (in_window) begin
          window_extreme_q <= smooth_level_q;
        end
      end else begin
        tip_seen_q <= tip_seen_q || tip_q;
        if (in_window) begin
          window_seen_q <= 1'b1;
          outside_seen_q <= outside_seen_q || !tip_q;
          pulse_seen_q <= pulse_seen_q || pulse_sample;
          if (!window_seen_q || window_nearer) begin
            window_extreme_q <= smooth_level_q;
          end
        end
      end
    end
  end

  // The address and black_beyond decode stay off the gate enable, which takes the write strobe and
  // the line start alone.
  assign level_write = reg_wr_i;
  assign level_update = stage_q[5] && line_start_q;
  assign level_check = stage_q[6] && line_start_q;

  vif_clock_gate u_cg_level (
    .clk_i     (clk_i),
    .enable_i  (level_write || level_update || level_check || !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      tip_level_q <= 14'sd4096;
      black_level_q <= 14'sd4096;
    end else if (level_write && reg_addr_i == ADDR_SLICE_LEVEL) begin
      tip_level_q <= reg_wdata_i[13:0];
      black_level_q <= reg_wdata_i[13:0];
    end else if (level_update) begin
      if (line_seen_q) begin
        tip_level_q <= tip_next;
      end
      if (window_seen_q && !outside_seen_q) begin
        black_level_q <= tip_next;
      end else if (window_seen_q && window_extreme_q != line_extreme_q && !pulse_seen_q) begin
        black_level_q <= black_next;
      end
    end else if (level_check && black_beyond) begin
      black_level_q <= slice_level_q;
    end
  end

  // OUTPUT GRID
  logic               emit;
  logic               emit_q;
  logic               hs_q;
  logic               vs_q;
  logic signed [27:0] offset_q;
  logic signed [24:0] offset_rounded;
  logic [12:0]        mu;
  logic               grid_clk;

  assign emit = (out_index_q < out_samples_q) && (out_time_q < {1'b0, phase_q});
  assign offset_rounded = 25'((offset_q + 28'sd8) >>> 4);

  always_comb begin
    if (offset_rounded < 25'sd0) begin
      mu = 13'd0;
    end else if (offset_rounded > 25'sd8191) begin
      mu = 13'd8191;
    end else begin
      mu = offset_rounded[12:0];
    end
  end

  always_ff @(posedge stage6_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      emit_q <= 1'b0;
      hs_q <= 1'b0;
      vs_q <= 1'b0;
      offset_q <= '0;
    end else begin
      emit_q <= emit;
      hs_q <= emit && (out_index_q == 10'd0);
      vs_q <= emit && (out_index_q == 10'd0) && (line_q == 10'd0);
      offset_q <= $signed({1'b0, out_time_q}) + $signed({10'd0, increment_q}) - $signed({2'b00, phase_q});
    end
  end

  // Line start in stage 5, grid step and window start in stage 6
  vif_clock_gate u_cg_grid (
    .clk_i     (clk_i),
    .enable_i  (stage_q[5] || stage_q[6]),
    .test_en_i (scan_en_i),
    .gclk_o    (grid_clk)
  );

  always_ff @(posedge grid_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      out_index_q <= '0;
      out_time_q <= '0;
      tip_armed_q <= 1'b0;
      test_armed_q <= 1'b0;
    end else begin
      if (stage_q[5] && line_start_q) begin
        out_index_q <= '0;
        out_time_q <= '0;
        tip_armed_q <= line_next == tip_line_q;
        test_armed_q <= line_next == test_line_q;
      end
      if (stage_q[6]) begin
        if (emit) begin
          out_index_q <= out_index_q + 10'd1;
          out_time_q <= out_time_q + {1'b0, out_step_q};
        end
        if (tip_begin) begin
          tip_armed_q <= 1'b0;
        end
        if (test_begin) begin
          test_armed_q <= 1'b0;
        end
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cap_valid_o <= 1'b0;
      field_start_o <= 1'b0;
      line_start_o <= 1'b0;
      agc_valid_o <= 1'b0;
      agc_line_o <= 1'b0;
      phase_valid_o <= 1'b0;
    end else begin
      cap_valid_o <= stage_q[7] && capture_q;
      field_start_o <= stage_q[7] && field_start_q;
      line_start_o <= stage_q[7] && line_start_q;
      agc_valid_o <= stage_q[7];
      agc_line_o <= stage_q[7] && line_start_q;
      phase_valid_o <= stage_q[7];
    end
  end

  always_ff @(posedge stage7_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      lock_o <= 1'b0;
      cap_addr_o <= '0;
      cap_phase_o <= '0;
      cap_i_o <= '0;
      cap_q_o <= '0;
      agc_level_o <= '0;
      agc_window_o <= 1'b0;
      phase_emit_o <= 1'b0;
      phase_mu_o <= '0;
      phase_hs_o <= 1'b0;
      phase_vs_o <= 1'b0;
    end else begin
      lock_o <= lock_q;
      cap_addr_o <= address_q;
      cap_phase_o <= capture_phase_q;
      cap_i_o <= hold_i_q;
      cap_q_o <= hold_q_q;
      agc_level_o <= level_q;
      agc_window_o <= agc_window_q;
      phase_emit_o <= emit_q;
      phase_mu_o <= mu;
      phase_hs_o <= hs_q;
      phase_vs_o <= vs_q;
    end
  end

  // READ-BACK
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      reg_rdata_o <= '0;
    end else begin
      case (reg_addr_i)
        ADDR_LINE_LENGTH: reg_rdata_o <= {22'd0, line_length_q};
        ADDR_FIELD_LINES: reg_rdata_o <= {22'd0, field_lines_q};
        ADDR_SLICE_LEVEL: reg_rdata_o <= {18'd0, slice_level_q};
        ADDR_LOOP_GAIN:   reg_rdata_o <= {24'd0, frequency_shift_q, phase_shift_q};
        ADDR_TIP_START:   reg_rdata_o <= {6'd0, tip_line_q, 6'd0, tip_sample_q};
        ADDR_TIP_LENGTH:  reg_rdata_o <= {23'd0, tip_length_q};
        ADDR_TEST_START:  reg_rdata_o <= {6'd0, test_line_q, 6'd0, test_sample_q};
        ADDR_TEST_LENGTH: reg_rdata_o <= {23'd0, test_length_q};
        ADDR_AGC_WINDOW:  reg_rdata_o <= {6'd0, agc_length_q, 6'd0, agc_sample_q};
        ADDR_OUT_SAMPLES: reg_rdata_o <= {22'd0, out_samples_q};
        ADDR_SYNC_STATUS: reg_rdata_o <= {6'd0, line_q, 15'd0, lock_q};
        ADDR_LINE_FREQ:   reg_rdata_o <= {{20{frequency_q[11]}}, frequency_q};
        ADDR_OUT_STEP:    reg_rdata_o <= {6'd0, out_step_q};
        ADDR_LEAD_IN:     reg_rdata_o <= {22'd0, LEAD_IN_WORDS};
        ADDR_HYSTERESIS:  reg_rdata_o <= {19'd0, hysteresis_q};
        ADDR_SLICE_BLACK: reg_rdata_o <= {22'd0, slice_black_q};
        ADDR_SYNC_LENGTH: reg_rdata_o <= {22'd0, sync_length_q};
        default:          reg_rdata_o <= '0;
      endcase
    end
  end

endmodule
