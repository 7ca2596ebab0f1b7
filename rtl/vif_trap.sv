// Per-standard sound traps on the real part of the equalized baseband.
module vif_trap (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic [2:0]         standard_i,
  input  logic               y_valid_i,
  input  logic signed [13:0] y_i_i,
  output logic               video_valid_o,
  output logic signed [13:0] video_o
);

  logic [2:0]         standard_q;
  logic               valid_q;
  logic signed [13:0] sample_q;
  logic               middle_valid;
  logic signed [13:0] middle;

  // INPUT REGISTERS
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      standard_q <= '0;
      valid_q <= 1'b0;
      sample_q <= '0;
    end else begin
      standard_q <= standard_i;
      valid_q <= y_valid_i;
      if (y_valid_i) begin
        sample_q <= y_i_i;
      end
    end
  end

  // NOTCH CASCADE
  vif_biquad #(.STAGE(1'b0)) u_stage0 (
    .clk_i      (clk_i),
    .rst_ni     (rst_ni),
    .scan_en_i  (scan_en_i),
    .standard_i (standard_q),
    .valid_i    (valid_q),
    .data_i     (sample_q),
    .valid_o    (middle_valid),
    .data_o     (middle)
  );

  vif_biquad #(.STAGE(1'b1)) u_stage1 (
    .clk_i      (clk_i),
    .rst_ni     (rst_ni),
    .scan_en_i  (scan_en_i),
    .standard_i (standard_q),
    .valid_i    (middle_valid),
    .data_i     (middle),
    .valid_o    (video_valid_o),
    .data_o     (video_o)
  );

endmodule
