// Training capture, trap pre-pass and sign-error LMS pass, with the memory ports.
module vif_trn
  import vif_trap_pkg::*;
#(
  parameter int EQ_TAPS = 24
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               x_valid_i,
  input  logic               cap_valid_i,
  input  logic [9:0]         cap_addr_i,
  input  logic signed [13:0] cap_i_i,
  input  logic signed [13:0] cap_q_i,
  input  logic               field_start_i,
  input  logic               lock_i,
  input  logic [2:0]         standard_i,
  input  logic [3:0]         active_set_i,
  input  logic               set_write_i,
  input  logic               reg_wr_i,
  input  logic [9:0]         reg_addr_i,
  input  logic [31:0]        reg_wdata_i,
  output logic [31:0]        reg_rdata_o,
  input  logic               mem_req_i,
  input  logic               mem_we_i,
  input  logic [1:0]         mem_sel_i,
  input  logic [9:0]         mem_addr_i,
  input  logic [31:0]        mem_wdata_i,
  output logic               mem_done_o,
  output logic [31:0]        mem_rdata_o,
  output logic               pass_done_o,
  output logic               coef_we_o,
  output logic [4:0]         coef_tap_o,
  output logic signed [13:0] coef_i_o,
  output logic signed [13:0] coef_q_o,
  output logic               bank0_en_o,
  output logic               bank0_we_o,
  output logic [9:0]         bank0_addr_o,
  output logic [31:0]        bank0_wdata_o,
  input  logic [31:0]        bank0_rdata_i,
  output logic               bank1_en_o,
  output logic               bank1_we_o,
  output logic [9:0]         bank1_addr_o,
  output logic [31:0]        bank1_wdata_o,
  input  logic [31:0]        bank1_rdata_i,
  output logic               ref_en_o,
  output logic               ref_we_o,
  output logic [9:0]         ref_addr_o,
  output logic [15:0]        ref_wdata_o,
  input  logic [15:0]        ref_rdata_i,
  output logic               store_en_o,
  output logic               store_we_o,
  output logic [8:0]         store_addr_o,
  output logic [31:0]        store_wdata_o,
  input  logic [31:0]        store_rdata_i
);

  localparam int LANES         = EQ_TAPS / 8;
  localparam int TAP_FRAMES    = (EQ_TAPS + 2) / 3;
  localparam int LOOP_PERIOD   = 8 * (TAP_FRAMES + 2);
  localparam int TRAP_PERIOD   = 24;
  localparam int LEAD_RESET    = EQ_TAPS - 1 + TRAP_SETTLE;
  localparam int MIN_LEAD      = EQ_TAPS - 1;
  localparam int MAIN_TAP_RESET = 4;

  localparam logic [9:0] ADDR_CONTROL  = 10'h030;
  localparam logic [9:0] ADDR_WINDOW0  = 10'h031;
  localparam logic [9:0] ADDR_WINDOW1  = 10'h032;
  localparam logic [9:0] ADDR_LEAD     = 10'h033;
  localparam logic [9:0] ADDR_STATUS   = 10'h034;
  localparam logic [9:0] ADDR_PASSES   = 10'h035;
  localparam logic [9:0] ADDR_DISCARDS = 10'h036;
  localparam logic [9:0] ADDR_SCHEDULE = 10'h037;
  localparam logic [9:0] ADDR_LEAKAGE  = 10'h03A;

  localparam logic [2:0] HOST_DECISION = 3'd6;  // decided one cycle ahead of the host slot 7

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_ALIGN,
    PASS_RUN
  } pass_state_t;

  typedef enum logic [1:0] {
    CAP_IDLE,
    CAP_READ,
    CAP_DATA,
    CAP_WRITE
  } cap_state_t;

  // SLOT COUNTER
  logic [2:0] slot_q;
  logic       host_turn;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot_q + 3'd1;
    end
  end

  assign host_turn = slot_q == HOST_DECISION;

  // INPUT REGISTERS
  logic               x_valid_q;
  logic               field_start_q;
  logic               cap_valid_q;
  logic               lock_q;
  logic               set_write_q;
  logic [3:0]         active_set_q;
  logic [2:0]         standard_q;
  logic [9:0]         cap_addr_q;
  logic signed [15:0] cap_i_q;
  logic signed [15:0] cap_q_q;
  logic               gclk_input;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      x_valid_q     <= 1'b0;
      field_start_q <= 1'b0;
      cap_valid_q   <= 1'b0;
      lock_q        <= 1'b0;
      set_write_q   <= 1'b0;
      active_set_q  <= '0;
      standard_q    <= '0;
    end else begin
      x_valid_q     <= x_valid_i;
      field_start_q <= field_start_i;
      cap_valid_q   <= cap_valid_i;
      lock_q        <= lock_i;
      set_write_q   <= set_write_i;
      active_set_q  <= active_set_i;
      standard_q    <= standard_i;
    end
  end

  vif_clock_gate u_cg_input (
    .clk_i     (clk_i),
    .enable_i  (cap_valid_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_input)
  );

  always_ff @(posedge gclk_input or negedge rst_ni) begin
    if (!rst_ni) begin
      cap_addr_q <= '0;
      cap_i_q    <= '0;
      cap_q_q    <= '0;
    end else begin
      cap_addr_q <= cap_addr_i;
      cap_i_q    <= 16'(cap_i_i);
      cap_q_q    <= 16'(cap_q_i);
    end
  end

  // CONTROL REGISTERS
  logic        train_enable_q;
  logic        auto_apply_q;
  logic        prepass_enable_q;
  logic [1:0]  average_q;
  logic [3:0]  mu_shift_q;
  logic [3:0]  lock_fields_q;
  logic [9:0]  window_start_q [2];
  logic [10:0] window_length_q [2];
  logic [9:0]  lead_q;
  logic [3:0]  mu_final_q;
  logic [1:0]  step_passes_q;   // 2^field completed passes per step
  logic [1:0]  sweeps_q;        // field + 1 sweeps per pass
  logic [3:0]  leak_shift_q;
  logic [4:0]  main_tap_q;
  logic        reg_write;
  logic        gclk_regs;

  assign reg_write = reg_wr_i && reg_addr_i[9:4] == 6'h03;

  vif_clock_gate u_cg_regs (
    .clk_i     (clk_i),
    .enable_i  (reg_write),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_regs)
  );

  always_ff @(posedge gclk_regs or negedge rst_ni) begin
    if (!rst_ni) begin
      train_enable_q   <= 1'b0;
      auto_apply_q     <= 1'b0;
      prepass_enable_q <= 1'b1;
      average_q        <= '0;
      mu_shift_q       <= 4'd6;
      lock_fields_q    <= 4'd2;
      window_start_q   <= '{10'd0, 10'd512};
      window_length_q  <= '{default: '0};
      lead_q           <= 10'(LEAD_RESET);
      mu_final_q       <= '0;
      step_passes_q    <= '0;
      sweeps_q         <= '0;
      leak_shift_q     <= '0;
      main_tap_q       <= 5'(MAIN_TAP_RESET);
    end else begin
      case (reg_addr_i)
        ADDR_CONTROL: begin
          train_enable_q   <= reg_wdata_i[0];
          auto_apply_q     <= reg_wdata_i[1];
          prepass_enable_q <= reg_wdata_i[2];
          average_q        <= reg_wdata_i[5:4];
          mu_shift_q       <= reg_wdata_i[11:8];
          lock_fields_q    <= reg_wdata_i[15:12];
        end
        ADDR_WINDOW0: begin
          window_start_q[0]  <= reg_wdata_i[9:0];
          window_length_q[0] <= reg_wdata_i[26:16];
        end
        ADDR_WINDOW1: begin
          window_start_q[1]  <= reg_wdata_i[9:0];
          window_length_q[1] <= reg_wdata_i[26:16];
        end
        ADDR_LEAD: begin
          lead_q <= reg_wdata_i[9:0];
        end
        ADDR_SCHEDULE: begin
          mu_final_q    <= reg_wdata_i[3:0];
          step_passes_q <= reg_wdata_i[5:4];
          sweeps_q      <= reg_wdata_i[9:8];
        end
        ADDR_LEAKAGE: begin
          leak_shift_q <= reg_wdata_i[3:0];
          main_tap_q   <= reg_wdata_i[12:8];
        end
        default: begin
        end
      endcase
    end
  end

  // CAPTURE CONTROL
  logic [3:0]  hold_q;
  logic        capturing_q;
  logic [1:0]  field_count_q;
  logic [1:0]  cap_average_q;
  logic        cap_bank_q;
  logic [3:0]  hold_next;
  logic        abort_event;
  logic        healthy;
  logic        average_done;
  logic        swap;
  logic        discard;
  logic        start_new;
  logic        capturing_next;
  logic [1:0]  field_count_next;
  logic        cap_bank_next;
  logic [1:0]  average_last;
  pass_state_t pass_state_q;

  assign abort_event  = set_write_q || !lock_q;
  assign healthy      = train_enable_q && !abort_event;
  assign average_last = (cap_average_q == 2'd0) ? 2'd0 : (cap_average_q == 2'd1) ? 2'd1 : 2'd3;
  assign average_done = capturing_q && field_start_q && field_count_q == average_last;
  assign swap         = average_done && healthy && pass_state_q == PASS_IDLE;
  assign discard      = average_done && healthy && pass_state_q != PASS_IDLE;

  always_comb begin
    if (abort_event) begin
      hold_next = '0;
    end else if (field_start_q && hold_q != 4'd15) begin
      hold_next = hold_q + 4'd1;
    end else begin
      hold_next = hold_q;
    end

    if (capturing_q) begin
      start_new = field_start_q && healthy && average_done;
    end else begin
      start_new = field_start_q && healthy && hold_next >= lock_fields_q;
    end

    if (!healthy) begin
      capturing_next = 1'b0;
    end else begin
      capturing_next = capturing_q || start_new;
    end

    if (start_new) begin
      field_count_next = '0;
    end else if (capturing_q && field_start_q) begin
      field_count_next = field_count_q + 2'd1;
    end else begin
      field_count_next = field_count_q;
    end
  end

  assign cap_bank_next = cap_bank_q ^ swap;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      hold_q        <= '0;
      capturing_q   <= 1'b0;
      field_count_q <= '0;
      cap_average_q <= '0;
      cap_bank_q    <= 1'b0;
    end else begin
      hold_q        <= hold_next;
      capturing_q   <= capturing_next;
      field_count_q <= field_count_next;
      cap_bank_q    <= cap_bank_next;
      if (start_new) begin
        cap_average_q <= (average_q == 2'd3) ? 2'd2 : average_q;
      end
    end
  end

  // CAPTURE READ-ADD-WRITE
  cap_state_t         cap_state_q;
  logic               cap_job_bank_q;
  logic               cap_first_q;
  logic [2:0]         cap_wait_q;
  logic [31:0]        cap_word_q;
  logic               cap_accept;
  logic               cap_read;
  logic               cap_write;
  logic               cap_bank;
  logic [31:0]        cap_old;
  logic signed [15:0] cap_sum_i;
  logic signed [15:0] cap_sum_q;
  logic [31:0]        bank0_rdata_q;
  logic [31:0]        bank1_rdata_q;

  assign cap_accept = cap_valid_q && capturing_next && cap_state_q == CAP_IDLE;
  assign cap_read   = (cap_accept && !host_turn) || cap_state_q == CAP_READ;
  assign cap_write  = cap_state_q == CAP_WRITE && !host_turn;
  assign cap_bank   = cap_accept ? cap_bank_next : cap_job_bank_q;
  assign cap_old    = cap_job_bank_q ? bank1_rdata_q : bank0_rdata_q;

  function automatic logic signed [15:0] add16(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] sum;

    sum = 17'(a) + 17'(b);
    if (sum > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (sum < -17'sd32768) begin
      return 16'sh8000;
    end
    return sum[15:0];
  endfunction

  assign cap_sum_i = cap_first_q ? cap_i_q : add16(cap_old[15:0], cap_i_q);
  assign cap_sum_q = cap_first_q ? cap_q_q : add16(cap_old[31:16], cap_q_q);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cap_state_q    <= CAP_IDLE;
      cap_job_bank_q <= 1'b0;
      cap_first_q    <= 1'b0;
      cap_wait_q     <= '0;
    end else begin
      case (cap_state_q)
        CAP_IDLE: begin
          if (cap_accept) begin
            cap_job_bank_q <= cap_bank_next;
            cap_first_q    <= field_count_next == 2'd0;
            cap_wait_q     <= 3'd4;
            cap_state_q    <= host_turn ? CAP_READ : CAP_DATA;
          end
        end
        CAP_READ: begin
          cap_state_q <= CAP_DATA;
        end
        CAP_DATA: begin
          cap_wait_q <= cap_wait_q - 3'd1;
          if (cap_wait_q == 3'd0) begin
            cap_state_q <= CAP_WRITE;
          end
        end
        default: begin
          if (cap_write) begin
            cap_state_q <= CAP_IDLE;
          end
        end
      endcase
    end
  end

  logic cap_word_load;
  logic gclk_word;

  assign cap_word_load = cap_state_q == CAP_DATA && cap_wait_q == 3'd0;

  vif_clock_gate u_cg_word (
    .clk_i     (clk_i),
    .enable_i  (cap_word_load),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_word)
  );

  always_ff @(posedge gclk_word or negedge rst_ni) begin
    if (!rst_ni) begin
      cap_word_q <= '0;
    end else begin
      cap_word_q <= {cap_sum_q, cap_sum_i};
    end
  end

  // PASS SEQUENCER
  logic        wait_done;
  logic [2:0]  wait_count_q;
  logic        abort_q;
  logic        pass_done_q;
  logic [1:0]  pass_average_q;
  logic [3:0]  pass_set_q;
  logic [4:0]  pass_shift_q;  // step shift plus the average's log2
  logic        pass_final_q;  // step shift at or above MU_FINAL
  logic [16:0] pass_half_q;   // rounding half of the update shift
  logic [17:0] pass_half_up_q;
  logic [1:0]  pass_sweeps_q;
  logic [1:0]  sweep_q;
  logic        pass_prepass_q;
  logic [2:0]  pass_standard_q;
  logic [9:0]  pass_start_q [2];
  logic [10:0] pass_length_q [2];
  logic [9:0]  pass_lead_q;
  logic [4:0]  pass_leak_shift_q;
  logic signed [17:0] pass_leak_offset_q;  // h - 1 with h = 2^(shift-1)
  logic signed [17:0] pass_leak_main_q;    // the same plus the unity value 16384
  logic [4:0]  pass_main_tap_q;
  logic        leak_armed_q;  // the pass's first LMS loop still leaks
  logic [1:0]  phase_q;      // {lms, window}
  logic [10:0] count_q;
  logic [6:0]  step_q;
  logic        run;
  logic        lms;
  logic        trap;
  logic [10:0] totals [4];
  logic [3:0]  busy_phase;
  logic        unit_end;
  logic        unit_last;
  logic        phase_next_valid;
  logic [1:0]  phase_next;
  logic        first_valid;
  logic [1:0]  first_phase;
  logic [1:0]  first_lms_phase;
  logic        sweep_again;
  logic        done_event;
  logic        abort_end;
  logic [9:0]  lead_effective;
  logic [4:0]  leak_shift;
  logic signed [17:0] leak_offset;
  logic        load_request;
  logic [4:0]  step_shift;
  logic [4:0]  update_shift;
  logic [16:0] update_half;

  assign run  = pass_state_q == PASS_RUN;
  assign lms  = phase_q[1];
  assign trap = !phase_q[1];
  assign lead_effective = (lead_q < 10'(MIN_LEAD)) ? 10'(MIN_LEAD) : lead_q;

  always_comb begin
    logic signed [11:0] usable;

    for (int w = 0; w < 2; w++) begin
      totals[w] = pass_prepass_q ? pass_length_q[w] : 11'd0;
      usable = 12'(pass_length_q[w]) - 12'(pass_lead_q);
      totals[2 + w] = (usable > 12'sd0) ? 11'(usable + 12'sd1) : 11'd0;
    end
    for (int p = 0; p < 4; p++) begin
      busy_phase[p] = totals[p] != 11'd0;
    end

    phase_next_valid = 1'b0;
    phase_next = phase_q;
    for (int p = 3; p >= 0; p--) begin
      if (busy_phase[p] && 2'(p) > phase_q) begin
        phase_next_valid = 1'b1;
        phase_next = 2'(p);
      end
    end

    first_valid = 1'b0;
    first_phase = '0;
    for (int p = 3; p >= 0; p--) begin
      if (busy_phase[p]) begin
        first_valid = 1'b1;
        first_phase = 2'(p);
      end
    end
  end

  // After the last LMS window the pass goes back to the first one until its sweeps are done.
  assign first_lms_phase = busy_phase[2] ? 2'd2 : 2'd3;
  assign sweep_again     = lms && sweep_q != pass_sweeps_q;

  assign unit_end  = run && step_q == (lms ? 7'(LOOP_PERIOD - 1) : 7'(TRAP_PERIOD - 1));
  assign unit_last = count_q == totals[phase_q] - 11'd1;
  assign wait_done = pass_state_q == PASS_WAIT && !abort_q && x_valid_q && wait_count_q == 3'd1;

  always_comb begin
    done_event = 1'b0;
    abort_end  = 1'b0;
    case (pass_state_q)
      PASS_WAIT: begin
        abort_end = abort_q;
      end
      PASS_ALIGN: begin
        abort_end  = abort_q;
        done_event = !abort_q && slot_q == 3'd7 && !first_valid;
      end
      PASS_RUN: begin
        abort_end  = unit_end && abort_q;
        done_event = unit_end && !abort_q && unit_last && !phase_next_valid && !sweep_again;
      end
      default: begin
      end
    endcase
  end

  assign load_request = set_write_q || (done_event && auto_apply_q && pass_final_q && pass_set_q == active_set_q);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pass_state_q    <= PASS_IDLE;
      wait_count_q    <= '0;
      abort_q         <= 1'b0;
      pass_done_q     <= 1'b0;
      pass_average_q  <= '0;
      leak_armed_q    <= 1'b0;
    end else begin
      pass_done_q <= done_event;
      abort_q     <= (abort_q || (abort_event && pass_state_q != PASS_IDLE)) && !abort_end && !done_event;
      case (pass_state_q)
        PASS_IDLE: begin
          if (swap) begin
            pass_state_q   <= PASS_WAIT;
            wait_count_q   <= 3'(LANES + 1);
            pass_average_q <= cap_average_q;
          end
        end
        PASS_WAIT: begin
          if (abort_end) begin
            pass_state_q <= PASS_IDLE;
          end else if (x_valid_q) begin
            wait_count_q <= wait_count_q - 3'd1;
          end
          if (wait_done) begin
            pass_state_q <= PASS_ALIGN;
            leak_armed_q <= leak_shift_q != 4'd0;
          end
        end
        PASS_ALIGN: begin
          if (abort_end) begin
            pass_state_q <= PASS_IDLE;
          end else if (slot_q == 3'd7) begin
            pass_state_q <= first_valid ? PASS_RUN : PASS_IDLE;
          end
        end
        default: begin
          if (unit_end) begin
            if (lms) begin
              leak_armed_q <= 1'b0;
            end
            if (abort_end || done_event) begin
              pass_state_q <= PASS_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Pass settings
  logic gclk_latch;

  vif_clock_gate u_cg_latch (
    .clk_i     (clk_i),
    .enable_i  (wait_done),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_latch)
  );

  always_ff @(posedge gclk_latch or negedge rst_ni) begin
    if (!rst_ni) begin
      pass_set_q         <= '0;
      pass_shift_q       <= '0;
      pass_final_q       <= 1'b0;
      pass_half_q        <= '0;
      pass_half_up_q     <= '0;
      pass_sweeps_q      <= '0;
      pass_prepass_q     <= 1'b0;
      pass_standard_q    <= '0;
      pass_start_q       <= '{default: '0};
      pass_length_q      <= '{default: '0};
      pass_lead_q        <= '0;
      pass_leak_shift_q  <= '0;
      pass_leak_offset_q <= '0;
      pass_leak_main_q   <= '0;
      pass_main_tap_q    <= '0;
    end else begin
      pass_set_q         <= active_set_q;
      pass_shift_q       <= update_shift;
      pass_final_q       <= step_shift >= 5'(mu_final_q);
      pass_half_q        <= update_half;
      pass_half_up_q     <= 18'(update_half) + 18'd1;
      pass_sweeps_q      <= sweeps_q;
      pass_prepass_q     <= prepass_enable_q;
      pass_standard_q    <= standard_q;
      pass_start_q       <= window_start_q;
      pass_length_q      <= window_length_q;
      pass_lead_q        <= lead_effective;
      pass_leak_shift_q  <= leak_shift;
      pass_leak_offset_q <= leak_offset;
      pass_leak_main_q   <= leak_offset + 18'sd16384;
      pass_main_tap_q    <= main_tap_q;
    end
  end

  // Window position, in ALIGN and RUN only
  logic gclk_sequence;

  vif_clock_gate u_cg_sequence (
    .clk_i     (clk_i),
    .enable_i  (pass_state_q[1]),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_sequence)
  );

  always_ff @(posedge gclk_sequence or negedge rst_ni) begin
    if (!rst_ni) begin
      sweep_q <= '0;
      phase_q <= '0;
      count_q <= '0;
      step_q  <= '0;
    end else begin
      case (pass_state_q)
        PASS_ALIGN: begin
          if (!abort_end && slot_q == 3'd7) begin
            phase_q <= first_phase;
            count_q <= '0;
            step_q  <= '0;
            sweep_q <= '0;
          end
        end
        PASS_RUN: begin
          if (unit_end) begin
            step_q <= '0;
            if (abort_end || done_event) begin
              // the pass ends here and the position is left as it stands
            end else if (unit_last) begin
              phase_q <= phase_next_valid ? phase_next : first_lms_phase;
              count_q <= '0;
              if (!phase_next_valid) begin
                sweep_q <= sweep_q + 2'd1;
              end
            end else begin
              count_q <= count_q + 11'd1;
            end
          end else begin
            step_q <= step_q + 7'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // STEP SCHEDULE
  logic [3:0] step_offset_q;
  logic [2:0] step_count_q;
  logic       schedule_restart;
  logic       step_due;

  assign step_shift       = 5'(mu_shift_q) + 5'(step_offset_q);
  assign update_shift     = step_shift + 5'(pass_average_q);
  assign update_half      = (update_shift == 5'd0) ? 17'd0 : (17'd1 << (update_shift - 5'd1));
  // The leak weakens by one bit for every step of the schedule. From 17 bits on it moves no
  // 16-bit value, so the shift is held there to keep the offset within 18 bits.
  always_comb begin
    logic [4:0] total;

    total      = 5'(leak_shift_q) + 5'(step_offset_q);
    leak_shift = (total > 5'd17) ? 5'd17 : total;
    leak_offset = 18'(18'sd1 <<< (leak_shift - 5'd1)) - 18'sd1;
  end

  assign schedule_restart = set_write_q || (reg_wr_i && (reg_addr_i == ADDR_CONTROL || reg_addr_i == ADDR_SCHEDULE));
  assign step_due         = step_count_q == 3'((4'd1 << step_passes_q) - 4'd1);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      step_offset_q <= '0;
      step_count_q  <= '0;
    end else if (schedule_restart) begin
      step_offset_q <= '0;
      step_count_q  <= '0;
    end else if (done_event) begin
      step_count_q <= step_due ? 3'd0 : step_count_q + 3'd1;
      if (step_due && step_shift < 5'(mu_final_q)) begin
        step_offset_q <= step_offset_q + 4'd1;
      end
    end
  end

  // STATUS
  logic        done_flag_q;
  logic        abort_flag_q;
  logic [15:0] passes_q;
  logic [15:0] aborts_q;
  logic [15:0] discards_q;
  logic        status_write;
  logic        load_pending;

  assign status_write = reg_wr_i && reg_addr_i == ADDR_STATUS;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      done_flag_q  <= 1'b0;
      abort_flag_q <= 1'b0;
    end else begin
      done_flag_q  <= (done_flag_q && !(status_write && reg_wdata_i[0])) || done_event;
      abort_flag_q <= (abort_flag_q && !(status_write && reg_wdata_i[1])) || abort_end;
    end
  end

  // Pass counters
  logic count_event;
  logic gclk_status;

  assign count_event = done_event || abort_end || discard;

  vif_clock_gate u_cg_status (
    .clk_i     (clk_i),
    .enable_i  (count_event),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_status)
  );

  always_ff @(posedge gclk_status or negedge rst_ni) begin
    if (!rst_ni) begin
      passes_q   <= '0;
      aborts_q   <= '0;
      discards_q <= '0;
    end else begin
      if (done_event) begin
        passes_q <= passes_q + 16'd1;
      end
      if (abort_end) begin
        aborts_q <= aborts_q + 16'd1;
      end
      if (discard) begin
        discards_q <= discards_q + 16'd1;
      end
    end
  end

  // REGISTER READ
  logic [31:0] reg_rdata_q;
  logic [31:0] reg_value;

  always_comb begin
    case (reg_addr_i)
      ADDR_CONTROL:  reg_value = {16'd0, lock_fields_q, mu_shift_q, 2'd0, average_q, 1'b0, prepass_enable_q,
                                  auto_apply_q, train_enable_q};
      ADDR_WINDOW0:  reg_value = {5'd0, window_length_q[0], 6'd0, window_start_q[0]};
      ADDR_WINDOW1:  reg_value = {5'd0, window_length_q[1], 6'd0, window_start_q[1]};
      ADDR_LEAD:     reg_value = {22'd0, lead_q};
      ADDR_STATUS:   reg_value = {20'd0, pass_set_q, 2'd0, load_pending, cap_bank_q, capturing_q,
                                  pass_state_q != PASS_IDLE, abort_flag_q, done_flag_q};
      ADDR_PASSES:   reg_value = {aborts_q, passes_q};
      ADDR_DISCARDS: reg_value = {16'd0, discards_q};
      ADDR_SCHEDULE: reg_value = {12'd0, step_shift[3:0], 6'd0, sweeps_q, 2'd0, step_passes_q, mu_final_q};
      ADDR_LEAKAGE:  reg_value = {19'd0, main_tap_q, 4'd0, leak_shift_q};
      default:       reg_value = '0;
    endcase
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      reg_rdata_q <= '0;
    end else begin
      reg_rdata_q <= reg_value;
    end
  end

  assign reg_rdata_o = reg_rdata_q;
  assign pass_done_o = pass_done_q;

  // HOST REQUEST
  logic        host_pending_q;
  logic        host_we_q;
  logic [1:0]  host_sel_q;
  logic [9:0]  host_addr_q;
  logic [31:0] host_wdata_q;
  logic        host_go;
  logic        store_blocked;
  logic [3:0]  host_return_q;
  logic        mem_done_q;
  logic [31:0] mem_rdata_q;
  logic        gclk_host;

  assign host_go = host_pending_q && host_turn && !(host_sel_q == 2'd3 && store_blocked);

  vif_clock_gate u_cg_host (
    .clk_i     (clk_i),
    .enable_i  (mem_req_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_host)
  );

  always_ff @(posedge gclk_host or negedge rst_ni) begin
    if (!rst_ni) begin
      host_we_q    <= 1'b0;
      host_sel_q   <= '0;
      host_addr_q  <= '0;
      host_wdata_q <= '0;
    end else begin
      host_we_q    <= mem_we_i;
      host_sel_q   <= mem_sel_i;
      host_addr_q  <= mem_addr_i;
      host_wdata_q <= mem_wdata_i;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      host_pending_q <= 1'b0;
      host_return_q  <= '0;
      mem_done_q     <= 1'b0;
    end else begin
      host_pending_q <= mem_req_i || (host_pending_q && !host_go);
      host_return_q  <= {host_return_q[2:0], host_go};
      mem_done_q     <= host_return_q[3];
    end
  end

  logic host_read_return;
  logic gclk_memory;

  assign host_read_return = host_return_q[3] && !host_we_q;

  vif_clock_gate u_cg_memory (
    .clk_i     (clk_i),
    .enable_i  (host_read_return),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_memory)
  );

  always_ff @(posedge gclk_memory or negedge rst_ni) begin
    if (!rst_ni) begin
      mem_rdata_q <= '0;
    end else begin
      case (host_sel_q)
        2'd0:    mem_rdata_q <= bank0_rdata_i;
        2'd1:    mem_rdata_q <= bank1_rdata_i;
        2'd2:    mem_rdata_q <= {16'd0, ref_rdata_i};
        default: mem_rdata_q <= store_rdata_i;
      endcase
    end
  end

  assign mem_done_o  = mem_done_q;
  assign mem_rdata_o = mem_rdata_q;

  // TRAINER ACCESS SCHEDULE
  logic        pass_bank;
  logic [9:0]  unit_base;
  logic [9:0]  loop_address;
  logic        prime;
  logic        final_loop;
  logic [5:0]  tap_q;
  logic [4:0]  write_tap_q;
  logic        tap_slot;
  logic        tap_read;
  logic        sample_read;
  logic        train_bank_read;
  logic        train_bank_write;
  logic [9:0]  train_bank_addr;
  logic        train_ref_read;
  logic        train_store_read;
  logic        train_store_write;
  logic [31:0] new_word_q;
  logic signed [1:0] direction;
  logic        leaking;
  logic signed [1:0] sign_q;
  logic signed [15:0] trap_out_i_q;
  logic signed [15:0] trap_out_q_q;

  assign pass_bank    = !cap_bank_q;
  assign unit_base    = pass_start_q[phase_q[0]] + count_q[9:0];
  assign loop_address = unit_base + pass_lead_q;
  assign prime        = count_q == 11'd0;
  assign final_loop   = unit_last;
  assign direction    = prime ? 2'sd0 : sign_q;
  assign leaking      = run && lms && leak_armed_q;

  assign tap_slot    = step_q[2:0] == 3'd1 || step_q[2:0] == 3'd3 || step_q[2:0] == 3'd5;
  assign tap_read    = run && lms && tap_slot && tap_q < 6'(EQ_TAPS);
  assign sample_read = run && lms && step_q == 7'd0;

  // The prime loop skips the oldest history word and the final loop skips the
  // sample after the window, so the pass never reads outside its window.
  always_comb begin
    train_bank_read  = 1'b0;
    train_bank_write = 1'b0;
    train_bank_addr  = loop_address;
    if (run && trap && step_q == 7'd0) begin
      train_bank_read = 1'b1;
      train_bank_addr = unit_base;
    end else if (run && trap && step_q == 7'(TRAP_PERIOD - 3)) begin
      train_bank_write = 1'b1;
      train_bank_addr  = unit_base;
    end else if (sample_read) begin
      train_bank_read = !final_loop;
    end else if (tap_read) begin
      train_bank_read = !(prime && tap_q == 6'(EQ_TAPS - 1));
      train_bank_addr = loop_address - 10'd1 - 10'(tap_q);
    end
  end

  assign train_ref_read   = sample_read && !final_loop;
  assign train_store_read = tap_read;

  // BANK PORTS
  logic        host_bank [2];
  logic        cap_bank_go [2];
  logic        train_bank_go [2];
  logic [3:0]  bank_return_q [2];
  logic        bank_en [2];
  logic        bank_we [2];
  logic [9:0]  bank_addr [2];
  logic [31:0] bank_wdata [2];
  logic        bank_en_q [2];
  logic        bank_we_q [2];
  logic [9:0]  bank_addr_q [2];
  logic [31:0] bank_wdata_q [2];
  logic [31:0] bank_rdata [2];
  logic [31:0] bank_rdata_q [2];

  assign bank_rdata[0] = bank0_rdata_i;
  assign bank_rdata[1] = bank1_rdata_i;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic gclk_return;
    logic gclk_port;

    assign host_bank[b]     = host_go && host_sel_q == 2'(b);
    assign cap_bank_go[b]   = (cap_read || cap_write) && cap_bank == 1'(b);
    assign train_bank_go[b] = (train_bank_read || train_bank_write) && pass_bank == 1'(b);

    always_comb begin
      bank_en[b]    = 1'b1;
      bank_we[b]    = 1'b0;
      bank_addr[b]  = train_bank_addr;
      bank_wdata[b] = {trap_out_q_q, trap_out_i_q};
      if (host_bank[b]) begin
        bank_we[b]    = host_we_q;
        bank_addr[b]  = host_addr_q;
        bank_wdata[b] = host_wdata_q;
      end else if (cap_bank_go[b]) begin
        bank_we[b]    = cap_write;
        bank_addr[b]  = cap_addr_q;
        bank_wdata[b] = cap_word_q;
      end else if (train_bank_go[b]) begin
        bank_we[b] = train_bank_write;
      end else begin
        bank_en[b] = 1'b0;
      end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        bank_en_q[b]     <= 1'b0;
        bank_we_q[b]     <= 1'b0;
        bank_return_q[b] <= '0;
      end else begin
        bank_en_q[b]     <= bank_en[b];
        bank_we_q[b]     <= bank_we[b];
        bank_return_q[b] <= {bank_return_q[b][2:0], bank_en[b] && !bank_we[b] && !host_bank[b]};
      end
    end

    vif_clock_gate u_cg_port (
      .clk_i     (clk_i),
      .enable_i  (bank_en[b]),
      .test_en_i (scan_en_i),
      .gclk_o    (gclk_port)
    );

    always_ff @(posedge gclk_port or negedge rst_ni) begin
      if (!rst_ni) begin
        bank_addr_q[b]  <= '0;
        bank_wdata_q[b] <= '0;
      end else begin
        bank_addr_q[b]  <= bank_addr[b];
        bank_wdata_q[b] <= bank_wdata[b];
      end
    end

    vif_clock_gate u_cg_return (
      .clk_i     (clk_i),
      .enable_i  (bank_return_q[b][3]),
      .test_en_i (scan_en_i),
      .gclk_o    (gclk_return)
    );

    logic [31:0] rdata_q;

    always_ff @(posedge gclk_return or negedge rst_ni) begin
      if (!rst_ni) begin
        rdata_q <= '0;
      end else begin
        rdata_q <= bank_rdata[b];
      end
    end

    assign bank_rdata_q[b] = rdata_q;
  end

  assign bank0_rdata_q = bank_rdata_q[0];
  assign bank1_rdata_q = bank_rdata_q[1];

  assign bank0_en_o    = bank_en_q[0];
  assign bank0_we_o    = bank_we_q[0];
  assign bank0_addr_o  = bank_addr_q[0];
  assign bank0_wdata_o = bank_wdata_q[0];
  assign bank1_en_o    = bank_en_q[1];
  assign bank1_we_o    = bank_we_q[1];
  assign bank1_addr_o  = bank_addr_q[1];
  assign bank1_wdata_o = bank_wdata_q[1];

  // REFERENCE PORT
  logic       host_ref;
  logic [3:0] ref_return_q;
  logic signed [15:0] reference_q;

  logic       ref_go;
  logic       gclk_ref_port;

  assign host_ref = host_go && host_sel_q == 2'd2;
  assign ref_go   = host_ref || train_ref_read;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      ref_en_o     <= 1'b0;
      ref_we_o     <= 1'b0;
      ref_return_q <= '0;
    end else begin
      ref_en_o     <= ref_go;
      ref_we_o     <= host_ref && host_we_q;
      ref_return_q <= {ref_return_q[2:0], train_ref_read && !host_ref};
    end
  end

  vif_clock_gate u_cg_ref_port (
    .clk_i     (clk_i),
    .enable_i  (ref_go),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_ref_port)
  );

  always_ff @(posedge gclk_ref_port or negedge rst_ni) begin
    if (!rst_ni) begin
      ref_addr_o  <= '0;
      ref_wdata_o <= '0;
    end else begin
      ref_addr_o <= host_ref ? host_addr_q : loop_address;
      if (host_ref) begin
        ref_wdata_o <= host_wdata_q[15:0];
      end
    end
  end

  // COEFFICIENT STORE
  logic [31:0] store_rdata;
  logic        train_write_q;

  assign train_store_write = train_write_q;

  vif_store #(
    .EQ_TAPS (EQ_TAPS)
  ) u_store (
    .clk_i          (clk_i),
    .rst_ni         (rst_ni),
    .scan_en_i      (scan_en_i),
    .x_valid_i      (x_valid_q),
    .field_start_i  (field_start_q),
    .load_request_i (load_request),
    .pass_idle_i    (pass_state_q == PASS_IDLE),
    .active_set_i   (active_set_q),
    .host_go_i      (host_go && host_sel_q == 2'd3),
    .host_we_i      (host_we_q),
    .host_addr_i    (host_addr_q[8:0]),
    .host_wdata_i   (host_wdata_q),
    .blocked_o      (store_blocked),
    .train_read_i   (train_store_read),
    .train_write_i  (train_store_write),
    .train_addr_i   (train_store_read ? {pass_set_q, tap_q[4:0]} : {pass_set_q, write_tap_q}),
    .train_wdata_i  (new_word_q),
    .load_pending_o (load_pending),
    .store_en_o     (store_en_o),
    .store_we_o     (store_we_o),
    .store_addr_o   (store_addr_o),
    .store_wdata_o  (store_wdata_o),
    .store_rdata_i  (store_rdata_i),
    .rdata_o        (store_rdata),
    .coef_we_o      (coef_we_o),
    .coef_tap_o     (coef_tap_o),
    .coef_i_o       (coef_i_o),
    .coef_q_o       (coef_q_o)
  );

  // PASS DATAPATH
  logic               gclk_pass;
  logic [6:0]         tap_tag_q;     // tap read events, one stage per cycle
  logic [4:0]         unity_tag_q;   // the read tap is MAIN_TAP
  logic [4:0]         sample_tag_q;  // loop sample read events
  logic [3:0]         mac_tag_q;
  logic [2:0]         mac_first_q;
  logic [3:0]         mac_last_q;
  logic               y_valid_q;
  logic [31:0]        pass_rdata;
  logic signed [15:0] history_a_i_q;
  logic signed [15:0] history_a_q_q;
  logic signed [15:0] history_b_i_q;
  logic signed [15:0] history_b_q_q;
  logic signed [19:0] term_i_q;
  logic signed [19:0] term_q_q;
  logic [31:0]        old_word_q;
  logic signed [13:0] operand_coef_a_q;
  logic signed [13:0] operand_coef_b_q;
  logic signed [15:0] operand_sample_a_q;
  logic signed [15:0] operand_sample_b_q;
  logic signed [29:0] product_a_q;
  logic signed [29:0] product_b_q;
  logic signed [30:0] difference_q;
  trap_acc_t          acc_i_q;
  trap_acc_t          acc_q_q;
  logic signed [13:0] y_q;
  logic               shift_bank;

  assign pass_rdata   = pass_bank ? bank1_rdata_q : bank0_rdata_q;

  vif_clock_gate u_cg_pass (
    .clk_i     (clk_i),
    .enable_i  (run),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_pass)
  );

  always_ff @(posedge gclk_pass or negedge rst_ni) begin
    if (!rst_ni) begin
      tap_q <= '0;
    end else if (run && step_q == 7'd0) begin
      tap_q <= '0;
    end else if (tap_read) begin
      tap_q <= tap_q + 6'd1;
    end
  end

  // The Q part of the update takes the sample negated, for conj(x). The term is in
  // quarters of a coefficient LSB, the unit of the coefficient with its guard bits.
  // The rounding half and half + 1 come from registers, so that the negation and the
  // rounding share one adder ahead of the shifter: -v + h = ~v + (h + 1).
  function automatic logic signed [19:0] update_term(input logic signed [15:0] sample, input logic negate,
                                                     input logic [4:0] shift, input logic [16:0] half,
                                                     input logic [17:0] half_up);
    logic signed [19:0] value;
    logic signed [19:0] operand;
    logic signed [19:0] offset;

    value   = 20'(sample) <<< 2;
    operand = negate ? ~value : value;
    offset  = negate ? 20'(half_up) : 20'(half);
    return (operand + offset) >>> shift;
  endfunction

  // Leak term -floor((v - unity + h) / 2^shift) = floor((unity + h - 1 - v) / 2^shift), with
  // unity + h - 1 latched with the pass, so that the leak needs no negation after the shifter.
  function automatic logic signed [19:0] leak_term(input logic [15:0] half_word, input logic signed [17:0] offset,
                                                   input logic [4:0] shift);
    logic signed [18:0] distance;

    distance = 19'(offset) - 19'($signed({half_word[13:0], half_word[15:14]}));
    return 20'(distance >>> shift);
  endfunction

  // Coefficient in bits 13:0 and guard bits in bits 15:14 of a half word
  function automatic logic [15:0] add_guarded(input logic [15:0] half_word, input logic signed [19:0] term);
    logic signed [20:0] sum;
    logic signed [15:0] value;

    sum = 21'($signed({half_word[13:0], half_word[15:14]})) + 21'(term);
    if (sum > 21'sd32767) begin
      value = 16'sh7fff;
    end else if (sum < -21'sd32768) begin
      value = 16'sh8000;
    end else begin
      value = sum[15:0];
    end
    return {value[1:0], value[15:2]};
  endfunction

  function automatic logic signed [13:0] narrow_output(input trap_acc_t accumulator, input logic [1:0] average);
    logic signed [32:0] rounded;
    logic signed [20:0] value;

    rounded = 33'(accumulator) + (33'sd1 <<< (5'd11 + 5'(average)));
    value   = 21'(rounded >>> (5'd12 + 5'(average)));
    if (value > 21'sd8191) begin
      return 14'sh1fff;
    end
    if (value < -21'sd8192) begin
      return 14'sh2000;
    end
    return value[13:0];
  endfunction

  assign shift_bank = tap_tag_q[4] || sample_tag_q[4];

  // Pre-pass step decode
  logic       trap_operand;
  logic       trap_stage;
  logic [2:0] trap_term;
  logic       trap_accumulate;
  logic       trap_first_term;
  logic       trap_narrow;
  logic       narrow_stage;

  assign narrow_stage = step_q == 7'd20;

  always_comb begin
    trap_operand    = 1'b0;
    trap_stage      = 1'b0;
    trap_term       = '0;
    trap_accumulate = 1'b0;
    trap_first_term = 1'b0;
    trap_narrow     = 1'b0;
    if (run && trap) begin
      if (step_q >= 7'd5 && step_q <= 7'd9) begin
        trap_operand = 1'b1;
        trap_term    = 3'(step_q - 7'd5);
      end
      if (step_q >= 7'd13 && step_q <= 7'd17) begin
        trap_operand = 1'b1;
        trap_stage   = 1'b1;
        trap_term    = 3'(step_q - 7'd13);
      end
      trap_accumulate = (step_q >= 7'd7 && step_q <= 7'd11) || (step_q >= 7'd15 && step_q <= 7'd19);
      trap_first_term = step_q == 7'd7 || step_q == 7'd15;
      trap_narrow     = step_q == 7'd12 || step_q == 7'd20;
    end
  end

  // Trap state per stage and channel
  logic signed [15:0] trap_x0_i_q;
  logic signed [15:0] trap_x0_q_q;
  logic signed [15:0] trap_x1_i_q [2];
  logic signed [15:0] trap_x1_q_q [2];
  logic signed [15:0] trap_x2_i_q [2];
  logic signed [15:0] trap_x2_q_q [2];
  logic signed [15:0] trap_y1_i_q [2];
  logic signed [15:0] trap_y1_q_q [2];
  logic signed [15:0] trap_y2_i_q [2];
  logic signed [15:0] trap_y2_q_q [2];
  logic signed [15:0] trap_sample_i;
  logic signed [15:0] trap_sample_q;
  logic signed [15:0] stage_input_i;
  logic signed [15:0] stage_input_q;
  logic signed [15:0] narrow_i;
  logic signed [15:0] narrow_q;

  assign stage_input_i = trap_stage ? trap_out_i_q : pass_rdata[15:0];
  assign stage_input_q = trap_stage ? trap_out_q_q : pass_rdata[31:16];
  assign narrow_i      = trap_narrow16(acc_i_q);
  assign narrow_q      = trap_narrow16(acc_q_q);

  always_comb begin
    case (trap_term)
      3'd0: begin
        trap_sample_i = stage_input_i;
        trap_sample_q = stage_input_q;
      end
      3'd1: begin
        trap_sample_i = trap_x1_i_q[trap_stage];
        trap_sample_q = trap_x1_q_q[trap_stage];
      end
      3'd2: begin
        trap_sample_i = trap_x2_i_q[trap_stage];
        trap_sample_q = trap_x2_q_q[trap_stage];
      end
      3'd3: begin
        trap_sample_i = trap_y1_i_q[trap_stage];
        trap_sample_q = trap_y1_q_q[trap_stage];
      end
      default: begin
        trap_sample_i = trap_y2_i_q[trap_stage];
        trap_sample_q = trap_y2_q_q[trap_stage];
      end
    endcase
  end

  // The window's first sample clears both stages, and each stage shifts at its own narrow step.
  logic trap_clear;
  logic trap_input;
  logic gclk_trap_input;
  logic gclk_trap_out;

  assign trap_clear = run && trap && step_q == 7'd0 && count_q == 11'd0;
  assign trap_input = run && trap && step_q == 7'd5;

  for (genvar s = 0; s < 2; s++) begin : g_stage
    logic trap_shift;
    logic gclk_trap;

    assign trap_shift = trap_narrow && narrow_stage == 1'(s);

    vif_clock_gate u_cg_trap (
      .clk_i     (clk_i),
      .enable_i  (trap_clear || trap_shift),
      .test_en_i (scan_en_i),
      .gclk_o    (gclk_trap)
    );

    always_ff @(posedge gclk_trap or negedge rst_ni) begin
      if (!rst_ni) begin
        trap_x1_i_q[s] <= '0;
        trap_x1_q_q[s] <= '0;
        trap_x2_i_q[s] <= '0;
        trap_x2_q_q[s] <= '0;
        trap_y1_i_q[s] <= '0;
        trap_y1_q_q[s] <= '0;
        trap_y2_i_q[s] <= '0;
        trap_y2_q_q[s] <= '0;
      end else if (trap_clear) begin
        trap_x1_i_q[s] <= '0;
        trap_x1_q_q[s] <= '0;
        trap_x2_i_q[s] <= '0;
        trap_x2_q_q[s] <= '0;
        trap_y1_i_q[s] <= '0;
        trap_y1_q_q[s] <= '0;
        trap_y2_i_q[s] <= '0;
        trap_y2_q_q[s] <= '0;
      end else begin
        trap_x2_i_q[s] <= trap_x1_i_q[s];
        trap_x2_q_q[s] <= trap_x1_q_q[s];
        trap_x1_i_q[s] <= (s == 1) ? trap_out_i_q : trap_x0_i_q;
        trap_x1_q_q[s] <= (s == 1) ? trap_out_q_q : trap_x0_q_q;
        trap_y2_i_q[s] <= trap_y1_i_q[s];
        trap_y2_q_q[s] <= trap_y1_q_q[s];
        trap_y1_i_q[s] <= narrow_i;
        trap_y1_q_q[s] <= narrow_q;
      end
    end
  end

  vif_clock_gate u_cg_trap_input (
    .clk_i     (clk_i),
    .enable_i  (trap_input),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_trap_input)
  );

  always_ff @(posedge gclk_trap_input or negedge rst_ni) begin
    if (!rst_ni) begin
      trap_x0_i_q <= '0;
      trap_x0_q_q <= '0;
    end else begin
      trap_x0_i_q <= pass_rdata[15:0];
      trap_x0_q_q <= pass_rdata[31:16];
    end
  end

  vif_clock_gate u_cg_trap_out (
    .clk_i     (clk_i),
    .enable_i  (trap_narrow),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_trap_out)
  );

  always_ff @(posedge gclk_trap_out or negedge rst_ni) begin
    if (!rst_ni) begin
      trap_out_i_q <= '0;
      trap_out_q_q <= '0;
    end else begin
      trap_out_i_q <= narrow_i;
      trap_out_q_q <= narrow_q;
    end
  end

  // LMS update and MAC
  // Each group has its own gate, whose enable is the group's own load condition with run,
  // because the tags stand still while the pass clock is off.
  logic       history_load;
  logic       update_load;
  logic       new_word_load;
  logic       operand_load;
  logic       acc_i_load;
  logic       acc_q_load;
  logic       output_load;
  logic       reference_load;
  logic       acc_first;
  trap_acc_t  acc_addend;
  logic       gclk_history;
  logic       gclk_update;
  logic       gclk_new_word;
  logic       gclk_operand;
  logic       gclk_acc_i;
  logic       gclk_acc_q;
  logic       gclk_loop;

  assign history_load   = run && shift_bank;
  assign update_load    = run && tap_tag_q[4];
  assign new_word_load  = run && tap_tag_q[5];
  assign operand_load   = run && tap_tag_q[6] || trap_operand;
  assign acc_i_load     = run && (trap_accumulate || mac_tag_q[2]);
  assign acc_q_load     = trap_accumulate;
  assign output_load    = run && mac_tag_q[3] && mac_last_q[3];
  assign reference_load = run && ref_return_q[3];

  always_ff @(posedge gclk_pass or negedge rst_ni) begin
    if (!rst_ni) begin
      tap_tag_q     <= '0;
      unity_tag_q   <= '0;
      sample_tag_q  <= '0;
      mac_tag_q     <= '0;
      mac_first_q   <= '0;
      mac_last_q    <= '0;
      y_valid_q     <= 1'b0;
      write_tap_q   <= '0;
      train_write_q <= 1'b0;
      product_a_q   <= '0;
      product_b_q   <= '0;
      difference_q  <= '0;
      sign_q        <= '0;
    end else begin
      tap_tag_q    <= {tap_tag_q[5:0], tap_read};
      unity_tag_q  <= {unity_tag_q[3:0], tap_q[4:0] == pass_main_tap_q};
      sample_tag_q <= {sample_tag_q[3:0], sample_read};
      mac_tag_q    <= {mac_tag_q[2:0], tap_tag_q[6]};
      mac_first_q  <= {mac_first_q[1:0], tap_tag_q[6] && write_tap_q == 5'd0};
      mac_last_q   <= {mac_last_q[2:0], tap_tag_q[6] && write_tap_q == 5'(EQ_TAPS - 1)};
      y_valid_q    <= mac_tag_q[3] && mac_last_q[3];

      // store write and tap count
      train_write_q <= tap_tag_q[5] && (direction != 2'sd0 || leaking);
      if (step_q == 7'd0) begin
        write_tap_q <= '0;
      end else if (tap_tag_q[6]) begin
        write_tap_q <= write_tap_q + 5'd1;
      end

      // products and real part
      product_a_q  <= operand_coef_a_q * operand_sample_a_q;
      product_b_q  <= operand_coef_b_q * operand_sample_b_q;
      difference_q <= 31'(product_a_q) - 31'(product_b_q);

      // error sign
      if (y_valid_q && !final_loop) begin
        sign_q <= (18'(y_q) > 18'(reference_q)) ? 2'sd1 : (18'(y_q) < 18'(reference_q)) ? -2'sd1 : 2'sd0;
      end
    end
  end

  // history words x[n-k] and x[n+1-k]
  vif_clock_gate u_cg_history (
    .clk_i     (clk_i),
    .enable_i  (history_load),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_history)
  );

  always_ff @(posedge gclk_history or negedge rst_ni) begin
    if (!rst_ni) begin
      history_a_i_q <= '0;
      history_a_q_q <= '0;
      history_b_i_q <= '0;
      history_b_q_q <= '0;
    end else begin
      history_a_i_q <= pass_rdata[15:0];
      history_a_q_q <= pass_rdata[31:16];
      history_b_i_q <= history_a_i_q;
      history_b_q_q <= history_a_q_q;
    end
  end

  // update term
  vif_clock_gate u_cg_update (
    .clk_i     (clk_i),
    .enable_i  (update_load),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_update)
  );

  always_ff @(posedge gclk_update or negedge rst_ni) begin
    if (!rst_ni) begin
      old_word_q <= '0;
      term_i_q   <= '0;
      term_q_q   <= '0;
    end else begin
      old_word_q <= store_rdata;
      if (leaking) begin
        term_i_q <= leak_term(store_rdata[15:0], unity_tag_q[4] ? pass_leak_main_q : pass_leak_offset_q,
                              pass_leak_shift_q);
        term_q_q <= leak_term(store_rdata[31:16], pass_leak_offset_q, pass_leak_shift_q);
      end else if (direction == 2'sd0) begin
        term_i_q <= '0;
        term_q_q <= '0;
      end else begin
        term_i_q <= update_term(pass_rdata[15:0], direction > 2'sd0, pass_shift_q, pass_half_q, pass_half_up_q);
        term_q_q <= update_term(pass_rdata[31:16], direction < 2'sd0, pass_shift_q, pass_half_q, pass_half_up_q);
      end
    end
  end

  // new coefficient
  vif_clock_gate u_cg_new_word (
    .clk_i     (clk_i),
    .enable_i  (new_word_load),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_new_word)
  );

  always_ff @(posedge gclk_new_word or negedge rst_ni) begin
    if (!rst_ni) begin
      new_word_q <= '0;
    end else begin
      new_word_q <= {add_guarded(old_word_q[31:16], term_q_q), add_guarded(old_word_q[15:0], term_i_q)};
    end
  end

  // MAC and pre-pass operands
  vif_clock_gate u_cg_operand (
    .clk_i     (clk_i),
    .enable_i  (operand_load),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_operand)
  );

  always_ff @(posedge gclk_operand or negedge rst_ni) begin
    if (!rst_ni) begin
      operand_coef_a_q   <= '0;
      operand_coef_b_q   <= '0;
      operand_sample_a_q <= '0;
      operand_sample_b_q <= '0;
    end else if (tap_tag_q[6]) begin
      operand_coef_a_q   <= new_word_q[13:0];
      operand_coef_b_q   <= new_word_q[29:16];
      operand_sample_a_q <= history_b_i_q;
      operand_sample_b_q <= history_b_q_q;
    end else begin
      operand_coef_a_q   <= trap_coefficient(pass_standard_q, trap_stage, trap_term);
      operand_coef_b_q   <= trap_coefficient(pass_standard_q, trap_stage, trap_term);
      operand_sample_a_q <= trap_sample_i;
      operand_sample_b_q <= trap_sample_q;
    end
  end

  // accumulate
  // The pre-pass and the MAC share the I accumulator and its saturating adder.
  always_comb begin
    if (trap_accumulate) begin
      acc_addend = 32'(product_a_q);
      acc_first  = trap_first_term;
    end else begin
      acc_addend = 32'(difference_q);
      acc_first  = mac_first_q[2];
    end
  end

  vif_clock_gate u_cg_acc_i (
    .clk_i     (clk_i),
    .enable_i  (acc_i_load),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_acc_i)
  );

  always_ff @(posedge gclk_acc_i or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_i_q <= '0;
    end else begin
      acc_i_q <= acc_first ? acc_addend : trap_add(acc_i_q, acc_addend);
    end
  end

  vif_clock_gate u_cg_acc_q (
    .clk_i     (clk_i),
    .enable_i  (acc_q_load),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_acc_q)
  );

  always_ff @(posedge gclk_acc_q or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_q_q <= '0;
    end else begin
      acc_q_q <= trap_first_term ? 32'(product_b_q) : trap_add(acc_q_q, 32'(product_b_q));
    end
  end

  // reference word and output sample of the loop
  vif_clock_gate u_cg_loop (
    .clk_i     (clk_i),
    .enable_i  (reference_load || output_load),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_loop)
  );

  always_ff @(posedge gclk_loop or negedge rst_ni) begin
    if (!rst_ni) begin
      reference_q <= '0;
      y_q         <= '0;
    end else begin
      if (reference_load) begin
        reference_q <= ref_rdata_i;
      end
      if (output_load) begin
        y_q <= narrow_output(acc_i_q, pass_average_q);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk_i) begin
    if (rst_ni) begin
      a_bank_one_owner: assert (!(cap_bank_go[0] && train_bank_go[0]) && !(cap_bank_go[1] && train_bank_go[1]));
      a_host_slot_alone: assert (!(host_turn && (cap_read || cap_write || train_bank_read || train_bank_write
                                                 || train_ref_read || train_store_read || train_write_q)));
      a_capture_ready: assert (!(cap_valid_q && capturing_next && cap_state_q != CAP_IDLE));
    end
  end

endmodule
