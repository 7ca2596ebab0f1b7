// Clock gate with test enable, built on the library's gating cell.
module vif_clock_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic test_en_i,
  output logic gclk_o
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_i),
    .GATE (enable_i),
    .SCE  (test_en_i),
    .GCLK (gclk_o)
  );

endmodule
