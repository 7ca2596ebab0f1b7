// Coefficient store port arbiter and load-burst sequencer.
module vif_store #(
  parameter int EQ_TAPS = 24
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               x_valid_i,
  input  logic               field_start_i,
  input  logic               load_request_i,
  input  logic               pass_idle_i,
  input  logic [3:0]         active_set_i,
  input  logic               host_go_i,
  input  logic               host_we_i,
  input  logic [8:0]         host_addr_i,
  input  logic [31:0]        host_wdata_i,
  output logic               blocked_o,
  input  logic               train_read_i,
  input  logic               train_write_i,
  input  logic [8:0]         train_addr_i,
  input  logic [31:0]        train_wdata_i,
  output logic               load_pending_o,
  output logic               store_en_o,
  output logic               store_we_o,
  output logic [8:0]         store_addr_o,
  output logic [31:0]        store_wdata_o,
  input  logic [31:0]        store_rdata_i,
  output logic [31:0]        rdata_o,
  output logic               coef_we_o,
  output logic [4:0]         coef_tap_o,
  output logic signed [13:0] coef_i_o,
  output logic signed [13:0] coef_q_o
);

  localparam int LANES = EQ_TAPS / 8;

  // LOAD BURST SEQUENCER
  logic       load_pending_q;
  logic       armed_q;
  logic       reading_q;
  logic [1:0] lane_q;
  logic [2:0] index_q;
  logic [3:0] set_q;
  logic       burst_start;
  logic       lane_go;
  logic       burst_read;
  logic [2:0] burst_index;
  logic [4:0] burst_tap;
  logic       last_lane;

  assign burst_start = field_start_i && load_pending_q && pass_idle_i && !armed_q;
  assign lane_go     = armed_q && !reading_q && x_valid_i;
  assign burst_read  = reading_q || lane_go;
  assign burst_index = reading_q ? index_q : 3'd0;
  assign burst_tap   = {lane_q, burst_index};
  assign last_lane   = lane_q == 2'(LANES - 1);

  // The host is held off only in the cycles in which a lane is read. A lane
  // starts on an x sample, so holding it off between lanes as well would make
  // its wait depend on the ADC stream, which may stop in mid-burst.
  assign blocked_o = armed_q && burst_read;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      load_pending_q <= 1'b0;
      armed_q        <= 1'b0;
      reading_q      <= 1'b0;
      lane_q         <= '0;
      index_q        <= '0;
      set_q          <= '0;
    end else begin
      if (load_request_i) begin
        load_pending_q <= 1'b1;
      end else if (burst_start) begin
        load_pending_q <= 1'b0;
      end

      if (burst_start) begin
        armed_q   <= 1'b1;
        reading_q <= 1'b0;
        lane_q    <= '0;
        index_q   <= '0;
        set_q     <= active_set_i;
      end else if (burst_read) begin
        if (burst_index == 3'd7) begin
          reading_q <= 1'b0;
          index_q   <= '0;
          lane_q    <= last_lane ? 2'd0 : lane_q + 2'd1;
          armed_q   <= !last_lane;
        end else begin
          reading_q <= 1'b1;
          index_q   <= burst_index + 3'd1;
        end
      end
    end
  end

  // PORT REQUEST
  logic request_en;
  logic request_we;
  logic [8:0] request_addr;

  always_comb begin
    request_en   = 1'b1;
    request_we   = 1'b0;
    request_addr = train_addr_i;
    if (burst_read) begin
      request_addr = {set_q, burst_tap};
    end else if (host_go_i) begin
      request_we   = host_we_i;
      request_addr = host_addr_i;
    end else if (train_read_i || train_write_i) begin
      request_we = train_write_i;
    end else begin
      request_en = 1'b0;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      store_en_o <= 1'b0;
      store_we_o <= 1'b0;
    end else begin
      store_en_o <= request_en;
      store_we_o <= request_we;
    end
  end

  logic gclk_request;

  vif_clock_gate u_cg_request (
    .clk_i     (clk_i),
    .enable_i  (request_en),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_request)
  );

  always_ff @(posedge gclk_request or negedge rst_ni) begin
    if (!rst_ni) begin
      store_addr_o  <= '0;
      store_wdata_o <= '0;
    end else begin
      store_addr_o  <= request_addr;
      store_wdata_o <= host_go_i ? host_wdata_i : train_wdata_i;
    end
  end

  // READ RETURN
  logic [3:0] return_q;
  logic [4:0] burst_q;
  logic [4:0] return_tap_q;
  logic       keep_read;

  assign keep_read = burst_read || (train_read_i && !host_go_i);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      return_q <= '0;
      burst_q  <= '0;
    end else begin
      return_q <= {return_q[2:0], keep_read};
      burst_q  <= {burst_q[3:0], burst_read};
    end
  end

  logic gclk_return;
  logic [31:0] rdata_q;

  vif_clock_gate u_cg_return (
    .clk_i     (clk_i),
    .enable_i  (return_q[3]),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_return)
  );

  always_ff @(posedge gclk_return or negedge rst_ni) begin
    if (!rst_ni) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= store_rdata_i;
    end
  end

  assign rdata_o = rdata_q;

  // EQUALIZER WRITE PORT
  logic gclk_coef;

  vif_clock_gate u_cg_coef (
    .clk_i     (clk_i),
    .enable_i  (burst_q[4]),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk_coef)
  );

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      coef_we_o    <= 1'b0;
      return_tap_q <= '0;
    end else begin
      coef_we_o <= burst_q[4];
      if (burst_start) begin
        return_tap_q <= '0;
      end else if (burst_q[4]) begin
        return_tap_q <= return_tap_q + 5'd1;
      end
    end
  end

  always_ff @(posedge gclk_coef or negedge rst_ni) begin
    if (!rst_ni) begin
      coef_tap_o <= '0;
      coef_i_o   <= '0;
      coef_q_o   <= '0;
    end else begin
      coef_tap_o <= return_tap_q;
      coef_i_o   <= rdata_q[13:0];
      coef_q_o   <= rdata_q[29:16];
    end
  end

  assign load_pending_o = load_pending_q;

  // CHECKS
  always_ff @(posedge clk_i) begin
    if (rst_ni) begin
      a_burst_alone: assert (!(burst_read && (host_go_i || train_read_i || train_write_i)));
      a_host_alone: assert (!(host_go_i && (train_read_i || train_write_i)));
    end
  end

endmodule
