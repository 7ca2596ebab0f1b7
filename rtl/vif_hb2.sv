// Second halfband, 27 to 13.5 MS/s, nineteen taps on one multiplier per rail.
module vif_hb2 (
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

  localparam int                 PAIRS       = 5;
  localparam int                 EVEN_TAPS   = 2 * PAIRS;
  localparam logic signed [13:0] CENTER_COEF = 14'sd4096;  // center is fed as a doubled sample
  localparam logic signed [28:0] ROUND       = 29'sd8192;  // half an output step

  logic               phase_q;                  // next sample starts an output
  logic               even_load;
  logic               odd_load;
  logic               even_clk;
  logic               odd_clk;
  logic               operand_clk;
  logic               product_clk;
  logic               acc_clk;
  logic               output_clk;
  logic signed [13:0] even_i_q [EVEN_TAPS];
  logic signed [13:0] even_q_q [EVEN_TAPS];
  logic signed [13:0] odd_i_q  [PAIRS];
  logic signed [13:0] odd_q_q  [PAIRS];
  logic               run_q;
  logic        [2:0]  step_q;
  logic signed [14:0] op_i_q;
  logic signed [14:0] op_q_q;
  logic        [2:0]  step_a_q;
  logic               first_a_q;
  logic               last_a_q;
  logic               valid_a_q;
  logic signed [28:0] prod_i_q;
  logic signed [28:0] prod_q_q;
  logic               first_b_q;
  logic               last_b_q;
  logic               valid_b_q;
  logic signed [28:0] acc_i_q;
  logic signed [28:0] acc_q_q;
  logic               done_q;
  logic signed [13:0] near_i;
  logic signed [13:0] far_i;
  logic signed [13:0] near_q;
  logic signed [13:0] far_q;

  // Each product is written as a select of products by constants, which
  // synthesis builds far smaller than one product by a selected coefficient.
  function automatic logic signed [28:0] tap_product(input logic signed [14:0] op,
                                                     input logic        [2:0]  step);
    if (step[2]) begin
      tap_product = step[0] ? op * 14'sd46 : op * -14'sd193;
    end else if (step[1]) begin
      tap_product = step[0] ? op * 14'sd545 : op * -14'sd1390;
    end else begin
      tap_product = step[0] ? op * 14'sd5088 : op * CENTER_COEF;
    end
  endfunction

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
      for (int k = 0; k < EVEN_TAPS; k++) begin
        even_i_q[k] <= 14'sd0;
        even_q_q[k] <= 14'sd0;
      end
    end else begin
      even_i_q[0] <= i_i;
      even_q_q[0] <= q_i;
      for (int k = 1; k < EVEN_TAPS; k++) begin
        even_i_q[k] <= even_i_q[k-1];
        even_q_q[k] <= even_q_q[k-1];
      end
    end
  end

  always_ff @(posedge odd_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int k = 0; k < PAIRS; k++) begin
        odd_i_q[k] <= 14'sd0;
        odd_q_q[k] <= 14'sd0;
      end
    end else begin
      odd_i_q[0] <= i_i;
      odd_q_q[0] <= q_i;
      for (int k = 1; k < PAIRS; k++) begin
        odd_i_q[k] <= odd_i_q[k-1];
        odd_q_q[k] <= odd_q_q[k-1];
      end
    end
  end

  // STEP SEQUENCER
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      run_q  <= 1'b0;
      step_q <= 3'd0;
    end else if (even_load) begin
      run_q  <= 1'b1;
      step_q <= 3'd0;
    end else if (run_q) begin
      if (step_q == 3'(PAIRS)) begin
        run_q <= 1'b0;
      end else begin
        step_q <= step_q + 3'd1;
      end
    end
  end

  // OPERAND SELECT
  // Step 0 takes the center sample before the odd line moves, and steps
  // 1 to PAIRS add the symmetric pairs of the even line from the center out.
  always_comb begin
    near_i = odd_i_q[PAIRS-1];
    far_i  = odd_i_q[PAIRS-1];
    near_q = odd_q_q[PAIRS-1];
    far_q  = odd_q_q[PAIRS-1];
    for (int p = 1; p <= PAIRS; p++) begin
      if (step_q == 3'(p)) begin
        near_i = even_i_q[PAIRS-p];
        far_i  = even_i_q[PAIRS+p-1];
        near_q = even_q_q[PAIRS-p];
        far_q  = even_q_q[PAIRS+p-1];
      end
    end
  end

  vif_clock_gate u_cg_operand (
    .clk_i    (clk_i),
    .enable_i (run_q),
    .test_en_i(scan_en_i),
    .gclk_o   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      op_i_q    <= 15'sd0;
      op_q_q    <= 15'sd0;
      step_a_q  <= 3'd0;
      first_a_q <= 1'b0;
      last_a_q  <= 1'b0;
    end else begin
      op_i_q    <= 15'(near_i) + 15'(far_i);
      op_q_q    <= 15'(near_q) + 15'(far_q);
      step_a_q  <= step_q;
      first_a_q <= step_q == 3'd0;
      last_a_q  <= step_q == 3'(PAIRS);
    end
  end

  // PRODUCTS
  vif_clock_gate u_cg_product (
    .clk_i    (clk_i),
    .enable_i (valid_a_q),
    .test_en_i(scan_en_i),
    .gclk_o   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      prod_i_q  <= 29'sd0;
      prod_q_q  <= 29'sd0;
      first_b_q <= 1'b0;
      last_b_q  <= 1'b0;
    end else begin
      prod_i_q  <= tap_product(op_i_q, step_a_q);
      prod_q_q  <= tap_product(op_q_q, step_a_q);
      first_b_q <= first_a_q;
      last_b_q  <= last_a_q;
    end
  end

  // ACCUMULATE
  vif_clock_gate u_cg_acc (
    .clk_i    (clk_i),
    .enable_i (valid_b_q),
    .test_en_i(scan_en_i),
    .gclk_o   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_i_q <= 29'sd0;
      acc_q_q <= 29'sd0;
    end else begin
      acc_i_q <= (first_b_q ? ROUND : acc_i_q) + prod_i_q;
      acc_q_q <= (first_b_q ? ROUND : acc_q_q) + prod_q_q;
    end
  end

  // PIPELINE STROBES
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_a_q <= 1'b0;
      valid_b_q <= 1'b0;
      done_q    <= 1'b0;
      valid_o   <= 1'b0;
    end else begin
      valid_a_q <= run_q;
      valid_b_q <= valid_a_q;
      done_q    <= valid_b_q & last_b_q;
      valid_o   <= done_q;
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
