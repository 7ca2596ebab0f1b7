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

  logic signed [13:0] operand_x_i_q;
  logic signed [13:0] operand_x_q_q;
  logic signed [13:0] operand_coef_i_q;
  logic signed [13:0] operand_coef_q_q;
  logic signed [27:0] product_ii_q;
  logic signed [27:0] product_qq_q;
  logic signed [27:0] product_iq_q;
  logic signed [27:0] product_qi_q;
  logic signed [28:0] combine_i_q;
  logic signed [28:0] combine_q_q;
  logic signed [31:0] acc_i_q;
  logic signed [31:0] acc_q_q;
  logic               acc_clk;

  // SELECT, MULTIPLY, COMBINE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      operand_x_i_q    <= '0;
      operand_x_q_q    <= '0;
      operand_coef_i_q <= '0;
      operand_coef_q_q <= '0;
      product_ii_q     <= '0;
      product_qq_q     <= '0;
      product_iq_q     <= '0;
      product_qi_q     <= '0;
      combine_i_q      <= '0;
      combine_q_q      <= '0;
    end else begin
      operand_x_i_q    <= sample_i_i[select_i];
      operand_x_q_q    <= sample_q_i[select_i];
      operand_coef_i_q <= coef_i_i[select_i];
      operand_coef_q_q <= coef_q_i[select_i];

      product_ii_q <= operand_coef_i_q * operand_x_i_q;
      product_qq_q <= operand_coef_q_q * operand_x_q_q;
      product_iq_q <= operand_coef_i_q * operand_x_q_q;
      product_qi_q <= operand_coef_q_q * operand_x_i_q;

      combine_i_q <= 29'(product_ii_q) - 29'(product_qq_q);
      combine_q_q <= 29'(product_iq_q) + 29'(product_qi_q);
    end
  end

  // ACCUMULATE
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
