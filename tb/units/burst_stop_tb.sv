`timescale 1ns / 1ps

// Store read into a load burst that a stopped ADC stream has left half read.
module burst_stop_run #(
  parameter int EQ_TAPS     = 16,
  parameter bit HOST_RESET  = 1'b0,
  parameter int RESET_DELAY = 30    // host reset after the store read
) (
  input logic clk_core,
  input logic clk_host
);

  localparam real CORE_PERIOD  = 9.259;
  localparam real HOST_PERIOD  = 20.0;
  localparam int  HOST_TIMEOUT = 400;   // clk_host cycles for an access outside the measured ones
  localparam int  STOP_LEAD    = 18;    // stream stop ahead of field_start_o
  localparam int  READ_DELAY   = 26;    // store read after the stream stop
  localparam int  RESET_LENGTH = 20;
  localparam int  STOP_CYCLES  = 3000;  // shortest stream gap
  localparam int  NEVER        = 32'h7fff_ffff;
  localparam logic [31:0] ID   = 32'h5649_4601;

  // ACKNOWLEDGE BOUNDS
  // The pin flop and two clk_host cycles reach the core request, which takes up
  // to three clk_core cycles to cross, and done takes up to three clk_host
  // cycles back to host_ack. The core sequence lies in between.
  localparam real WINDOW_BOUND = 6.0 * HOST_PERIOD + real'(3 + 5 + EQ_TAPS + 13) * CORE_PERIOD;
  localparam real GLOBAL_BOUND = 6.0 * HOST_PERIOD + real'(3 + 3) * CORE_PERIOD;

  // After a host reset the domain leaves reset two clk_host edges after the
  // pin, and the done synchronizer reads high until it has taken two more.
  localparam real RESET_BOUND  = 4.0 * HOST_PERIOD + GLOBAL_BOUND;

  logic        rst_core_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        test_mode  = 1'b0;
  logic [11:0] adc_data   = '0;
  logic        adc_valid  = 1'b0;
  logic        host_req   = 1'b0;
  logic        host_we    = 1'b0;
  logic [9:0]  host_addr  = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_irq;
  logic [9:0]  agc_gain;
  logic [13:0] bb_i;
  logic [13:0] bb_q;
  logic        bb_valid;
  logic [11:0] vid_data;
  logic        vid_valid;
  logic        vid_hs;
  logic        vid_vs;
  logic [7:0]  scan_out;

  vif_demod #(
    .EQ_TAPS(EQ_TAPS)
  ) dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_host  (clk_host),
    .rst_host_n(rst_host_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .agc_gain  (agc_gain),
    .bb_i      (bb_i),
    .bb_q      (bb_q),
    .bb_valid  (bb_valid),
    .vid_data  (vid_data),
    .vid_valid (vid_valid),
    .vid_hs    (vid_hs),
    .vid_vs    (vid_vs),
    .host_req  (host_req),
    .host_we   (host_we),
    .host_addr (host_addr),
    .host_wdata(host_wdata),
    .host_ack  (host_ack),
    .host_rdata(host_rdata),
    .host_irq  (host_irq),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  string label;
  int failures = 0;
  bit finished = 1'b0;

  task automatic fail(input string reason);
    failures++;
    $display("FAIL %s: %s", label, reason);
  endtask

  function automatic logic [31:0] coefficient_word(input int set, input int tap);
    logic [31:0] hash;
    hash = 32'((set * 32 + tap + 1) * 32'h9e37_79b1);
    return {2'b00, hash[29:16], 2'b00, hash[13:0]};
  endfunction

  // STREAM, FIELD STARTS AND LOAD BURSTS
  // Everything here acts 1 ns after the clk_core edge and the sequence 2 ns
  // after it, so that the sequence sees this cycle's count.
  int          cycle         = 0;
  int          stream_from   = NEVER;
  int          stream_until  = NEVER;
  logic [31:0] noise         = 32'h1234_5678;
  int          field_last    = -1;
  int          field_before  = -1;
  int          burst_set     = 0;
  int          burst_writes  = 0;
  logic [31:0] expected_word;

  always @(posedge clk_core) begin
    #1.0;
    cycle++;

    // ADC samples every second cycle, amplitude 800
    if (cycle >= stream_from && cycle < stream_until && !adc_valid) begin
      noise = noise * 32'd1664525 + 32'd1013904223;
      adc_valid = 1'b1;
      adc_data = 12'(int'(noise[23:8] % 16'd1601) - 800);
    end else begin
      adc_valid = 1'b0;
    end

    if (dut.u_sync.field_start_o === 1'b1) begin
      field_before = field_last;
      field_last = cycle;
    end

    // Each coefficient that a burst writes must come from the set it loads.
    if (dut.coef_we === 1'b1) begin
      expected_word = coefficient_word(burst_set, burst_writes);
      if (dut.coef_tap !== 5'(burst_writes)
          || {dut.coef_q, dut.coef_i} !== {expected_word[29:16], expected_word[13:0]}) begin
        fail($sformatf("load of set %0d: tap %0d with %04h %04h, expected tap %0d of %08h", burst_set,
                       dut.coef_tap, dut.coef_q, dut.coef_i, burst_writes, expected_word));
      end
      burst_writes++;
    end
  end

  task automatic core_step();
    @(posedge clk_core);
    #2.0;
  endtask

  task automatic host_step();
    @(posedge clk_host);
    #2.0;
  endtask

  task automatic core_wait(input int target);
    while (cycle < target) core_step();
  endtask

  // HOST PORT
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    host_req = 1'b1;
    waited = 0;
    while (host_ack !== 1'b1 && waited < HOST_TIMEOUT) begin
      host_step();
      waited++;
    end
    if (host_ack !== 1'b1) begin
      fail($sformatf("no host_ack for the access to %03h", address));
    end
    read_data = host_rdata;
    host_req = 1'b0;
    waited = 0;
    while (host_ack !== 1'b0 && waited < HOST_TIMEOUT) begin
      host_step();
      waited++;
    end
    host_step();
  endtask

  task automatic write_reg(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  realtime ack_rise = 0.0;

  always @(posedge host_ack) ack_rise = $realtime;

  // Waits for host_ack up to a cycle, and gives the time from the request or -1.
  task automatic wait_ack(input realtime requested, input int last_cycle, output realtime latency);
    latency = -1.0;
    while (host_ack !== 1'b1 && cycle < last_cycle) core_step();
    if (host_ack === 1'b1) begin
      latency = ack_rise - requested;
    end
  endtask

  task automatic release_request();
    host_req = 1'b0;
    while (host_ack !== 1'b0) host_step();
  endtask

  // SEQUENCE
  task automatic run();
    int field_cycle;
    int period;
    int read_cycle;
    int id_cycle;
    int resume_cycle;
    realtime requested;
    realtime latency;

    if (HOST_RESET) begin
      label = $sformatf("EQ_TAPS %0d, host reset %0d cycles after the store read", EQ_TAPS, RESET_DELAY);
    end else begin
      label = $sformatf("EQ_TAPS %0d, store read", EQ_TAPS);
    end

    // Reset both domains
    // The resets rise for a moment through the test-mode bypass before the
    // first clock edge, so that asynchronous-reset flops on gated clocks see
    // an edge in a two-state simulator.
    test_mode = 1'b1;
    #1.0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    repeat (4) core_step();
    test_mode = 1'b0;
    repeat (20) core_step();
    rst_core_n = 1'b1;
    repeat (3) host_step();
    rst_host_n = 1'b1;
    repeat (4) host_step();

    // Line timing and sets 0 and 1
    write_reg(10'h040, 32'd64);
    write_reg(10'h041, 32'd2);
    write_reg(10'h049, 32'd60);
    write_reg(10'h042, 32'd8191);
    write_reg(10'h100, 32'd3);
    write_reg(10'h101, 32'd0);
    for (int word = 0; word < 64; word++) begin
      write_reg(10'h102, coefficient_word(word / 32, word % 32));
    end

    // Set 0 loaded from a running stream
    burst_set = 0;
    burst_writes = 0;
    write_reg(10'h003, 32'd0);
    stream_from = cycle + 2;
    while (burst_writes < EQ_TAPS && cycle < stream_from + 4000) core_step();
    if (burst_writes != EQ_TAPS) begin
      fail($sformatf("set 0 not loaded, %0d coefficients written", burst_writes));
    end

    // One more field start gives the field period.
    while (field_before < 0 && cycle < stream_from + 8000) core_step();

    // Set 1 requested while samples flow
    write_reg(10'h100, 32'd3);
    write_reg(10'h101, 32'd32);
    burst_set = 1;
    burst_writes = 0;
    write_reg(10'h003, 32'd1);

    // Stop ahead of the next field start
    period = field_last - field_before;
    if (field_before < 0 || period <= STOP_LEAD) begin
      fail($sformatf("no field period from the field starts in cycles %0d and %0d", field_before, field_last));
      return;
    end
    field_cycle = field_last + period;
    while (field_cycle - STOP_LEAD <= cycle + 2) field_cycle += period;
    stream_until = field_cycle - STOP_LEAD;
    core_wait(field_cycle + 1);
    if (field_last != field_cycle) begin
      fail($sformatf("field start in cycle %0d, expected %0d", field_last, field_cycle));
    end

    // Store read into the half-read burst
    read_cycle = stream_until + READ_DELAY;
    resume_cycle = stream_until + STOP_CYCLES;
    core_wait(read_cycle);
    host_we = 1'b0;
    host_addr = 10'h102;
    host_wdata = '0;
    host_req = 1'b1;
    requested = $realtime;

    if (!HOST_RESET) begin
      wait_ack(requested, resume_cycle, latency);
      if (latency < 0.0) begin
        fail($sformatf("no host_ack for the store read in %0d cycles of stopped stream, bound %0.1f ns",
                       resume_cycle - read_cycle, WINDOW_BOUND));
      end else begin
        $display("%s: store read acknowledged after %0.1f ns, bound %0.1f ns", label, latency, WINDOW_BOUND);
        if (latency > WINDOW_BOUND) begin
          fail($sformatf("store read acknowledged after %0.1f ns, bound %0.1f ns", latency, WINDOW_BOUND));
        end
        if (host_rdata !== coefficient_word(1, 0)) begin
          fail($sformatf("store word 32 reads %08h, expected %08h", host_rdata, coefficient_word(1, 0)));
        end
        release_request();
      end
    end else begin
      // Host reset with the read in flight
      core_wait(read_cycle + RESET_DELAY);
      if (host_ack === 1'b1) begin
        $display("%s: store read acknowledged before the host reset", label);
        if (host_rdata !== coefficient_word(1, 0)) begin
          fail($sformatf("store word 32 reads %08h, expected %08h", host_rdata, coefficient_word(1, 0)));
        end
      end
      rst_host_n = 1'b0;
      host_req = 1'b0;
      core_wait(read_cycle + RESET_DELAY + RESET_LENGTH);
      rst_host_n = 1'b1;

      // ID read in the first clk_host cycle after release
      host_step();
      host_addr = 10'h000;
      host_req = 1'b1;
      requested = $realtime;
      id_cycle = cycle;
      wait_ack(requested, resume_cycle, latency);
      if (latency < 0.0) begin
        fail($sformatf("no host_ack for the ID read in %0d cycles of stopped stream, bound %0.1f ns",
                       resume_cycle - id_cycle, RESET_BOUND));
      end else begin
        $display("%s: ID read acknowledged after %0.1f ns, bound %0.1f ns", label, latency, RESET_BOUND);
        if (latency > RESET_BOUND) begin
          fail($sformatf("ID read acknowledged after %0.1f ns, bound %0.1f ns", latency, RESET_BOUND));
        end
        if (host_rdata !== ID) begin
          fail($sformatf("ID reads %08h, expected %08h", host_rdata, ID));
        end
        release_request();
      end
    end

    // Lane 0 only, while the stream stays stopped
    core_wait(resume_cycle);
    if (burst_writes != 8) begin
      fail($sformatf("%0d coefficients of set 1 loaded in the gap, expected lane 0 alone", burst_writes));
    end

    // Stream back, the rest of the burst
    stream_from = resume_cycle;
    stream_until = NEVER;
    if (host_req) begin
      wait_ack($realtime, resume_cycle + 2000, latency);
      if (latency >= 0.0) begin
        $display("%s: host_ack %0.1f ns after the stream resumed", label, latency);
        release_request();
      end
    end
    core_wait(resume_cycle + 400);
    if (burst_writes != EQ_TAPS) begin
      fail($sformatf("%0d coefficients of set 1 loaded after the stream resumed, expected %0d", burst_writes,
                     EQ_TAPS));
    end
  endtask

  initial begin
    run();
    finished = 1'b1;
  end

endmodule

module burst_stop_tb;

  localparam int WATCHDOG_CYCLES = 40000;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;

  always #4.6295 clk_core = ~clk_core;

  // The host clock starts late, so that no edges of the two clocks coincide.
  initial begin
    #7.31;
    forever #10.0 clk_host = ~clk_host;
  end

  // RUNS
  // A block that meets the bound acknowledges the store read before a host
  // reset at 30 cycles, so a reset at 12 cycles is added, which drops the read
  // while the core waits for its memory slot.
  burst_stop_run #(.EQ_TAPS(16)) u_read_16 (.clk_core(clk_core), .clk_host(clk_host));
  burst_stop_run #(.EQ_TAPS(16), .HOST_RESET(1'b1)) u_reset_16 (.clk_core(clk_core), .clk_host(clk_host));
  burst_stop_run #(.EQ_TAPS(16), .HOST_RESET(1'b1), .RESET_DELAY(12)) u_drop_16 (.clk_core(clk_core),
                                                                               .clk_host(clk_host));
  burst_stop_run #(.EQ_TAPS(32)) u_read_32 (.clk_core(clk_core), .clk_host(clk_host));
  burst_stop_run #(.EQ_TAPS(32), .HOST_RESET(1'b1)) u_reset_32 (.clk_core(clk_core), .clk_host(clk_host));
  burst_stop_run #(.EQ_TAPS(32), .HOST_RESET(1'b1), .RESET_DELAY(12)) u_drop_32 (.clk_core(clk_core),
                                                                               .clk_host(clk_host));

  initial begin
    int failures;
    wait (u_read_16.finished && u_reset_16.finished && u_drop_16.finished && u_read_32.finished
          && u_reset_32.finished && u_drop_32.finished);
    failures = u_read_16.failures + u_reset_16.failures + u_drop_16.failures + u_read_32.failures
               + u_reset_32.failures + u_drop_32.failures;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish(0);
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish(0);
  end

endmodule
