`timescale 1ns/1ps

module host_tb;

  localparam logic [9:0] WINDOW_SELECT  = 10'h100;
  localparam logic [9:0] WINDOW_POINTER = 10'h101;
  localparam logic [9:0] WINDOW_DATA    = 10'h102;
  localparam logic [31:0] ID_VALUE      = 32'h5649_4601;
  localparam realtime CORE_PERIOD       = 9.259;
  localparam int RANDOM_ACCESSES        = 300;

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  // CLOCKS AND RESETS
  realtime host_period;
  logic    clk_core = 1'b0;
  logic    clk_host = 1'b0;
  logic    rst_core_n = 1'b0;
  logic    rst_host_n = 1'b0;
  logic    core_rst_n;
  logic    host_rst_n;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0003);
    void'(next_random());
    host_period = 20.0;
    $timeformat(-9, 1, " ns", 10);
    $display("host_tb: seed %0d", seed);
    #(real'(random_range(0, 10000)) / 1000.0);
    forever begin
      #(host_period / 2.0);
      clk_host = ~clk_host;
    end
  end

  vif_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset (
    .clk_i      (clk_core),
    .rst_ni     (rst_core_n),
    .test_mode_i(1'b0),
    .rst_no     (core_rst_n)
  );

  vif_reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_host_reset (
    .clk_i      (clk_host),
    .rst_ni     (rst_host_n),
    .test_mode_i(1'b0),
    .rst_no     (host_rst_n)
  );

  // DESIGN
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [9:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_irq;
  logic        core_req;
  logic        core_we;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic [1:0]  core_select;
  logic [9:0]  core_pointer;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_irq;
  logic        reg_wr;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [1:0][31:0] reg_rdata;
  logic [2:0]  standard;
  logic [3:0]  active_set;
  logic        set_write;
  logic        adc_error = 1'b0;
  logic        pass_done;
  logic        pass_done_pulse = 1'b0;
  bit          pass_done_collide = 1'b0;
  logic        mem_req;
  logic        mem_we;
  logic [1:0]  mem_sel;
  logic [9:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_done;
  logic [31:0] mem_rdata;

  vif_host u_host (
    .clk_i         (clk_host),
    .rst_ni        (host_rst_n),
    .scan_en_i     (1'b0),
    .host_req_i    (host_req),
    .host_we_i     (host_we),
    .host_addr_i   (host_addr),
    .host_wdata_i  (host_wdata),
    .host_ack_o    (host_ack),
    .host_rdata_o  (host_rdata),
    .host_irq_o    (host_irq),
    .core_req_o    (core_req),
    .core_we_o     (core_we),
    .core_addr_o   (core_addr),
    .core_wdata_o  (core_wdata),
    .core_select_o (core_select),
    .core_pointer_o(core_pointer),
    .core_done_i   (core_done),
    .core_rdata_i  (core_rdata),
    .core_irq_i    (core_irq)
  );

  vif_regs #(
    .UNITS(2)
  ) u_regs (
    .clk_i         (clk_core),
    .rst_ni        (core_rst_n),
    .scan_en_i     (1'b0),
    .port_req_i    (core_req),
    .port_we_i     (core_we),
    .port_addr_i   (core_addr),
    .port_wdata_i  (core_wdata),
    .port_select_i (core_select),
    .port_pointer_i(core_pointer),
    .port_done_o   (core_done),
    .port_rdata_o  (core_rdata),
    .irq_o         (core_irq),
    .reg_wr_o      (reg_wr),
    .reg_addr_o    (reg_addr),
    .reg_wdata_o   (reg_wdata),
    .reg_rdata_i   (reg_rdata),
    .standard_o    (standard),
    .active_set_o  (active_set),
    .set_write_o   (set_write),
    .adc_error_i   (adc_error),
    .pass_done_i   (pass_done),
    .mem_req_o     (mem_req),
    .mem_we_o      (mem_we),
    .mem_sel_o     (mem_sel),
    .mem_addr_o    (mem_addr),
    .mem_wdata_o   (mem_wdata),
    .mem_done_i    (mem_done),
    .mem_rdata_i   (mem_rdata)
  );

  // FAILURES
  int failures = 0;
  bit verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR at %t: %s", $realtime, message);
    end
  endtask

  // CLOCK GATE ENABLES
  // An unknown enable passes clock edges in a four-state simulator, so every gate enable in
  // u_regs must be known from the first clk_core edge after the core reset has fallen.
  bit core_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
    if (core_reset_seen
        && $isunknown({u_regs.capture, u_regs.bus_load, u_regs.result_window, u_regs.read_load, mem_done})) begin
      fail("unknown clock gate enable in u_regs");
    end
  end

  // UNIT REGISTERS ON THE BUS
  // Two units, 0x010-0x01F and 0x040-0x05F, answer from registered contents.
  logic [31:0] front_regs [16];
  logic [31:0] back_regs [32];
  logic [31:0] front_rdata_q;
  logic [31:0] back_rdata_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int index = 0; index < 16; index++) begin
        front_regs[index] <= '0;
      end
      for (int index = 0; index < 32; index++) begin
        back_regs[index] <= '0;
      end
      front_rdata_q <= '0;
      back_rdata_q  <= '0;
    end else begin
      if (reg_wr && reg_addr[9:4] == 6'h01) begin
        front_regs[reg_addr[3:0]] <= reg_wdata;
      end
      if (reg_wr && reg_addr[9:5] == 5'h02) begin
        back_regs[reg_addr[4:0]] <= reg_wdata;
      end
      front_rdata_q <= (reg_addr[9:4] == 6'h01) ? front_regs[reg_addr[3:0]] : '0;
      back_rdata_q  <= (reg_addr[9:5] == 5'h02) ? back_regs[reg_addr[4:0]] : '0;
    end
  end

  // A pass done in the very cycle that a STATUS write takes effect, found
  // inside u_regs, so that the event meets the clear.
  assign pass_done = pass_done_pulse
                   | (pass_done_collide & u_regs.own_write & (u_regs.addr_q[3:0] == 4'h4));

  assign reg_rdata[0] = front_rdata_q;
  assign reg_rdata[1] = back_rdata_q;

  // MEMORIES BEHIND THE WINDOW
  // Each request completes after a random wait, standing in for the slot of
  // the trainer. Every write performed must be the one the host addressed.
  logic [31:0] memory [4][1024];
  int unsigned memory_wait_low = 1;
  int unsigned memory_wait_high = 12;
  logic        memory_pending;
  int unsigned memory_wait;
  logic        mem_done_q;
  logic [31:0] mem_rdata_q;
  logic        expect_valid = 1'b0;
  logic [1:0]  expect_select;
  logic [9:0]  expect_pointer;
  logic [31:0] expect_data;
  logic        previous_valid = 1'b0;
  logic [1:0]  previous_select;
  logic [9:0]  previous_pointer;
  logic [31:0] previous_data;
  int          memory_writes = 0;

  function automatic logic [31:0] initial_word(input int select, input int address);
    return {select[7:0], 6'd0, address[9:0], 8'h5a} ^ (address * 32'h0001_0101);
  endfunction

  initial begin
    for (int select = 0; select < 4; select++) begin
      for (int address = 0; address < 1024; address++) begin
        memory[select][address] = initial_word(select, address);
      end
    end
  end

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_pending <= 1'b0;
      mem_done_q     <= 1'b0;
    end else begin
      mem_done_q <= 1'b0;
      if (mem_req) begin
        if (memory_pending) begin
          fail("memory request while another is pending");
        end
        memory_pending <= 1'b1;
        memory_wait    <= random_range(memory_wait_low, memory_wait_high);
      end else if (memory_pending) begin
        if (memory_wait == 0) begin
          memory_pending <= 1'b0;
          mem_done_q     <= 1'b1;
          if (mem_we) begin
            memory_writes++;
            if (!(expect_valid && mem_sel == expect_select && mem_addr == expect_pointer && mem_wdata == expect_data)
                && !(previous_valid && mem_sel == previous_select && mem_addr == previous_pointer
                     && mem_wdata == previous_data)) begin
              fail($sformatf("memory write %0d[%03h] = %08h, host addressed %0d[%03h] = %08h",
                             mem_sel, mem_addr, mem_wdata, expect_select, expect_pointer, expect_data));
            end
            memory[mem_sel][mem_addr] = mem_wdata;
          end else begin
            mem_rdata_q <= memory[mem_sel][mem_addr];
          end
        end else begin
          memory_wait <= memory_wait - 1;
        end
      end
    end
  end

  assign mem_done  = mem_done_q;
  assign mem_rdata = mem_rdata_q;

  // SET WRITE PULSES
  int set_writes = 0;

  always @(posedge clk_core) begin
    if (set_write) begin
      set_writes++;
    end
  end

  // REFERENCE STATE
  // A word or register that an interrupted write may or may not have changed
  // keeps a short list of allowed values. The next read or write settles it.
  localparam int CHOICES = 4;

  logic [31:0] core_model [256];
  logic [31:0] core_choice [256][CHOICES];
  int          core_choices [256];
  logic [31:0] memory_model [4][1024];
  logic [31:0] memory_choice [4][1024][CHOICES];
  int          memory_choices [4][1024];
  logic [1:0]  select_model = '0;
  logic [9:0]  pointer_model = '0;
  int          core_resets = 0;
  int          host_resets = 0;
  bit          host_reset_seen = 1'b0;
  realtime     core_release_time = 0.0;

  function automatic bit core_mapped(input logic [9:0] address);
    return address == 10'h001 || address == 10'h002 || address == 10'h003 || address == 10'h005
        || address[9:4] == 6'h01 || address[9:5] == 5'h02;
  endfunction

  function automatic bit write_ignored(input logic [9:0] address, input logic [31:0] data);
    return !core_mapped(address) || (address == 10'h002 && data[2:0] > 3'd4);
  endfunction

  function automatic logic [31:0] write_effect(input logic [9:0] address, input logic [31:0] data);
    case (address)
      10'h001: return {31'd0, data[0]};
      10'h002: return {29'd0, data[2:0]};
      10'h003: return {28'd0, data[3:0]};
      10'h005: return {30'd0, data[1:0]};
      default: return data;
    endcase
  endfunction

  task automatic open_core(input int index, input logic [31:0] value);
    if (core_choices[index] == 0) begin
      core_choice[index][0] = core_model[index];
      core_choices[index]   = 1;
    end
    if (core_choices[index] < CHOICES) begin
      core_choice[index][core_choices[index]] = value;
      core_choices[index]++;
    end else begin
      fail("too many open register writes");
    end
  endtask

  function automatic bit core_allowed(input int index, input logic [31:0] value);
    if (core_choices[index] == 0) begin
      return value === core_model[index];
    end
    for (int choice = 0; choice < core_choices[index]; choice++) begin
      if (value === core_choice[index][choice]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic settle_core(input int index, input logic [31:0] value);
    core_model[index]   = value;
    core_choices[index] = 0;
  endtask

  task automatic open_memory(input int select, input int address, input logic [31:0] value);
    if (memory_choices[select][address] == 0) begin
      memory_choice[select][address][0] = memory_model[select][address];
      memory_choices[select][address]   = 1;
    end
    if (memory_choices[select][address] < CHOICES) begin
      memory_choice[select][address][memory_choices[select][address]] = value;
      memory_choices[select][address]++;
    end else begin
      fail("too many open memory writes");
    end
  endtask

  function automatic bit memory_allowed(input int select, input int address, input logic [31:0] value);
    if (memory_choices[select][address] == 0) begin
      return value === memory_model[select][address];
    end
    for (int choice = 0; choice < memory_choices[select][address]; choice++) begin
      if (value === memory_choice[select][address][choice]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic settle_memory(input int select, input int address, input logic [31:0] value);
    memory_model[select][address]   = value;
    memory_choices[select][address] = 0;
  endtask

  task automatic reset_core_model();
    for (int address = 0; address < 256; address++) begin
      core_model[address]   = '0;
      core_choices[address] = 0;
    end
    core_model[0] = ID_VALUE;
  endtask

  initial begin
    reset_core_model();
    for (int select = 0; select < 4; select++) begin
      for (int address = 0; address < 1024; address++) begin
        memory_model[select][address]   = initial_word(select, address);
        memory_choices[select][address] = 0;
      end
    end
  end

  always @(negedge rst_core_n) begin
    core_resets++;
    reset_core_model();
  end

  always @(posedge rst_core_n) begin
    core_release_time = $realtime;
  end

  always @(negedge rst_host_n) begin
    host_resets++;
    host_reset_seen = 1'b1;
    select_model    = '0;
    pointer_model   = '0;
  end

  // FOUR-PHASE TRANSFER
  // The host drives its pins and samples host_ack shortly after each rising
  // edge of clk_host, and raises the next request as soon as the acknowledge
  // has fallen. A host reset ends the transfer at once, as the host logic
  // would be reset with it.
  localparam realtime STROBE = 0.1;

  task automatic transfer(input bit write, input logic [9:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit aborted, output realtime ack_time);
    int unsigned cycles;
    aborted = 1'b0;
    host_reset_seen = 1'b0;
    host_we    = write;
    host_addr  = address;
    host_wdata = data;
    host_req   = 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk_host);
      #(STROBE);
      if (host_reset_seen) begin
        aborted = 1'b1;
        break;
      end
      if (host_ack) begin
        break;
      end
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("no acknowledge for %s of %03h", write ? "write" : "read", address));
        aborted = 1'b1;
        break;
      end
    end
    ack_time = $realtime;
    rdata = host_rdata;
    host_req   = 1'b0;
    host_we    = 1'b0;
    host_addr  = '0;
    host_wdata = '0;
    cycles = 0;
    while (!aborted && host_ack) begin
      @(posedge clk_host);
      #(STROBE);
      if (host_reset_seen) begin
        break;
      end
      cycles++;
      if (cycles > 2000) begin
        fail("acknowledge did not fall");
        break;
      end
    end
  endtask

  task automatic publish_write(input logic [1:0] select, input logic [9:0] pointer, input logic [31:0] data);
    previous_valid   = expect_valid;
    previous_select  = expect_select;
    previous_pointer = expect_pointer;
    previous_data    = expect_data;
    expect_valid     = 1'b1;
    expect_select    = select;
    expect_pointer   = pointer;
    expect_data      = data;
  endtask

  // CHECKED ACCESS
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic [31:0] value_at_issue;
    logic [1:0]  select;
    logic [9:0]  pointer;
    bit          aborted;
    bit          crossed;
    bit          issued_in_reset;
    bit          core_register;
    bit          host_reset;
    int          index;
    int          resets_at_issue;
    realtime     issue_time;
    realtime     ack_time;

    select          = select_model;
    pointer         = pointer_model;
    index           = int'(address[7:0]);
    resets_at_issue = core_resets;
    issued_in_reset = !rst_core_n;
    core_register   = address < WINDOW_SELECT;
    value_at_issue  = core_register ? core_model[index] : '0;
    if (write && address == WINDOW_DATA) begin
      publish_write(select, pointer, data);
    end

    issue_time = $realtime;
    transfer(write, address, data, rdata, aborted, ack_time);
    crossed    = (core_resets != resets_at_issue);
    host_reset = host_reset_seen;
    if (verbose) begin
      $display("%t %s %03h data %08h rdata %08h select %0d pointer %03h aborted %0d crossed %0d host reset %0d",
               $realtime, write ? "write" : "read ", address, data, rdata, select, pointer, aborted, crossed, host_reset);
    end

    // Interrupted by a host reset
    if (aborted) begin
      if (write && address == WINDOW_DATA) begin
        open_memory(select, pointer, data);
      end
      if (write && core_register && !write_ignored(address, data)) begin
        open_core(index, write_effect(address, data));
      end
      return;
    end

    if (issued_in_reset && (core_release_time < issue_time || ack_time <= core_release_time)) begin
      fail($sformatf("access to %03h made in core reset was acknowledged before release", address));
    end

    // Window registers
    if (!host_reset && address == WINDOW_SELECT) begin
      if (write) begin
        select_model = data[1:0];
      end else if (rdata !== {30'd0, select}) begin
        fail($sformatf("select read %08h, expected %0d", rdata, select));
      end
    end
    if (!host_reset && address == WINDOW_POINTER) begin
      if (write) begin
        pointer_model = data[9:0];
      end else if (rdata !== {22'd0, pointer}) begin
        fail($sformatf("pointer read %08h, expected %03h", rdata, pointer));
      end
    end

    // Window data
    if (address == WINDOW_DATA) begin
      if (!host_reset) begin
        pointer_model = pointer + 10'd1;
      end
      if (write) begin
        settle_memory(select, pointer, data);
      end else if (memory_allowed(select, pointer, rdata)) begin
        settle_memory(select, pointer, rdata);
      end else begin
        fail($sformatf("window read %0d[%03h] = %08h, expected %08h", select, pointer, rdata,
                       memory_model[select][pointer]));
      end
    end

    // Core registers
    // A write that met a core reset may have been done before the reset
    // cleared it, and a read may return the value before or after the reset.
    if (core_register && write && !write_ignored(address, data)) begin
      settle_core(index, write_effect(address, data));
      if (crossed) begin
        open_core(index, 32'd0);
      end
    end
    if (core_register && !write) begin
      if (core_allowed(index, rdata)) begin
        settle_core(index, rdata);
      end else if (!(crossed && rdata === value_at_issue)) begin
        fail($sformatf("register read %03h = %08h, expected %08h", address, rdata, core_model[index]));
      end
    end

    // Unmapped space
    if (!write && address > WINDOW_DATA && rdata !== 32'd0) begin
      fail($sformatf("unmapped read %03h = %08h", address, rdata));
    end
  endtask


  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    access(1'b1, address, data);
  endtask

  task automatic read_register(input logic [9:0] address);
    access(1'b0, address, 32'd0);
  endtask

  task automatic read_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit          aborted;
    realtime     ack_time;
    transfer(1'b0, address, 32'd0, rdata, aborted, ack_time);
    if (aborted || rdata !== expected) begin
      fail($sformatf("%s: read %03h = %08h, expected %08h", what, address, rdata, expected));
    end
  endtask

  // RESET PULSES
  // The core reset is asserted through flops, so its pin is held low for at
  // least two core cycles to be seen.
  task automatic pulse_core_reset(input realtime delay, input realtime width);
    #(delay);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_host_reset(input realtime delay, input realtime width);
    #(delay);
    rst_host_n = 1'b0;
    #(width);
    rst_host_n = 1'b1;
  endtask

  // Background pulses, so that a reset can fall in the middle of an access.
  realtime core_reset_delay;
  realtime core_reset_width;
  realtime host_reset_delay;
  realtime host_reset_width;
  bit      core_reset_busy = 1'b0;
  bit      host_reset_busy = 1'b0;

  initial begin
    forever begin
      wait (core_reset_busy);
      pulse_core_reset(core_reset_delay, core_reset_width);
      core_reset_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (host_reset_busy);
      pulse_host_reset(host_reset_delay, host_reset_width);
      host_reset_busy = 1'b0;
    end
  end

  task automatic schedule_core_reset(input realtime delay, input realtime width);
    core_reset_delay = delay;
    core_reset_width = width;
    core_reset_busy  = 1'b1;
  endtask

  task automatic schedule_host_reset(input realtime delay, input realtime width);
    host_reset_delay = delay;
    host_reset_width = width;
    host_reset_busy  = 1'b1;
  endtask

  task automatic wait_resets();
    wait (!core_reset_busy && !host_reset_busy);
  endtask

  task automatic wait_host_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk_host);
    end
  endtask

  task automatic pulse_adc_error();
    @(negedge clk_core);
    adc_error = 1'b1;
    @(negedge clk_core);
    adc_error = 1'b0;
  endtask

  task automatic pulse_pass_done();
    @(negedge clk_core);
    pass_done_pulse = 1'b1;
    @(negedge clk_core);
    pass_done_pulse = 1'b0;
  endtask

  // DIRECTED CASES
  task automatic check_registers();
    int writes_before;
    read_expect(10'h000, ID_VALUE, "identity");
    writes_before = set_writes;
    write_register(10'h002, 32'd3);
    write_register(10'h003, 32'd9);
    write_register(10'h002, 32'd6);
    read_register(10'h002);
    read_register(10'h003);
    if (set_writes != writes_before + 2) begin
      fail($sformatf("%0d set_write pulses for two accepted writes", set_writes - writes_before));
    end
    if (standard != 3'd3 || active_set != 4'd9) begin
      fail($sformatf("standard %0d and active set %0d at the ports", standard, active_set));
    end
    write_register(10'h013, 32'hcafe_0013);
    write_register(10'h05f, 32'hbeef_005f);
    write_register(10'h070, 32'h1234_5678);
    write_register(10'h200, 32'h1234_5678);
    read_register(10'h013);
    read_register(10'h05f);
    read_register(10'h070);
    read_register(10'h200);
    read_register(10'h00f);
  endtask

  task automatic check_status();
    write_register(10'h001, 32'h0);
    write_register(10'h005, 32'h0);
    write_register(10'h004, 32'h3);
    pulse_adc_error();
    read_expect(10'h004, 32'h1, "adc error sticky");
    pulse_pass_done();
    read_expect(10'h004, 32'h3, "pass done sticky");
    write_register(10'h005, 32'h2);
    read_expect(10'h006, 32'h2, "pending without enable");
    if (host_irq) begin
      fail("host_irq high without enable");
    end
    write_register(10'h001, 32'h1);
    wait_host_cycles(6);
    if (!host_irq) begin
      fail("host_irq low with pass done enabled");
    end
    read_expect(10'h006, 32'h6, "interrupt line");
    write_register(10'h004, 32'h2);
    read_expect(10'h004, 32'h1, "pass done cleared");
    wait_host_cycles(6);
    if (host_irq) begin
      fail("host_irq high after clear");
    end
    write_register(10'h004, 32'h1);
    read_expect(10'h004, 32'h0, "adc error cleared");
    pass_done_collide = 1'b1;
    write_register(10'h004, 32'h2);
    pass_done_collide = 1'b0;
    read_expect(10'h004, 32'h2, "pass done in the cycle of its clear");
    write_register(10'h004, 32'h2);
    read_expect(10'h004, 32'h0, "pass done cleared again");
    write_register(10'h001, 32'h0);
    write_register(10'h005, 32'h0);
  endtask

  task automatic check_window();
    write_register(WINDOW_SELECT, 32'h1);
    write_register(WINDOW_POINTER, 32'h3fe);
    for (int index = 0; index < 4; index++) begin
      write_register(WINDOW_DATA, 32'h0100_0000 + index);
    end
    read_register(WINDOW_POINTER);
    write_register(WINDOW_POINTER, 32'h3fe);
    for (int index = 0; index < 4; index++) begin
      read_register(WINDOW_DATA);
    end
    read_register(WINDOW_SELECT);
    read_register(WINDOW_POINTER);
  endtask

  // Write at pointer 100, then reset the core while the request is still
  // held after the acknowledge. The core must not repeat the write at 101.
  task automatic check_reset_after_acknowledge();
    logic [31:0] rdata;
    bit          aborted;
    realtime     ack_time;
    write_register(WINDOW_SELECT, 32'h0);
    write_register(WINDOW_POINTER, 32'd100);
    publish_write(2'd0, 10'd100, 32'hd000_0100);
    host_we    = 1'b1;
    host_addr  = WINDOW_DATA;
    host_wdata = 32'hd000_0100;
    host_req   = 1'b1;
    while (!host_ack) begin
      @(posedge clk_host);
    end
    settle_memory(0, 100, 32'hd000_0100);
    pointer_model = 10'd101;
    pulse_core_reset(real'(random_range(0, 20)), 3.0 * CORE_PERIOD);
    wait_host_cycles(random_range(1, 8));
    host_req = 1'b0;
    while (host_ack) begin
      @(posedge clk_host);
    end
    @(negedge clk_host);
    write_register(WINDOW_DATA, 32'he000_0101);
    read_register(WINDOW_POINTER);
    if (memory[0][101] !== 32'he000_0101 || memory[0][100] !== 32'hd000_0100) begin
      fail("write after a core reset behind an acknowledge skipped a word");
    end
  endtask

  // A write waits for its slot while the host reset clears select and
  // pointer. Whatever the core then writes must be the addressed word.
  task automatic check_host_reset_in_access();
    memory_wait_low  = 40;
    memory_wait_high = 60;
    write_register(WINDOW_SELECT, 32'h2);
    write_register(WINDOW_POINTER, 32'd500);
    schedule_host_reset(real'(random_range(60, 200)), real'(random_range(1, 30)));
    access(1'b1, WINDOW_DATA, 32'h5555_0500);
    wait_resets();
    memory_wait_low  = 1;
    memory_wait_high = 12;
    read_register(WINDOW_SELECT);
    read_register(WINDOW_POINTER);
    read_register(WINDOW_DATA);
    for (int delay = 0; delay < 80; delay += 4) begin
      write_register(WINDOW_SELECT, 32'h2);
      write_register(WINDOW_POINTER, 32'd600 + delay);
      schedule_host_reset(real'(delay), real'(random_range(1, 10)));
      access(1'b1, WINDOW_DATA, 32'h6666_0000 + delay);
      wait_resets();
    end
    if (!memory_allowed(0, 0, memory[0][0])) begin
      fail("word 0 of bank 0 was written");
    end
  endtask

  // A read waits for its slot, the host reset drops it, and a write follows
  // in the first cycle after release. It must be performed, not acknowledged
  // by the old read.
  task automatic check_stale_done();
    memory_wait_low  = 30;
    memory_wait_high = 40;
    write_register(WINDOW_SELECT, 32'h3);
    write_register(WINDOW_POINTER, 32'd7);
    schedule_host_reset(real'(random_range(60, 150)), real'(random_range(1, 30)));
    access(1'b0, WINDOW_DATA, 32'd0);
    wait_resets();
    memory_wait_low  = 1;
    memory_wait_high = 12;
    write_register(10'h014, 32'h0000_7777);
    read_register(10'h014);
    read_register(WINDOW_POINTER);
  endtask

  // A host reset at every point of a short access, each followed at once by
  // a write that must be performed.
  task automatic check_stale_done_sweep();
    for (int delay = 0; delay < 240; delay += 3) begin
      schedule_host_reset(real'(delay), real'(random_range(1, 4)));
      read_register(10'h045);
      wait_resets();
      write_register(10'h045, 32'h4500_0000 + delay);
    end
    read_register(10'h045);
  endtask

  // A request made during core reset waits and is served after release.
  task automatic check_request_in_core_reset();
    schedule_core_reset(0.0, real'(random_range(30, 200)));
    #(real'(random_range(20, 25)));
    write_register(10'h003, 32'h5);
    wait_resets();
    read_register(10'h003);
    schedule_core_reset(0.0, real'(random_range(30, 200)));
    #(real'(random_range(20, 25)));
    read_register(WINDOW_DATA);
    wait_resets();
  endtask

  // RANDOM TRAFFIC
  task automatic random_access();
    int unsigned choice;
    logic [9:0]  address;
    logic [31:0] data;
    choice = random_range(0, 99);
    data   = next_random();
    if (choice < 30) begin
      access(random_range(0, 1), WINDOW_DATA, data);
    end else if (choice < 36) begin
      access(random_range(0, 1), WINDOW_POINTER, data);
    end else if (choice < 40) begin
      access(random_range(0, 1), WINDOW_SELECT, data);
    end else if (choice < 70) begin
      address = random_range(0, 1) ? (10'h010 + random_range(0, 15)) : (10'h040 + random_range(0, 31));
      access(random_range(0, 1), address, data);
    end else if (choice < 85) begin
      address = random_range(0, 7);
      access(address != 10'h004 && address != 10'h006 && random_range(0, 1), address, data);
    end else begin
      address = random_range(0, 1) ? (10'h060 + random_range(0, 159)) : (10'h103 + random_range(0, 764));
      access(random_range(0, 1), address, data);
    end
  endtask

  task automatic random_traffic();
    int unsigned event_kind;
    for (int index = 0; index < RANDOM_ACCESSES; index++) begin
      event_kind = random_range(0, 99);
      if (event_kind < 6) begin
        schedule_core_reset(real'(random_range(0, 400)), 2.2 * CORE_PERIOD + real'(random_range(0, 60)));
        random_access();
        wait_resets();
      end else if (event_kind < 10) begin
        schedule_host_reset(real'(random_range(0, 400)), real'(random_range(1, 60)));
        random_access();
        wait_resets();
      end else begin
        random_access();
      end
    end
  endtask

  // FINAL COMPARISON
  task automatic compare_memories();
    int mismatches = 0;
    for (int select = 0; select < 4; select++) begin
      for (int address = 0; address < 1024; address++) begin
        if (!memory_allowed(select, address, memory[select][address])) begin
          mismatches++;
          if (mismatches <= 5) begin
            fail($sformatf("memory %0d[%03h] = %08h, expected %08h", select, address,
                           memory[select][address], memory_model[select][address]));
          end
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    #(real'(random_range(30, 80)));
    rst_core_n = 1'b1;
    #(real'(random_range(0, 30)));
    rst_host_n = 1'b1;
    @(negedge clk_host);

    // One phase with the host clock faster than the core clock, one at the
    // nominal 20 ns and one at a random ratio.
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0:       host_period = 6.0 + real'(random_range(0, 4000)) / 1000.0;
        1:       host_period = 20.0;
        default: host_period = 10.0 + real'(random_range(0, 22000)) / 1000.0;
      endcase
      $display("host_tb: phase %0d, clk_host period %0.3f ns, clk_core period %0.3f ns", phase, host_period, CORE_PERIOD);
      wait_host_cycles(4);
      check_registers();
      check_status();
      check_window();
      check_reset_after_acknowledge();
      check_host_reset_in_access();
      check_stale_done();
      check_stale_done_sweep();
      check_request_in_core_reset();
      random_traffic();
    end
    compare_memories();

    $display("host_tb: %0d memory writes, %0d core resets, %0d host resets", memory_writes, core_resets, host_resets);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
