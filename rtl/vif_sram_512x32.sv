// Single-port 512x32 SRAM with registered inputs and registered read data.
module vif_sram_512x32 (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        en_i,
  input  logic        we_i,
  input  logic [8:0]  addr_i,
  input  logic [31:0] wdata_i,
  output logic [31:0] rdata_o
);

  logic        en_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] dout;
  logic [31:0] rdata_q;

  // Only the enables are reset, so that a reset never moves the address
  // or data under a write in progress.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      en_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      en_q <= en_i;
      we_q <= en_i & we_i;
    end
  end

  // REQUEST
  // The address and data load only with an access, which is the only edge the macro reads
  // them at. They keep no reset, as before.
  logic gclk_request;

  vif_clock_gate u_cg_request (
    .clk_i     (clk_i),
    .enable_i  (en_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_request)
  );

  always_ff @(posedge gclk_request) begin
    addr_q  <= addr_i;
    wdata_q <= wdata_i;
  end

  // READ DATA
  // Kept on the free clock. The datasheet and the Liberty arcs do not state that A_DOUT holds
  // through a write, so the output register follows the macro every cycle.
  always_ff @(posedge clk_i) begin
    rdata_q <= dout;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (en_q),
    .A_WEN       (we_q),
    .A_REN       (en_q & ~we_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({9{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  assign rdata_o = rdata_q;

endmodule
