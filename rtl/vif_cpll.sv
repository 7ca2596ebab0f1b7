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
  localparam logic [31:0] CTRL_MASK        = 32'h000f_0ff3;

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

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      base_q  <= 32'd0;
      ctrl_q  <= CTRL_RESET;
      floor_q <= 15'd0;
    end else if (reg_wr_i) begin
      case (reg_addr_i)
        ADDR_NCO_BASE:  base_q  <= reg_wdata_i;
        ADDR_CPLL_CTRL: ctrl_q  <= reg_wdata_i & CTRL_MASK;
        ADDR_ENV_FLOOR: floor_q <= reg_wdata_i[14:0];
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

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      phase_error_q <= 15'sd0;
      below_q       <= 1'b0;
      error_valid_q <= 1'b0;
    end else begin
      if (x_valid_i) begin
        below_q <= below;
        if (below) begin
          phase_error_q <= 15'sd0;
        end else if (weak_sample) begin
          phase_error_q <= weak_error;
        end else begin
          phase_error_q <= detected;
        end
      end
      error_valid_q <= x_valid_i;
    end
  end

  // LOOP FILTER
  // The integrator adds only once per x sample, and holds while the envelope
  // is below the floor. The later stages run every cycle.
  assign error_wide = 32'(phase_error_q);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      prop_q  <= 32'sd0;
      integ_q <= 32'sd0;
      sum_q   <= 32'sd0;
      freq_q  <= 32'sd0;
    end else begin
      if (!loop_enable) begin
        integ_q <= 32'sd0;
      end else if (error_valid_q && !below_q) begin
        integ_q <= add_saturate(integ_q, error_wide <<< ki_shift);
      end
      prop_q <= loop_enable ? error_wide <<< kp_shift : 32'sd0;
      sum_q  <= add_saturate(prop_q, integ_q);
      freq_q <= add_saturate(base_q, sum_q);
    end
  end

  assign freq_o = freq_q;

  // POLARITY CHECK
  // A loop locked half a turn off gives a negative Re(x) on average, so the
  // rotator is then turned by another half turn.
  assign pol_total = add_saturate(pol_sum_q, 32'(x_i));
  assign pol_last  = (16'd1 << interval_log2) - 16'd1;

  always_ff @(posedge clk_i or negedge rst_ni) begin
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
    end else if (x_valid_i) begin
      if (pol_count_q == pol_last) begin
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
