`timescale 1ns/1ps

module reset_edges_tb;

  localparam realtime CORE_PERIOD = 9.259;
  localparam realtime HOST_PERIOD = 20.0;

  // Edges after the reset pin rises, counted from the first edge that samples it high, at
  // which each port takes its first transfer
  localparam int CORE_FIRST_LOAD_EDGE    = 3;
  localparam int CORE_FIRST_ACCESS_EDGE  = 11;
  localparam int HOST_FIRST_CAPTURE_EDGE = 5;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic core_rst_n;
  logic host_rst_n;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The host clock is offset, so that no edge meets a core edge.
  initial begin
    #3.0;
    forever begin
      #(HOST_PERIOD / 2.0);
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

  // REGISTER PORT
  logic        host_req = 1'b0;
  logic        host_ack;
  logic        core_req;
  logic        core_we;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic [1:0]  core_select;
  logic [9:0]  core_pointer;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_irq;

  vif_host u_host (
    .clk_i         (clk_host),
    .rst_ni        (host_rst_n),
    .scan_en_i     (1'b0),
    .host_req_i    (host_req),
    .host_we_i     (1'b0),
    .host_addr_i   (10'h000),
    .host_wdata_i  (32'd0),
    .host_ack_o    (host_ack),
    .host_rdata_o  (),
    .host_irq_o    (),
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
    .reg_wr_o      (),
    .reg_addr_o    (),
    .reg_wdata_o   (),
    .reg_rdata_i   ('0),
    .standard_o    (),
    .active_set_o  (),
    .set_write_o   (),
    .adc_error_i   (1'b0),
    .pass_done_i   (1'b0),
    .mem_req_o     (),
    .mem_we_o      (),
    .mem_sel_o     (),
    .mem_addr_o    (),
    .mem_wdata_o   (),
    .mem_done_i    (1'b0),
    .mem_rdata_i   ('0)
  );

  // EDGE COUNTS
  // The core takes an access when its sequence leaves IDLE for DECODE. Each count is read
  // half a period after its edge.
  localparam logic [2:0] CORE_HOLD   = 3'd0;
  localparam logic [2:0] CORE_DECODE = 3'd2;

  int core_edge = -1;
  int host_edge = -1;
  int core_first_load = 0;
  int core_first_access = 0;
  int host_first_capture = 0;

  always @(posedge clk_core) begin
    if (core_edge >= 0) begin
      core_edge++;
    end
  end

  always @(negedge clk_core) begin
    if (core_edge > 0 && core_first_load == 0 && core_rst_n) begin
      core_first_load = core_edge + 1;
    end
    if (core_edge > 0 && core_first_access == 0 && u_regs.state_q == CORE_DECODE) begin
      core_first_access = core_edge;
    end
  end

  always @(posedge clk_host) begin
    if (host_edge >= 0) begin
      host_edge++;
    end
  end

  always @(negedge clk_host) begin
    if (host_edge > 0 && host_first_capture == 0 && core_req) begin
      host_first_capture = host_edge;
    end
  end

  // CHECKS
  int failures = 0;

  task automatic check(string name, int seen, int expected);
    if (seen != expected) begin
      $display("FAIL %s: edge %0d, expected %0d", name, seen, expected);
      failures++;
    end else begin
      $display("%s: edge %0d", name, seen);
    end
  endtask

  initial begin
    #100.0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    #500.0;

    // Core reset alone, with a request waiting. The pin rises mid-cycle, so the next edge
    // is edge 1.
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b0;
    host_req   = 1'b1;
    repeat (2) @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    core_edge  = 0;
    wait (core_first_access != 0);
    check("core reset, first loading edge", core_first_load, CORE_FIRST_LOAD_EDGE);
    check("core reset, first access", core_first_access, CORE_FIRST_ACCESS_EDGE);
    wait (host_ack);
    host_req = 1'b0;
    wait (!host_ack);
    #200.0;

    // Host reset alone, with the request raised during the reset
    @(posedge clk_host);
    #3.0;
    rst_host_n = 1'b0;
    host_req   = 1'b1;
    #5.0;
    @(posedge clk_host);
    #3.0;
    rst_host_n = 1'b1;
    host_edge  = 0;
    wait (host_first_capture != 0);
    check("host reset, request taken in", host_first_capture, HOST_FIRST_CAPTURE_EDGE);
    wait (host_ack);
    host_req = 1'b0;
    wait (!host_ack);
    #200.0;

    // A core reset pin low across one edge alone still resets the core.
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #1.0;
    if (u_regs.state_q != CORE_HOLD) begin
      $display("FAIL core reset across one edge: the core was not reset");
      failures++;
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
