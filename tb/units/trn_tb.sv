// Unit testbench of the trainer against the model's vectors.
module trn_tb #(
  parameter int EQ_TAPS = 24
);

  localparam int MAX_WORDS  = 1 << 18;
  localparam int MAX_ERRORS = 20;

  // EVENT KINDS
  localparam logic [31:0] X_VALID   = 32'd1;
  localparam logic [31:0] SYNC      = 32'd2;
  localparam logic [31:0] LOCK      = 32'd3;
  localparam logic [31:0] REG_WRITE = 32'd4;
  localparam logic [31:0] REG_READ  = 32'd5;
  localparam logic [31:0] SET_WRITE = 32'd6;
  localparam logic [31:0] HOST      = 32'd7;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // DUT INPUTS
  logic        x_valid;
  logic        cap_valid;
  logic [9:0]  cap_addr;
  logic [13:0] cap_i;
  logic [13:0] cap_q;
  logic        field_start;
  logic        lock;
  logic [2:0]  standard;
  logic [3:0]  active_set;
  logic        set_write;
  logic        reg_wr;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        mem_req;
  logic        mem_we;
  logic [1:0]  mem_sel;
  logic [9:0]  mem_addr;
  logic [31:0] mem_wdata;

  // DUT OUTPUTS
  logic [31:0] reg_rdata;
  logic        mem_done;
  logic [31:0] mem_rdata;
  logic        pass_done;
  logic        coef_we;
  logic [4:0]  coef_tap;
  logic [13:0] coef_i;
  logic [13:0] coef_q;

  // MEMORY PORTS
  logic        bank0_en, bank0_we, bank1_en, bank1_we, ref_en, ref_we, store_en, store_we;
  logic [9:0]  bank0_addr, bank1_addr, ref_addr;
  logic [8:0]  store_addr;
  logic [31:0] bank0_wdata, bank0_rdata, bank1_wdata, bank1_rdata, store_wdata, store_rdata;
  logic [15:0] ref_wdata, ref_rdata;

  vif_trn #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (
    .clk_i         (clk),
    .rst_ni        (rst_n),
    .scan_en_i     (1'b0),
    .x_valid_i     (x_valid),
    .cap_valid_i   (cap_valid),
    .cap_addr_i    (cap_addr),
    .cap_i_i       (cap_i),
    .cap_q_i       (cap_q),
    .field_start_i (field_start),
    .lock_i        (lock),
    .standard_i    (standard),
    .active_set_i  (active_set),
    .set_write_i   (set_write),
    .reg_wr_i      (reg_wr),
    .reg_addr_i    (reg_addr),
    .reg_wdata_i   (reg_wdata),
    .reg_rdata_o   (reg_rdata),
    .mem_req_i     (mem_req),
    .mem_we_i      (mem_we),
    .mem_sel_i     (mem_sel),
    .mem_addr_i    (mem_addr),
    .mem_wdata_i   (mem_wdata),
    .mem_done_o    (mem_done),
    .mem_rdata_o   (mem_rdata),
    .pass_done_o   (pass_done),
    .coef_we_o     (coef_we),
    .coef_tap_o    (coef_tap),
    .coef_i_o      (coef_i),
    .coef_q_o      (coef_q),
    .bank0_en_o    (bank0_en),
    .bank0_we_o    (bank0_we),
    .bank0_addr_o  (bank0_addr),
    .bank0_wdata_o (bank0_wdata),
    .bank0_rdata_i (bank0_rdata),
    .bank1_en_o    (bank1_en),
    .bank1_we_o    (bank1_we),
    .bank1_addr_o  (bank1_addr),
    .bank1_wdata_o (bank1_wdata),
    .bank1_rdata_i (bank1_rdata),
    .ref_en_o      (ref_en),
    .ref_we_o      (ref_we),
    .ref_addr_o    (ref_addr),
    .ref_wdata_o   (ref_wdata),
    .ref_rdata_i   (ref_rdata),
    .store_en_o    (store_en),
    .store_we_o    (store_we),
    .store_addr_o  (store_addr),
    .store_wdata_o (store_wdata),
    .store_rdata_i (store_rdata)
  );

  vif_sram_1024x32 u_bank0 (
    .clk_i (clk), .rst_ni (rst_n), .scan_en_i (1'b0), .en_i (bank0_en), .we_i (bank0_we), .addr_i (bank0_addr),
    .wdata_i (bank0_wdata), .rdata_o (bank0_rdata)
  );

  vif_sram_1024x32 u_bank1 (
    .clk_i (clk), .rst_ni (rst_n), .scan_en_i (1'b0), .en_i (bank1_en), .we_i (bank1_we), .addr_i (bank1_addr),
    .wdata_i (bank1_wdata), .rdata_o (bank1_rdata)
  );

  vif_sram_1024x16 u_ref_ram (
    .clk_i (clk), .rst_ni (rst_n), .scan_en_i (1'b0), .en_i (ref_en), .we_i (ref_we), .addr_i (ref_addr),
    .wdata_i (ref_wdata), .rdata_o (ref_rdata)
  );

  vif_sram_512x32 u_coef_ram (
    .clk_i (clk), .rst_ni (rst_n), .scan_en_i (1'b0), .en_i (store_en), .we_i (store_we), .addr_i (store_addr),
    .wdata_i (store_wdata), .rdata_o (store_rdata)
  );

  // VECTORS
  logic [31:0] counts [6];
  logic [31:0] stimulus [MAX_WORDS];
  logic [31:0] coef_expect [MAX_WORDS];
  logic [31:0] host_expect [MAX_WORDS];
  logic [31:0] register_expect [MAX_WORDS];
  logic [31:0] done_expect [1024];
  int          host_events [$];
  string       case_dir;

  int cycle;
  int issue_cycle;
  int longest_access;
  int errors;
  int event_index;
  int host_index;
  int coef_index;
  int done_index;
  int host_done_index;
  int register_index;
  bit host_busy;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // STORE ENABLE
  // The store SRAM is enabled only in the cycle after a request of the store port.
  logic store_request_q;

  always @(posedge clk) begin
    store_request_q <= dut.u_store.burst_read || dut.u_store.host_go_i || dut.u_store.train_read_i
                       || dut.u_store.train_write_i;
  end

  // CAPTURE READ-ADD-WRITE
  // Every accepted capture word must be read from its bank word and written back as the
  // saturating sum, or as the word itself in the first field of an average. The bank contents
  // are followed from the writes at the SRAM ports, and host accesses in slot 7 are skipped.
  logic [31:0] bank_shadow [2][1024];
  logic [9:0]  strobe_address;
  logic [31:0] strobe_word;
  bit          capture_open;
  bit          capture_read;
  bit          capture_first;
  int          capture_bank;
  logic [9:0]  capture_address;
  logic [31:0] capture_word;
  logic [31:0] capture_old;
  bit          host_port_q [2];
  int          capture_checks;

  function automatic logic [15:0] add_saturated(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;

    sum = 17'(signed'(a)) + 17'(signed'(b));
    if (sum > 17'sd32767) return 16'h7fff;
    if (sum < -17'sd32768) return 16'h8000;
    return sum[15:0];
  endfunction

  task automatic check_capture_port(input int bank, input logic enable, input logic write, input logic [9:0] address,
                                    input logic [31:0] data);
    logic [31:0] expected;

    if (!enable || host_port_q[bank] || !capture_open || bank != capture_bank || address != capture_address) begin
      return;
    end
    if (!write) begin
      capture_read = 1'b1;
      capture_old  = bank_shadow[bank][address];
      return;
    end

    expected = capture_first ? capture_word
                             : {add_saturated(capture_old[31:16], capture_word[31:16]),
                                add_saturated(capture_old[15:0], capture_word[15:0])};
    if (!capture_read) begin
      fail($sformatf("capture word %0d of bank %0d written without its read", address, bank));
    end else if (data !== expected) begin
      fail($sformatf("capture word %0d of bank %0d written %h, expected %h", address, bank, data, expected));
    end
    capture_open = 1'b0;
    capture_checks++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      check_capture_port(0, bank0_en, bank0_we, bank0_addr, bank0_wdata);
      check_capture_port(1, bank1_en, bank1_we, bank1_addr, bank1_wdata);
      if (bank0_en && bank0_we) bank_shadow[0][bank0_addr] = bank0_wdata;
      if (bank1_en && bank1_we) bank_shadow[1][bank1_addr] = bank1_wdata;

      if (dut.cap_accept) begin
        if (capture_open) begin
          fail($sformatf("capture word %0d of bank %0d never written", capture_address, capture_bank));
        end
        capture_open    = 1'b1;
        capture_read    = 1'b0;
        capture_first   = dut.field_count_next == 2'd0;
        capture_bank    = int'(dut.cap_bank_next);
        capture_address = strobe_address;
        capture_word    = strobe_word;
      end
      host_port_q[0] = dut.host_bank[0];
      host_port_q[1] = dut.host_bank[1];

      if (cap_valid) begin
        strobe_address = cap_addr;
        strobe_word    = {{2{cap_q[13]}}, cap_q, {2{cap_i[13]}}, cap_i};
      end
    end
  end

  // GATE DUTY
  // Each gate must pass exactly the edges its group loads at. The port and wrapper gates open
  // once per access, and the pre-pass gates a fixed number of times per sample.
  int port_edges [8];
  int port_access [8];
  int memory_edges, host_reads;
  int status_edges, status_events;
  int latch_edges;
  int trap_input_edges, trap_out_edges, acc_q_edges;
  int stage_edges [2];

  always @(posedge dut.g_bank[0].gclk_port) if (rst_n) port_edges[0]++;
  always @(posedge dut.g_bank[1].gclk_port) if (rst_n) port_edges[1]++;
  always @(posedge dut.gclk_ref_port) if (rst_n) port_edges[2]++;
  always @(posedge dut.u_store.gclk_request) if (rst_n) port_edges[3]++;
  always @(posedge u_bank0.gclk_request) if (rst_n) port_edges[4]++;
  always @(posedge u_bank1.gclk_request) if (rst_n) port_edges[5]++;
  always @(posedge u_ref_ram.gclk_request) if (rst_n) port_edges[6]++;
  always @(posedge u_coef_ram.gclk_request) if (rst_n) port_edges[7]++;
  always @(posedge dut.gclk_memory) if (rst_n) memory_edges++;
  always @(posedge dut.gclk_status) if (rst_n) status_edges++;
  always @(posedge dut.gclk_latch) if (rst_n) latch_edges++;
  always @(posedge dut.gclk_trap_input) if (rst_n) trap_input_edges++;
  always @(posedge dut.gclk_trap_out) if (rst_n) trap_out_edges++;
  always @(posedge dut.gclk_acc_q) if (rst_n) acc_q_edges++;
  always @(posedge dut.g_stage[0].gclk_trap) if (rst_n) stage_edges[0]++;
  always @(posedge dut.g_stage[1].gclk_trap) if (rst_n) stage_edges[1]++;

  always @(posedge clk) begin
    if (rst_n) begin
      port_access[0] += int'(bank0_en);
      port_access[1] += int'(bank1_en);
      port_access[2] += int'(ref_en);
      port_access[3] += int'(store_en);
      port_access[4] += int'(bank0_en);
      port_access[5] += int'(bank1_en);
      port_access[6] += int'(ref_en);
      port_access[7] += int'(store_en);
      host_reads     += int'(mem_done && !dut.host_we_q);
      status_events  += int'(dut.done_event) + int'(dut.abort_end) + int'(dut.discard);
    end
  end

  task automatic check_gates();
    string port_name [8] = '{"bank0 port", "bank1 port", "reference port", "store request", "bank0 wrapper",
                             "bank1 wrapper", "reference wrapper", "store wrapper"};

    // the port registers load one cycle ahead of the enable output, so the last edge may lead it
    for (int i = 0; i < 8; i++) begin
      if (port_edges[i] - port_access[i] > 1 || port_edges[i] < port_access[i]) begin
        fail($sformatf("%s gate passed %0d edges for %0d accesses", port_name[i], port_edges[i], port_access[i]));
      end
    end
    if (memory_edges != host_reads) begin
      fail($sformatf("memory read gate passed %0d edges for %0d host reads", memory_edges, host_reads));
    end
    if (status_edges != status_events) begin
      fail($sformatf("status gate passed %0d edges for %0d pass events", status_edges, status_events));
    end
    if (latch_edges < done_index || latch_edges > status_events + 1) begin
      fail($sformatf("pass settings gate passed %0d edges for %0d passes", latch_edges, done_index));
    end
    if (trap_out_edges != 2 * trap_input_edges || acc_q_edges != 10 * trap_input_edges) begin
      fail($sformatf("pre-pass gates passed %0d output and %0d accumulator edges for %0d samples", trap_out_edges,
                     acc_q_edges, trap_input_edges));
    end
    if (stage_edges[0] != stage_edges[1] || stage_edges[0] < trap_input_edges) begin
      fail($sformatf("trap stage gates passed %0d and %0d edges for %0d samples", stage_edges[0], stage_edges[1],
                     trap_input_edges));
    end
    $display("gate edges: ports %0d %0d %0d %0d, memory %0d, status %0d, settings %0d, pre-pass samples %0d",
             port_edges[0], port_edges[1], port_edges[2], port_edges[3], memory_edges, status_edges, latch_edges,
             trap_input_edges);
  endtask

  // OUTPUT CHECKS
  task automatic check_outputs();
    if (store_en && !store_request_q) begin
      fail("store enabled without a request");
    end
    if (coef_we) begin
      if (coef_index >= counts[1]) begin
        fail($sformatf("unexpected coefficient write of tap %0d", coef_tap));
      end else begin
        if (coef_expect[3 * coef_index] != cycle || coef_expect[3 * coef_index + 1] != 32'(coef_tap)
            || coef_expect[3 * coef_index + 2] != {2'd0, coef_q, 2'd0, coef_i}) begin
          fail($sformatf("coefficient write tap %0d %h %h, expected cycle %0d tap %0d %h", coef_tap,
                         coef_i, coef_q, coef_expect[3 * coef_index], coef_expect[3 * coef_index + 1],
                         coef_expect[3 * coef_index + 2]));
        end
        coef_index++;
      end
    end

    if (mem_done) begin
      if (host_done_index >= counts[2]) begin
        fail("unexpected memory done");
      end else begin
        if (host_expect[3 * host_done_index] != cycle) begin
          fail($sformatf("memory access %0d done, expected at cycle %0d", host_done_index,
                         host_expect[3 * host_done_index]));
        end
        if (host_expect[3 * host_done_index + 2] != 0 && host_expect[3 * host_done_index + 1] != mem_rdata) begin
          fail($sformatf("memory access %0d read %h, expected %h", host_done_index, mem_rdata,
                         host_expect[3 * host_done_index + 1]));
        end
        host_done_index++;
      end
      if (cycle - issue_cycle > EQ_TAPS + 13) begin
        fail($sformatf("memory access took %0d cycles", cycle - issue_cycle));
      end
      if (cycle - issue_cycle > longest_access) begin
        longest_access = cycle - issue_cycle;
      end
      host_busy = 1'b0;
    end

    if (register_index < counts[3] && register_expect[3 * register_index] == cycle) begin
      if (register_expect[3 * register_index + 2] != reg_rdata) begin
        fail($sformatf("register %h read %h, expected %h", register_expect[3 * register_index + 1], reg_rdata,
                       register_expect[3 * register_index + 2]));
      end
      register_index++;
    end

    if (pass_done) begin
      if (done_index >= counts[4] || done_expect[done_index] != cycle) begin
        fail("unexpected pass done");
      end
      done_index++;
    end
  endtask

  // INPUT DRIVE
  task automatic drive_inputs();
    drive_idle();

    while (event_index < counts[0] && stimulus[4 * event_index] == cycle) begin
      logic [31:0] kind;
      logic [31:0] a;
      logic [31:0] b;

      kind = stimulus[4 * event_index + 1];
      a    = stimulus[4 * event_index + 2];
      b    = stimulus[4 * event_index + 3];
      case (kind)
        X_VALID: x_valid = 1'b1;
        SYNC: begin
          field_start = a[12];
          cap_valid   = a[11];
          cap_addr    = a[9:0];
          cap_i       = b[13:0];
          cap_q       = b[29:16];
        end
        LOCK: lock = a[0];
        REG_WRITE: begin
          reg_wr    = 1'b1;
          reg_addr  = a[9:0];
          reg_wdata = b;
        end
        REG_READ: reg_addr = a[9:0];
        SET_WRITE: begin
          set_write  = 1'b1;
          active_set = a[3:0];
          standard   = b[2:0];
        end
        default: begin
        end
      endcase
      event_index++;
    end

    if (!host_busy && !mem_done && host_index < host_events.size() && stimulus[4 * host_events[host_index]] <= cycle) begin
      int position;

      position  = 4 * host_events[host_index];
      mem_req   = 1'b1;
      mem_we    = stimulus[position + 2][12];
      mem_sel   = stimulus[position + 2][11:10];
      mem_addr  = stimulus[position + 2][9:0];
      mem_wdata = stimulus[position + 3];
      host_busy   = 1'b1;
      issue_cycle = cycle;
      host_index++;
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/units/trn";
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/coef.hex"}, coef_expect);
    $readmemh({case_dir, "/host.hex"}, host_expect);
    $readmemh({case_dir, "/registers.hex"}, register_expect);
    $readmemh({case_dir, "/done.hex"}, done_expect);
    for (int i = 0; i < counts[0]; i++) begin
      if (stimulus[4 * i + 1] == HOST) begin
        host_events.push_back(i);
      end
    end

    lock       = 1'b0;
    standard   = '0;
    active_set = '0;
    cap_addr   = '0;
    cap_i      = '0;
    cap_q      = '0;
    reg_wdata  = '0;
    mem_we     = 1'b0;
    mem_sel    = '0;
    mem_addr   = '0;
    mem_wdata  = '0;
    drive_idle();

    // An edge on the reset is needed, because flops behind clock gates see no clock during reset.
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    while (cycle < counts[5]) begin
      check_outputs();
      drive_inputs();
      @(negedge clk);
      cycle++;
    end

    if (coef_index != counts[1]) fail($sformatf("%0d of %0d coefficient writes seen", coef_index, counts[1]));
    if (host_done_index != counts[2]) fail($sformatf("%0d of %0d memory accesses done", host_done_index, counts[2]));
    if (register_index != counts[3]) fail($sformatf("%0d of %0d register reads checked", register_index, counts[3]));
    if (done_index != counts[4]) fail($sformatf("%0d of %0d passes done", done_index, counts[4]));
    check_gates();
    if (capture_open) fail($sformatf("capture word %0d of bank %0d never written", capture_address, capture_bank));
    $display("capture read-add-writes: %0d checked", capture_checks);
    $display("%0d cycles, %0d coefficient writes, %0d memory accesses (longest %0d cycles), %0d register reads, %0d passes",
             cycle, coef_index, host_done_index, longest_access, register_index, done_index);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  task automatic drive_idle();
    x_valid     = 1'b0;
    cap_valid   = 1'b0;
    field_start = 1'b0;
    set_write   = 1'b0;
    reg_wr      = 1'b0;
    reg_addr    = '0;
    mem_req     = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #(10 * 400000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
