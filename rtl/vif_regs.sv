// Core side of the register port, the global registers and the register bus.
module vif_regs #(
  parameter int UNITS = 4
) (
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic                   scan_en_i,
  input  logic                   port_req_i,
  input  logic                   port_we_i,
  input  logic [9:0]             port_addr_i,
  input  logic [31:0]            port_wdata_i,
  input  logic [1:0]             port_select_i,
  input  logic [9:0]             port_pointer_i,
  output logic                   port_done_o,
  output logic [31:0]            port_rdata_o,
  output logic                   irq_o,
  output logic                   reg_wr_o,
  output logic [9:0]             reg_addr_o,
  output logic [31:0]            reg_wdata_o,
  input  logic [UNITS-1:0][31:0] reg_rdata_i,
  output logic [2:0]             standard_o,
  output logic [3:0]             active_set_o,
  output logic                   set_write_o,
  input  logic                   adc_error_i,
  input  logic                   pass_done_i,
  output logic                   mem_req_o,
  output logic                   mem_we_o,
  output logic [1:0]             mem_sel_o,
  output logic [9:0]             mem_addr_o,
  output logic [31:0]            mem_wdata_o,
  input  logic                   mem_done_i,
  input  logic [31:0]            mem_rdata_i
);

  localparam logic [31:0] ID_VALUE = 32'h5649_4601;

  localparam logic [3:0] ADDR_ID         = 4'h0;
  localparam logic [3:0] ADDR_CONTROL    = 4'h1;
  localparam logic [3:0] ADDR_STANDARD   = 4'h2;
  localparam logic [3:0] ADDR_ACTIVE_SET = 4'h3;
  localparam logic [3:0] ADDR_STATUS     = 4'h4;
  localparam logic [3:0] ADDR_IRQ_MASK   = 4'h5;
  localparam logic [3:0] ADDR_IRQ        = 4'h6;

  localparam logic [9:0] WINDOW_SELECT  = 10'h100;
  localparam logic [9:0] WINDOW_POINTER = 10'h101;
  localparam logic [9:0] WINDOW_DATA    = 10'h102;

  localparam logic [2:0] STANDARD_LAST = 3'd4;

  typedef enum logic [2:0] {
    HOLD,
    IDLE,
    DECODE,
    BUS_WAIT,
    MEMORY,
    FINISH,
    DONE
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic [2:0]  hold_q;
  logic        seen_low_q;        // request fell during the access
  logic        we_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  select_q;
  logic [9:0]  pointer_q;
  logic [31:0] result_q;
  logic        bus_wait_q;
  logic        done_q;
  logic [31:0] rdata_q;           // no reset
  logic        reg_wr_q;
  logic [9:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic [31:0] bus_rdata;
  logic        mem_req_q;
  logic        mem_done_q;
  logic [31:0] mem_rdata_q;
  logic        own_access;
  logic        own_write;
  logic [31:0] own_rdata;
  logic        control_irq_enable_q;
  logic [2:0]  standard_q;
  logic [3:0]  active_set_q;
  logic        set_write_q;
  logic [1:0]  status_q;          // [0] ADC protocol error, [1] pass done
  logic [1:0]  irq_mask_q;
  logic [1:0]  irq_pending;
  logic        irq_q;
  logic        capture;
  logic        capture_clk;
  logic        bus_load;
  logic        bus_clk;
  logic        result_window;
  logic        result_clk;
  logic        read_load;
  logic        read_clk;
  logic        return_clk;

  // REQUEST SYNCHRONIZER
  vif_sync2 u_req_sync (
    .clk_i (clk_i),
    .rst_ni(rst_ni),
    .d_i   (port_req_i),
    .q_o   (req_sync)
  );

  // ACCESS SEQUENCE
  assign own_access = (addr_q[9:4] == 6'd0);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q     <= HOLD;
      hold_q      <= '0;
      seen_low_q  <= 1'b0;
      bus_wait_q  <= 1'b0;
      done_q      <= 1'b0;
      reg_wr_q    <= 1'b0;
      mem_req_q   <= 1'b0;
    end else begin
      reg_wr_q  <= 1'b0;
      mem_req_q <= 1'b0;

      if (state_q != HOLD && state_q != IDLE && state_q != DONE && !req_sync) begin
        seen_low_q <= 1'b1;
      end

      case (state_q)
        // No access starts in the first eight cycles after reset. A read
        // repeated after a core reset then cannot change the read data
        // while the host side may still be sampling the first answer.
        HOLD: begin
          hold_q <= hold_q + 3'd1;
          if (hold_q == 3'd7) begin
            state_q <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            seen_low_q <= 1'b0;
            state_q    <= DECODE;
          end
        end

        DECODE: begin
          if (own_access) begin
            state_q <= FINISH;
          end else if (addr_q < WINDOW_SELECT) begin
            reg_wr_q   <= we_q;
            bus_wait_q <= 1'b0;
            state_q    <= BUS_WAIT;
          end else if (addr_q == WINDOW_DATA) begin
            mem_req_q <= 1'b1;
            state_q   <= MEMORY;
          end else begin
            state_q <= FINISH;
          end
        end

        // Units answer from registered contents, two cycles after the
        // address is set.
        BUS_WAIT: begin
          bus_wait_q <= 1'b1;
          if (bus_wait_q) begin
            state_q <= FINISH;
          end
        end

        MEMORY: begin
          if (mem_done_q) begin
            state_q <= FINISH;
          end
        end

        // Done is raised only for a request that stayed high throughout.
        FINISH: begin
          if (seen_low_q || !req_sync) begin
            state_q <= IDLE;
          end else begin
            done_q  <= 1'b1;
            state_q <= DONE;
          end
        end

        default: begin
          if (!req_sync) begin
            done_q  <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS CAPTURE
  assign capture = (state_q == IDLE) & req_sync;

  vif_clock_gate u_cg_capture (
    .clk_i    (clk_i),
    .enable_i (capture),
    .test_en_i(scan_en_i),
    .gclk_o   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      we_q      <= 1'b0;
      addr_q    <= '0;
      wdata_q   <= '0;
      select_q  <= '0;
      pointer_q <= '0;
    end else begin
      we_q      <= port_we_i;
      addr_q    <= port_addr_i;
      wdata_q   <= port_wdata_i;
      select_q  <= port_select_i;
      pointer_q <= port_pointer_i;
    end
  end

  // REGISTER BUS ADDRESS
  assign bus_load = (state_q == DECODE) & (addr_q[9:8] == 2'd0) & ~own_access;

  vif_clock_gate u_cg_bus (
    .clk_i    (clk_i),
    .enable_i (bus_load),
    .test_en_i(scan_en_i),
    .gclk_o   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      reg_addr_q  <= '0;
      reg_wdata_q <= '0;
    end else begin
      reg_addr_q  <= addr_q;
      reg_wdata_q <= wdata_q;
    end
  end

  // RESULT
  // The gate opens in every cycle of the three states that can load the
  // result, and the chain below still picks the loading cycle. The exact
  // load term needs an address compare, which is too deep for an enable.
  assign result_window = (state_q == DECODE) | (state_q == BUS_WAIT) | (state_q == MEMORY);

  vif_clock_gate u_cg_result (
    .clk_i    (clk_i),
    .enable_i (result_window),
    .test_en_i(scan_en_i),
    .gclk_o   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      result_q <= '0;
    end else begin
      case (state_q)
        DECODE: begin
          if (own_access) begin
            result_q <= own_rdata;
          end else if (addr_q == WINDOW_SELECT) begin
            result_q <= {30'd0, select_q};
          end else if (addr_q == WINDOW_POINTER) begin
            result_q <= {22'd0, pointer_q};
          end else if (addr_q > WINDOW_DATA) begin
            result_q <= '0;
          end
        end

        BUS_WAIT: begin
          if (bus_wait_q) begin
            result_q <= bus_rdata;
          end
        end

        MEMORY: begin
          if (mem_done_q) begin
            result_q <= mem_rdata_q;
          end
        end

        default: ;
      endcase
    end
  end

  // READ DATA
  // The read data has no reset, so that a core reset cannot change data
  // that the host side is about to sample.
  assign read_load = (state_q == FINISH) & ~seen_low_q & req_sync & ~we_q;

  vif_clock_gate u_cg_read (
    .clk_i    (clk_i),
    .enable_i (read_load),
    .test_en_i(scan_en_i),
    .gclk_o   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= result_q;
  end

  // REGISTER BUS READ
  always_comb begin
    bus_rdata = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      bus_rdata = bus_rdata | reg_rdata_i[unit];
    end
  end

  // MEMORY WINDOW RETURN
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      mem_done_q <= 1'b0;
    end else begin
      mem_done_q <= mem_done_i;
    end
  end

  vif_clock_gate u_cg_return (
    .clk_i    (clk_i),
    .enable_i (mem_done_i),
    .test_en_i(scan_en_i),
    .gclk_o   (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      mem_rdata_q <= '0;
    end else begin
      mem_rdata_q <= mem_rdata_i;
    end
  end

  // GLOBAL REGISTERS
  assign own_write = (state_q == DECODE) & own_access & we_q;

  always_comb begin
    case (addr_q[3:0])
      ADDR_ID:         own_rdata = ID_VALUE;
      ADDR_CONTROL:    own_rdata = {31'd0, control_irq_enable_q};
      ADDR_STANDARD:   own_rdata = {29'd0, standard_q};
      ADDR_ACTIVE_SET: own_rdata = {28'd0, active_set_q};
      ADDR_STATUS:     own_rdata = {30'd0, status_q};
      ADDR_IRQ_MASK:   own_rdata = {30'd0, irq_mask_q};
      ADDR_IRQ:        own_rdata = {29'd0, irq_q, irq_pending};
      default:         own_rdata = '0;
    endcase
  end

  // A standard code above M/N is ignored, with no set_write pulse.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      control_irq_enable_q <= 1'b0;
      standard_q           <= '0;
      active_set_q         <= '0;
      set_write_q          <= 1'b0;
      irq_mask_q           <= '0;
    end else begin
      set_write_q <= 1'b0;
      if (own_write && addr_q[3:0] == ADDR_CONTROL) begin
        control_irq_enable_q <= wdata_q[0];
      end
      if (own_write && addr_q[3:0] == ADDR_STANDARD && wdata_q[2:0] <= STANDARD_LAST) begin
        standard_q  <= wdata_q[2:0];
        set_write_q <= 1'b1;
      end
      if (own_write && addr_q[3:0] == ADDR_ACTIVE_SET) begin
        active_set_q <= wdata_q[3:0];
        set_write_q  <= 1'b1;
      end
      if (own_write && addr_q[3:0] == ADDR_IRQ_MASK) begin
        irq_mask_q <= wdata_q[1:0];
      end
    end
  end

  // STATUS AND INTERRUPT
  // An event in the cycle of a clearing write sets its bit again, so that
  // no event is lost.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      status_q <= '0;
    end else begin
      if (own_write && addr_q[3:0] == ADDR_STATUS) begin
        status_q <= (status_q & ~wdata_q[1:0]) | {pass_done_i, adc_error_i};
      end else begin
        status_q <= status_q | {pass_done_i, adc_error_i};
      end
    end
  end

  assign irq_pending = status_q & irq_mask_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= control_irq_enable_q & (|irq_pending);
    end
  end

  // OUTPUTS
  assign port_done_o  = done_q;
  assign port_rdata_o = rdata_q;
  assign irq_o        = irq_q;
  assign reg_wr_o     = reg_wr_q;
  assign reg_addr_o   = reg_addr_q;
  assign reg_wdata_o  = reg_wdata_q;
  assign standard_o   = standard_q;
  assign active_set_o = active_set_q;
  assign set_write_o  = set_write_q;
  assign mem_req_o    = mem_req_q;
  assign mem_we_o     = we_q;
  assign mem_sel_o    = select_q;
  assign mem_addr_o   = pointer_q;
  assign mem_wdata_o  = wdata_q;

endmodule
