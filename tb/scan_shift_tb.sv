`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int WALK_LENGTH = 64;
  localparam int PATTERN_LENGTH = LONGEST_CHAIN + WALK_LENGTH;
  localparam int SHIFT_CYCLES = PATTERN_LENGTH + LONGEST_CHAIN;
  localparam time HALF_PERIOD = 20ns;

  // CLOCKS AND MODE
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_host = ~clk_host;

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Shift mode holds both resets released, since test mode takes them straight from the pins.
  vif_demod dut (
    .clk_core   (clk_core),
    .clk_host   (clk_host),
    .rst_core_n (1'b1),
    .rst_host_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_valid  (1'b0),
    .adc_data   (12'd0),
    .host_req   (1'b0),
    .host_we    (1'b0),
    .host_addr  (10'd0),
    .host_wdata (32'd0),
    .bb_valid   (),
    .bb_i       (),
    .bb_q       (),
    .agc_gain   (),
    .host_ack   (),
    .host_irq   (),
    .host_rdata (),
    .vid_hs     (),
    .vid_vs     (),
    .vid_valid  (),
    .vid_data   ()
  );

  // PATTERN
  // A walking one and a walking zero, offset by chain, then a 32-bit LFSR seeded per chain.
  bit pattern [CHAIN_COUNT][PATTERN_LENGTH];

  initial begin
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
      for (int index = 0; index < PATTERN_LENGTH; index++) begin
        if (index < WALK_LENGTH / 2) begin
          pattern[chain][index] = (index % 8) == chain;
        end else if (index < WALK_LENGTH) begin
          pattern[chain][index] = (index % 8) != chain;
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // Inputs change after the falling edge and outputs are read at it, so that neither
  // races the rising edge.
  int errors [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int first_bit [CHAIN_COUNT];
  int first_cycle [CHAIN_COUNT];
  logic first_value [CHAIN_COUNT];

  initial begin
    int failed;
    int index;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      first_bit[chain] = -1;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk_core);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        index = cycle - chain_length(chain) + 1;
        if (index >= 0 && index < PATTERN_LENGTH) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ chain_inverted(chain))) begin
            if (errors[chain] == 0) begin
              first_bit[chain] = index;
              first_cycle[chain] = cycle;
              first_value[chain] = scan_out[chain];
            end
            errors[chain]++;
          end
        end
      end
    end

    // REPORT
    failed = -1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (errors[chain] != 0 || compared[chain] != PATTERN_LENGTH) begin
        $display("chain %0d (%0d flops): %0d of %0d bits wrong, first at pattern bit %0d (shift %0d), expected %b, read %b",
                 chain, chain_length(chain), errors[chain], compared[chain], first_bit[chain], first_cycle[chain] + 1,
                 pattern[chain][first_bit[chain]] ^ chain_inverted(chain), first_value[chain]);
        if (failed < 0) failed = chain;
      end else begin
        $display("chain %0d (%0d flops): %0d bits passed", chain, chain_length(chain), compared[chain]);
      end
    end
    if (failed < 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL chain %0d bit %0d", failed, first_bit[failed]);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((SHIFT_CYCLES + 100) * 2 * HALF_PERIOD);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
