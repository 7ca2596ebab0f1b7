// One notch stage of the sound trap, with its own time-shared multiplier.
module vif_biquad
  import vif_trap_pkg::*;
#(
  parameter logic STAGE = 1'b0
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic [2:0]         standard_i,
  input  logic               valid_i,
  input  logic signed [13:0] data_i,
  output logic               valid_o,
  output logic signed [13:0] data_o
);

  logic [7:0]         step_q;      // step_q[k] is high k+1 cycles after valid_i
  logic signed [13:0] x1_q;
  logic signed [13:0] x2_q;
  logic signed [13:0] y1_q;
  logic signed [13:0] y2_q;
  logic [2:0]         term;
  logic signed [13:0] coefficient;
  logic signed [13:0] sample;
  logic signed [13:0] coefficient_q;
  logic signed [13:0] sample_q;
  logic signed [26:0] product_q;
  logic signed [29:0] accumulator_q;
  logic signed [13:0] result;
  logic               operand_clk;
  logic               product_clk;
  logic               accumulator_clk;
  logic               input_clk;
  logic               state_clk;

  // SEQUENCE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[6:0], valid_i};
    end
  end

  // OPERAND SELECT
  // data_i is read as x0 at step 0 and again into the input history at step 2, so it must hold
  // from valid_i to step 2. Both sources in vif_trap are registers that change only with their
  // strobe, at least 8 cycles apart.
  always_comb begin
    term = 3'd4;
    sample = y2_q;
    if (step_q[0]) begin
      term = 3'd0;
      sample = data_i;
    end else if (step_q[1]) begin
      term = 3'd1;
      sample = x1_q;
    end else if (step_q[2]) begin
      term = 3'd2;
      sample = x2_q;
    end else if (step_q[3]) begin
      term = 3'd3;
      sample = y1_q;
    end
    coefficient = trap_coefficient(standard_i, STAGE, term);
  end

  vif_clock_gate u_cg_operand (
    .clk_i     (clk_i),
    .enable_i  (|step_q[4:0]),
    .test_en_i (scan_en_i),
    .gclk_o    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      coefficient_q <= '0;
      sample_q <= '0;
    end else begin
      coefficient_q <= coefficient;
      sample_q <= sample;
    end
  end

  // MULTIPLY
  // Every table entry is at most 7362 in magnitude, so a product fits 27 bits. A coefficient of
  // -8192 would overflow it.
  vif_clock_gate u_cg_product (
    .clk_i     (clk_i),
    .enable_i  (|step_q[5:1]),
    .test_en_i (scan_en_i),
    .gclk_o    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      product_q <= '0;
    end else begin
      product_q <= coefficient_q * sample_q;
    end
  end

  // ACCUMULATE
  // The five products of one sample sum to less than 2^28 in magnitude (25,416 x 8192 at most
  // over the table), so the live path needs neither the 32-bit width nor the saturation.
  vif_clock_gate u_cg_accumulator (
    .clk_i     (clk_i),
    .enable_i  (|step_q[6:2]),
    .test_en_i (scan_en_i),
    .gclk_o    (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      accumulator_q <= '0;
    end else if (step_q[2]) begin
      accumulator_q <= 30'(product_q);
    end else begin
      accumulator_q <= accumulator_q + 30'(product_q);
    end
  end

  // INPUT HISTORY
  // x1 and x2 are last read at steps 1 and 2, so they shift at step 2 while data_i still holds.
  vif_clock_gate u_cg_input (
    .clk_i     (clk_i),
    .enable_i  (step_q[2]),
    .test_en_i (scan_en_i),
    .gclk_o    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      x1_q <= '0;
      x2_q <= '0;
    end else begin
      x1_q <= data_i;
      x2_q <= x1_q;
    end
  end

  // NARROW AND SHIFT STATE
  assign result = trap_narrow14(trap_acc_t'(accumulator_q));

  vif_clock_gate u_cg_state (
    .clk_i     (clk_i),
    .enable_i  (step_q[7]),
    .test_en_i (scan_en_i),
    .gclk_o    (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      y1_q <= '0;
      y2_q <= '0;
    end else begin
      y1_q <= result;
      y2_q <= y1_q;
    end
  end

  assign data_o = y1_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_o <= 1'b0;
    end else begin
      valid_o <= step_q[7];
    end
  end

endmodule
