// Carrier rotator that moves the vision carrier from -2.625 MHz to 0 Hz.
module vif_rot (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               valid_i,
  input  logic signed [13:0] i_i,
  input  logic signed [13:0] q_i,
  input  logic               invert_i,
  output logic               valid_o,
  output logic signed [13:0] i_o,
  output logic signed [13:0] q_o
);

  localparam logic [5:0] ADVANCE   = 6'd29;  // -7 steps of 1/36 turn
  localparam logic [5:0] HALF_TURN = 6'd18;
  localparam logic signed [27:0] ROUND = 28'sd4096;  // half an output step

  logic        [5:0]  index_q;
  logic        [5:0]  angle_q;
  logic        [5:0]  angle_next;
  logic        [6:0]  index_sum;
  logic        [6:0]  angle_sum;
  logic signed [13:0] in_i_q;
  logic signed [13:0] in_q_q;
  logic               run_q;
  logic        [1:0]  step_q;
  logic signed [27:0] table_word;
  logic signed [13:0] cosine;
  logic signed [13:0] sine;
  logic signed [13:0] operand_a;
  logic signed [13:0] operand_b;
  logic signed [13:0] op_a_q;
  logic signed [13:0] op_b_q;
  logic        [1:0]  step_a_q;
  logic               valid_a_q;
  logic signed [27:0] prod_q;
  logic        [1:0]  step_b_q;
  logic               valid_b_q;
  logic signed [27:0] acc_i_q;
  logic signed [27:0] acc_q_q;
  logic signed [27:0] acc_sum;
  logic               done_q;
  logic               input_clk;
  logic               operand_clk;
  logic               product_clk;
  logic               acc_i_clk;
  logic               acc_q_clk;
  logic               output_clk;

  // ROTATION TABLE
  function automatic logic [27:0] rotation(input logic [5:0] angle);
    case (angle)
      6'd0: rotation = {14'sd8191, 14'sd0};
      6'd1: rotation = {14'sd8067, 14'sd1422};
      6'd2: rotation = {14'sd7697, 14'sd2801};
      6'd3: rotation = {14'sd7094, 14'sd4096};
      6'd4: rotation = {14'sd6275, 14'sd5265};
      6'd5: rotation = {14'sd5265, 14'sd6275};
      6'd6: rotation = {14'sd4096, 14'sd7094};
      6'd7: rotation = {14'sd2801, 14'sd7697};
      6'd8: rotation = {14'sd1422, 14'sd8067};
      6'd9: rotation = {14'sd0, 14'sd8191};
      6'd10: rotation = {-14'sd1422, 14'sd8067};
      6'd11: rotation = {-14'sd2801, 14'sd7697};
      6'd12: rotation = {-14'sd4096, 14'sd7094};
      6'd13: rotation = {-14'sd5265, 14'sd6275};
      6'd14: rotation = {-14'sd6275, 14'sd5265};
      6'd15: rotation = {-14'sd7094, 14'sd4096};
      6'd16: rotation = {-14'sd7697, 14'sd2801};
      6'd17: rotation = {-14'sd8067, 14'sd1422};
      6'd18: rotation = {-14'sd8191, 14'sd0};
      6'd19: rotation = {-14'sd8067, -14'sd1422};
      6'd20: rotation = {-14'sd7697, -14'sd2801};
      6'd21: rotation = {-14'sd7094, -14'sd4096};
      6'd22: rotation = {-14'sd6275, -14'sd5265};
      6'd23: rotation = {-14'sd5265, -14'sd6275};
      6'd24: rotation = {-14'sd4096, -14'sd7094};
      6'd25: rotation = {-14'sd2801, -14'sd7697};
      6'd26: rotation = {-14'sd1422, -14'sd8067};
      6'd27: rotation = {14'sd0, -14'sd8191};
      6'd28: rotation = {14'sd1422, -14'sd8067};
      6'd29: rotation = {14'sd2801, -14'sd7697};
      6'd30: rotation = {14'sd4096, -14'sd7094};
      6'd31: rotation = {14'sd5265, -14'sd6275};
      6'd32: rotation = {14'sd6275, -14'sd5265};
      6'd33: rotation = {14'sd7094, -14'sd4096};
      6'd34: rotation = {14'sd7697, -14'sd2801};
      6'd35: rotation = {14'sd8067, -14'sd1422};
      default: rotation = 28'd0;
    endcase
  endfunction

  // Every table entry is at most 8191 in magnitude, so the accumulators with
  // the rounding constant stay inside 28 bits and the narrow only shifts and
  // saturates.
  function automatic logic signed [13:0] narrow_sum(input logic signed [27:0] sum);
    logic signed [14:0] shifted;
    shifted = 15'(sum >>> 13);
    if (shifted > 15'sd8191) begin
      narrow_sum = 14'sd8191;
    end else if (shifted < -15'sd8192) begin
      narrow_sum = -14'sd8192;
    end else begin
      narrow_sum = shifted[13:0];
    end
  endfunction

  // ANGLE PER SAMPLE
  assign index_sum  = 7'(index_q) + 7'(ADVANCE);
  assign angle_sum  = 7'(index_q) + (invert_i ? 7'(HALF_TURN) : 7'd0);
  assign angle_next = angle_sum >= 7'd36 ? 6'(angle_sum - 7'd36) : angle_sum[5:0];

  vif_clock_gate u_cg_input (
    .clk_i    (clk_i),
    .enable_i (valid_i),
    .test_en_i(scan_en_i),
    .gclk_o   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      index_q <= 6'd0;
      angle_q <= 6'd0;
      in_i_q  <= 14'sd0;
      in_q_q  <= 14'sd0;
    end else begin
      index_q <= index_sum >= 7'd36 ? 6'(index_sum - 7'd36) : index_sum[5:0];
      angle_q <= angle_next;
      in_i_q  <= i_i;
      in_q_q  <= q_i;
    end
  end

  // STEP SEQUENCER
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      run_q  <= 1'b0;
      step_q <= 2'd0;
    end else if (valid_i) begin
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
  assign table_word = rotation(angle_q);
  assign cosine     = table_word[27:14];
  assign sine       = table_word[13:0];

  always_comb begin
    case (step_q)
      2'd0: begin
        operand_a = in_i_q;
        operand_b = cosine;
      end
      2'd1: begin
        operand_a = in_q_q;
        operand_b = sine;
      end
      2'd2: begin
        operand_a = in_q_q;
        operand_b = cosine;
      end
      default: begin
        operand_a = in_i_q;
        operand_b = -sine;
      end
    endcase
  end

  vif_clock_gate u_cg_operand (
    .clk_i    (clk_i),
    .enable_i (run_q),
    .test_en_i(scan_en_i),
    .gclk_o   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      op_a_q   <= 14'sd0;
      op_b_q   <= 14'sd0;
      step_a_q <= 2'd0;
    end else begin
      op_a_q   <= operand_a;
      op_b_q   <= operand_b;
      step_a_q <= step_q;
    end
  end

  // PRODUCT
  vif_clock_gate u_cg_product (
    .clk_i    (clk_i),
    .enable_i (valid_a_q),
    .test_en_i(scan_en_i),
    .gclk_o   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      prod_q   <= 28'sd0;
      step_b_q <= 2'd0;
    end else begin
      prod_q   <= op_a_q * op_b_q;
      step_b_q <= step_a_q;
    end
  end

  // ACCUMULATE
  // Steps 0 and 1 build the real part, steps 2 and 3 the imaginary part.
  // The first step of each part starts from the rounding constant.
  assign acc_sum = (step_b_q[0] ? (step_b_q[1] ? acc_q_q : acc_i_q) : ROUND) + prod_q;

  vif_clock_gate u_cg_acc_i (
    .clk_i    (clk_i),
    .enable_i (valid_b_q & ~step_b_q[1]),
    .test_en_i(scan_en_i),
    .gclk_o   (acc_i_clk)
  );

  vif_clock_gate u_cg_acc_q (
    .clk_i    (clk_i),
    .enable_i (valid_b_q & step_b_q[1]),
    .test_en_i(scan_en_i),
    .gclk_o   (acc_q_clk)
  );

  always_ff @(posedge acc_i_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_i_q <= 28'sd0;
    end else begin
      acc_i_q <= acc_sum;
    end
  end

  always_ff @(posedge acc_q_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_q_q <= 28'sd0;
    end else begin
      acc_q_q <= acc_sum;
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
      done_q    <= valid_b_q & (step_b_q == 2'd3);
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
