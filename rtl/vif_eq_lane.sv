// Equalizer lane that works through eight taps with one complex multiply-accumulate.
module vif_eq_lane (
  input  logic                     clk_i,
  input  logic                     rst_ni,
  input  logic                     scan_en_i,
  input  logic [2:0]               select_i,
  input  logic [7:0][13:0]         sample_i_i,
  input  logic [7:0][13:0]         sample_q_i,
  input  logic [7:0][13:0]         coef_i_i,
  input  logic [7:0][13:0]         coef_q_i,
  input  logic                     accumulate_i,  // combine stage holds a tap
  input  logic                     first_i,       // combine stage holds tap 8l
  output logic signed [31:0]       sum_i_o,
  output logic signed [31:0]       sum_q_o
);

  // SELECT
  // The packed inputs are unsigned, so every operand is taken as signed before the pre-adds
  // widen it.
  logic signed [13:0] sample_i;
  logic signed [13:0] sample_q;
  logic signed [13:0] coef_i;
  logic signed [13:0] coef_q;

  assign sample_i = $signed(sample_i_i[select_i]);
  assign sample_q = $signed(sample_q_i[select_i]);
  assign coef_i   = $signed(coef_i_i[select_i]);
  assign coef_q   = $signed(coef_q_i[select_i]);

  logic signed [13:0] operand_x_i_q;
  logic signed [13:0] operand_x_q_q;
  logic signed [13:0] operand_coef_i_q;
  logic signed [14:0] operand_x_sum_q;            // xI + xQ
  logic signed [14:0] operand_coef_sum_q;         // cI + cQ
  logic signed [14:0] operand_coef_difference_q;  // cQ - cI

  // MULTIPLY AND COMBINE
  // Three products give both rails: cI xI - cQ xQ = cI (xI + xQ) - xQ (cI + cQ) and
  // cI xQ + cQ xI = cI (xI + xQ) + xI (cQ - cI). Every term is at most 2^27 in magnitude and
  // so are the true sums, so 29-bit two's complement gives them exactly.
  logic signed [28:0] product_common;
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic signed [28:0] combine_i_q;
  logic signed [28:0] combine_q_q;

  assign product_common = 29'(operand_coef_i_q) * 29'(operand_x_sum_q);
  assign product_i      = 29'(operand_x_q_q) * 29'(operand_coef_sum_q);
  assign product_q      = 29'(operand_x_i_q) * 29'(operand_coef_difference_q);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      operand_x_i_q             <= '0;
      operand_x_q_q             <= '0;
      operand_coef_i_q          <= '0;
      operand_x_sum_q           <= '0;
      operand_coef_sum_q        <= '0;
      operand_coef_difference_q <= '0;
      combine_i_q               <= '0;
      combine_q_q               <= '0;
    end else begin
      operand_x_i_q             <= sample_i;
      operand_x_q_q             <= sample_q;
      operand_coef_i_q          <= coef_i;
      operand_x_sum_q           <= 15'(sample_i) + 15'(sample_q);
      operand_coef_sum_q        <= 15'(coef_i) + 15'(coef_q);
      operand_coef_difference_q <= 15'(coef_q) - 15'(coef_i);

      combine_i_q <= product_common - product_i;
      combine_q_q <= product_common + product_q;
    end
  end

  // ACCUMULATE
  logic signed [31:0] acc_i_q;
  logic signed [31:0] acc_q_q;
  logic               acc_clk;

  vif_clock_gate u_cg_acc (
    .clk_i     (clk_i),
    .enable_i  (accumulate_i),
    .test_en_i (scan_en_i),
    .gclk_o    (acc_clk)
  );

  // Eight products of at most 2^27 stay within 2^30, so the accumulator
  // needs no saturation.
  always_ff @(posedge acc_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_i_q <= '0;
      acc_q_q <= '0;
    end else begin
      acc_i_q <= (first_i ? 32'sd0 : acc_i_q) + 32'(combine_i_q);
      acc_q_q <= (first_i ? 32'sd0 : acc_q_q) + 32'(combine_q_q);
    end
  end

  assign sum_i_o = acc_i_q;
  assign sum_q_o = acc_q_q;

endmodule
