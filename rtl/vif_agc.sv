// Sync-tip or peak-white gain loop with one gain update per line.
module vif_agc (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic [2:0]         standard_i,
  input  logic               sample_valid_i,
  input  logic signed [13:0] level_i,
  input  logic               window_i,
  input  logic               line_start_i,
  input  logic               reg_wr_i,
  input  logic [9:0]         reg_addr_i,
  input  logic [31:0]        reg_wdata_i,
  output logic [31:0]        reg_rdata_o,
  output logic [9:0]         agc_gain_o
);

  localparam logic [2:0] STANDARD_L = 3'd3;

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDR_CONTROL = 10'h050;
  localparam logic [9:0] ADDR_TARGET  = 10'h051;
  localparam logic [9:0] ADDR_GAIN    = 10'h052;

  // REGISTERS
  logic               enable_q;
  logic               peak_white_q;
  logic [3:0]         gain_step_q;
  logic signed [13:0] target_q;
  logic [9:0]         gain_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      enable_q <= 1'b1;
      peak_white_q <= 1'b0;
      gain_step_q <= 4'd1;
      target_q <= 14'sd6144;
    end else if (reg_wr_i) begin
      case (reg_addr_i)
        ADDR_CONTROL: begin
          enable_q <= reg_wdata_i[0];
          peak_white_q <= reg_wdata_i[1];
          gain_step_q <= reg_wdata_i[7:4];
        end
        ADDR_TARGET: target_q <= reg_wdata_i[13:0];
        default: ;
      endcase
    end
  end

  // INPUT REGISTERS
  logic               valid_q;
  logic               window_q;
  logic               line_start_q;
  logic signed [13:0] level_q;
  logic signed [14:0] difference_q;
  logic               positive_q;
  logic               input_clk;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
      positive_q <= 1'b0;
    end else begin
      valid_q <= sample_valid_i;
      positive_q <= standard_i == STANDARD_L;
    end
  end

  vif_clock_gate u_cg_input (
    .clk_i     (clk_i),
    .enable_i  (sample_valid_i),
    .test_en_i (scan_en_i),
    .gclk_o    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      window_q <= 1'b0;
      line_start_q <= 1'b0;
      level_q <= '0;
      difference_q <= '0;
    end else begin
      window_q <= window_i;
      line_start_q <= line_start_i;
      level_q <= level_i;
      difference_q <= 15'(level_i) - 15'(target_q);
    end
  end

  // WINDOW MEASUREMENT
  // The sum needs no saturation at 27 bits. The line oscillator advances at least 0.47 samples
  // per x sample, so a line never holds more than 2,200 samples.
  logic signed [26:0] sum_q;
  logic signed [13:0] extreme_q;
  logic               seen_q;
  logic signed [26:0] sum_base;
  logic               seen_base;
  logic               further;
  logic               measure_clk;

  assign sum_base = line_start_q ? 27'sd0 : sum_q;
  assign seen_base = line_start_q ? 1'b0 : seen_q;
  assign further = positive_q ? (level_q > extreme_q) : (level_q < extreme_q);

  vif_clock_gate u_cg_measure (
    .clk_i     (clk_i),
    .enable_i  (valid_q),
    .test_en_i (scan_en_i),
    .gclk_o    (measure_clk)
  );

  always_ff @(posedge measure_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      sum_q <= '0;
      extreme_q <= '0;
      seen_q <= 1'b0;
    end else begin
      sum_q <= window_q ? sum_base + 27'(difference_q) : sum_base;
      seen_q <= seen_base || window_q;
      if (window_q && (!seen_base || further)) begin
        extreme_q <= level_q;
      end
    end
  end

  // GAIN UPDATE
  logic        above;
  logic        below;
  logic [10:0] gain_up;
  logic [10:0] gain_down;

  assign above = peak_white_q ? (extreme_q > target_q) : (sum_q > 27'sd0);
  assign below = peak_white_q ? (extreme_q < target_q) : (sum_q < 27'sd0);
  assign gain_up = {1'b0, gain_q} + {7'd0, gain_step_q};
  assign gain_down = {1'b0, gain_q} - {7'd0, gain_step_q};

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      gain_q <= 10'd512;
    end else if (reg_wr_i && reg_addr_i == ADDR_GAIN) begin
      gain_q <= reg_wdata_i[9:0];
    end else if (valid_q && line_start_q && enable_q && seen_q) begin
      if (above) begin
        gain_q <= gain_down[10] ? 10'd0 : gain_down[9:0];
      end else if (below) begin
        gain_q <= gain_up[10] ? 10'd1023 : gain_up[9:0];
      end
    end
  end

  assign agc_gain_o = gain_q;

  // READ-BACK
  // Only bits 13:0 can be nonzero, so the bits above them are tied off.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      reg_rdata_o[13:0] <= '0;
    end else begin
      case (reg_addr_i)
        ADDR_CONTROL: reg_rdata_o[13:0] <= {6'd0, gain_step_q, 2'd0, peak_white_q, enable_q};
        ADDR_TARGET:  reg_rdata_o[13:0] <= target_q;
        ADDR_GAIN:    reg_rdata_o[13:0] <= {4'd0, gain_q};
        default:      reg_rdata_o[13:0] <= '0;
      endcase
    end
  end

  assign reg_rdata_o[31:14] = '0;

endmodule
