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
  localparam logic [69:0]        COEFS       = {14'sd46, -14'sd193, 14'sd545, -14'sd1390, 14'sd5088};  // Q14, nearest pair in the low bits

  logic               phase_q;                  // next sample starts an output
  logic               even_load;
  logic               odd_load;
  logic               even_clk;
  logic               odd_clk;
  logic signed [13:0] even_i_q [EVEN_TAPS];
  logic signed [13:0] even_q_q [EVEN_TAPS];
  logic signed [13:0] odd_i_q  [PAIRS];
  logic signed [13:0] odd_q_q  [PAIRS];
  logic               run_q;
  logic        [2:0]  step_q;
  logic signed [14:0] op_i_q;
  logic signed [14:0] op_q_q;
  logic signed [13:0] coef_q;
  logic               first_a_q;
  logic               last_a_q;
  logic               valid_a_q;
  logic signed [28:0] prod_i_q;
  logic signed [28:0] prod_q_q;
  logic               first_b_q;
  logic               last_b_q;
  logic               valid_b_q;
  logic signed [31:0] acc_i_q;
  logic signed [31:0] acc_q_q;
  logic               done_q;
  logic signed [14:0] pair_i;
  logic signed [14:0] pair_q;
  logic signed [13:0] pair_coef;

  function automatic logic signed [31:0] add_saturate(input logic signed [31:0] a,
                                                      input logic signed [28:0] b);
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

  function automatic logic signed [13:0] narrow_sum(input logic signed [31:0] sum);
    logic signed [32:0] rounded;
    rounded = (33'(sum) + 33'sd8192) >>> 14;
    if (rounded > 33'sd8191) begin
      narrow_sum = 14'sd8191;
    end else if (rounded < -33'sd8192) begin
      narrow_sum = -14'sd8192;
    end else begin
      narrow_sum = rounded[13:0];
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
    pair_i    = 15'(odd_i_q[PAIRS-1]) + 15'(odd_i_q[PAIRS-1]);
    pair_q    = 15'(odd_q_q[PAIRS-1]) + 15'(odd_q_q[PAIRS-1]);
    pair_coef = CENTER_COEF;
    for (int p = 1; p <= PAIRS; p++) begin
      if (step_q == 3'(p)) begin
        pair_i    = 15'(even_i_q[PAIRS-p]) + 15'(even_i_q[PAIRS+p-1]);
        pair_q    = 15'(even_q_q[PAIRS-p]) + 15'(even_q_q[PAIRS+p-1]);
        pair_coef = COEFS[14*(p-1) +: 14];
      end
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      op_i_q    <= 15'sd0;
      op_q_q    <= 15'sd0;
      coef_q    <= 14'sd0;
      first_a_q <= 1'b0;
      last_a_q  <= 1'b0;
      valid_a_q <= 1'b0;
    end else begin
      if (run_q) begin
        op_i_q    <= pair_i;
        op_q_q    <= pair_q;
        coef_q    <= pair_coef;
        first_a_q <= step_q == 3'd0;
        last_a_q  <= step_q == 3'(PAIRS);
      end
      valid_a_q <= run_q;
    end
  end

  // PRODUCTS
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      prod_i_q  <= 29'sd0;
      prod_q_q  <= 29'sd0;
      first_b_q <= 1'b0;
      last_b_q  <= 1'b0;
      valid_b_q <= 1'b0;
    end else begin
      if (valid_a_q) begin
        prod_i_q  <= op_i_q * coef_q;
        prod_q_q  <= op_q_q * coef_q;
        first_b_q <= first_a_q;
        last_b_q  <= last_a_q;
      end
      valid_b_q <= valid_a_q;
    end
  end

  // ACCUMULATE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_i_q <= 32'sd0;
      acc_q_q <= 32'sd0;
      done_q  <= 1'b0;
    end else begin
      if (valid_b_q) begin
        acc_i_q <= add_saturate(first_b_q ? 32'sd0 : acc_i_q, prod_i_q);
        acc_q_q <= add_saturate(first_b_q ? 32'sd0 : acc_q_q, prod_q_q);
      end
      done_q <= valid_b_q & last_b_q;
    end
  end

  // ROUND AND SATURATE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      i_o     <= 14'sd0;
      q_o     <= 14'sd0;
      valid_o <= 1'b0;
    end else begin
      if (done_q) begin
        i_o <= narrow_sum(acc_i_q);
        q_o <= narrow_sum(acc_q_q);
      end
      valid_o <= done_q;
    end
  end

endmodule
