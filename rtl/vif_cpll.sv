// Carrier loop: phase detector, PI loop filter and polarity check on x.
module vif_cpll (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               x_valid_i,
  input  logic signed [13:0] x_i,
  input  logic signed [13:0] x_q,
  input  logic               reg_wr_i,
  input  logic        [9:0]  reg_addr_i,
  input  logic        [31:0] reg_wdata_i,
  output logic        [31:0] reg_rdata_o,
  output logic        [31:0] freq_o,
  output logic               invert_o
);

  localparam logic [9:0]  ADDR_NCO_BASE    = 10'h010;
  localparam logic [9:0]  ADDR_CPLL_CTRL   = 10'h011;
  localparam logic [9:0]  ADDR_ENV_FLOOR   = 10'h012;
  localparam logic [9:0]  ADDR_NCO_FREQ    = 10'h013;
  localparam logic [9:0]  ADDR_CPLL_STATUS = 10'h014;
  localparam logic [31:0] CTRL_RESET       = 32'h000d_06c0;

  logic        [31:0] base_q;
  logic        [31:0] ctrl_q;
  logic        [14:0] floor_q;
  logic               loop_enable;
  logic               polarity_enable;
  logic        [3:0]  kp_shift;
  logic        [3:0]  ki_shift;
  logic        [3:0]  interval_log2;
  logic        [14:0] abs_i;
  logic        [14:0] abs_q;
  logic        [14:0] envelope;
  logic               below;
  logic               weak_sample;
  logic signed [14:0] detected;
  logic signed [14:0] weak_error;
  logic signed [14:0] phase_error_q;
  logic               below_q;
  logic               error_valid_q;
  logic signed [31:0] error_wide;
  logic signed [31:0] prop_q;
  logic signed [31:0] integ_q;
  logic signed [31:0] sum_q;
  logic signed [31:0] freq_q;
  logic signed [31:0] pol_sum_q;
  logic signed [31:0] pol_total;
  logic        [15:0] pol_count_q;
  logic        [15:0] pol_last;
  logic               invert_q;
  logic        [7:0]  flips_q;
  logic        [31:0] read_word;
  logic               host_clk;
  logic               detect_clk;
  logic               prop_clk;
  logic               integ_clk;
  logic               sum_clk;
  logic               freq_clk;
  logic               polarity_clk;
  logic               host_written_q;    // a register was written in the last cycle
  logic               prop_load;
  logic               integ_load;
  logic               sum_load;
  logic               freq_load;
  logic               prop_loaded_q;
  logic               integ_loaded_q;
  logic               sum_loaded_q;

  function automatic logic signed [31:0] add_saturate(input logic signed [31:0] a,
                                                      input logic signed [31:0] b);
    logic signed [32:0] sum;
    sum = 33'(a) + 33'(b);
    if (sum > 33'sh0_7fff_ffff) begin
      add_saturate = 32'sh7fff_ffff;
    end else if (sum < -33'sh0_8000_0000) begin
      add_saturate = -32'sh8000_0000;
    end else begin
      add_saturate = sum[31:0];
    end
  endfunction

  // REGISTERS
  assign loop_enable     = ctrl_q[0];
  assign polarity_enable = ctrl_q[1];
  assign kp_shift        = ctrl_q[7:4];
  assign ki_shift        = ctrl_q[11:8];
  assign interval_log2   = ctrl_q[19:16];

  // The gate is held open while the reset is asserted, so that the control
  // fields take their nonzero reset value even when the reset was low from
  // the first edge. The address decode stays inside, off the enable path.
  vif_clock_gate u_cg_host (
    .clk_i    (clk_i),
    .enable_i (reg_wr_i | ~rst_ni),
    .test_en_i(scan_en_i),
    .gclk_o   (host_clk)
  );

  // Only the defined control bits are registers, the others read as zero.
  assign ctrl_q[31:20] = 12'd0;
  assign ctrl_q[15:12] = 4'd0;
  assign ctrl_q[3:2]   = 2'd0;

  always_ff @(posedge host_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      base_q        <= 32'd0;
      ctrl_q[19:16] <= CTRL_RESET[19:16];
      ctrl_q[11:4]  <= CTRL_RESET[11:4];
      ctrl_q[1:0]   <= CTRL_RESET[1:0];
      floor_q       <= 15'd0;
    end else if (reg_wr_i) begin
      case (reg_addr_i)
        ADDR_NCO_BASE: begin
          base_q <= reg_wdata_i;
        end
        ADDR_CPLL_CTRL: begin
          ctrl_q[19:16] <= reg_wdata_i[19:16];
          ctrl_q[11:4]  <= reg_wdata_i[11:4];
          ctrl_q[1:0]   <= reg_wdata_i[1:0];
        end
        ADDR_ENV_FLOOR: begin
          floor_q <= reg_wdata_i[14:0];
        end
        default: ;
      endcase
    end
  end

  always_comb begin
    case (reg_addr_i)
      ADDR_NCO_BASE:    read_word = base_q;
      ADDR_CPLL_CTRL:   read_word = ctrl_q;
      ADDR_ENV_FLOOR:   read_word = {17'd0, floor_q};
      ADDR_NCO_FREQ:    read_word = freq_q;
      ADDR_CPLL_STATUS: read_word = {16'd0, flips_q, 6'd0, below_q, invert_q};
      default:          read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      reg_rdata_o <= 32'd0;
    end else begin
      reg_rdata_o <= read_word;
    end
  end

  // PHASE DETECTOR
  assign abs_i    = x_i[13] ? -15'(x_i) : 15'(x_i);
  assign abs_q    = x_q[13] ? -15'(x_q) : 15'(x_q);
  assign envelope = abs_i + abs_q;
  assign below    = envelope < floor_q;

  // A sample whose in-phase part lies below the floor, negative values included, steers the
  // loop with a sixteenth of the gain, because an echo in antiphase can outweigh the carrier there.
  assign weak_sample = $signed({{2{x_i[13]}}, x_i}) < $signed({1'b0, floor_q});
  assign detected    = x_i[13] ? -15'(x_q) : 15'(x_q);
  assign weak_error  = (detected + 15'sd8) >>> 4;

  vif_clock_gate u_cg_detect (
    .clk_i    (clk_i),
    .enable_i (x_valid_i | ~rst_ni),
    .test_en_i(scan_en_i),
    .gclk_o   (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      phase_error_q <= 15'sd0;
      below_q       <= 1'b0;
    end else begin
      below_q <= below;
      if (below) begin
        phase_error_q <= 15'sd0;
      end else if (weak_sample) begin
        phase_error_q <= weak_error;
      end else begin
        phase_error_q <= detected;
      end
    end
  end

  // LOOP FILTER
  // The integrator adds only once per x sample, and holds while the envelope
  // is below the floor. Each later stage loads in the cycle after one of its
  // sources changed, which gives the same values as loading every cycle. The
  // sources are phase_error_q and ctrl_q for prop_q, prop_q and integ_q for
  // sum_q, and sum_q and base_q for freq_q. A new input of the loop filter
  // must be added to these enables. Every gate of the unit is held open while
  // the reset is asserted, so that a reset held from the first edge still
  // clears its registers.
  assign error_wide = 32'(phase_error_q);
  assign integ_load = ~loop_enable | (error_valid_q & ~below_q) | ~rst_ni;
  assign prop_load  = error_valid_q | host_written_q | ~rst_ni;
  assign sum_load   = prop_loaded_q | integ_loaded_q | ~rst_ni;
  assign freq_load  = sum_loaded_q | host_written_q | ~rst_ni;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      error_valid_q  <= 1'b0;
      host_written_q <= 1'b0;
      prop_loaded_q  <= 1'b0;
      integ_loaded_q <= 1'b0;
      sum_loaded_q   <= 1'b0;
    end else begin
      error_valid_q  <= x_valid_i;
      host_written_q <= reg_wr_i;
      prop_loaded_q  <= prop_load;
      integ_loaded_q <= integ_load;
      sum_loaded_q   <= sum_load;
    end
  end

  vif_clock_gate u_cg_integ (
    .clk_i    (clk_i),
    .enable_i (integ_load),
    .test_en_i(scan_en_i),
    .gclk_o   (integ_clk)
  );

  vif_clock_gate u_cg_prop (
    .clk_i    (clk_i),
    .enable_i (prop_load),
    .test_en_i(scan_en_i),
    .gclk_o   (prop_clk)
  );

  vif_clock_gate u_cg_sum (
    .clk_i    (clk_i),
    .enable_i (sum_load),
    .test_en_i(scan_en_i),
    .gclk_o   (sum_clk)
  );

  vif_clock_gate u_cg_freq (
    .clk_i    (clk_i),
    .enable_i (freq_load),
    .test_en_i(scan_en_i),
    .gclk_o   (freq_clk)
  );

  always_ff @(posedge integ_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      integ_q <= 32'sd0;
    end else begin
      integ_q <= loop_enable ? add_saturate(integ_q, error_wide <<< ki_shift) : 32'sd0;
    end
  end

  always_ff @(posedge prop_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      prop_q <= 32'sd0;
    end else begin
      prop_q <= loop_enable ? error_wide <<< kp_shift : 32'sd0;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      sum_q <= 32'sd0;
    end else begin
      sum_q <= add_saturate(prop_q, integ_q);
    end
  end

  always_ff @(posedge freq_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      freq_q <= 32'sd0;
    end else begin
      freq_q <= add_saturate(base_q, sum_q);
    end
  end

  assign freq_o = freq_q;

  // POLARITY CHECK
  // A loop locked half a turn off gives a negative Re(x) on average, so the
  // rotator is then turned by another half turn.
  assign pol_total = add_saturate(pol_sum_q, 32'(x_i));
  assign pol_last  = (16'd1 << interval_log2) - 16'd1;

  vif_clock_gate u_cg_polarity (
    .clk_i    (clk_i),
    .enable_i (x_valid_i | ~loop_enable | ~polarity_enable | ~rst_ni),
    .test_en_i(scan_en_i),
    .gclk_o   (polarity_clk)
  );

  always_ff @(posedge polarity_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      pol_sum_q   <= 32'sd0;
      pol_count_q <= 16'd0;
      invert_q    <= 1'b0;
      flips_q     <= 8'd0;
    end else if (!loop_enable || !polarity_enable) begin
      pol_sum_q   <= 32'sd0;
      pol_count_q <= 16'd0;
      if (!loop_enable) begin
        invert_q <= 1'b0;
      end
    end else begin
      // A POL_LOG2 lowered in a stream gap can leave the count past the
      // interval's end, which then ends at the next sample.
      if (pol_count_q >= pol_last) begin
        pol_sum_q   <= 32'sd0;
        pol_count_q <= 16'd0;
        if (pol_total < 0) begin
          invert_q <= ~invert_q;
          flips_q  <= flips_q + 8'd1;
        end
      end else begin
        pol_sum_q   <= pol_total;
        pol_count_q <= pol_count_q + 16'd1;
      end
    end
  end

  assign invert_o = invert_q;

endmodule
