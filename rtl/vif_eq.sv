// Complex FIR equalizer built from eight-tap multiply-accumulate lanes.
module vif_eq #(
  parameter int EQ_TAPS = 24
) (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        x_valid_i,
  input  logic [13:0] x_i,
  input  logic [13:0] x_q,
  input  logic        coef_we_i,
  input  logic [4:0]  coef_tap_i,
  input  logic [13:0] coef_i_i,
  input  logic [13:0] coef_q_i,
  output logic        y_valid_o,
  output logic [13:0] y_i_o,
  output logic [13:0] y_q_o,
  output logic [2:0]  frame_cycle_o
);

  localparam int LANES = EQ_TAPS / 8;

  function automatic logic signed [31:0] add_saturate(
    input logic signed [31:0] a,
    input logic signed [31:0] b
  );
    logic signed [32:0] sum;
    sum = 33'(a) + 33'(b);
    if (sum[32] != sum[31]) begin
      return sum[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end
    return sum[31:0];
  endfunction

  // Takes bits 31..11 of the sum, so that the half to round up is bit 0.
  function automatic logic [13:0] round_saturate(input logic signed [20:0] value);
    logic signed [20:0] rounded;
    rounded = 21'($signed(value[20:1])) + 21'(value[0]);
    if (rounded[20:13] != {8{rounded[13]}}) begin
      return rounded[20] ? 14'h2000 : 14'h1fff;
    end
    return rounded[13:0];
  endfunction

  // FRAME CONTROL
  logic [2:0] frame_cycle_q;
  logic       frame_active_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      frame_cycle_q  <= 3'd7;
      frame_active_q <= 1'b0;
    end else if (x_valid_i) begin
      frame_cycle_q  <= 3'd0;
      frame_active_q <= 1'b1;
    end else if (frame_cycle_q != 3'd7) begin
      frame_cycle_q <= frame_cycle_q + 3'd1;
    end else begin
      frame_active_q <= 1'b0;
    end
  end

  assign frame_cycle_o = frame_cycle_q;

  // STAGE FLAGS
  logic operand_valid_q;
  logic operand_first_q;
  logic operand_last_q;
  logic product_valid_q;
  logic product_first_q;
  logic product_last_q;
  logic sum_valid_q;    // lane sums complete in the accumulators

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      operand_valid_q <= 1'b0;
      operand_first_q <= 1'b0;
      operand_last_q  <= 1'b0;
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q  <= 1'b0;
      sum_valid_q     <= 1'b0;
    end else begin
      operand_valid_q <= frame_active_q;
      operand_first_q <= frame_active_q && frame_cycle_q == 3'd0;
      operand_last_q  <= frame_active_q && frame_cycle_q == 3'd7;

      product_valid_q <= operand_valid_q;
      product_first_q <= operand_first_q;
      product_last_q  <= operand_last_q;

      sum_valid_q <= product_last_q;
    end
  end

  // TAP LINE
  logic signed [13:0] tap_i_q [EQ_TAPS];
  logic signed [13:0] tap_q_q [EQ_TAPS];
  logic               taps_clk;

  vif_clock_gate u_cg_taps (
    .clk_i     (clk_i),
    .enable_i  (x_valid_i),
    .test_en_i (scan_en_i),
    .gclk_o    (taps_clk)
  );

  always_ff @(posedge taps_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        tap_i_q[k] <= '0;
        tap_q_q[k] <= '0;
      end
    end else begin
      tap_i_q[0] <= x_i;
      tap_q_q[0] <= x_q;
      for (int k = 1; k < EQ_TAPS; k++) begin
        tap_i_q[k] <= tap_i_q[k-1];
        tap_q_q[k] <= tap_q_q[k-1];
      end
    end
  end

  // COEFFICIENT REGISTERS
  logic signed [13:0] coef_i [EQ_TAPS];
  logic signed [13:0] coef_q [EQ_TAPS];

  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_coef
    logic signed [13:0] coef_i_q;
    logic signed [13:0] coef_q_q;
    logic               coef_clk;

    vif_clock_gate u_cg_coef (
      .clk_i     (clk_i),
      .enable_i  (coef_we_i && coef_tap_i == 5'(k)),
      .test_en_i (scan_en_i),
      .gclk_o    (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        coef_i_q <= '0;
        coef_q_q <= '0;
      end else begin
        coef_i_q <= coef_i_i;
        coef_q_q <= coef_q_i;
      end
    end

    assign coef_i[k] = coef_i_q;
    assign coef_q[k] = coef_q_q;
  end

  // LANES
  logic signed [31:0] lane_sum_i [LANES];
  logic signed [31:0] lane_sum_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0][13:0] sample_i;
    logic [7:0][13:0] sample_q;
    logic [7:0][13:0] lane_coef_i;
    logic [7:0][13:0] lane_coef_q;

    for (genvar j = 0; j < 8; j++) begin : g_tap
      assign sample_i[j]    = tap_i_q[8*l+j];
      assign sample_q[j]    = tap_q_q[8*l+j];
      assign lane_coef_i[j] = coef_i[8*l+j];
      assign lane_coef_q[j] = coef_q[8*l+j];
    end

    vif_eq_lane u_lane (
      .clk_i        (clk_i),
      .rst_ni       (rst_ni),
      .scan_en_i    (scan_en_i),
      .select_i     (frame_cycle_q),
      .sample_i_i   (sample_i),
      .sample_q_i   (sample_q),
      .coef_i_i     (lane_coef_i),
      .coef_q_i     (lane_coef_q),
      .accumulate_i (product_valid_q),
      .first_i      (product_first_q),
      .sum_i_o      (lane_sum_i[l]),
      .sum_q_o      (lane_sum_q[l])
    );
  end

  // PAIR ADD
  logic signed [31:0] total_a_i;
  logic signed [31:0] total_a_q;
  logic signed [31:0] total_b_i;
  logic signed [31:0] total_b_q;
  logic               total_enable;

  if (LANES > 2) begin : g_pair
    logic signed [31:0] pair_i_q [2];
    logic signed [31:0] pair_q_q [2];
    logic               pair_valid_q;
    logic               pair_clk;

    vif_clock_gate u_cg_pair (
      .clk_i     (clk_i),
      .enable_i  (sum_valid_q),
      .test_en_i (scan_en_i),
      .gclk_o    (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        pair_i_q[0] <= '0;
        pair_q_q[0] <= '0;
      end else begin
        pair_i_q[0] <= add_saturate(lane_sum_i[0], lane_sum_i[1]);
        pair_q_q[0] <= add_saturate(lane_sum_q[0], lane_sum_q[1]);
      end
    end

    if (LANES == 4) begin : g_add
      always_ff @(posedge pair_clk or negedge rst_ni) begin
        if (!rst_ni) begin
          pair_i_q[1] <= '0;
          pair_q_q[1] <= '0;
        end else begin
          pair_i_q[1] <= add_saturate(lane_sum_i[2], lane_sum_i[3]);
          pair_q_q[1] <= add_saturate(lane_sum_q[2], lane_sum_q[3]);
        end
      end
    end else begin : g_pass
      // Lane 2 has no partner and is only delayed to meet the pair sum.
      always_ff @(posedge pair_clk or negedge rst_ni) begin
        if (!rst_ni) begin
          pair_i_q[1] <= '0;
          pair_q_q[1] <= '0;
        end else begin
          pair_i_q[1] <= lane_sum_i[2];
          pair_q_q[1] <= lane_sum_q[2];
        end
      end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        pair_valid_q <= 1'b0;
      end else begin
        pair_valid_q <= sum_valid_q;
      end
    end

    assign total_a_i    = pair_i_q[0];
    assign total_a_q    = pair_q_q[0];
    assign total_b_i    = pair_i_q[1];
    assign total_b_q    = pair_q_q[1];
    assign total_enable = pair_valid_q;
  end else begin : g_no_pair
    assign total_a_i    = lane_sum_i[0];
    assign total_a_q    = lane_sum_q[0];
    assign total_b_i    = lane_sum_i[1];
    assign total_b_q    = lane_sum_q[1];
    assign total_enable = sum_valid_q;
  end

  // TOTAL ADD
  logic signed [31:0] total_sum_i;
  logic signed [31:0] total_sum_q;
  logic signed [20:0] total_i_q;  // bits 31..11, all that rounding needs
  logic signed [20:0] total_q_q;
  logic               total_valid_q;
  logic               total_clk;

  assign total_sum_i = add_saturate(total_a_i, total_b_i);
  assign total_sum_q = add_saturate(total_a_q, total_b_q);

  vif_clock_gate u_cg_total (
    .clk_i     (clk_i),
    .enable_i  (total_enable),
    .test_en_i (scan_en_i),
    .gclk_o    (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      total_i_q <= '0;
      total_q_q <= '0;
    end else begin
      total_i_q <= total_sum_i[31:11];
      total_q_q <= total_sum_q[31:11];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      total_valid_q <= 1'b0;
    end else begin
      total_valid_q <= total_enable;
    end
  end

  // ROUND AND OUTPUT
  // The lanes finish one cycle before the output is due, so the round waits a cycle and
  // takes the total, which holds for at least 8 cycles.
  logic [13:0] y_i_q;
  logic [13:0] y_q_q;
  logic        y_valid_q;
  logic        total_late_q;
  logic        y_clk;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      total_late_q <= 1'b0;
    end else begin
      total_late_q <= total_valid_q;
    end
  end

  vif_clock_gate u_cg_y (
    .clk_i     (clk_i),
    .enable_i  (total_late_q),
    .test_en_i (scan_en_i),
    .gclk_o    (y_clk)
  );

  always_ff @(posedge y_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      y_i_q <= '0;
      y_q_q <= '0;
    end else begin
      y_i_q <= round_saturate(total_i_q);
      y_q_q <= round_saturate(total_q_q);
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      y_valid_q <= 1'b0;
    end else begin
      y_valid_q <= total_late_q;
    end
  end

  assign y_valid_o = y_valid_q;
  assign y_i_o     = y_i_q;
  assign y_q_o     = y_q_q;

endmodule
