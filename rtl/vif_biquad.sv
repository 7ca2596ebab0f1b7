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
  logic signed [13:0] x0_q;
  logic signed [13:0] x1_q;
  logic signed [13:0] x2_q;
  logic signed [13:0] y1_q;
  logic signed [13:0] y2_q;
  logic [2:0]         term;
  logic signed [13:0] coefficient;
  logic signed [13:0] sample;
  logic signed [13:0] coefficient_q;
  logic signed [13:0] sample_q;
  logic signed [27:0] product_q;
  trap_acc_t          accumulator_q;
  logic signed [13:0] result;
  logic               state_clk;

  // SEQUENCE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[6:0], valid_i};
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      x0_q <= '0;
    end else if (valid_i) begin
      x0_q <= data_i;
    end
  end

  // OPERAND SELECT
  always_comb begin
    term = 3'd4;
    sample = y2_q;
    if (step_q[0]) begin
      term = 3'd0;
      sample = x0_q;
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

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      coefficient_q <= '0;
      sample_q <= '0;
    end else begin
      coefficient_q <= coefficient;
      sample_q <= sample;
    end
  end

  // MULTIPLY
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      product_q <= '0;
    end else begin
      product_q <= coefficient_q * sample_q;
    end
  end

  // ACCUMULATE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      accumulator_q <= '0;
    end else if (step_q[2]) begin
      accumulator_q <= trap_acc_t'(product_q);
    end else if (|step_q[6:3]) begin
      accumulator_q <= trap_add(accumulator_q, trap_acc_t'(product_q));
    end
  end

  // NARROW AND SHIFT STATE
  assign result = trap_narrow14(accumulator_q);

  vif_clock_gate u_cg_state (
    .clk_i     (clk_i),
    .enable_i  (step_q[7]),
    .test_en_i (scan_en_i),
    .gclk_o    (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      x1_q <= '0;
      x2_q <= '0;
      y1_q <= '0;
      y2_q <= '0;
      data_o <= '0;
    end else begin
      x1_q <= x0_q;
      x2_q <= x1_q;
      y1_q <= result;
      y2_q <= y1_q;
      data_o <= result;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_o <= 1'b0;
    end else begin
      valid_o <= step_q[7];
    end
  end

endmodule
