// Reset synchronizer with a direct bypass in test mode.
module vif_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no
);

  logic stage1_q;
  logic stage2_q;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_sync
    // Assertion is taken through the flops as well, so that no register
    // (the SRAM enables above all) changes between clock edges.
    always_ff @(posedge clk_i) begin
      stage1_q <= rst_ni;
      stage2_q <= stage1_q;
    end
  end

  assign rst_no = test_mode_i ? rst_ni : stage2_q;

endmodule
