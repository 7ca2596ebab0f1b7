`timescale 1ns/1ps

module xcheck_tb;

  localparam int RUN_CYCLES = 600;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;

  always #4.6295 clk_core = ~clk_core;

  initial begin
    #7.31;
    forever #10.0 clk_host = ~clk_host;
  end

  // PORTS
  logic [11:0] adc_data = 'x;
  logic adc_valid = 1'b0;
  logic [9:0] agc_gain;
  logic [13:0] bb_i;
  logic [13:0] bb_q;
  logic bb_valid;
  logic [11:0] vid_data;
  logic vid_valid;
  logic vid_hs;
  logic vid_vs;
  logic host_req = 1'b0;
  logic host_we = 1'bx;
  logic [9:0] host_addr = 'x;
  logic [31:0] host_wdata = 'x;
  logic host_ack;
  logic [31:0] host_rdata;
  logic host_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  vif_demod dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .agc_gain   (agc_gain),
    .bb_i       (bb_i),
    .bb_q       (bb_q),
    .bb_valid   (bb_valid),
    .vid_data   (vid_data),
    .vid_valid  (vid_valid),
    .vid_hs     (vid_hs),
    .vid_vs     (vid_vs),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .host_irq   (host_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECKS
  int error_total = 0;
  string first_error = "";
  bit core_checking = 1'b0;
  bit host_checking = 1'b0;
  bit data_unknown_seen = 1'b0;

  function automatic void report_error(string message);
    error_total++;
    if (error_total <= 8) $display("ERROR %0t: %s", $realtime, message);
    if (first_error == "") first_error = message;
  endfunction

  always @(posedge clk_core) begin
    if (core_checking) begin
      if ($isunknown({bb_valid, vid_valid, vid_hs, vid_vs})) begin
        report_error($sformatf("bb_valid %b vid_valid %b vid_hs %b vid_vs %b", bb_valid, vid_valid, vid_hs,
                               vid_vs));
      end
      if ($isunknown(agc_gain)) report_error($sformatf("agc_gain %b", agc_gain));
      if ($isunknown(scan_out)) report_error($sformatf("scan_out %b", scan_out));
      if (!data_unknown_seen && $isunknown({bb_i, bb_q, vid_data})) begin
        $display("NOTE %0t: bb_i, bb_q or vid_data unknown", $realtime);
        data_unknown_seen = 1'b1;
      end
    end
  end

  always @(posedge clk_host) begin
    if (host_checking && $isunknown({host_ack, host_irq})) begin
      report_error($sformatf("host_ack %b host_irq %b", host_ack, host_irq));
    end
  end

  // ADC STREAM
  // Data is unknown in every cycle without adc_valid.
  initial begin
    automatic logic [11:0] sample = 12'h0a5;
    wait (rst_core_n);
    forever begin
      @(posedge clk_core);
      #1.0;
      adc_valid = 1'b1;
      adc_data = sample;
      sample = {sample[10:0], sample[11] ^ sample[8]} + 12'd37;
      @(posedge clk_core);
      #1.0;
      adc_valid = 1'b0;
      adc_data = 'x;
    end
  end

  // HOST READS
  task automatic host_read(input logic [9:0] address, output logic [31:0] data);
    @(posedge clk_host);
    #2.0;
    host_addr = address;
    host_we = 1'b0;
    host_req = 1'b1;
    for (int c = 0; c < 200 && host_ack !== 1'b1; c++) begin
      @(posedge clk_host);
      #2.0;
    end
    if (host_ack !== 1'b1) report_error($sformatf("no host_ack for address %03h", address));
    data = host_rdata;
    host_req = 1'b0;
    host_we = 1'bx;
    host_addr = 'x;
    for (int c = 0; c < 200 && host_ack !== 1'b0; c++) begin
      @(posedge clk_host);
      #2.0;
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] data;

    $timeformat(-9, 1, " ns", 12);
    repeat (20) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    core_checking = 1'b1;
    repeat (3) @(posedge clk_host);
    #2.0;
    rst_host_n = 1'b1;
    host_checking = 1'b1;

    host_read(10'h000, data);
    if (data !== 32'h5649_4601) report_error($sformatf("ID read gives %h", data));
    host_read(10'h3ff, data);

    repeat (RUN_CYCLES) @(posedge clk_core);
    if (error_total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
