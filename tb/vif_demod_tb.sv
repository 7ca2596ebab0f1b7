`timescale 1ns/1ps

// Case folders are found from the folder the run starts in, so a copy of the
// checkout that runs from another folder defines its own.
`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases"
`endif

module vif_demod_tb;

  // FINDINGS AND RUNS
  // F1   bg, dk, i, l, mn, overmod_bg, multipath_train: sound carriers on, a
  //      pass applied, bb compared bit for bit after the load
  // F2   every run: each agc_gain change and every video sample
  // F3   channel_change: ACTIVE_SET written in mid-pass with store traffic,
  //      the new set read back
  // F5   resets: core reset in the middle of a reference write burst, every
  //      word read back
  // F6   multipath_train: training from banks never written
  //      averaging: second pass from bank 1, first written by its average
  // F7   resets: host reset during a store read, then an access in the
  //      first cycle after release
  // F8   workload: passes longer than a field, discard counter read back
  // F10  resets: memory contents read back after each core reset
  // R1   dk, l, mn, averaging: carrier more than a quarter turn off at the
  //      start, one polarity toggle read back from CPLL_STATUS (none in bg
  //      and i)
  // R3   resets: both resets during window accesses
  //      multipath_train: host reset with host_irq pending, its return timed
  // R4   resets: core reset pulses off the clock edge, with ADC samples
  //      offered while the core is held
  // F4 and F9 are synthesis and timing results, R2 is not built, and the
  // F2 settling run with a 2% sync-to-test-line error does not exist.
  // broadcast_echo, outside the standard runs: M/N at broadcast timing behind
  //      a strong echo near antiphase, with the carrier loop's weak samples
  //      and the sync's lock tests without the skew. It runs for 73,902
  //      cycles and needs +max_cycles=80000.

  // LIMITS
  localparam int MAX_ADC = 65536;
  localparam int MAX_OPS = 1024;
  localparam int MAX_BB = 16384;
  localparam int MAX_VID = 16384;
  localparam int MAX_AGC = 8192;
  localparam int MAX_CYCLES = 50000;  // watchdog, +max_cycles=N sets another
  localparam int REPORT_LIMIT = 8;
  localparam int HOST_TIMEOUT = 4000;  // clk_host cycles for one handshake phase
  localparam int DRAIN_QUIET = 128;    // idle output cycles before a core reset

  // CLOCKS AND RESETS
  localparam real HOST_PERIOD_NS = 20.0;
  real core_period_ns = 9.259;
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;

  // PORTS
  logic [11:0] adc_data = '0;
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
  logic host_we = 1'b0;
  logic [9:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic host_ack;
  logic [31:0] host_rdata;
  logic host_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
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

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The host clock starts 7.31 ns late, so that no edge of the two clocks
  // coincides at the start of a run.
  initial begin
    #7.31;
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      clk_host = ~clk_host;
    end
  end

  // CASE DATA
  string test_name;
  string case_dir;
  logic [31:0] count_words [0:4];
  logic [11:0] adc_words [0:MAX_ADC-1];
  logic [31:0] op_words [0:4*MAX_OPS-1];
  logic [27:0] bb_words [0:MAX_BB-1];
  logic [13:0] vid_words [0:MAX_VID-1];
  logic [9:0] agc_words [0:MAX_AGC-1];
  int adc_total = 0;
  int op_total = 0;
  int bb_total = 0;
  int vid_total = 0;
  int agc_total = 0;

  // RESULTS
  int error_total = 0;
  string first_error = "";
  int bb_seen = 0;
  int bb_mismatches = 0;
  int vid_seen = 0;
  int vid_mismatches = 0;
  int agc_seen = 0;
  int agc_mismatches = 0;
  int read_total = 0;
  int read_mismatches = 0;
  int bb_last_cycle = 0;
  int bb_longest_interval = 0;
  bit run_finished = 1'b0;

  function automatic void report_error(string message);
    if (run_finished) return;
    error_total++;
    if (error_total <= 4 * REPORT_LIMIT) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
    if (first_error == "") begin
      first_error = message;
    end
  endfunction

  function automatic bit load_file(string name, output string path);
    int handle;
    path = {case_dir, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(output bit loaded);
    string path;
    loaded = 1'b0;
    if (!load_file("counts.hex", path)) return;
    $readmemh(path, count_words);
    adc_total = int'(count_words[0]);
    op_total = int'(count_words[1]);
    bb_total = int'(count_words[2]);
    vid_total = int'(count_words[3]);
    agc_total = int'(count_words[4]);
    if (adc_total > MAX_ADC || op_total > MAX_OPS || bb_total > MAX_BB || vid_total > MAX_VID
        || agc_total > MAX_AGC) begin
      report_error($sformatf("case %s exceeds the bench's array sizes", case_dir));
      return;
    end
    if (!load_file("adc.hex", path)) return;
    if (adc_total > 0) $readmemh(path, adc_words, 0, adc_total - 1);
    if (!load_file("ops.hex", path)) return;
    if (op_total > 0) $readmemh(path, op_words, 0, 4 * op_total - 1);
    if (!load_file("bb.hex", path)) return;
    if (bb_total > 0) $readmemh(path, bb_words, 0, bb_total - 1);
    if (!load_file("vid.hex", path)) return;
    if (vid_total > 0) $readmemh(path, vid_words, 0, vid_total - 1);
    if (!load_file("agc.hex", path)) return;
    if (agc_total > 0) $readmemh(path, agc_words, 0, agc_total - 1);
    for (int i = 1; i < op_total; i++) begin
      if (op_words[4*i] < op_words[4*(i-1)]) begin
        report_error($sformatf("ops.hex: operation %0d comes before its predecessor's sample index", i));
        return;
      end
    end
    loaded = 1'b1;
  endtask

  // CYCLE COUNTERS
  int core_cycle = 0;
  int core_up_cycles = 0;   // clk_core cycles since rst_core_n last rose
  int core_down_cycles = 0; // clk_core cycles since rst_core_n last fell
  int quiet_cycles = 0;     // clk_core cycles without bb_valid or vid_valid
  bit monitor_on = 1'b0;
  bit host_monitor_on = 1'b0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n) begin
      core_up_cycles <= 0;
      core_down_cycles <= core_down_cycles + 1;
    end else begin
      core_up_cycles <= core_up_cycles + 1;
      core_down_cycles <= 0;
    end
    if (bb_valid === 1'b1 || vid_valid === 1'b1) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
  end

  // OUTPUT STREAMS
  always @(posedge clk_core) begin
    if (monitor_on && bb_valid === 1'b1) begin
      if (bb_seen >= bb_total) begin
        report_error($sformatf("bb sample %0d beyond the %0d expected, got %07h", bb_seen, bb_total,
                               {bb_i, bb_q}));
      end else if ({bb_i, bb_q} !== bb_words[bb_seen]) begin
        bb_mismatches++;
        if (bb_mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH bb %0d expected %07h got %07h", bb_seen, bb_words[bb_seen], {bb_i, bb_q});
        end
      end
      if (bb_seen > 0 && core_cycle - bb_last_cycle > bb_longest_interval) begin
        bb_longest_interval = core_cycle - bb_last_cycle;
      end
      if (bb_seen > 0 && core_cycle - bb_last_cycle < 8) begin
        report_error($sformatf("bb sample %0d only %0d cycles after the one before", bb_seen,
                               core_cycle - bb_last_cycle));
      end
      bb_last_cycle = core_cycle;
      bb_seen++;
    end
  end

  always @(posedge clk_core) begin
    if (monitor_on && vid_valid === 1'b1) begin
      if (vid_seen >= vid_total) begin
        report_error($sformatf("vid sample %0d beyond the %0d expected, got %04h", vid_seen, vid_total,
                               {vid_hs, vid_vs, vid_data}));
      end else if ({vid_hs, vid_vs, vid_data} !== vid_words[vid_seen]) begin
        vid_mismatches++;
        if (vid_mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH vid %0d expected %04h got %04h", vid_seen, vid_words[vid_seen],
                   {vid_hs, vid_vs, vid_data});
        end
      end
      vid_seen++;
    end
  end

  // The value that agc_gain holds when the first reset ends is the start
  // of the stream, and only later changes are compared.
  logic [9:0] agc_last = '0;
  bit agc_started = 1'b0;

  always @(posedge clk_core) begin
    if (monitor_on && !agc_started) begin
      agc_last = agc_gain;
      agc_started = 1'b1;
    end else if (agc_started && agc_gain !== agc_last) begin
      if (agc_seen >= agc_total) begin
        report_error($sformatf("agc change %0d beyond the %0d expected, got %03h", agc_seen, agc_total,
                               agc_gain));
      end else if (agc_gain !== agc_words[agc_seen]) begin
        agc_mismatches++;
        if (agc_mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH agc %0d expected %03h got %03h", agc_seen, agc_words[agc_seen], agc_gain);
        end
      end
      agc_last = agc_gain;
      agc_seen++;
    end
  end

  // RESET VALUES
  // The synchronized core reset has acted by the fourth edge after rst_core_n falls.
  always @(posedge clk_core) begin
    if (monitor_on && core_down_cycles >= 4
        && ({bb_valid, bb_i, bb_q, vid_valid, vid_hs, vid_vs, vid_data} !== '0 || agc_gain !== 10'd512)) begin
      report_error($sformatf("outputs in core reset: bb %b %07h vid %b %04h agc %03h", bb_valid, {bb_i, bb_q},
                             vid_valid, {vid_hs, vid_vs, vid_data}, agc_gain));
    end
  end

  always @(posedge clk_host) begin
    if (host_monitor_on && !rst_host_n && {host_ack, host_irq, host_rdata} !== '0) begin
      report_error($sformatf("outputs in host reset: ack %b irq %b rdata %08h", host_ack, host_irq, host_rdata));
    end
  end

  function automatic void check_reset_outputs(string moment);
    if ({bb_valid, bb_i, bb_q, vid_valid, vid_hs, vid_vs, vid_data} !== '0 || agc_gain !== 10'd512
        || {host_ack, host_irq, host_rdata} !== '0) begin
      report_error($sformatf("outputs %s: bb %b %07h vid %b %04h agc %03h ack %b irq %b rdata %08h", moment,
                             bb_valid, {bb_i, bb_q}, vid_valid, {vid_hs, vid_vs, vid_data}, agc_gain, host_ack,
                             host_irq, host_rdata));
    end
  endfunction

  // HOST RESET RELEASE
  // The host domain leaves reset at the second clk_host edge after rst_host_n
  // rises, and host_irq follows the core through a two-flop synchronizer and
  // its own flop. It therefore stays low up to the fifth edge and shows the
  // core's level from that edge on.
  localparam int IRQ_RETURN_EDGES = 5;
  bit irq_before_reset = 1'b0;  // host_irq when the last host reset began

  always @(posedge rst_host_n) begin
    for (int edge_count = 1; edge_count <= IRQ_RETURN_EDGES; edge_count++) begin
      @(posedge clk_host);
      #1.0;
      if (edge_count < IRQ_RETURN_EDGES && host_irq !== 1'b0) begin
        report_error($sformatf("host_irq high at clk_host edge %0d after rst_host_n rose", edge_count));
      end
      if (edge_count == IRQ_RETURN_EDGES && irq_before_reset && host_irq !== 1'b1) begin
        report_error($sformatf("host_irq not back at clk_host edge %0d after rst_host_n rose", edge_count));
      end
    end
  end

  // PROTOCOL CHECKS
  property single_pulse(logic strobe);
    @(posedge clk_core) disable iff (!monitor_on) strobe |=> !strobe;
  endproperty

  bb_valid_pulse: assert property (single_pulse(bb_valid))
    else report_error("bb_valid high for two cycles");

  vid_valid_pulse: assert property (single_pulse(vid_valid))
    else report_error("vid_valid high for two cycles");

  core_outputs_known: assert property (@(posedge clk_core) disable iff (!monitor_on)
                                       !$isunknown({bb_valid, vid_valid, vid_hs, vid_vs}))
    else report_error("control output on clk_core unknown after reset");

  host_outputs_known: assert property (@(posedge clk_host) disable iff (!host_monitor_on || !rst_host_n)
                                       !$isunknown({host_ack, host_irq}))
    else report_error("control output on clk_host unknown after reset");

  ack_rises_on_request: assert property (@(posedge clk_host) disable iff (!host_monitor_on || !rst_host_n)
                                         $rose(host_ack) |-> $past(host_req))
    else report_error("host_ack rose without host_req");

  ack_falls_after_request: assert property (@(posedge clk_host) disable iff (!host_monitor_on || !rst_host_n)
                                            $fell(host_ack) |-> !$past(host_req))
    else report_error("host_ack fell while host_req was still high");

  rdata_held: assert property (@(posedge clk_host) disable iff (!host_monitor_on || !rst_host_n)
                               $changed(host_rdata) |-> $rose(host_ack) && !$past(host_we))
    else report_error("host_rdata changed outside the acknowledge of a read");

  // STIMULUS TIMING
  // Inputs change and outputs are read a fixed time after the clock edge,
  // inside the port budgets, so that no access races the DUT's own edge.
  task automatic core_step();
    @(posedge clk_core);
    #1.0;
  endtask

  task automatic host_step();
    @(posedge clk_host);
    #2.0;
  endtask

  // ADC STREAM
  int adc_sent = 0;          // samples driven so far
  int ops_done = 0;          // operations finished by the host thread
  int resets_pending = 0;    // core resets ordered and not yet released
  bit adc_finished = 1'b0;

  function automatic int ops_up_to(int index);
    int count = 0;
    while (count < op_total && int'(op_words[4*count]) <= index) count++;
    return count;
  endfunction

  function automatic bit core_reset_at(int index);
    for (int i = 0; i < op_total; i++) begin
      if (int'(op_words[4*i]) == index && op_words[4*i+1] == 32'd2) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_at_any();
    for (int i = 0; i < op_total; i++) begin
      if (op_words[4*i+1] == 32'd2) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The stream stops before sample 0 and before a core reset, and goes on
  // once every operation up to that index has finished, so that register
  // writes made there apply to the following samples exactly.
  task automatic drive_adc();
    int needed;
    for (int k = 0; k < adc_total; k++) begin
      if (k == 0 || core_reset_at(k)) begin
        needed = ops_up_to(k);
        while (ops_done < needed || resets_pending > 0 || core_up_cycles < 8) core_step();
      end
      core_step();
      adc_valid = 1'b1;
      adc_data = adc_words[k];
      adc_sent = k + 1;
      core_step();
      adc_valid = 1'b0;
      adc_data = ~adc_words[k];
    end
    adc_finished = 1'b1;
  endtask

  // RESETS IN MID-RUN
  realtime core_reset_rise = 0.0;
  realtime host_reset_rise = 0.0;

  // Samples are offered on adc_valid while the core is held in reset and must
  // be ignored. They stop three cycles before release, where the synchronized
  // reset still holds the core.
  task automatic pulse_core_reset(int length);
    core_step();
    rst_core_n = 1'b0;
    $display("NOTE %0t: rst_core_n low for %0d cycles", $realtime, length);
    for (int c = 0; c < length; c++) begin
      core_step();
      if (c >= 3 && c + 3 < length && c % 2 == 1) begin
        adc_valid = 1'b1;
        adc_data = 12'(c * 1237);
      end else begin
        adc_valid = 1'b0;
      end
    end
    adc_valid = 1'b0;
    rst_core_n = 1'b1;
    core_reset_rise = $realtime;
    resets_pending--;
  endtask

  // The host reset is asserted between edges, as an asynchronous reset may be.
  task automatic pulse_host_reset(int length);
    host_step();
    #5.3;
    irq_before_reset = host_irq === 1'b1;
    rst_host_n = 1'b0;
    host_req = 1'b0;
    $display("NOTE %0t: rst_host_n low for %0d cycles", $realtime, length);
    repeat (length) host_step();
    rst_host_n = 1'b1;
    host_reset_rise = $realtime;
  endtask

  // HOST PORT
  // Resets armed for the next access
  int core_reset_armed_length = 0;
  int core_reset_armed_delay = 0;
  int host_reset_armed_length = 0;
  int host_reset_armed_delay = 0;

  task automatic armed_core_reset();
    int length;
    int delay;
    length = core_reset_armed_length;
    delay = core_reset_armed_delay;
    core_reset_armed_length = 0;
    repeat (delay) core_step();
    pulse_core_reset(length);
  endtask

  task automatic host_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit abandoned);
    bit made_in_core_reset;
    bit made_in_host_reset;
    int wait_cycles;
    abandoned = 1'b0;
    read_data = 'x;

    // Raise the request
    host_addr = address;
    host_we = write;
    host_wdata = data;
    host_req = 1'b1;
    made_in_core_reset = !rst_core_n || $realtime < core_reset_rise + 2.0 * core_period_ns;
    made_in_host_reset = !rst_host_n || $realtime < host_reset_rise + 2.0 * HOST_PERIOD_NS;

    if (core_reset_armed_length > 0) begin
      fork
        armed_core_reset();
      join_none
    end

    // Host reset in mid-access
    if (host_reset_armed_length > 0) begin
      repeat (host_reset_armed_delay) host_step();
      if (host_ack === 1'b1) begin
        report_error("access finished before the host reset meant for it");
      end
      pulse_host_reset(host_reset_armed_length);
      host_reset_armed_length = 0;
      abandoned = 1'b1;
      return;
    end

    // Wait for the acknowledge
    wait_cycles = 0;
    while (host_ack !== 1'b1) begin
      host_step();
      wait_cycles++;
      if (wait_cycles > HOST_TIMEOUT) begin
        report_error($sformatf("no host_ack for the %s of address %03h", write ? "write" : "read", address));
        host_req = 1'b0;
        abandoned = 1'b1;
        return;
      end
    end
    read_data = host_rdata;

    // A request raised before the synchronized reset ends must wait for it.
    if (made_in_core_reset
        && (!rst_core_n || $realtime < core_reset_rise + 2.0 * core_period_ns)) begin
      report_error($sformatf("host_ack for address %03h rose while the core was in reset", address));
    end
    if (made_in_host_reset && (!rst_host_n || $realtime < host_reset_rise + 2.0 * HOST_PERIOD_NS)) begin
      report_error($sformatf("host_ack for address %03h rose while the host port was in reset", address));
    end

    // Drop the request
    host_req = 1'b0;
    host_we = ~write;
    host_addr = ~address;
    host_wdata = ~data;
    wait_cycles = 0;
    while (host_ack !== 1'b0) begin
      host_step();
      wait_cycles++;
      if (wait_cycles > HOST_TIMEOUT) begin
        report_error($sformatf("host_ack stayed high after the request for address %03h fell", address));
        return;
      end
    end
  endtask

  // HOST OPERATIONS
  task automatic run_ops();
    logic [31:0] index;
    logic [31:0] kind;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit abandoned;
    int length;
    int delay;
    int wait_cycles;

    for (int i = 0; i < op_total; i++) begin
      index = op_words[4*i];
      kind = op_words[4*i+1];
      address = op_words[4*i+2];
      data = op_words[4*i+3];
      while (adc_sent < int'(index) && !adc_finished) host_step();
      length = int'(data[15:0]);
      delay = int'(data[31:24]);

      case (kind)
        // Write
        32'd0: begin
          host_access(1'b1, address[9:0], data, read_data, abandoned);
        end

        // Read and compare
        32'd1: begin
          host_access(1'b0, address[9:0], 32'h0, read_data, abandoned);
          if (!abandoned) begin
            read_total++;
            if (read_data !== data) begin
              read_mismatches++;
              if (read_mismatches <= REPORT_LIMIT) begin
                $display("MISMATCH read op %0d address %03h expected %08h got %08h", i, address[9:0], data,
                         read_data);
              end
            end
          end
        end

        // Core reset once the pipeline is empty
        32'd2: begin
          if (length == 0) length = 16;
          if (delay == 0) delay = 4;
          wait_cycles = 0;
          while (quiet_cycles < DRAIN_QUIET) begin
            host_step();
            wait_cycles++;
            if (wait_cycles > HOST_TIMEOUT) begin
              report_error("outputs did not stop ahead of a core reset");
              break;
            end
          end
          resets_pending++;
          if (data[17]) begin
            core_reset_armed_length = length;
            core_reset_armed_delay = delay;
          end else begin
            fork
              pulse_core_reset(length);
            join_none
            wait (!rst_core_n);
            if (!data[16]) wait (rst_core_n);
          end
        end

        // Host reset
        32'd3: begin
          if (length == 0) length = 4;
          if (delay == 0) delay = 2;
          if (data[17]) begin
            host_reset_armed_length = length;
            host_reset_armed_delay = delay;
          end else if (data[16]) begin
            fork
              pulse_host_reset(length);
            join_none
            wait (!rst_host_n);
          end else begin
            pulse_host_reset(length);
          end
        end

        // Wait for the interrupt
        32'd4: begin
          while (host_irq !== 1'b1) host_step();
        end

        default: begin
          report_error($sformatf("ops.hex: operation %0d has unknown kind %0d", i, kind));
        end
      endcase

      ops_done = i + 1;
    end
  endtask

  // WATCHDOG
  int max_cycles = MAX_CYCLES;

  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    #1;
    while (core_cycle < max_cycles) @(posedge clk_core);
    report_error($sformatf("watchdog after %0d clk_core cycles: %0d of %0d samples, %0d of %0d operations",
                           max_cycles, adc_sent, adc_total, ops_done, op_total));
    finish_run();
  end

  // MAIN SEQUENCE
  function automatic void check_stream(string name, int seen, int total, int mismatches);
    if (seen != total) begin
      report_error($sformatf("%s: %0d of %0d expected items seen", name, seen, total));
    end
    if (mismatches > 0) begin
      report_error($sformatf("%s: %0d mismatches", name, mismatches));
    end
  endfunction

  task automatic finish_run();
    if (!run_finished) begin
      run_finished = 1'b1;
      $display("RESULT bb %0d of %0d samples, %0d mismatches", bb_seen, bb_total, bb_mismatches);
      $display("RESULT vid %0d of %0d samples, %0d mismatches", vid_seen, vid_total, vid_mismatches);
      $display("RESULT agc %0d of %0d changes, %0d mismatches", agc_seen, agc_total, agc_mismatches);
      $display("RESULT reads %0d compared, %0d mismatches", read_total, read_mismatches);
      $display("FIGURE cycles %0d", core_cycle);
      if (error_total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s", first_error);
      end
      $finish;
    end

    // Stop the calling process so that nothing follows the last line
    forever @(posedge clk_core);
  endtask

  initial begin
    bit loaded;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
      finish_run();
    end
    case_dir = {`CASE_ROOT, "/", test_name};
    load_case(loaded);
    if (!loaded) finish_run();
    $display("NOTE run %s, clk_core %0.3f ns: %0d samples, %0d operations, %0d bb, %0d vid, %0d agc", test_name,
             core_period_ns, adc_total, op_total, bb_total, vid_total, agc_total);

    // Reset both domains
    // Both reset nets are raised for a moment through the test-mode bypass,
    // before the first clock edge, so that they fall once after time zero.
    // A net that is low from time zero gives no edge, and asynchronous-reset
    // flops on a gated clock would keep their start value in a two-state
    // simulator.
    test_mode = 1'b1;
    #(core_period_ns / 8.0);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    #(core_period_ns / 8.0);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;

    // Test mode takes each reset pin straight to its domain, so the outputs
    // hold their reset values before either clock has an edge.
    #(core_period_ns / 16.0);
    check_reset_outputs("in reset before the first clock edge");
    repeat (4) core_step();
    test_mode = 1'b0;
    repeat (20) core_step();
    rst_core_n = 1'b1;
    core_reset_rise = $realtime;
    monitor_on = 1'b1;
    repeat (3) host_step();
    rst_host_n = 1'b1;
    host_reset_rise = $realtime;
    host_monitor_on = 1'b1;

    fork
      drive_adc();
    join_none
    run_ops();
    wait (adc_finished);

    // Drain the pipeline
    while (quiet_cycles < 1000
           && (bb_seen < bb_total || vid_seen < vid_total || agc_seen < agc_total)) begin
      @(posedge clk_core);
    end
    repeat (200) @(posedge clk_core);

    check_stream("bb", bb_seen, bb_total, bb_mismatches);
    check_stream("vid", vid_seen, vid_total, vid_mismatches);
    check_stream("agc", agc_seen, agc_total, agc_mismatches);
    if (read_mismatches > 0) begin
      report_error($sformatf("host reads: %0d mismatches", read_mismatches));
    end

    if (!core_reset_at_any() && bb_longest_interval != 8) begin
      report_error($sformatf("bb_valid intervals up to %0d cycles in a continuous stream", bb_longest_interval));
    end

    if (test_name == "workload") begin
      $display("FIGURE eq_cycles_per_sample %0d", bb_longest_interval);
      if (bb_longest_interval != 8) begin
        report_error($sformatf("longest bb_valid interval is %0d cycles, not 8", bb_longest_interval));
      end
    end

    finish_run();
  end

endmodule
