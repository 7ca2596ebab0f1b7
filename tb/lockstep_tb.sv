`timescale 1ns/1ps

// Case folders are found from the folder the run starts in.
`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases"
`endif

module lockstep_tb;

  // LIMITS
  localparam int MAX_ADC = 65536;
  localparam int MAX_OPS = 1024;
  localparam int MAX_CYCLES = 50000;   // watchdog of the case runs, +max_cycles=N sets another
  localparam int RANDOM_CYCLES = 200000;
  localparam int REPORT_LIMIT = 8;
  localparam int HOST_TIMEOUT = 4000;
  localparam int DRAIN_QUIET = 128;

  // CLOCKS AND RESETS
  localparam real HOST_PERIOD_NS = 20.0;
  real core_period_ns = 9.259;
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;

  // INPUTS
  logic [11:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [9:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  // OUTPUTS
  typedef struct packed {
    logic [9:0]  agc_gain;
    logic [13:0] bb_i;
    logic [13:0] bb_q;
    logic        bb_valid;
    logic [11:0] vid_data;
    logic        vid_valid;
    logic        vid_hs;
    logic        vid_vs;
    logic        host_ack;
    logic [31:0] host_rdata;
    logic        host_irq;
    logic [7:0]  scan_out;
  } outputs_t;

  outputs_t tree_out;
  outputs_t ref_out;

  vif_demod dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .agc_gain   (tree_out.agc_gain),
    .bb_i       (tree_out.bb_i),
    .bb_q       (tree_out.bb_q),
    .bb_valid   (tree_out.bb_valid),
    .vid_data   (tree_out.vid_data),
    .vid_valid  (tree_out.vid_valid),
    .vid_hs     (tree_out.vid_hs),
    .vid_vs     (tree_out.vid_vs),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (tree_out.host_ack),
    .host_rdata (tree_out.host_rdata),
    .host_irq   (tree_out.host_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (tree_out.scan_out)
  );

  r13_vif_demod reference (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .agc_gain   (ref_out.agc_gain),
    .bb_i       (ref_out.bb_i),
    .bb_q       (ref_out.bb_q),
    .bb_valid   (ref_out.bb_valid),
    .vid_data   (ref_out.vid_data),
    .vid_valid  (ref_out.vid_valid),
    .vid_hs     (ref_out.vid_hs),
    .vid_vs     (ref_out.vid_vs),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (ref_out.host_ack),
    .host_rdata (ref_out.host_rdata),
    .host_irq   (ref_out.host_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (ref_out.scan_out)
  );

  // Enable-term and collision counts of the tree
  lockstep_hits hits ();

  // Stimulus reads the outputs of the tree
  logic [9:0] agc_gain;
  logic bb_valid;
  logic vid_valid;
  logic host_ack;
  logic host_irq;
  assign agc_gain = tree_out.agc_gain;
  assign bb_valid = tree_out.bb_valid;
  assign vid_valid = tree_out.vid_valid;
  assign host_ack = tree_out.host_ack;
  assign host_irq = tree_out.host_irq;

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #7.31;
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      clk_host = ~clk_host;
    end
  end

  // RESULTS
  int error_total = 0;
  string first_error = "";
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

  // LOCKSTEP COMPARISON
  // Both copies are sampled at the end of the time step before each rising clock
  // edge, so that an input changed in the same step as an edge, or an async reset,
  // cannot show one copy before and the other after its change.
  clocking core_sample @(posedge clk_core);
    default input #1step;
    input tree_out, ref_out;
  endclocking

  clocking host_sample @(posedge clk_host);
    default input #1step;
    input tree_out, ref_out;
  endclocking

  int core_cycle = 0;
  int host_cycle = 0;
  int mismatch_cycles = 0;
  int mismatch_reports = 0;

  function automatic void compare_port(string clock, int cycle, string port, logic [31:0] tree_value,
                                       logic [31:0] ref_value);
    if (tree_value !== ref_value) begin
      mismatch_reports++;
      if (mismatch_reports <= REPORT_LIMIT) begin
        $display("MISMATCH %0t %s cycle %0d: %s tree %h reference %h", $realtime, clock, cycle, port, tree_value,
                 ref_value);
      end
    end
  endfunction

  function automatic void compare_outputs(string clock, int cycle, outputs_t tree_value, outputs_t ref_value);
    if (run_finished || tree_value === ref_value) return;
    if (mismatch_cycles == 0) begin
      report_error($sformatf("outputs differ at %s cycle %0d", clock, cycle));
    end
    mismatch_cycles++;
    compare_port(clock, cycle, "agc_gain", 32'(tree_value.agc_gain), 32'(ref_value.agc_gain));
    compare_port(clock, cycle, "bb_i", 32'(tree_value.bb_i), 32'(ref_value.bb_i));
    compare_port(clock, cycle, "bb_q", 32'(tree_value.bb_q), 32'(ref_value.bb_q));
    compare_port(clock, cycle, "bb_valid", 32'(tree_value.bb_valid), 32'(ref_value.bb_valid));
    compare_port(clock, cycle, "vid_data", 32'(tree_value.vid_data), 32'(ref_value.vid_data));
    compare_port(clock, cycle, "vid_valid", 32'(tree_value.vid_valid), 32'(ref_value.vid_valid));
    compare_port(clock, cycle, "vid_hs", 32'(tree_value.vid_hs), 32'(ref_value.vid_hs));
    compare_port(clock, cycle, "vid_vs", 32'(tree_value.vid_vs), 32'(ref_value.vid_vs));
    compare_port(clock, cycle, "host_ack", 32'(tree_value.host_ack), 32'(ref_value.host_ack));
    compare_port(clock, cycle, "host_rdata", tree_value.host_rdata, ref_value.host_rdata);
    compare_port(clock, cycle, "host_irq", 32'(tree_value.host_irq), 32'(ref_value.host_irq));
    compare_port(clock, cycle, "scan_out", 32'(tree_value.scan_out), 32'(ref_value.scan_out));
  endfunction

  always @(core_sample) begin
    core_cycle <= core_cycle + 1;
    compare_outputs("clk_core", core_cycle, core_sample.tree_out, core_sample.ref_out);
  end

  always @(host_sample) begin
    host_cycle <= host_cycle + 1;
    compare_outputs("clk_host", host_cycle, host_sample.tree_out, host_sample.ref_out);
  end

  // CYCLE COUNTERS
  int core_up_cycles = 0;   // clk_core cycles since rst_core_n last rose
  int quiet_cycles = 0;     // clk_core cycles without bb_valid or vid_valid
  bit monitor_on = 1'b0;

  always @(posedge clk_core) begin
    core_up_cycles <= rst_core_n ? core_up_cycles + 1 : 0;
    quiet_cycles <= (bb_valid === 1'b1 || vid_valid === 1'b1) ? 0 : quiet_cycles + 1;
  end

  // STIMULUS TIMING
  task automatic core_step();
    @(posedge clk_core);
    #1.0;
  endtask

  task automatic host_step();
    @(posedge clk_host);
    #2.0;
  endtask

  // CASE DATA
  string test_name;
  string case_dir;
  logic [31:0] count_words [0:4];
  logic [11:0] adc_words [0:MAX_ADC-1];
  logic [31:0] op_words [0:4*MAX_OPS-1];
  int adc_total = 0;
  int op_total = 0;
  int bb_total = 0;
  int vid_total = 0;
  int agc_total = 0;

  function automatic bit case_file(string name, output string path);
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
    if (!case_file("counts.hex", path)) return;
    $readmemh(path, count_words);
    adc_total = int'(count_words[0]);
    op_total = int'(count_words[1]);
    bb_total = int'(count_words[2]);
    vid_total = int'(count_words[3]);
    agc_total = int'(count_words[4]);
    if (adc_total > MAX_ADC || op_total > MAX_OPS) begin
      report_error($sformatf("case %s exceeds the bench's array sizes", case_dir));
      return;
    end
    if (!case_file("adc.hex", path)) return;
    if (adc_total > 0) $readmemh(path, adc_words, 0, adc_total - 1);
    if (!case_file("ops.hex", path)) return;
    if (op_total > 0) $readmemh(path, op_words, 0, 4 * op_total - 1);
    loaded = 1'b1;
  endtask

  // CASE STREAM COUNTS
  // The top testbench drains until it has seen every expected item, so the
  // same items are counted here to end a case run where it ends.
  int bb_seen = 0;
  int vid_seen = 0;
  int agc_seen = 0;
  logic [9:0] agc_last = '0;
  bit agc_started = 1'b0;

  always @(posedge clk_core) begin
    if (monitor_on && bb_valid === 1'b1) bb_seen++;
    if (monitor_on && vid_valid === 1'b1) vid_seen++;
    if (monitor_on && !agc_started) begin
      agc_last = agc_gain;
      agc_started = 1'b1;
    end else if (agc_started && agc_gain !== agc_last) begin
      agc_last = agc_gain;
      agc_seen++;
    end
  end

  // CASE ADC STREAM
  int adc_sent = 0;
  int ops_done = 0;
  int resets_pending = 0;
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

  // CASE RESETS
  realtime core_reset_rise = 0.0;
  realtime host_reset_rise = 0.0;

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

  task automatic pulse_host_reset(int length);
    host_step();
    #5.3;
    rst_host_n = 1'b0;
    host_req = 1'b0;
    $display("NOTE %0t: rst_host_n low for %0d cycles", $realtime, length);
    repeat (length) host_step();
    rst_host_n = 1'b1;
    host_reset_rise = $realtime;
  endtask

  // CASE HOST PORT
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

  task automatic case_access(input logic write, input logic [9:0] address, input logic [31:0] data);
    int wait_cycles;

    host_addr = address;
    host_we = write;
    host_wdata = data;
    host_req = 1'b1;

    if (core_reset_armed_length > 0) begin
      fork
        armed_core_reset();
      join_none
    end

    if (host_reset_armed_length > 0) begin
      repeat (host_reset_armed_delay) host_step();
      pulse_host_reset(host_reset_armed_length);
      host_reset_armed_length = 0;
      return;
    end

    wait_cycles = 0;
    while (host_ack !== 1'b1) begin
      host_step();
      wait_cycles++;
      if (wait_cycles > HOST_TIMEOUT) begin
        report_error($sformatf("no host_ack for the %s of address %03h", write ? "write" : "read", address));
        host_req = 1'b0;
        return;
      end
    end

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

  // CASE OPERATIONS
  task automatic run_ops();
    logic [31:0] index;
    logic [31:0] kind;
    logic [31:0] address;
    logic [31:0] data;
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
        32'd0: case_access(1'b1, address[9:0], data);
        32'd1: case_access(1'b0, address[9:0], 32'h0);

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

  task automatic run_case();
    fork
      drive_adc();
    join_none
    run_ops();
    wait (adc_finished);

    // Drain the pipeline
    while (quiet_cycles < 1000 && (bb_seen < bb_total || vid_seen < vid_total || agc_seen < agc_total)) begin
      @(posedge clk_core);
    end
    repeat (200) @(posedge clk_core);
    $display("NOTE case %s: %0d of %0d samples, %0d of %0d operations, %0d bb, %0d vid, %0d agc", test_name,
             adc_sent, adc_total, ops_done, op_total, bb_seen, vid_seen, agc_seen);
  endtask

  // RANDOM NUMBERS
  // Each stimulus process draws from its own xorshift generator, so that a seed
  // gives the same run in any simulator, whatever order it runs the processes in.
  localparam int STREAM_ADC = 0;
  localparam int STREAM_HOST = 1;
  localparam int STREAM_CORE_RESET = 2;
  localparam int STREAM_HOST_RESET = 3;
  localparam int STREAM_SCAN = 4;
  longint unsigned random_state [0:4];

  function automatic int unsigned draw(int stream);
    longint unsigned state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state[63:32];
  endfunction

  // Value in 0 to limit - 1
  function automatic int below(int stream, int limit);
    return int'(draw(stream) % limit);
  endfunction

  // True with the given chance in percent
  function automatic bit chance(int stream, int percent);
    return below(stream, 100) < percent;
  endfunction

  // RANDOM RUN SETTINGS
  int seed = 1;
  int random_cycles = RANDOM_CYCLES;
  string source_name;
  string sources [12] = '{"bg", "dk", "i", "l", "mn", "overmod_bg", "multipath_train", "channel_change", "resets",
                          "workload", "averaging", "agc_loop"};

  // Register writes of the source case made before its first sample, which the
  // random run repeats as a channel set-up
  int setup_total = 0;
  logic [9:0] setup_address [0:MAX_OPS-1];
  logic [31:0] setup_data [0:MAX_OPS-1];

  // Addresses of the register map, the window included
  localparam int REGISTER_TOTAL = 60;
  logic [9:0] registers [0:REGISTER_TOTAL-1] = '{
    10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006,
    10'h010, 10'h011, 10'h012, 10'h013, 10'h014,
    10'h020, 10'h02F,
    10'h030, 10'h031, 10'h032, 10'h033, 10'h034, 10'h035, 10'h036, 10'h037, 10'h03A,
    10'h040, 10'h041, 10'h042, 10'h043, 10'h044, 10'h045, 10'h046, 10'h047, 10'h048, 10'h049, 10'h04A,
    10'h04B, 10'h04C, 10'h04D, 10'h04E, 10'h04F, 10'h050, 10'h051, 10'h052, 10'h053, 10'h058,
    10'h100, 10'h101, 10'h102,
    10'h007, 10'h015, 10'h038, 10'h039, 10'h03F, 10'h054, 10'h057, 10'h05F, 10'h060, 10'h0FF, 10'h103, 10'h200,
    10'h3FF
  };
  int register_writes [0:1023];
  int register_reads [0:1023];

  // Any address now and then, mostly one of the list
  function automatic logic [9:0] pick_address();
    int kind = below(STREAM_HOST, 100);
    if (kind < 85) return registers[below(STREAM_HOST, REGISTER_TOTAL)];
    if (kind < 97) return 10'(below(STREAM_HOST, 10'h060));
    return 10'(draw(STREAM_HOST));
  endfunction

  // RANDOM RUN STATE
  bit random_done = 1'b0;
  bit host_in_reset = 1'b0;
  int host_reset_count = 0;
  int random_samples = 0;
  int random_accesses = 0;
  int random_dropped = 0;
  int random_core_resets = 0;
  int random_host_resets = 0;
  int random_channel_changes = 0;
  int random_quick_resets = 0;
  bit samples_held = 1'b0;
  bit resets_held = 1'b0;

  // RANDOM ADC STREAM
  // A valid never follows a valid. Most samples come every second cycle, with
  // short and long gaps, from the source case at its own position or after a
  // jump, and now and then as noise. Samples go on through core resets.
  int adc_position = 0;

  task automatic random_adc();
    int gap;
    while (!random_done) begin
      core_step();
      adc_valid = 1'b0;
      adc_data = 12'(draw(STREAM_ADC));
      while (samples_held && !random_done) core_step();
      gap = chance(STREAM_ADC, 95) ? 0 : 1 + below(STREAM_ADC, 16);
      if (below(STREAM_ADC, 5000) == 0) gap = below(STREAM_ADC, 3000);
      for (int step = 0; step < gap; step++) begin
        core_step();
        adc_data = 12'(draw(STREAM_ADC));
      end
      if (chance(STREAM_ADC, 1) && chance(STREAM_ADC, 5)) adc_position = below(STREAM_ADC, adc_total);
      core_step();
      adc_valid = 1'b1;
      if (adc_total == 0 || (chance(STREAM_ADC, 1) && chance(STREAM_ADC, 20))) begin
        adc_data = 12'(draw(STREAM_ADC));
      end else begin
        adc_data = adc_words[adc_position];
        adc_position = (adc_position + 1) % adc_total;
      end
      random_samples++;
    end
    adc_valid = 1'b0;
  endtask

  // RANDOM HOST ACCESS
  // The access is dropped when the host reset comes, and the port is left idle
  // until the reset has been released.
  task automatic random_access(input logic write, input logic [9:0] address, input logic [31:0] data);
    int wait_cycles;
    int resets_before;
    while (host_in_reset) host_step();
    resets_before = host_reset_count;
    if (write) register_writes[address]++;
    else register_reads[address]++;
    host_addr = address;
    host_we = write;
    host_wdata = data;
    host_req = 1'b1;
    random_accesses++;

    wait_cycles = 0;
    while (host_ack !== 1'b1) begin
      host_step();
      if (host_reset_count != resets_before) begin
        random_dropped++;
        return;
      end
      wait_cycles++;
      if (wait_cycles > HOST_TIMEOUT) begin
        report_error($sformatf("no host_ack for the %s of address %03h", write ? "write" : "read", address));
        host_req = 1'b0;
        return;
      end
    end

    host_req = 1'b0;
    host_we = 1'(draw(STREAM_HOST));
    host_addr = 10'(draw(STREAM_HOST));
    host_wdata = draw(STREAM_HOST);
    wait_cycles = 0;
    while (host_ack !== 1'b0) begin
      host_step();
      if (host_reset_count != resets_before) return;
      wait_cycles++;
      if (wait_cycles > HOST_TIMEOUT) begin
        report_error($sformatf("host_ack stayed high after the request for address %03h fell", address));
        return;
      end
    end
  endtask

  // Write data: the source case's own value, a small value or any word
  function automatic logic [31:0] register_value(logic [9:0] address);
    int kind = below(STREAM_HOST, 10);
    if (kind < 4) begin
      for (int i = setup_total - 1; i >= 0; i--) begin
        if (setup_address[i] == address) return setup_data[i];
      end
    end
    if (kind < 7) return 32'(below(STREAM_HOST, 16)) << (4 * below(STREAM_HOST, 3));
    return draw(STREAM_HOST);
  endfunction

  // The source case's set-up again, with another standard and a retuned carrier
  task automatic channel_change();
    random_channel_changes++;
    random_access(1'b1, 10'h002, 32'(below(STREAM_HOST, 8)));
    for (int i = 0; i < setup_total && !random_done; i++) begin
      if (chance(STREAM_HOST, 10)) begin
        random_access(1'b1, setup_address[i], register_value(setup_address[i]));
      end else begin
        random_access(1'b1, setup_address[i], setup_data[i]);
      end
      if (chance(STREAM_HOST, 3)) random_access(1'b1, 10'h010, draw(STREAM_HOST));
    end
  endtask

  // DIRECTED SEQUENCES
  // Random traffic almost never puts a register write into the one cycle of a line event, nor
  // a line start on the first sample after a core reset. Lines of four samples give a line
  // start every 32 to 44 cycles, and each write is repeated until the counts show that it
  // landed in the cycle that it was meant for. The flags and counts are set and read at the
  // falling edge of clk_core, where no other stimulus process wakes, so that every simulator
  // orders them alike and a seed still gives one run.
  localparam int DIRECTED_ATTEMPTS = 400;
  localparam int FIRST_LINE_TRIES = 8;
  localparam int SETTLE_CYCLES = 300;  // a random core reset already begun runs out in this time
  bit directed_due = 1'b0;
  bit directed_done = 1'b0;
  int directed_attempts = 0;
  int first_line_tries = 0;

  function automatic logic [31:0] setup_value(logic [9:0] address, logic [31:0] fallback);
    for (int i = setup_total - 1; i >= 0; i--) begin
      if (setup_address[i] == address) return setup_data[i];
    end
    return fallback;
  endfunction

  function automatic int unsigned collision_hits(string term);
    return lockstep_hits_pkg::hits_of("collisions", term);
  endfunction

  task automatic directed_writes();
    int unsigned slice_start [2];
    int unsigned loop_start [3];
    int unsigned gain_start;
    bit slice_due;
    bit gain_due;
    bit loop_due;

    // Short lines, with the AGC window over the whole line. A core reset would undo them.
    @(negedge clk_core);
    resets_held = 1'b1;
    slice_start[0] = collision_hits("SLICE_LEVEL write at stage 5 of a line start");
    slice_start[1] = collision_hits("SLICE_LEVEL write at stage 6 of a line start");
    gain_start = collision_hits("AGC_GAIN write at a line update");
    loop_start[0] = collision_hits("LOOP_GAIN write in stage 6");
    loop_start[1] = collision_hits("LOOP_GAIN write in stage 7");
    loop_start[2] = collision_hits("LOOP_GAIN write in the cycle after stage 7");
    core_steps(SETTLE_CYCLES);
    host_step();
    random_access(1'b1, 10'h040, 32'd4);
    random_access(1'b1, 10'h048, 32'h0004_0000);
    random_access(1'b1, 10'h050, 32'h0000_0011);

    do begin
      @(negedge clk_core);
      slice_due = collision_hits("SLICE_LEVEL write at stage 5 of a line start") == slice_start[0]
                  || collision_hits("SLICE_LEVEL write at stage 6 of a line start") == slice_start[1];
      gain_due = collision_hits("AGC_GAIN write at a line update") == gain_start;
      loop_due = collision_hits("LOOP_GAIN write in stage 6") == loop_start[0]
                 || collision_hits("LOOP_GAIN write in stage 7") == loop_start[1]
                 || collision_hits("LOOP_GAIN write in the cycle after stage 7") == loop_start[2];
      host_step();
      if (slice_due) random_access(1'b1, 10'h042, register_value(10'h042));
      if (gain_due) random_access(1'b1, 10'h052, draw(STREAM_HOST));
      if (loop_due) random_access(1'b1, 10'h043, register_value(10'h043));
      host_steps(below(STREAM_HOST, 4));
      directed_attempts++;
    end while ((slice_due || gain_due || loop_due) && directed_attempts < DIRECTED_ATTEMPTS && !random_done);

    random_access(1'b1, 10'h040, setup_value(10'h040, 32'd864));
    random_access(1'b1, 10'h048, setup_value(10'h048, 32'h0010_0008));
    random_access(1'b1, 10'h050, setup_value(10'h050, 32'h0000_0011));
    random_access(1'b1, 10'h043, setup_value(10'h043, 32'h0000_00e2));
    @(negedge clk_core);
    resets_held = 1'b0;
    host_step();
  endtask

  // With LINE_LENGTH at 1 the first sample after a core reset starts a line, before any
  // stage 6 has marked the line as seen, so the level gate opens with nothing to load.
  task automatic directed_first_line();
    int unsigned start;
    bit landed;

    @(negedge clk_core);
    start = lockstep_hits_pkg::hits_of("u_sync tip and black levels", "line update, no load");
    do begin
      first_line_tries++;
      @(negedge clk_core);
      samples_held = 1'b1;
      resets_held = 1'b1;
      core_steps(SETTLE_CYCLES);
      #2.0;
      rst_core_n = 1'b0;
      random_core_resets++;
      core_steps(4);
      rst_core_n = 1'b1;
      host_step();
      random_access(1'b1, 10'h040, 32'd1);
      @(negedge clk_core);
      samples_held = 1'b0;
      core_steps(200);
      @(negedge clk_core);
      landed = lockstep_hits_pkg::hits_of("u_sync tip and black levels", "line update, no load") != start;
    end while (!landed && first_line_tries < FIRST_LINE_TRIES && !random_done);
    host_step();
    random_access(1'b1, 10'h040, setup_value(10'h040, 32'd864));
    @(negedge clk_core);
    resets_held = 1'b0;
    host_step();
  endtask

  task automatic random_host();
    int pick;
    int burst;
    logic [9:0] address;
    while (!random_done) begin
      if (directed_due && !directed_done) begin
        directed_done = 1'b1;
        directed_writes();
        directed_first_line();
      end
      pick = below(STREAM_HOST, 1000);
      if (pick < 3) begin
        channel_change();
      end else if (pick < 60) begin
        // Window burst
        random_access(1'b1, 10'h100, 32'(below(STREAM_HOST, 4)));
        random_access(1'b1, 10'h101, draw(STREAM_HOST));
        burst = 1 + below(STREAM_HOST, 24);
        for (int i = 0; i < burst && !random_done; i++) begin
          random_access(chance(STREAM_HOST, 50), 10'h102, draw(STREAM_HOST));
        end
      end else begin
        address = pick_address();
        if (chance(STREAM_HOST, 45)) begin
          random_access(1'b1, address, register_value(address));
        end else begin
          random_access(1'b0, address, draw(STREAM_HOST));
        end
      end
      host_steps(chance(STREAM_HOST, 70) ? below(STREAM_HOST, 4) : below(STREAM_HOST, 200));
    end
  endtask

  // RANDOM RESETS
  // Off-edge delay of up to the given time in ns, in whole picoseconds
  task automatic off_edge(int stream, int limit_ps);
    int delay_ps = 1 + below(stream, limit_ps);
    #(0.001 * delay_ps);
  endtask

  task automatic core_steps(int count);
    repeat (count) core_step();
  endtask

  task automatic host_steps(int count);
    repeat (count) host_step();
  endtask

  // A core reset falls at any point of a core cycle except its edge, lasts 1 to
  // 40 cycles, and is sometimes asserted again within 8 cycles of its release.
  task automatic drive_core_resets();
    int length;
    while (!random_done) begin
      core_steps(1 + below(STREAM_CORE_RESET, 6000));
      while (resets_held && !random_done) core_step();
      if (random_done) break;
      off_edge(STREAM_CORE_RESET, 4000);
      length = 1 + (chance(STREAM_CORE_RESET, 50) ? below(STREAM_CORE_RESET, 4) : below(STREAM_CORE_RESET, 40));
      rst_core_n = 1'b0;
      random_core_resets++;
      core_steps(length);
      off_edge(STREAM_CORE_RESET, 4000);
      rst_core_n = 1'b1;
      if (!resets_held && chance(STREAM_CORE_RESET, 25)) begin
        core_steps(below(STREAM_CORE_RESET, 8));
        off_edge(STREAM_CORE_RESET, 4000);
        rst_core_n = 1'b0;
        random_core_resets++;
        random_quick_resets++;
        core_steps(1 + below(STREAM_CORE_RESET, 6));
        rst_core_n = 1'b1;
      end
    end
  endtask

  // A host reset falls at any point of a host cycle except its edge and drops
  // the request with it. It is sometimes asserted again within 8 host cycles.
  task automatic drive_host_resets();
    int again;
    while (!random_done) begin
      host_steps(1 + below(STREAM_HOST_RESET, 4000));
      again = chance(STREAM_HOST_RESET, 25) ? 2 : 1;
      while (again > 0 && !random_done) begin
        off_edge(STREAM_HOST_RESET, 16000);
        rst_host_n = 1'b0;
        host_req = 1'b0;
        host_in_reset = 1'b1;
        host_reset_count++;
        random_host_resets++;
        host_steps(1 + below(STREAM_HOST_RESET, 8));
        rst_host_n = 1'b1;
        host_in_reset = 1'b0;
        again--;
        if (again > 0) host_steps(below(STREAM_HOST_RESET, 8));
      end
    end
  endtask

  task automatic run_random();
    int covered_writes = 0;
    int covered_reads = 0;

    // The source case's set-up first, as in its own run
    for (int i = 0; i < op_total && op_words[4*i] == 0; i++) begin
      if (op_words[4*i+1] == 0) begin
        setup_address[setup_total] = op_words[4*i+2][9:0];
        setup_data[setup_total] = op_words[4*i+3];
        setup_total++;
      end
    end
    for (int i = 0; i < setup_total; i++) random_access(1'b1, setup_address[i], setup_data[i]);

    fork
      random_adc();
      random_host();
      drive_core_resets();
      drive_host_resets();
      begin
        while (core_cycle < random_cycles) @(posedge clk_core);
        random_done = 1'b1;
      end
      begin
        while (core_cycle < random_cycles / 4) @(negedge clk_core);
        directed_due = 1'b1;
      end
    join_any
    wait (random_done);
    repeat (200) @(posedge clk_core);
    scan_in = '0;

    for (int i = 0; i < REGISTER_TOTAL; i++) begin
      if (register_writes[registers[i]] > 0) covered_writes++;
      if (register_reads[registers[i]] > 0) covered_reads++;
    end
    $display("NOTE random seed %0d source %s: %0d core cycles, %0d samples, %0d accesses (%0d dropped)", seed,
             source_name, core_cycle, random_samples, random_accesses, random_dropped);
    $display("NOTE random: %0d core resets (%0d within 8 cycles of a release), %0d host resets, %0d channel changes",
             random_core_resets, random_quick_resets, random_host_resets, random_channel_changes);
    $display("NOTE random: %0d of %0d listed addresses written, %0d read", covered_writes, REGISTER_TOTAL,
             covered_reads);
    $display("NOTE random: %0d bb, %0d vid, %0d agc changes", bb_seen, vid_seen, agc_seen);
    $display("NOTE random: %0d rounds of directed writes, %0d tries of the first line after a reset",
             directed_attempts, first_line_tries);
  endtask

  // SCAN INPUTS
  // scan_in may take any value while scan_en is low, so the random run changes it.
  always @(posedge clk_core) begin
    if (test_name == "random" && !random_done && monitor_on) begin
      #3.0;
      if (chance(STREAM_SCAN, 5)) scan_in = 8'(draw(STREAM_SCAN));
    end
  end

  // WATCHDOG
  int max_cycles = MAX_CYCLES;

  initial begin
    #1;
    while (core_cycle < max_cycles) @(posedge clk_core);
    report_error($sformatf("watchdog after %0d clk_core cycles: %0d of %0d samples, %0d of %0d operations",
                           max_cycles, adc_sent, adc_total, ops_done, op_total));
    finish_run();
  end

  // MAIN SEQUENCE
  task automatic finish_run();
    string hits_file = "";
    int hits_errors;
    if (!run_finished) begin
      void'($value$plusargs("hits=%s", hits_file));
      hits_errors = lockstep_hits_pkg::finish(test_name, hits_file, core_cycle);
      if (hits_errors != 0) report_error($sformatf("%0d errors in the enable-term counts", hits_errors));
      run_finished = 1'b1;
      $display("RESULT %0d clk_core and %0d clk_host cycles compared, %0d with a mismatch", core_cycle, host_cycle,
               mismatch_cycles);
      if (error_total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s", first_error);
      end
      $finish;
    end
    forever @(posedge clk_core);
  endtask

  initial begin
    bit loaded;

    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
      finish_run();
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
    // A case is driven as the top testbench drives it. The random run plays the
    // ADC samples of +source=NAME, or of a case that the seed picks.
    if (test_name == "random") begin
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("cycles=%d", random_cycles));
      for (int stream = 0; stream < 5; stream++) begin
        random_state[stream] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 64'd1) + 64'(stream) * 64'hD1B5_4A32_D192_ED03;
        repeat (4) void'(draw(stream));
      end
      if (!$value$plusargs("source=%s", source_name)) source_name = sources[below(STREAM_HOST, 12)];
      case_dir = {`CASE_ROOT, "/", source_name};
      if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = random_cycles + 20000;
    end else begin
      case_dir = {`CASE_ROOT, "/", test_name};
    end
    load_case(loaded);
    if (!loaded) finish_run();
    $display("NOTE run %s from %s, clk_core %0.3f ns", test_name, case_dir, core_period_ns);

    // Reset both domains as the top testbench does, through the test-mode bypass
    test_mode = 1'b1;
    #(core_period_ns / 8.0);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    #(core_period_ns / 8.0);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    #(core_period_ns / 16.0);
    repeat (4) core_step();
    test_mode = 1'b0;
    repeat (20) core_step();
    rst_core_n = 1'b1;
    core_reset_rise = $realtime;
    monitor_on = 1'b1;
    repeat (3) host_step();
    rst_host_n = 1'b1;
    host_reset_rise = $realtime;

    if (test_name == "random") begin
      run_random();
    end else begin
      run_case();
    end
    finish_run();
  end

endmodule
