// Cubic Farrow converter from trapped video to line-locked composite video.
module vif_farrow #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic [2:0]         standard_i,
  input  logic               phase_valid_i,
  input  logic               phase_emit_i,
  input  logic [12:0]        phase_mu_i,
  input  logic               phase_hs_i,
  input  logic               phase_vs_i,
  input  logic               video_valid_i,
  input  logic signed [13:0] video_i,
  input  logic               reg_wr_i,
  input  logic [9:0]         reg_addr_i,
  input  logic [31:0]        reg_wdata_i,
  output logic [31:0]        reg_rdata_o,
  output logic               vid_valid_o,
  output logic [11:0]        vid_data_o,
  output logic               vid_hs_o,
  output logic               vid_vs_o
);

  localparam logic [2:0] STANDARD_L = 3'd3;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDR_VIDEO_OFFSET = 10'h058;

  // REGISTERS
  logic signed [11:0] offset_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      offset_q <= '0;
    end else if (reg_wr_i && reg_addr_i == ADDR_VIDEO_OFFSET) begin
      offset_q <= reg_wdata_i[11:0];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      reg_rdata_o <= '0;
    end else if (reg_addr_i == ADDR_VIDEO_OFFSET) begin
      reg_rdata_o <= {20'd0, offset_q};
    end else begin
      reg_rdata_o <= '0;
    end
  end

  // INPUT REGISTERS
  logic               phase_valid_q;
  logic [15:0]        phase_entry_q;
  logic               video_valid_q;
  logic signed [13:0] video_q;
  logic               positive_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      phase_valid_q <= 1'b0;
      phase_entry_q <= '0;
      video_valid_q <= 1'b0;
      video_q <= '0;
      positive_q <= 1'b0;
    end else begin
      phase_valid_q <= phase_valid_i;
      video_valid_q <= video_valid_i;
      positive_q <= standard_i == STANDARD_L;
      if (phase_valid_i) begin
        phase_entry_q <= {phase_emit_i, phase_hs_i, phase_vs_i, phase_mu_i};
      end
      if (video_valid_i) begin
        video_q <= video_i;
      end
    end
  end

  // PHASE FIFO
  // Each x sample's phase entry waits here for the trapped sample of the same index, which
  // arrives after the fixed latency of the equalizer and the traps.
  logic [15:0]             fifo_q [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int k = 0; k < FIFO_DEPTH; k++) begin
        fifo_q[k] <= '0;
      end
      write_pointer_q <= '0;
    end else if (phase_valid_q) begin
      fifo_q[write_pointer_q] <= phase_entry_q;
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  // SAMPLE WINDOW
  // A sample's entry is evaluated when the next trapped sample arrives, because the cubic
  // needs one sample beyond the interval.
  logic [9:0]         stage_q;  // stage_q[k] is high k+1 cycles after a trapped sample
  logic               window_clk;
  logic signed [13:0] p0_q;
  logic signed [13:0] p1_q;
  logic signed [13:0] p2_q;
  logic signed [13:0] p3_q;
  logic [15:0]        pending_q;
  logic [15:0]        current_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[8:0], video_valid_q};
    end
  end

  vif_clock_gate u_cg_window (
    .clk_i     (clk_i),
    .enable_i  (video_valid_q),
    .test_en_i (scan_en_i),
    .gclk_o    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      p0_q <= '0;
      p1_q <= '0;
      p2_q <= '0;
      p3_q <= '0;
      pending_q <= '0;
      current_q <= '0;
      read_pointer_q <= '0;
    end else begin
      p0_q <= p1_q;
      p1_q <= p2_q;
      p2_q <= p3_q;
      p3_q <= video_q;
      current_q <= pending_q;
      pending_q <= fifo_q[read_pointer_q];
      read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  // POLYNOMIAL COEFFICIENTS
  logic signed [17:0] sum_a_q;
  logic signed [17:0] sum_b_q;
  logic signed [17:0] sum_d_q;
  logic signed [17:0] sum_e_q;
  logic signed [15:0] c1_q;
  logic signed [15:0] c2_q;
  logic signed [13:0] base_q;
  logic [13:0]        mu_q;
  logic [2:0]         flags_q;
  logic signed [18:0] c2_full;
  logic signed [18:0] c3_full;

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end
    if (value < -19'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  assign c2_full = (19'(sum_a_q) - 19'(sum_b_q) + 19'sd1) >>> 1;
  assign c3_full = (19'(sum_d_q) + 19'(sum_e_q) + (19'(sum_e_q) <<< 1) + 19'sd1) >>> 1;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      sum_a_q <= '0;
      sum_b_q <= '0;
      sum_d_q <= '0;
      sum_e_q <= '0;
      c1_q <= '0;
      c2_q <= '0;
      base_q <= '0;
      mu_q <= '0;
      flags_q <= '0;
    end else begin
      if (stage_q[0]) begin
        sum_a_q <= (18'(p0_q) <<< 1) + (18'(p2_q) <<< 2);
        sum_b_q <= (18'(p1_q) <<< 2) + 18'(p1_q) + 18'(p3_q);
        sum_d_q <= 18'(p3_q) - 18'(p0_q);
        sum_e_q <= 18'(p1_q) - 18'(p2_q);
        c1_q <= 16'((17'(p2_q) - 17'(p0_q) + 17'sd1) >>> 1);
        base_q <= p1_q;
        mu_q <= {1'b0, current_q[12:0]};
        flags_q <= current_q[15:13];
      end
      if (stage_q[1]) begin
        c2_q <= saturate16(c2_full);
      end
    end
  end

  // HORNER STEPS
  // The operand register takes c3, then s2, then s1, so the multiplier has flops at both ends.
  logic signed [15:0] operand_q;
  logic signed [29:0] product_q;
  logic signed [18:0] s2_sum;
  logic signed [18:0] s1_sum;

  assign s2_sum = 19'((30'($signed({c2_q, 12'h800})) + product_q) >>> 12);
  assign s1_sum = 19'((30'($signed({c1_q, 12'h800})) + product_q) >>> 12);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      operand_q <= '0;
      product_q <= '0;
    end else begin
      product_q <= operand_q * $signed(mu_q);
      if (stage_q[1]) begin
        operand_q <= saturate16(c3_full);
      end else if (stage_q[3]) begin
        operand_q <= saturate16(s2_sum);
      end else if (stage_q[5]) begin
        operand_q <= saturate16(s1_sum);
      end
    end
  end

  // OUTPUT NARROWING
  logic signed [31:0] total_q;
  logic signed [31:0] signed_total_q;
  logic signed [31:0] output_sum;
  logic signed [17:0] output_rounded;
  logic [2:0]         flags_late_q;

  assign output_sum = 32'($signed({offset_q, 14'h2000})) + signed_total_q;
  assign output_rounded = 18'(output_sum >>> 14);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      total_q <= '0;
      signed_total_q <= '0;
      flags_late_q <= '0;
      vid_valid_o <= 1'b0;
      vid_data_o <= '0;
      vid_hs_o <= 1'b0;
      vid_vs_o <= 1'b0;
    end else begin
      if (stage_q[7]) begin
        total_q <= $signed({{6{base_q[13]}}, base_q, 12'd0}) + 32'(product_q);
        flags_late_q <= flags_q;
      end
      if (stage_q[8]) begin
        signed_total_q <= positive_q ? total_q : -total_q;
      end
      vid_valid_o <= stage_q[9] && flags_late_q[2];
      if (stage_q[9] && flags_late_q[2]) begin
        vid_hs_o <= flags_late_q[1];
        vid_vs_o <= flags_late_q[0];
        if (output_rounded > 18'sd2047) begin
          vid_data_o <= 12'h7FF;
        end else if (output_rounded < -18'sd2048) begin
          vid_data_o <= 12'h800;
        end else begin
          vid_data_o <= output_rounded[11:0];
        end
      end
    end
  end

endmodule
