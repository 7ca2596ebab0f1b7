// Sound trap coefficients and biquad arithmetic shared by the live traps and the trainer.
package vif_trap_pkg;

  // FORMATS
  localparam int TRAP_COEF_BITS = 14;
  localparam int TRAP_FRACTION  = 12;
  localparam int TRAP_ACC_BITS  = 32;
  localparam int TRAP_SETTLE    = 72;  // samples until the cascade's impulse response stays below 2^-12

  typedef logic signed [TRAP_COEF_BITS-1:0] trap_coef_t;
  typedef logic signed [TRAP_ACC_BITS-1:0]  trap_acc_t;

  // COEFFICIENT TABLE
  // Terms 0 to 4 are b0, b1, b2, c1, c2 of y[n] = b0 x[n] + b1 x[n-1] + b2 x[n-2] + c1 y[n-1] + c2 y[n-2].
  // Standard codes 5 to 7 are unused and select the B/G notches.
  function automatic trap_coef_t trap_coefficient(input logic [2:0] standard, input logic stage, input logic [2:0] term);
    trap_coef_t b0;
    trap_coef_t b1;
    trap_coef_t c1;
    trap_coef_t c2;

    c2 = -14'sd3318;
    case ({standard, stage})
      4'b000_1: begin b0 = 14'sd3697; b1 = 14'sd6683; c1 = -14'sd6664; end
      4'b001_0: begin b0 = 14'sd3697; b1 = 14'sd7343; c1 = -14'sd7323; end
      4'b001_1: begin b0 = 14'sd3697; b1 = 14'sd6755; c1 = -14'sd6735; end
      4'b010_0: begin b0 = 14'sd3697; b1 = 14'sd6948; c1 = -14'sd6928; end
      4'b010_1: begin b0 = 14'sd3697; b1 = 14'sd7362; c1 = -14'sd7342; end
      4'b011_0: begin b0 = 14'sd3697; b1 = 14'sd7343; c1 = -14'sd7323; end
      4'b011_1: begin b0 = 14'sd3697; b1 = 14'sd6755; c1 = -14'sd6735; end
      4'b100_0: begin b0 = 14'sd3700; b1 = 14'sd3700; c1 = -14'sd3686; end
      4'b100_1: begin b0 = 14'sd3699; b1 = 14'sd4346; c1 = -14'sd4331; end
      4'b101_1,
      4'b110_1,
      4'b111_1: begin b0 = 14'sd3697; b1 = 14'sd6683; c1 = -14'sd6664; end
      default:  begin b0 = 14'sd3698; b1 = 14'sd6179; c1 = -14'sd6160; end
    endcase

    case (term)
      3'd0:    return b0;
      3'd1:    return b1;
      3'd2:    return b0;
      3'd3:    return c1;
      default: return c2;
    endcase
  endfunction

  // ACCUMULATION
  function automatic trap_acc_t trap_add(input trap_acc_t accumulator, input trap_acc_t product);
    logic signed [TRAP_ACC_BITS:0] sum;

    sum = {accumulator[TRAP_ACC_BITS-1], accumulator} + {product[TRAP_ACC_BITS-1], product};
    if (sum[TRAP_ACC_BITS] != sum[TRAP_ACC_BITS-1]) begin
      return sum[TRAP_ACC_BITS] ? {1'b1, {(TRAP_ACC_BITS-1){1'b0}}} : {1'b0, {(TRAP_ACC_BITS-1){1'b1}}};
    end
    return sum[TRAP_ACC_BITS-1:0];
  endfunction

  // NARROWING
  // The rounding add works on 33 bits, so adding the half to the largest accumulator cannot wrap.
  function automatic logic signed [TRAP_ACC_BITS-TRAP_FRACTION:0] trap_round(input trap_acc_t accumulator);
    logic signed [TRAP_ACC_BITS:0] sum;

    sum = {accumulator[TRAP_ACC_BITS-1], accumulator} + (33'sd1 <<< (TRAP_FRACTION - 1));
    return sum[TRAP_ACC_BITS:TRAP_FRACTION];
  endfunction

  function automatic logic signed [13:0] trap_narrow14(input trap_acc_t accumulator);
    logic signed [TRAP_ACC_BITS-TRAP_FRACTION:0] rounded;

    rounded = trap_round(accumulator);
    if (rounded > 21'sd8191) begin
      return 14'sd8191;
    end
    if (rounded < -21'sd8192) begin
      return -14'sd8192;
    end
    return rounded[13:0];
  endfunction

  function automatic logic signed [15:0] trap_narrow16(input trap_acc_t accumulator);
    logic signed [TRAP_ACC_BITS-TRAP_FRACTION:0] rounded;

    rounded = trap_round(accumulator);
    if (rounded > 21'sd32767) begin
      return 16'sd32767;
    end
    if (rounded < -21'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

endpackage
