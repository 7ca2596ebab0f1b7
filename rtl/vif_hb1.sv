// First halfband, 54 to 27 MS/s, seven taps on one shared multiplier.
module vif_hb1 (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               valid_i,
  input  logic signed [13:0] i_i,
  input  logic signed [13:0] q_i,
  output logic               valid_o,
  output logic signed [13:0] i_o,
  output logic signed [13:0] q_o
);

  localparam logic signed [13:0] COEF_NEAR = 14'sd4714;  // Q14, taps next to the center
  localparam logic signed [13:0] COEF_FAR  = -14'sd618;  // Q14, outer taps
  localparam logic signed [28:0] ROUND     = 29'sd8192;  // half an output step

  logic               phase_q;                  // next sample starts an output
  logic               even_load;
  logic               odd_load;
  logic               even_clk;
  logic               odd_clk;
  logic               acc_i_clk;
  logic               acc_q_clk;
  logic               output_clk;
  logic signed [13:0] even_i_q [4];
  logic signed [13:0] even_q_q [4];
  logic signed [13:0] odd_i_q  [2];
  logic signed [13:0] odd_q_q  [2];
  logic signed [13:0] center_i_q;
  logic signed [13:0] center_q_q;
  logic               run_q;
  logic        [1:0]  step_q;                   // bit 0 selects the rail, bit 1 the pair
  logic signed [13:0] near;
  logic signed [13:0] far;
  logic signed [14:0] op_q;
  logic        [1:0]  step_a_q;
  logic               valid_a_q;
  logic signed [28:0] prod_q;
  logic        [1:0]  step_b_q;
  logic               valid_b_q;
  logic signed [28:0] acc_base;
  logic signed [28:0] acc_i_q;
  logic signed [28:0] acc_q_q;
  logic signed [28:0] acc_sum;
  logic               done_q;

  // The accumulators start from the rounding constant and stay below 2^28 in
  // magnitude, so the narrow only shifts and saturates.
  function automatic logic signed [13:0] narrow_sum(input logic signed [28:0] sum);
    logic signed [14:0] shifted;
    shifted = 15'(sum >>> 14);
    if (shifted > 15'sd8191) begin
      narrow_sum = 14'sd8191;
    end else if (shifted < -15'sd8192) begin
      narrow_sum = -14'sd8192;
    end else begin
      narrow_sum = shifted[13:0];
    end
  endfunction

  // DECIMATION PHASE
  assign even_load = valid_i & phase_q;
  assign odd_load  = valid_i & ~phase_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      phase_q <= 1'b0;
    end else if (valid_i) begin
      phase_q <= ~phase_q;
    end
  end

  // DELAY LINES
  // The center is copied with each even sample, because the odd line can move
  // two cycles later while the accumulators still need it for two more cycles.
  vif_clock_gate u_cg_even (
    .clk_i    (clk_i),
    .enable_i (even_load),
    .test_en_i(scan_en_i),
    .gclk_o   (even_clk)
  );

  vif_clock_gate u_cg_odd (
    .clk_i    (clk_i),
    .enable_i (odd_load),
    .test_en_i(scan_en_i),
    .gclk_o   (odd_clk)
  );

  always_ff @(posedge even_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int k = 0; k < 4; k++) begin
        even_i_q[k] <= 14'sd0;
        even_q_q[k] <= 14'sd0;
      end
      center_i_q <= 14'sd0;
      center_q_q <= 14'sd0;
    end else begin
      even_i_q[0] <= i_i;
      even_q_q[0] <= q_i;
      for (int k = 1; k < 4; k++) begin
        even_i_q[k] <= even_i_q[k-1];
        even_q_q[k] <= even_q_q[k-1];
      end
      center_i_q <= odd_i_q[1];
      center_q_q <= odd_q_q[1];
    end
  end

  always_ff @(posedge odd_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int k = 0; k < 2; k++) begin
        odd_i_q[k] <= 14'sd0;
        odd_q_q[k] <= 14'sd0;
      end
    end else begin
      odd_i_q[0] <= i_i;
      odd_q_q[0] <= q_i;
      odd_i_q[1] <= odd_i_q[0];
      odd_q_q[1] <= odd_q_q[0];
    end
  end

  // STEP SEQUENCER
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      run_q  <= 1'b0;
      step_q <= 2'd0;
    end else if (even_load) begin
      run_q  <= 1'b1;
      step_q <= 2'd0;
    end else if (run_q) begin
      if (step_q == 2'd3) begin
        run_q <= 1'b0;
      end else begin
        step_q <= step_q + 2'd1;
      end
    end
  end

  // OPERAND SELECT
  // The operand and product stages load in every cycle. Outside a run their
  // values are never used, so they need neither a hold nor a gate.
  always_comb begin
    case (step_q)
      2'd0: begin
        near = even_i_q[0];
        far  = even_i_q[3];
      end
      2'd1: begin
        near = even_q_q[0];
        far  = even_q_q[3];
      end
      2'd2: begin
        near = even_i_q[1];
        far  = even_i_q[2];
      end
      default: begin
        near = even_q_q[1];
        far  = even_q_q[2];
      end
    endcase
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      op_q      <= 15'sd0;
      step_a_q  <= 2'd0;
      valid_a_q <= 1'b0;
    end else begin
      op_q      <= 15'(near) + 15'(far);
      step_a_q  <= step_q;
      valid_a_q <= run_q;
    end
  end

  // PRODUCT
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      prod_q    <= 29'sd0;
      step_b_q  <= 2'd0;
      valid_b_q <= 1'b0;
    end else begin
      prod_q    <= op_q * (step_a_q[1] ? COEF_NEAR : COEF_FAR);
      step_b_q  <= step_a_q;
      valid_b_q <= valid_a_q;
    end
  end

  // ACCUMULATE
  // The first product of each rail adds the center sample times 0.5 and the
  // rounding constant. Bit 0 of the step selects the rail.
  always_comb begin
    case (step_b_q)
      2'd0: acc_base = (29'(center_i_q) <<< 13) + ROUND;
      2'd1: acc_base = (29'(center_q_q) <<< 13) + ROUND;
      2'd2: acc_base = acc_i_q;
      default: acc_base = acc_q_q;
    endcase
  end

  assign acc_sum = acc_base + prod_q;

  vif_clock_gate u_cg_acc_i (
    .clk_i    (clk_i),
    .enable_i (valid_b_q & ~step_b_q[0]),
    .test_en_i(scan_en_i),
    .gclk_o   (acc_i_clk)
  );

  vif_clock_gate u_cg_acc_q (
    .clk_i    (clk_i),
    .enable_i (valid_b_q & step_b_q[0]),
    .test_en_i(scan_en_i),
    .gclk_o   (acc_q_clk)
  );

  always_ff @(posedge acc_i_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_i_q <= 29'sd0;
    end else begin
      acc_i_q <= acc_sum;
    end
  end

  always_ff @(posedge acc_q_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_q_q <= 29'sd0;
    end else begin
      acc_q_q <= acc_sum;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      done_q  <= 1'b0;
      valid_o <= 1'b0;
    end else begin
      done_q  <= valid_b_q & (step_b_q == 2'd3);
      valid_o <= done_q;
    end
  end

  // ROUND AND SATURATE
  vif_clock_gate u_cg_output (
    .clk_i    (clk_i),
    .enable_i (done_q),
    .test_en_i(scan_en_i),
    .gclk_o   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      i_o <= 14'sd0;
      q_o <= 14'sd0;
    end else begin
      i_o <= narrow_sum(acc_i_q);
      q_o <= narrow_sum(acc_q_q);
    end
  end

endmodule
