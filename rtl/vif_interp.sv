// Capture interpolator: brings each captured x sample to the line position of its window word.
module vif_interp (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               sample_valid_i,
  input  logic signed [13:0] x_i_i,
  input  logic signed [13:0] x_q_i,
  input  logic               cap_valid_i,
  input  logic [9:0]         cap_addr_i,
  input  logic [6:0]         cap_phase_i,
  output logic               cap_valid_o,
  output logic [9:0]         cap_addr_o,
  output logic signed [13:0] cap_i_o,
  output logic signed [13:0] cap_q_o
);

  localparam int HISTORY = 7;
  localparam logic [2:0] LAST_TAP = 3'd5;

  // TAP TABLE
  // Rows 0 to 16 of the 32 phases per sample. Row 32 - j is row j reversed and conjugated.
  function automatic logic [23:0] tap_word(input logic [4:0] row, input logic [2:0] tap);
    logic signed [11:0] tap_re;
    logic signed [11:0] tap_im;

    tap_re = 12'sd0;
    tap_im = 12'sd0;
    case ({row, tap})
      {5'd0, 3'd2}: begin tap_re = 12'sd1024; tap_im = 12'sd0; end
      {5'd1, 3'd0}: begin tap_re = -12'sd2; tap_im = 12'sd3; end
      {5'd1, 3'd1}: begin tap_re = -12'sd8; tap_im = -12'sd18; end
      {5'd1, 3'd2}: begin tap_re = 12'sd1015; tap_im = 12'sd35; end
      {5'd1, 3'd3}: begin tap_re = 12'sd16; tap_im = -12'sd29; end
      {5'd1, 3'd4}: begin tap_re = 12'sd6; tap_im = 12'sd9; end
      {5'd1, 3'd5}: begin tap_re = -12'sd2; tap_im = 12'sd0; end
      {5'd2, 3'd0}: begin tap_re = -12'sd4; tap_im = 12'sd5; end
      {5'd2, 3'd1}: begin tap_re = -12'sd15; tap_im = -12'sd35; end
      {5'd2, 3'd2}: begin tap_re = 12'sd1002; tap_im = 12'sd69; end
      {5'd2, 3'd3}: begin tap_re = 12'sd34; tap_im = -12'sd58; end
      {5'd2, 3'd4}: begin tap_re = 12'sd11; tap_im = 12'sd18; end
      {5'd2, 3'd5}: begin tap_re = -12'sd5; tap_im = 12'sd1; end
      {5'd3, 3'd0}: begin tap_re = -12'sd7; tap_im = 12'sd7; end
      {5'd3, 3'd1}: begin tap_re = -12'sd19; tap_im = -12'sd51; end
      {5'd3, 3'd2}: begin tap_re = 12'sd985; tap_im = 12'sd102; end
      {5'd3, 3'd3}: begin tap_re = 12'sd56; tap_im = -12'sd87; end
      {5'd3, 3'd4}: begin tap_re = 12'sd16; tap_im = 12'sd27; end
      {5'd3, 3'd5}: begin tap_re = -12'sd7; tap_im = 12'sd1; end
      {5'd4, 3'd0}: begin tap_re = -12'sd9; tap_im = 12'sd9; end
      {5'd4, 3'd1}: begin tap_re = -12'sd22; tap_im = -12'sd65; end
      {5'd4, 3'd2}: begin tap_re = 12'sd965; tap_im = 12'sd134; end
      {5'd4, 3'd3}: begin tap_re = 12'sd79; tap_im = -12'sd115; end
      {5'd4, 3'd4}: begin tap_re = 12'sd20; tap_im = 12'sd37; end
      {5'd4, 3'd5}: begin tap_re = -12'sd10; tap_im = 12'sd0; end
      {5'd5, 3'd0}: begin tap_re = -12'sd11; tap_im = 12'sd10; end
      {5'd5, 3'd1}: begin tap_re = -12'sd24; tap_im = -12'sd79; end
      {5'd5, 3'd2}: begin tap_re = 12'sd941; tap_im = 12'sd164; end
      {5'd5, 3'd3}: begin tap_re = 12'sd106; tap_im = -12'sd143; end
      {5'd5, 3'd4}: begin tap_re = 12'sd24; tap_im = 12'sd47; end
      {5'd5, 3'd5}: begin tap_re = -12'sd12; tap_im = 12'sd0; end
      {5'd6, 3'd0}: begin tap_re = -12'sd13; tap_im = 12'sd12; end
      {5'd6, 3'd1}: begin tap_re = -12'sd24; tap_im = -12'sd91; end
      {5'd6, 3'd2}: begin tap_re = 12'sd914; tap_im = 12'sd192; end
      {5'd6, 3'd3}: begin tap_re = 12'sd135; tap_im = -12'sd169; end
      {5'd6, 3'd4}: begin tap_re = 12'sd26; tap_im = 12'sd57; end
      {5'd6, 3'd5}: begin tap_re = -12'sd14; tap_im = 12'sd0; end
      {5'd7, 3'd0}: begin tap_re = -12'sd15; tap_im = 12'sd12; end
      {5'd7, 3'd1}: begin tap_re = -12'sd23; tap_im = -12'sd102; end
      {5'd7, 3'd2}: begin tap_re = 12'sd884; tap_im = 12'sd218; end
      {5'd7, 3'd3}: begin tap_re = 12'sd166; tap_im = -12'sd195; end
      {5'd7, 3'd4}: begin tap_re = 12'sd28; tap_im = 12'sd67; end
      {5'd7, 3'd5}: begin tap_re = -12'sd16; tap_im = -12'sd1; end
      {5'd8, 3'd0}: begin tap_re = -12'sd17; tap_im = 12'sd13; end
      {5'd8, 3'd1}: begin tap_re = -12'sd21; tap_im = -12'sd111; end
      {5'd8, 3'd2}: begin tap_re = 12'sd852; tap_im = 12'sd242; end
      {5'd8, 3'd3}: begin tap_re = 12'sd200; tap_im = -12'sd218; end
      {5'd8, 3'd4}: begin tap_re = 12'sd29; tap_im = 12'sd76; end
      {5'd8, 3'd5}: begin tap_re = -12'sd18; tap_im = -12'sd2; end
      {5'd9, 3'd0}: begin tap_re = -12'sd19; tap_im = 12'sd13; end
      {5'd9, 3'd1}: begin tap_re = -12'sd18; tap_im = -12'sd119; end
      {5'd9, 3'd2}: begin tap_re = 12'sd816; tap_im = 12'sd262; end
      {5'd9, 3'd3}: begin tap_re = 12'sd236; tap_im = -12'sd240; end
      {5'd9, 3'd4}: begin tap_re = 12'sd29; tap_im = 12'sd86; end
      {5'd9, 3'd5}: begin tap_re = -12'sd20; tap_im = -12'sd3; end
      {5'd10, 3'd0}: begin tap_re = -12'sd20; tap_im = 12'sd14; end
      {5'd10, 3'd1}: begin tap_re = -12'sd15; tap_im = -12'sd125; end
      {5'd10, 3'd2}: begin tap_re = 12'sd779; tap_im = 12'sd280; end
      {5'd10, 3'd3}: begin tap_re = 12'sd274; tap_im = -12'sd260; end
      {5'd10, 3'd4}: begin tap_re = 12'sd29; tap_im = 12'sd95; end
      {5'd10, 3'd5}: begin tap_re = -12'sd21; tap_im = -12'sd4; end
      {5'd11, 3'd0}: begin tap_re = -12'sd22; tap_im = 12'sd13; end
      {5'd11, 3'd1}: begin tap_re = -12'sd11; tap_im = -12'sd130; end
      {5'd11, 3'd2}: begin tap_re = 12'sd740; tap_im = 12'sd295; end
      {5'd11, 3'd3}: begin tap_re = 12'sd313; tap_im = -12'sd278; end
      {5'd11, 3'd4}: begin tap_re = 12'sd27; tap_im = 12'sd103; end
      {5'd11, 3'd5}: begin tap_re = -12'sd22; tap_im = -12'sd5; end
      {5'd12, 3'd0}: begin tap_re = -12'sd23; tap_im = 12'sd13; end
      {5'd12, 3'd1}: begin tap_re = -12'sd7; tap_im = -12'sd133; end
      {5'd12, 3'd2}: begin tap_re = 12'sd699; tap_im = 12'sd308; end
      {5'd12, 3'd3}: begin tap_re = 12'sd354; tap_im = -12'sd293; end
      {5'd12, 3'd4}: begin tap_re = 12'sd25; tap_im = 12'sd110; end
      {5'd12, 3'd5}: begin tap_re = -12'sd23; tap_im = -12'sd6; end
      {5'd13, 3'd0}: begin tap_re = -12'sd24; tap_im = 12'sd13; end
      {5'd13, 3'd1}: begin tap_re = -12'sd2; tap_im = -12'sd135; end
      {5'd13, 3'd2}: begin tap_re = 12'sd657; tap_im = 12'sd317; end
      {5'd13, 3'd3}: begin tap_re = 12'sd396; tap_im = -12'sd305; end
      {5'd13, 3'd4}: begin tap_re = 12'sd23; tap_im = 12'sd117; end
      {5'd13, 3'd5}: begin tap_re = -12'sd24; tap_im = -12'sd7; end
      {5'd14, 3'd0}: begin tap_re = -12'sd25; tap_im = 12'sd12; end
      {5'd14, 3'd1}: begin tap_re = 12'sd2; tap_im = -12'sd135; end
      {5'd14, 3'd2}: begin tap_re = 12'sd614; tap_im = 12'sd322; end
      {5'd14, 3'd3}: begin tap_re = 12'sd439; tap_im = -12'sd314; end
      {5'd14, 3'd4}: begin tap_re = 12'sd19; tap_im = 12'sd123; end
      {5'd14, 3'd5}: begin tap_re = -12'sd25; tap_im = -12'sd8; end
      {5'd15, 3'd0}: begin tap_re = -12'sd25; tap_im = 12'sd11; end
      {5'd15, 3'd1}: begin tap_re = 12'sd7; tap_im = -12'sd134; end
      {5'd15, 3'd2}: begin tap_re = 12'sd570; tap_im = 12'sd325; end
      {5'd15, 3'd3}: begin tap_re = 12'sd482; tap_im = -12'sd321; end
      {5'd15, 3'd4}: begin tap_re = 12'sd16; tap_im = 12'sd128; end
      {5'd15, 3'd5}: begin tap_re = -12'sd25; tap_im = -12'sd9; end
      {5'd16, 3'd0}: begin tap_re = -12'sd25; tap_im = 12'sd10; end
      {5'd16, 3'd1}: begin tap_re = 12'sd12; tap_im = -12'sd132; end
      {5'd16, 3'd2}: begin tap_re = 12'sd526; tap_im = 12'sd325; end
      {5'd16, 3'd3}: begin tap_re = 12'sd526; tap_im = -12'sd325; end
      {5'd16, 3'd4}: begin tap_re = 12'sd12; tap_im = 12'sd132; end
      {5'd16, 3'd5}: begin tap_re = -12'sd25; tap_im = -12'sd10; end
      default: ;
    endcase
    return {tap_re, tap_im};
  endfunction

  // HISTORY
  logic               history_clk;
  logic signed [13:0] history_i_q [HISTORY];
  logic signed [13:0] history_q_q [HISTORY];

  vif_clock_gate u_cg_history (
    .clk_i     (clk_i),
    .enable_i  (sample_valid_i),
    .test_en_i (scan_en_i),
    .gclk_o    (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int k = 0; k < HISTORY; k++) begin
        history_i_q[k] <= '0;
        history_q_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < HISTORY - 1; k++) begin
        history_i_q[k] <= history_i_q[k+1];
        history_q_q[k] <= history_q_q[k+1];
      end
      history_i_q[HISTORY-1] <= x_i_i;
      history_q_q[HISTORY-1] <= x_q_i;
    end
  end

  // PENDING CAPTURES
  // A word needs the two samples after its own, so each capture waits two strobes.
  logic       pending_valid_q [2];
  logic [9:0] pending_addr_q [2];
  logic [6:0] pending_phase_q [2];

  always_ff @(posedge history_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int k = 0; k < 2; k++) begin
        pending_valid_q[k] <= 1'b0;
        pending_addr_q[k] <= '0;
        pending_phase_q[k] <= '0;
      end
    end else begin
      pending_valid_q[0] <= pending_valid_q[1];
      pending_addr_q[0] <= pending_addr_q[1];
      pending_phase_q[0] <= pending_phase_q[1];
      pending_valid_q[1] <= cap_valid_i;
      pending_addr_q[1] <= cap_addr_i;
      pending_phase_q[1] <= cap_phase_i;
    end
  end

  // TAP SEQUENCER
  logic       run_q;
  logic [2:0] tap_q;
  logic       upper_q;   // J of 32 or more: taps start one sample later in the history
  logic [5:0] row_q;
  logic [9:0] word_addr_q;
  logic       start;
  logic       start_clk;

  assign start = sample_valid_i && pending_valid_q[0];

  vif_clock_gate u_cg_start (
    .clk_i     (clk_i),
    .enable_i  (start),
    .test_en_i (scan_en_i),
    .gclk_o    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      upper_q <= 1'b0;
      row_q <= '0;
      word_addr_q <= '0;
    end else begin
      upper_q <= pending_phase_q[0] >= 7'd32;
      row_q <= (pending_phase_q[0] >= 7'd32) ? 6'(pending_phase_q[0] - 7'd32) : pending_phase_q[0][5:0];
      word_addr_q <= pending_addr_q[0];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      run_q <= 1'b0;
      tap_q <= '0;
    end else if (start) begin
      run_q <= 1'b1;
      tap_q <= '0;
    end else if (run_q) begin
      if (tap_q == LAST_TAP) begin
        run_q <= 1'b0;
        tap_q <= '0;
      end else begin
        tap_q <= tap_q + 3'd1;
      end
    end
  end

  // OPERAND STAGE
  logic               mirror;
  logic [4:0]         table_row;
  logic [2:0]         table_tap;
  logic [2:0]         sample_index;
  logic [23:0]        table_word;
  logic signed [11:0] coef_re;
  logic signed [11:0] coef_im;
  logic signed [13:0] sample_i;
  logic signed [13:0] sample_q;

  assign mirror = row_q > 6'd16;
  assign table_row = mirror ? 5'(6'd32 - row_q) : row_q[4:0];
  assign table_tap = mirror ? LAST_TAP - tap_q : tap_q;
  assign table_word = tap_word(table_row, table_tap);
  assign coef_re = table_word[23:12];
  assign coef_im = mirror ? -$signed(table_word[11:0]) : $signed(table_word[11:0]);
  assign sample_index = upper_q ? tap_q + 3'd1 : tap_q;
  assign sample_i = history_i_q[sample_index];
  assign sample_q = history_q_q[sample_index];

  logic               operand_clk;
  logic               operand_valid_q;
  logic               operand_first_q;
  logic               product_valid_q;
  logic               product_first_q;
  logic               sum_valid_q;
  logic signed [14:0] sample_sum_q;
  logic signed [13:0] operand_i_q;
  logic signed [13:0] operand_q_q;
  logic signed [11:0] operand_re_q;
  logic signed [11:0] operand_difference_q;
  logic signed [11:0] operand_sum_q;

  vif_clock_gate u_cg_operand (
    .clk_i     (clk_i),
    .enable_i  (run_q),
    .test_en_i (scan_en_i),
    .gclk_o    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      sample_sum_q <= '0;
      operand_i_q <= '0;
      operand_q_q <= '0;
      operand_re_q <= '0;
      operand_difference_q <= '0;
      operand_sum_q <= '0;
    end else begin
      sample_sum_q <= 15'(sample_i) + 15'(sample_q);
      operand_i_q <= sample_i;
      operand_q_q <= sample_q;
      operand_re_q <= coef_re;
      operand_difference_q <= coef_im - coef_re;
      operand_sum_q <= coef_re + coef_im;
    end
  end

  // PRODUCT STAGE
  // The complex product takes three multipliers: k1 = re (xi + xq), k2 = xi (im - re) and
  // k3 = xq (re + im), so that re xi - im xq = k1 - k3 and re xq + im xi = k1 + k2.
  logic signed [26:0] product_common_q;
  logic signed [25:0] product_i_q;
  logic signed [25:0] product_q_q;
  logic               product_clk;

  vif_clock_gate u_cg_product (
    .clk_i     (clk_i),
    .enable_i  (operand_valid_q),
    .test_en_i (scan_en_i),
    .gclk_o    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      product_common_q <= '0;
      product_i_q <= '0;
      product_q_q <= '0;
    end else begin
      product_common_q <= sample_sum_q * operand_re_q;
      product_i_q <= operand_i_q * operand_difference_q;
      product_q_q <= operand_q_q * operand_sum_q;
    end
  end

  // ACCUMULATORS
  // The sums stay below 2^27, so the 32-bit accumulators never overflow.
  logic signed [31:0] sum_i_q;
  logic signed [31:0] sum_q_q;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;

  assign base_i = product_first_q ? 32'sd0 : sum_i_q;
  assign base_q = product_first_q ? 32'sd0 : sum_q_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      operand_valid_q <= 1'b0;
      operand_first_q <= 1'b0;
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= run_q;
      operand_first_q <= run_q && (tap_q == 3'd0);
      product_valid_q <= operand_valid_q;
      product_first_q <= operand_first_q;
      sum_valid_q <= product_valid_q && !operand_valid_q;
    end
  end

  logic sum_clk;

  vif_clock_gate u_cg_sum (
    .clk_i     (clk_i),
    .enable_i  (product_valid_q),
    .test_en_i (scan_en_i),
    .gclk_o    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else begin
      sum_i_q <= base_i + 32'(product_common_q) - 32'(product_q_q);
      sum_q_q <= base_q + 32'(product_common_q) + 32'(product_i_q);
    end
  end

  // OUTPUT
  // The word's address moves to the output at its last tap, before the next word can replace it.
  function automatic logic signed [13:0] narrow10(input logic signed [31:0] value);
    logic signed [22:0] rounded;

    rounded = 23'((33'(value) + 33'sd512) >>> 10);
    if (rounded > 23'sd8191) begin
      return 14'sd8191;
    end
    if (rounded < -23'sd8192) begin
      return -14'sd8192;
    end
    return rounded[13:0];
  endfunction

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cap_valid_o <= 1'b0;
      cap_addr_o <= '0;
    end else begin
      cap_valid_o <= sum_valid_q;
      if (run_q && tap_q == LAST_TAP) begin
        cap_addr_o <= word_addr_q;
      end
    end
  end

  logic word_clk;

  vif_clock_gate u_cg_word (
    .clk_i     (clk_i),
    .enable_i  (sum_valid_q),
    .test_en_i (scan_en_i),
    .gclk_o    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      cap_i_o <= '0;
      cap_q_o <= '0;
    end else begin
      cap_i_o <= narrow10(sum_i_q);
      cap_q_o <= narrow10(sum_q_q);
    end
  end

endmodule
