// Small chip top that holds the block as a macro, for a timing check of its views.
module macro_top (
  input  wire clk,
  input  wire rst_n,
  input  wire data_in,
  output wire data_out
);

  wire [11:0] adc_data;
  wire [9:0]  agc_gain;

  sg13g2_dfrbpq_1 u_adc_register (
    .CLK    (clk),
    .RESET_B(rst_n),
    .D      (data_in),
    .Q      (adc_data[0])
  );

  vif_demod u_block (
    .clk_core  (clk),
    .rst_core_n(rst_n),
    .adc_data  (adc_data),
    .agc_gain  (agc_gain)
  );

  sg13g2_dfrbpq_1 u_gain_register (
    .CLK    (clk),
    .RESET_B(rst_n),
    .D      (agc_gain[0]),
    .Q      (data_out)
  );

endmodule
