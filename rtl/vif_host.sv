// Host side of the register port, on clk_host.
module vif_host (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        host_req_i,
  input  logic        host_we_i,
  input  logic [9:0]  host_addr_i,
  input  logic [31:0] host_wdata_i,
  output logic        host_ack_o,
  output logic [31:0] host_rdata_o,
  output logic        host_irq_o,
  output logic        core_req_o,
  output logic        core_we_o,
  output logic [9:0]  core_addr_o,
  output logic [31:0] core_wdata_o,
  output logic [1:0]  core_select_o,
  output logic [9:0]  core_pointer_o,
  input  logic        core_done_i,
  input  logic [31:0] core_rdata_i,
  input  logic        core_irq_i
);

  localparam logic [9:0] WINDOW_SELECT  = 10'h100;
  localparam logic [9:0] WINDOW_POINTER = 10'h101;
  localparam logic [9:0] WINDOW_DATA    = 10'h102;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        req_q;             // pin register of host_req
  logic        core_req_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        irq_q;
  logic [1:0]  select_q;
  logic [9:0]  pointer_q;
  logic        done_sync;
  logic        irq_sync;
  logic        capture;
  logic        capture_clk;
  logic        we_q;              // capture flops, no reset
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  select_copy_q;
  logic [9:0]  pointer_copy_q;

  // SYNCHRONIZERS
  // The done level reads as high while the host side is in reset, so that
  // a done left over from before the reset cannot acknowledge a new request.
  vif_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_done_sync (
    .clk_i (clk_i),
    .rst_ni(rst_ni),
    .d_i   (core_done_i),
    .q_o   (done_sync)
  );

  vif_sync2 u_irq_sync (
    .clk_i (clk_i),
    .rst_ni(rst_ni),
    .d_i   (core_irq_i),
    .q_o   (irq_sync)
  );

  // REQUEST CAPTURE
  assign capture = (state_q == IDLE) & req_q & ~done_sync;

  vif_clock_gate u_cg_capture (
    .clk_i    (clk_i),
    .enable_i (capture),
    .test_en_i(scan_en_i),
    .gclk_o   (capture_clk)
  );

  // The copies of select and pointer have no reset, so that a host reset
  // cannot move the word of an access that the core is still performing.
  always_ff @(posedge capture_clk) begin
    we_q           <= host_we_i;
    addr_q         <= host_addr_i;
    wdata_q        <= host_wdata_i;
    select_copy_q  <= select_q;
    pointer_copy_q <= pointer_q;
  end

  // HANDSHAKE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      req_q      <= 1'b0;
      state_q    <= IDLE;
      core_req_q <= 1'b0;
      ack_q      <= 1'b0;
      rdata_q    <= '0;
    end else begin
      req_q <= host_req_i;

      case (state_q)
        IDLE: begin
          if (capture) begin
            core_req_q <= 1'b1;
            state_q    <= REQUEST;
          end
        end

        REQUEST: begin
          if (done_sync) begin
            core_req_q <= 1'b0;
            ack_q      <= 1'b1;
            state_q    <= ACKNOWLEDGE;
            if (!we_q) begin
              rdata_q <= core_rdata_i;
            end
          end
        end

        default: begin
          if (!req_q) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // MEMORY WINDOW
  // Select and pointer change only when an access is acknowledged, so the
  // pointer advances exactly once for each data access.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      select_q  <= '0;
      pointer_q <= '0;
    end else if (state_q == REQUEST && done_sync) begin
      if (we_q && addr_q == WINDOW_SELECT) begin
        select_q <= wdata_q[1:0];
      end
      if (we_q && addr_q == WINDOW_POINTER) begin
        pointer_q <= wdata_q[9:0];
      end
      if (addr_q == WINDOW_DATA) begin
        pointer_q <= pointer_copy_q + 10'd1;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  // OUTPUTS
  assign host_ack_o     = ack_q;
  assign host_rdata_o   = rdata_q;
  assign host_irq_o     = irq_q;
  assign core_req_o     = core_req_q;
  assign core_we_o      = we_q;
  assign core_addr_o    = addr_q;
  assign core_wdata_o   = wdata_q;
  assign core_select_o  = select_copy_q;
  assign core_pointer_o = pointer_copy_q;

endmodule
