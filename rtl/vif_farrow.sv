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

  // Only the offset bits can be nonzero, so the bits above them are tied off.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      reg_rdata_o[11:0] <= '0;
    end else if (reg_addr_i == ADDR_VIDEO_OFFSET) begin
      reg_rdata_o[11:0] <= offset_q;
    end else begin
      reg_rdata_o[11:0] <= '0;
    end
  end

  assign reg_rdata_o[31:12] = '0;

  // INPUT REGISTERS
  logic               video_valid_q;
  logic signed [13:0] video_q;
  logic               positive_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      video_valid_q <= 1'b0;
      video_q <= '0;
      positive_q <= 1'b0;
    end else begin
      video_valid_q <= video_valid_i;
      positive_q <= standard_i == STANDARD_L;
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
  logic [FIFO_DEPTH-1:0]   slot_clk;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      write_pointer_q <= '0;
    end else if (phase_valid_i) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_slot
    vif_clock_gate u_cg_slot (
      .clk_i     (clk_i),
      .enable_i  (phase_valid_i && write_pointer_q == POINTER_BITS'(k)),
      .test_en_i (scan_en_i),
      .gclk_o    (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k] or negedge rst_ni) begin
      if (!rst_ni) begin
        fifo_q[k] <= '0;
      end else begin
        fifo_q[k] <= {phase_emit_i, phase_hs_i, phase_vs_i, phase_mu_i};
      end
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
  // The window and the current entry hold from stage 0 to the end of stage 7, because the next
  // trapped sample is at least 8 cycles later. The coefficients are therefore formed straight
  // from the points at stage 1, and p1, mu and the flags are read where they are needed.
  logic signed [15:0] c1_q;
  logic signed [15:0] c2_q;
  logic signed [13:0] mu;
  logic signed [18:0] c2_full;
  logic signed [18:0] c3_full;
  logic               coefficient_clk;

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end
    if (value < -19'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  assign mu = $signed({1'b0, current_q[12:0]});
  assign c2_full = ((19'(p0_q) <<< 1) + (19'(p2_q) <<< 2) - (19'(p1_q) <<< 2) - 19'(p1_q) - 19'(p3_q) + 19'sd1) >>> 1;
  assign c3_full = (19'(p3_q) - 19'(p0_q) + 19'(p1_q) + (19'(p1_q) <<< 1) - 19'(p2_q) - (19'(p2_q) <<< 1) + 19'sd1) >>> 1;

  vif_clock_gate u_cg_coefficient (
    .clk_i     (clk_i),
    .enable_i  (stage_q[1]),
    .test_en_i (scan_en_i),
    .gclk_o    (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      c1_q <= '0;
      c2_q <= '0;
    end else begin
      c1_q <= 16'((17'(p2_q) - 17'(p0_q) + 17'sd1) >>> 1);
      c2_q <= saturate16(c2_full);
    end
  end

  // HORNER STEPS
  // The operand register takes c3, then s2, then s1, so the multiplier has flops at both ends.
  // The product is read only at stages 3, 5 and 7, so it loads only in the cycle before each.
  logic signed [15:0] operand_q;
  logic signed [29:0] product_q;
  logic signed [18:0] s2_sum;
  logic signed [18:0] s1_sum;
  logic               operand_load;
  logic               operand_clk;
  logic               product_clk;

  assign s2_sum = 19'((30'($signed({c2_q, 12'h800})) + product_q) >>> 12);
  assign s1_sum = 19'((30'($signed({c1_q, 12'h800})) + product_q) >>> 12);
  assign operand_load = stage_q[1] || stage_q[3] || stage_q[5];

  vif_clock_gate u_cg_operand (
    .clk_i     (clk_i),
    .enable_i  (operand_load),
    .test_en_i (scan_en_i),
    .gclk_o    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      operand_q <= '0;
    end else if (stage_q[1]) begin
      operand_q <= saturate16(c3_full);
    end else if (stage_q[3]) begin
      operand_q <= saturate16(s2_sum);
    end else begin
      operand_q <= saturate16(s1_sum);
    end
  end

  vif_clock_gate u_cg_product (
    .clk_i     (clk_i),
    .enable_i  (stage_q[2] || stage_q[4] || stage_q[6]),
    .test_en_i (scan_en_i),
    .gclk_o    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      product_q <= '0;
    end else begin
      product_q <= operand_q * mu;
    end
  end

  // OUTPUT NARROWING
  // The sign is applied in the output add as a ones' complement and a carry in. negate_q takes
  // the standard at stage 7, which is the value positive_q holds in stage 8.
  logic signed [31:0] total_q;
  logic               negate_q;
  logic [2:0]         flags_late_q;
  logic signed [31:0] output_sum;
  logic signed [17:0] output_rounded;
  logic               total_clk;

  assign output_sum = 32'($signed({offset_q, 14'h2000})) + (total_q ^ {32{negate_q}}) + 32'(negate_q);
  assign output_rounded = 18'(output_sum >>> 14);

  vif_clock_gate u_cg_total (
    .clk_i     (clk_i),
    .enable_i  (stage_q[7]),
    .test_en_i (scan_en_i),
    .gclk_o    (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      total_q <= '0;
      negate_q <= 1'b0;
      flags_late_q <= '0;
    end else begin
      total_q <= $signed({{6{p1_q[13]}}, p1_q, 12'd0}) + 32'(product_q);
      negate_q <= standard_i != STANDARD_L;
      flags_late_q <= current_q[15:13];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      vid_valid_o <= 1'b0;
      vid_data_o <= '0;
      vid_hs_o <= 1'b0;
      vid_vs_o <= 1'b0;
    end else begin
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
