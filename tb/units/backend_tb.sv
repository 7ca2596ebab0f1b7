`timescale 1ns / 1ps

module backend_tb;

  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_WRITES = 64;
  localparam int Y_DELAY = 17;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int ERROR_LIMIT = 10;

  // VECTORS
  logic [31:0] counts [7];
  logic [27:0] x_words [MAX_SAMPLES];
  logic [43:0] writes [MAX_WRITES];
  logic [31:0] readbacks [MAX_WRITES];
  logic [31:0] status_words [4];
  logic [15:0] trap_words [MAX_SAMPLES];
  logic [37:0] sync_words [MAX_SAMPLES];
  logic [53:0] interp_words [MAX_SAMPLES];  // sample index in bits 53:38
  logic [11:0] agc_words [MAX_SAMPLES];
  logic [13:0] vid_words [MAX_SAMPLES];
  string       case_dir;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.6295 clk = ~clk;

  // DESIGN
  logic        reg_wr;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] sync_rdata;
  logic [31:0] agc_rdata;
  logic [31:0] farrow_rdata;
  logic [31:0] reg_rdata;
  logic [2:0]  standard;

  logic               x_valid;
  logic signed [13:0] x_i;
  logic signed [13:0] x_q;
  logic [Y_DELAY-1:0] y_valid_line = '0;
  logic signed [13:0] y_line [Y_DELAY];

  logic               cap_valid;
  logic [9:0]         cap_addr;
  logic [6:0]         cap_phase;
  logic signed [13:0] cap_i;
  logic signed [13:0] cap_q;
  logic               field_start;
  logic               line_start;
  logic               lock;
  logic               agc_valid;
  logic signed [13:0] agc_level;
  logic               agc_window;
  logic               agc_line;
  logic               phase_valid;
  logic               phase_emit;
  logic [12:0]        phase_mu;
  logic               phase_hs;
  logic               phase_vs;
  logic [9:0]         agc_gain;
  logic               video_valid;
  logic signed [13:0] video;
  logic               vid_valid;
  logic [11:0]        vid_data;
  logic               vid_hs;
  logic               vid_vs;
  logic               word_valid;
  logic [9:0]         word_addr;
  logic signed [13:0] word_i;
  logic signed [13:0] word_q;

  assign reg_rdata = sync_rdata | agc_rdata | farrow_rdata;

  vif_sync #(.EQ_TAPS(24)) u_sync (
    .clk_i         (clk),
    .rst_ni        (rst_n),
    .scan_en_i     (1'b0),
    .standard_i    (standard),
    .x_valid_i     (x_valid),
    .x_i_i         (x_i),
    .x_q_i         (x_q),
    .reg_wr_i      (reg_wr),
    .reg_addr_i    (reg_addr),
    .reg_wdata_i   (reg_wdata),
    .reg_rdata_o   (sync_rdata),
    .cap_valid_o   (cap_valid),
    .cap_addr_o    (cap_addr),
    .cap_phase_o   (cap_phase),
    .cap_i_o       (cap_i),
    .cap_q_o       (cap_q),
    .field_start_o (field_start),
    .line_start_o  (line_start),
    .lock_o        (lock),
    .agc_valid_o   (agc_valid),
    .agc_level_o   (agc_level),
    .agc_window_o  (agc_window),
    .agc_line_o    (agc_line),
    .phase_valid_o (phase_valid),
    .phase_emit_o  (phase_emit),
    .phase_mu_o    (phase_mu),
    .phase_hs_o    (phase_hs),
    .phase_vs_o    (phase_vs)
  );

  vif_interp u_interp (
    .clk_i          (clk),
    .rst_ni         (rst_n),
    .scan_en_i      (1'b0),
    .sample_valid_i (phase_valid),
    .x_i_i          (cap_i),
    .x_q_i          (cap_q),
    .cap_valid_i    (cap_valid),
    .cap_addr_i     (cap_addr),
    .cap_phase_i    (cap_phase),
    .cap_valid_o    (word_valid),
    .cap_addr_o     (word_addr),
    .cap_i_o        (word_i),
    .cap_q_o        (word_q)
  );

  vif_agc u_agc (
    .clk_i          (clk),
    .rst_ni         (rst_n),
    .scan_en_i      (1'b0),
    .standard_i     (standard),
    .sample_valid_i (agc_valid),
    .level_i        (agc_level),
    .window_i       (agc_window),
    .line_start_i   (agc_line),
    .reg_wr_i       (reg_wr),
    .reg_addr_i     (reg_addr),
    .reg_wdata_i    (reg_wdata),
    .reg_rdata_o    (agc_rdata),
    .agc_gain_o     (agc_gain)
  );

  vif_trap u_trap (
    .clk_i         (clk),
    .rst_ni        (rst_n),
    .scan_en_i     (1'b0),
    .standard_i    (standard),
    .y_valid_i     (y_valid_line[Y_DELAY-1]),
    .y_i_i         (y_line[Y_DELAY-1]),
    .video_valid_o (video_valid),
    .video_o       (video)
  );

  vif_farrow u_farrow (
    .clk_i         (clk),
    .rst_ni        (rst_n),
    .scan_en_i     (1'b0),
    .standard_i    (standard),
    .phase_valid_i (phase_valid),
    .phase_emit_i  (phase_emit),
    .phase_mu_i    (phase_mu),
    .phase_hs_i    (phase_hs),
    .phase_vs_i    (phase_vs),
    .video_valid_i (video_valid),
    .video_i       (video),
    .reg_wr_i      (reg_wr),
    .reg_addr_i    (reg_addr),
    .reg_wdata_i   (reg_wdata),
    .reg_rdata_o   (farrow_rdata),
    .vid_valid_o   (vid_valid),
    .vid_data_o    (vid_data),
    .vid_hs_o      (vid_hs),
    .vid_vs_o      (vid_vs)
  );

  // EQUALIZER LATENCY STAND-IN
  always_ff @(posedge clk) begin
    y_valid_line <= {y_valid_line[Y_DELAY-2:0], x_valid};
    y_line[0] <= x_i;
    for (int k = 1; k < Y_DELAY; k++) begin
      y_line[k] <= y_line[k-1];
    end
  end

  // CHECKERS
  int errors = 0;
  int sync_count = 0;
  int trap_count = 0;
  int agc_count = 0;
  int vid_count = 0;
  int word_count = 0;
  int cycle = 0;
  int strobe_cycles [MAX_SAMPLES];
  logic [9:0] gain_previous;
  logic       checking = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH %s", message);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if (phase_valid) begin
        logic [37:0] word;
        word = {lock, field_start, line_start, cap_valid, cap_valid ? cap_addr : 10'd0, cap_valid ? cap_phase : 7'd0,
                agc_window, phase_emit, phase_emit ? phase_mu : 13'd0, phase_hs, phase_vs};
        strobe_cycles[sync_count] = cycle;
        if (sync_count >= counts[0]) begin
          fail($sformatf("extra sync sample %0d", sync_count));
        end else if (word !== sync_words[sync_count]) begin
          fail($sformatf("sync sample %0d: got %08h, expected %08h", sync_count, word, sync_words[sync_count]));
        end
        if (cap_valid && {cap_i, cap_q} !== x_words[sync_count]) begin
          fail($sformatf("capture data at sample %0d", sync_count));
        end
        if (!agc_valid) begin
          fail($sformatf("AGC strobe missing at sample %0d", sync_count));
        end
        sync_count++;
      end

      // Each word leaves 10 cycles after the strobe of the sample two after its own.
      if (word_valid) begin
        if (word_count >= counts[6]) begin
          fail($sformatf("extra interpolated word %0d", word_count));
        end else if ({word_addr, word_i, word_q} !== interp_words[word_count][37:0]) begin
          fail($sformatf("interpolated word %0d: got %010h, expected %010h", word_count, {word_addr, word_i, word_q},
                         interp_words[word_count][37:0]));
        end else if (cycle != strobe_cycles[interp_words[word_count][53:38]] + 10) begin
          fail($sformatf("interpolated word %0d in cycle %0d, expected %0d", word_count, cycle,
                         strobe_cycles[interp_words[word_count][53:38]] + 10));
        end
        word_count++;
      end

      if (video_valid) begin
        if (trap_count >= counts[2]) begin
          fail($sformatf("extra trap sample %0d", trap_count));
        end else if (video !== 14'(trap_words[trap_count])) begin
          fail($sformatf("trap sample %0d: got %0d, expected %0d", trap_count, video, $signed(14'(trap_words[trap_count]))));
        end
        trap_count++;
      end

      if (agc_gain !== gain_previous) begin
        if (agc_count >= counts[4]) begin
          fail($sformatf("extra gain change to %0d", agc_gain));
        end else if (agc_gain !== agc_words[agc_count][9:0]) begin
          fail($sformatf("gain change %0d: got %0d, expected %0d", agc_count, agc_gain, agc_words[agc_count]));
        end
        agc_count++;
      end
      gain_previous = agc_gain;

      if (vid_valid) begin
        if (vid_count >= counts[3]) begin
          fail($sformatf("extra video sample %0d", vid_count));
        end else if ({vid_hs, vid_vs, vid_data} !== vid_words[vid_count]) begin
          fail($sformatf("video sample %0d: got %04h, expected %04h", vid_count, {vid_hs, vid_vs, vid_data}, vid_words[vid_count]));
        end
        vid_count++;
      end
    end
  end

  // SYNC GATE DUTY
  // Rising edges of the sync unit's gated clocks while samples flow. A gate opens once per sample
  // in its stage, the exit divider four times, the line phase three times, the grid twice and the
  // levels twice per line start. No host write falls in this time.
  localparam int GATES = 15;
  int    gate_edges [GATES];
  int    line_starts = 0;
  int    gate_expected [GATES] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 4, 3, 2, 0, 0};
  string gate_names [GATES] = '{"input", "history", "stage1", "stage2", "stage3", "stage4", "stage5", "stage6",
                                "stage7", "round", "exit", "phase", "grid", "config", "divider"};

  always @(posedge u_sync.input_clk)   if (checking) gate_edges[0]++;
  always @(posedge u_sync.history_clk) if (checking) gate_edges[1]++;
  always @(posedge u_sync.stage1_clk)  if (checking) gate_edges[2]++;
  always @(posedge u_sync.stage2_clk)  if (checking) gate_edges[3]++;
  always @(posedge u_sync.stage3_clk)  if (checking) gate_edges[4]++;
  always @(posedge u_sync.stage4_clk)  if (checking) gate_edges[5]++;
  always @(posedge u_sync.stage5_clk)  if (checking) gate_edges[6]++;
  always @(posedge u_sync.stage6_clk)  if (checking) gate_edges[7]++;
  always @(posedge u_sync.stage7_clk)  if (checking) gate_edges[8]++;
  always @(posedge u_sync.round_clk)   if (checking) gate_edges[9]++;
  always @(posedge u_sync.exit_clk)    if (checking) gate_edges[10]++;
  always @(posedge u_sync.phase_clk)   if (checking) gate_edges[11]++;
  always @(posedge u_sync.grid_clk)    if (checking) gate_edges[12]++;
  always @(posedge u_sync.config_clk)  if (checking) gate_edges[13]++;
  always @(posedge u_sync.divide_clk)  if (checking) gate_edges[14]++;

  int level_edges = 0;
  int edge_edges = 0;

  always @(posedge u_sync.level_clk) if (checking) level_edges++;
  always @(posedge u_sync.edge_clk)  if (checking) edge_edges++;
  always @(posedge clk) if (checking && line_start) line_starts++;

  task automatic check_sync_gate_duty();
    for (int k = 0; k < GATES; k++) begin
      if (gate_edges[k] != gate_expected[k] * int'(counts[0])) begin
        fail($sformatf("sync gate %s: %0d edges for %0d samples", gate_names[k], gate_edges[k], counts[0]));
      end
    end
    if (level_edges != 2 * line_starts) begin
      fail($sformatf("sync gate level: %0d edges for %0d line starts", level_edges, line_starts));
    end
    // an edge needs a run of SYNC_WIDTH tip samples after a sample off the tip
    if (edge_edges > int'(counts[0]) / 5 + 1) begin
      fail($sformatf("sync gate edge: %0d edges for %0d samples", edge_edges, counts[0]));
    end
  endtask

  // INPUT RULES
  // The back-end units rely on strobes at least 8 cycles apart, and each trap section reads its
  // data_i up to step 2 of the sample.
  localparam int MIN_SPACING = 8;

  int spacing_last [4] = '{-100, -100, -100, -100};
  logic signed [13:0] trap_data_held [2];
  int trap_hold_left [2] = '{0, 0};

  function automatic void check_spacing(input int index, input logic strobe, input string name);
    if (strobe) begin
      if (cycle - spacing_last[index] < MIN_SPACING) begin
        fail($sformatf("%s strobes %0d cycles apart in cycle %0d", name, cycle - spacing_last[index], cycle));
      end
      spacing_last[index] = cycle;
    end
  endfunction

  function automatic void check_hold(input int index, input logic valid, input logic signed [13:0] data);
    if (valid) begin
      trap_data_held[index] = data;
      trap_hold_left[index] = 3;
    end else if (trap_hold_left[index] > 0) begin
      if (data !== trap_data_held[index]) begin
        fail($sformatf("trap section %0d input changed before step 2 in cycle %0d", index, cycle));
      end
      trap_hold_left[index]--;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      check_spacing(0, u_trap.y_valid_i, "y_valid_i");
      check_spacing(1, u_farrow.video_valid_i, "video_valid_i");
      check_spacing(2, u_farrow.phase_valid_i, "phase_valid_i");
      check_spacing(3, u_agc.sample_valid_i, "sample_valid_i");
      check_hold(0, u_trap.u_stage0.valid_i, u_trap.u_stage0.data_i);
      check_hold(1, u_trap.u_stage1.valid_i, u_trap.u_stage1.data_i);
    end
  end

  // GATE DUTY
  // Every gated clock edge of the back-end gates is counted and checked against the strobes at
  // the end. A gate that opens too often changes no output, so only these counts show it.
  int strobes_video = 0;
  int strobes_phase = 0;
  int strobes_agc = 0;
  int strobes_section [2] = '{0, 0};
  int edges_slot = 0;
  int edges_coefficient = 0;
  int edges_operand = 0;
  int edges_product = 0;
  int edges_total = 0;
  int edges_section [2][5];
  int edges_input = 0;
  int edges_measure = 0;

  initial begin
    foreach (edges_section[k, m]) begin
      edges_section[k][m] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      strobes_video += int'(u_farrow.video_valid_i);
      strobes_phase += int'(u_farrow.phase_valid_i);
      strobes_agc += int'(u_agc.sample_valid_i);
      strobes_section[0] += int'(u_trap.u_stage0.valid_i);
      strobes_section[1] += int'(u_trap.u_stage1.valid_i);
    end
  end

  always @(posedge u_farrow.slot_clk[0]) if (rst_n) edges_slot++;
  always @(posedge u_farrow.slot_clk[1]) if (rst_n) edges_slot++;
  always @(posedge u_farrow.slot_clk[2]) if (rst_n) edges_slot++;
  always @(posedge u_farrow.slot_clk[3]) if (rst_n) edges_slot++;
  always @(posedge u_farrow.slot_clk[4]) if (rst_n) edges_slot++;
  always @(posedge u_farrow.slot_clk[5]) if (rst_n) edges_slot++;
  always @(posedge u_farrow.slot_clk[6]) if (rst_n) edges_slot++;
  always @(posedge u_farrow.slot_clk[7]) if (rst_n) edges_slot++;
  always @(posedge u_farrow.coefficient_clk) if (rst_n) edges_coefficient++;
  always @(posedge u_farrow.operand_clk) if (rst_n) edges_operand++;
  always @(posedge u_farrow.product_clk) if (rst_n) edges_product++;
  always @(posedge u_farrow.total_clk) if (rst_n) edges_total++;
  always @(posedge u_trap.u_stage0.operand_clk) if (rst_n) edges_section[0][0]++;
  always @(posedge u_trap.u_stage0.product_clk) if (rst_n) edges_section[0][1]++;
  always @(posedge u_trap.u_stage0.accumulator_clk) if (rst_n) edges_section[0][2]++;
  always @(posedge u_trap.u_stage0.input_clk) if (rst_n) edges_section[0][3]++;
  always @(posedge u_trap.u_stage0.state_clk) if (rst_n) edges_section[0][4]++;
  always @(posedge u_trap.u_stage1.operand_clk) if (rst_n) edges_section[1][0]++;
  always @(posedge u_trap.u_stage1.product_clk) if (rst_n) edges_section[1][1]++;
  always @(posedge u_trap.u_stage1.accumulator_clk) if (rst_n) edges_section[1][2]++;
  always @(posedge u_trap.u_stage1.input_clk) if (rst_n) edges_section[1][3]++;
  always @(posedge u_trap.u_stage1.state_clk) if (rst_n) edges_section[1][4]++;
  always @(posedge u_agc.input_clk) if (rst_n) edges_input++;
  always @(posedge u_agc.measure_clk) if (rst_n) edges_measure++;

  function automatic void check_edges(input string name, input int edges, input int expected);
    if (edges != expected) begin
      fail($sformatf("%s: %0d gated clock edges, expected %0d", name, edges, expected));
    end
  endfunction

  task automatic check_gate_duty();
    check_edges("u_farrow slots", edges_slot, strobes_phase);
    check_edges("u_farrow u_cg_coefficient", edges_coefficient, strobes_video);
    check_edges("u_farrow u_cg_operand", edges_operand, 3 * strobes_video);
    check_edges("u_farrow u_cg_product", edges_product, 3 * strobes_video);
    check_edges("u_farrow u_cg_total", edges_total, strobes_video);
    for (int k = 0; k < 2; k++) begin
      check_edges($sformatf("u_trap section %0d u_cg_operand", k), edges_section[k][0], 5 * strobes_section[k]);
      check_edges($sformatf("u_trap section %0d u_cg_product", k), edges_section[k][1], 5 * strobes_section[k]);
      check_edges($sformatf("u_trap section %0d u_cg_accumulator", k), edges_section[k][2], 5 * strobes_section[k]);
      check_edges($sformatf("u_trap section %0d u_cg_input", k), edges_section[k][3], strobes_section[k]);
      check_edges($sformatf("u_trap section %0d u_cg_state", k), edges_section[k][4], strobes_section[k]);
    end
    check_edges("u_agc u_cg_input", edges_input, strobes_agc);
    check_edges("u_agc u_cg_measure", edges_measure, strobes_agc);
  endtask

  // REGISTER ACCESS
  // Inputs change in the low phase after the rising edge. Verilator would otherwise let a change made
  // at the rising edge reach the enable of a clock gate at that same edge.
  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    @(posedge clk);
    @(negedge clk);
    reg_wr <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk);
    @(negedge clk);
    reg_wr <= 1'b0;
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    @(posedge clk);
    @(negedge clk);
    reg_addr <= address;
    repeat (2) @(posedge clk);
    data = reg_rdata;
  endtask

  // STIMULUS
  initial begin
    logic [31:0] value;
    int interval;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/units/back/bg";
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/x.hex"}, x_words);
    $readmemh({case_dir, "/regs.hex"}, writes);
    $readmemh({case_dir, "/readback.hex"}, readbacks);
    $readmemh({case_dir, "/status.hex"}, status_words);
    $readmemh({case_dir, "/trap.hex"}, trap_words);
    $readmemh({case_dir, "/sync.hex"}, sync_words);
    $readmemh({case_dir, "/interp.hex"}, interp_words);
    $readmemh({case_dir, "/agc.hex"}, agc_words);
    $readmemh({case_dir, "/vid.hex"}, vid_words);
    $display("case %s: %0d samples, %0d writes", case_dir, counts[0], counts[1]);

    standard = counts[5][2:0];
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    x_valid = 1'b0;
    x_i = '0;
    x_q = '0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Reset values of the AGC and video registers, read before the first write
    begin
      logic [9:0]  reset_addresses [4] = '{10'h050, 10'h051, 10'h052, 10'h058};
      logic [31:0] reset_values [4] = '{32'h0000_0011, 32'h0000_1800, 32'h0000_0200, 32'h0000_0000};
      for (int k = 0; k < 4; k++) begin
        read_register(reset_addresses[k], value);
        if (value !== reset_values[k]) begin
          fail($sformatf("reset value of %03h: got %08h, expected %08h", reset_addresses[k], value, reset_values[k]));
        end
      end
    end

    // Registers and their read-back
    for (int k = 0; k < int'(counts[1]); k++) begin
      write_register(writes[k][41:32], writes[k][31:0]);
      read_register(writes[k][41:32], value);
      if (value !== readbacks[k]) begin
        fail($sformatf("read-back of %03h: got %08h, expected %08h", writes[k][41:32], value, readbacks[k]));
      end
    end
    repeat (40) @(posedge clk);
    gain_previous = agc_gain;
    checking = 1'b1;

    // Samples, mostly 8 cycles apart with some longer gaps
    for (int n = 0; n < int'(counts[0]); n++) begin
      @(posedge clk);
      @(negedge clk);
      x_valid <= 1'b1;
      x_i <= x_words[n][27:14];
      x_q <= x_words[n][13:0];
      @(posedge clk);
      @(negedge clk);
      x_valid <= 1'b0;
      interval = (n % 13 == 5) ? 12 : 8;
      repeat (interval - 2) @(posedge clk);
    end
    repeat (100) @(posedge clk);

    // Status read-back after the last sample
    for (int k = 0; k < 4; k++) begin
      read_register(10'h04A + 10'(k), value);
      if (value !== status_words[k]) begin
        fail($sformatf("read-back of %03h: got %08h, expected %08h", 10'h04A + 10'(k), value, status_words[k]));
      end
    end

    if (sync_count != int'(counts[0])) begin
      fail($sformatf("%0d sync samples, expected %0d", sync_count, counts[0]));
    end
    if (trap_count != int'(counts[2])) begin
      fail($sformatf("%0d trap samples, expected %0d", trap_count, counts[2]));
    end
    if (agc_count != int'(counts[4])) begin
      fail($sformatf("%0d gain changes, expected %0d", agc_count, counts[4]));
    end
    if (word_count != int'(counts[6])) begin
      fail($sformatf("%0d interpolated words, expected %0d", word_count, counts[6]));
    end
    check_sync_gate_duty();
    if (vid_count != int'(counts[3])) begin
      fail($sformatf("%0d video samples, expected %0d", vid_count, counts[3]));
    end
    check_gate_duty();
    $display("gate edges: %0d slot, %0d operand, %0d section-0 operand, %0d AGC measure", edges_slot, edges_operand,
             edges_section[0][0], edges_measure);
    $display("checked %0d sync, %0d interpolated, %0d trap, %0d gain and %0d video samples", sync_count, word_count,
             trap_count, agc_count, vid_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
