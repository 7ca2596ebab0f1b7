// Multistandard TV IF demodulator with adaptive equalizer.
module vif_demod #(
  parameter int EQ_TAPS = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic [11:0] adc_data,
  input  logic        adc_valid,
  output logic [9:0]  agc_gain,
  output logic [13:0] bb_i,
  output logic [13:0] bb_q,
  output logic        bb_valid,
  output logic [11:0] vid_data,
  output logic        vid_valid,
  output logic        vid_hs,
  output logic        vid_vs,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int REGISTER_UNITS = 5;

  // RESETS
  logic core_rst_n;
  logic host_rst_n;

  // The core reset is asserted through flops as well as released, so that
  // the SRAM enables never change between clock edges.
  vif_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset (
    .clk_i      (clk_core),
    .rst_ni     (rst_core_n),
    .test_mode_i(test_mode),
    .rst_no     (core_rst_n)
  );

  vif_reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_host_reset (
    .clk_i      (clk_host),
    .rst_ni     (rst_host_n),
    .test_mode_i(test_mode),
    .rst_no     (host_rst_n)
  );

  // ADC PORT REGISTERS
  logic        adc_valid_q;
  logic [11:0] adc_data_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_valid_q <= 1'b0;
      adc_data_q  <= '0;
    end else begin
      adc_valid_q <= adc_valid;
      adc_data_q  <= adc_data;
    end
  end

  // FRONT END
  logic        mix_valid;
  logic [13:0] mix_i;
  logic [13:0] mix_q;
  logic        adc_error;
  logic        hb1_valid;
  logic [13:0] hb1_i;
  logic [13:0] hb1_q;
  logic        hb2_valid;
  logic [13:0] hb2_i;
  logic [13:0] hb2_q;
  logic        x_valid;
  logic [13:0] x_i;
  logic [13:0] x_q;
  logic [31:0] freq;
  logic        invert;

  vif_nco u_nco (
    .clk_i      (clk_core),
    .rst_ni     (core_rst_n),
    .scan_en_i  (scan_en),
    .adc_valid_i(adc_valid_q),
    .adc_data_i (adc_data_q),
    .freq_i     (freq),
    .mix_valid_o(mix_valid),
    .mix_i_o    (mix_i),
    .mix_q_o    (mix_q),
    .adc_error_o(adc_error)
  );

  vif_hb1 u_hb1 (
    .clk_i    (clk_core),
    .rst_ni   (core_rst_n),
    .scan_en_i(scan_en),
    .valid_i  (mix_valid),
    .i_i      (mix_i),
    .q_i      (mix_q),
    .valid_o  (hb1_valid),
    .i_o      (hb1_i),
    .q_o      (hb1_q)
  );

  vif_hb2 u_hb2 (
    .clk_i    (clk_core),
    .rst_ni   (core_rst_n),
    .scan_en_i(scan_en),
    .valid_i  (hb1_valid),
    .i_i      (hb1_i),
    .q_i      (hb1_q),
    .valid_o  (hb2_valid),
    .i_o      (hb2_i),
    .q_o      (hb2_q)
  );

  vif_rot u_rot (
    .clk_i   (clk_core),
    .rst_ni  (core_rst_n),
    .scan_en_i (scan_en),
    .valid_i (hb2_valid),
    .i_i     (hb2_i),
    .q_i     (hb2_q),
    .invert_i(invert),
    .valid_o (x_valid),
    .i_o     (x_i),
    .q_o     (x_q)
  );

  // REGISTER BUS
  logic                                reg_wr;
  logic [9:0]                          reg_addr;
  logic [31:0]                         reg_wdata;
  logic [REGISTER_UNITS-1:0][31:0]     reg_rdata;

  vif_cpll u_cpll (
    .clk_i      (clk_core),
    .rst_ni     (core_rst_n),
    .scan_en_i  (scan_en),
    .x_valid_i  (x_valid),
    .x_i        (x_i),
    .x_q        (x_q),
    .reg_wr_i   (reg_wr),
    .reg_addr_i (reg_addr),
    .reg_wdata_i(reg_wdata),
    .reg_rdata_o(reg_rdata[0]),
    .freq_o     (freq),
    .invert_o   (invert)
  );

  // EQUALIZER
  logic        coef_we;
  logic [4:0]  coef_tap;
  logic [13:0] coef_i;
  logic [13:0] coef_q;
  logic        y_valid;
  logic [13:0] y_i;
  logic [13:0] y_q;

  vif_eq #(
    .EQ_TAPS(EQ_TAPS)
  ) u_eq (
    .clk_i        (clk_core),
    .rst_ni       (core_rst_n),
    .scan_en_i    (scan_en),
    .x_valid_i    (x_valid),
    .x_i          (x_i),
    .x_q          (x_q),
    .coef_we_i    (coef_we),
    .coef_tap_i   (coef_tap),
    .coef_i_i     (coef_i),
    .coef_q_i     (coef_q),
    .y_valid_o    (y_valid),
    .y_i_o        (y_i),
    .y_q_o        (y_q),
    .frame_cycle_o()
  );

  // SYNC AND LINE TIMING
  logic [2:0]  standard;
  logic        cap_mark;
  logic [9:0]  cap_mark_addr;
  logic [6:0]  cap_phase;
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic        field_start;
  logic        lock;
  logic        agc_valid;
  logic [13:0] agc_level;
  logic        agc_window;
  logic        agc_line;
  logic        phase_valid;
  logic        phase_emit;
  logic [12:0] phase_mu;
  logic        phase_hs;
  logic        phase_vs;

  vif_sync #(
    .EQ_TAPS(EQ_TAPS)
  ) u_sync (
    .clk_i        (clk_core),
    .rst_ni       (core_rst_n),
    .scan_en_i    (scan_en),
    .standard_i   (standard),
    .x_valid_i    (x_valid),
    .x_i_i        (x_i),
    .x_q_i        (x_q),
    .reg_wr_i     (reg_wr),
    .reg_addr_i   (reg_addr),
    .reg_wdata_i  (reg_wdata),
    .reg_rdata_o  (reg_rdata[1]),
    .cap_valid_o  (cap_mark),
    .cap_addr_o   (cap_mark_addr),
    .cap_phase_o  (cap_phase),
    .cap_i_o      (sample_i),
    .cap_q_o      (sample_q),
    .field_start_o(field_start),
    .line_start_o (),
    .lock_o       (lock),
    .agc_valid_o  (agc_valid),
    .agc_level_o  (agc_level),
    .agc_window_o (agc_window),
    .agc_line_o   (agc_line),
    .phase_valid_o(phase_valid),
    .phase_emit_o (phase_emit),
    .phase_mu_o   (phase_mu),
    .phase_hs_o   (phase_hs),
    .phase_vs_o   (phase_vs)
  );

  // CAPTURE INTERPOLATOR
  logic        cap_valid;
  logic [9:0]  cap_addr;
  logic [13:0] cap_i;
  logic [13:0] cap_q;

  vif_interp u_interp (
    .clk_i         (clk_core),
    .rst_ni        (core_rst_n),
    .scan_en_i     (scan_en),
    .sample_valid_i(phase_valid),
    .x_i_i         (sample_i),
    .x_q_i         (sample_q),
    .cap_valid_i   (cap_mark),
    .cap_addr_i    (cap_mark_addr),
    .cap_phase_i   (cap_phase),
    .cap_valid_o   (cap_valid),
    .cap_addr_o    (cap_addr),
    .cap_i_o       (cap_i),
    .cap_q_o       (cap_q)
  );

  // TRAINER AND MEMORIES
  logic [3:0]  active_set;
  logic        set_write;
  logic        mem_req;
  logic        mem_we;
  logic [1:0]  mem_sel;
  logic [9:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_done;
  logic [31:0] mem_rdata;
  logic        pass_done;
  logic        bank0_en;
  logic        bank0_we;
  logic [9:0]  bank0_addr;
  logic [31:0] bank0_wdata;
  logic [31:0] bank0_rdata;
  logic        bank1_en;
  logic        bank1_we;
  logic [9:0]  bank1_addr;
  logic [31:0] bank1_wdata;
  logic [31:0] bank1_rdata;
  logic        ref_en;
  logic        ref_we;
  logic [9:0]  ref_addr;
  logic [15:0] ref_wdata;
  logic [15:0] ref_rdata;
  logic        store_en;
  logic        store_we;
  logic [8:0]  store_addr;
  logic [31:0] store_wdata;
  logic [31:0] store_rdata;

  vif_trn #(
    .EQ_TAPS(EQ_TAPS)
  ) u_trn (
    .clk_i        (clk_core),
    .rst_ni       (core_rst_n),
    .scan_en_i    (scan_en),
    .x_valid_i    (x_valid),
    .cap_valid_i  (cap_valid),
    .cap_addr_i   (cap_addr),
    .cap_i_i      (cap_i),
    .cap_q_i      (cap_q),
    .field_start_i(field_start),
    .lock_i       (lock),
    .standard_i   (standard),
    .active_set_i (active_set),
    .set_write_i  (set_write),
    .reg_wr_i     (reg_wr),
    .reg_addr_i   (reg_addr),
    .reg_wdata_i  (reg_wdata),
    .reg_rdata_o  (reg_rdata[2]),
    .mem_req_i    (mem_req),
    .mem_we_i     (mem_we),
    .mem_sel_i    (mem_sel),
    .mem_addr_i   (mem_addr),
    .mem_wdata_i  (mem_wdata),
    .mem_done_o   (mem_done),
    .mem_rdata_o  (mem_rdata),
    .pass_done_o  (pass_done),
    .coef_we_o    (coef_we),
    .coef_tap_o   (coef_tap),
    .coef_i_o     (coef_i),
    .coef_q_o     (coef_q),
    .bank0_en_o   (bank0_en),
    .bank0_we_o   (bank0_we),
    .bank0_addr_o (bank0_addr),
    .bank0_wdata_o(bank0_wdata),
    .bank0_rdata_i(bank0_rdata),
    .bank1_en_o   (bank1_en),
    .bank1_we_o   (bank1_we),
    .bank1_addr_o (bank1_addr),
    .bank1_wdata_o(bank1_wdata),
    .bank1_rdata_i(bank1_rdata),
    .ref_en_o     (ref_en),
    .ref_we_o     (ref_we),
    .ref_addr_o   (ref_addr),
    .ref_wdata_o  (ref_wdata),
    .ref_rdata_i  (ref_rdata),
    .store_en_o   (store_en),
    .store_we_o   (store_we),
    .store_addr_o (store_addr),
    .store_wdata_o(store_wdata),
    .store_rdata_i(store_rdata)
  );

  vif_sram_1024x32 u_bank0 (
    .clk_i  (clk_core),
    .rst_ni (core_rst_n),
    .scan_en_i (scan_en),
    .en_i   (bank0_en),
    .we_i   (bank0_we),
    .addr_i (bank0_addr),
    .wdata_i(bank0_wdata),
    .rdata_o(bank0_rdata)
  );

  vif_sram_1024x32 u_bank1 (
    .clk_i  (clk_core),
    .rst_ni (core_rst_n),
    .scan_en_i (scan_en),
    .en_i   (bank1_en),
    .we_i   (bank1_we),
    .addr_i (bank1_addr),
    .wdata_i(bank1_wdata),
    .rdata_o(bank1_rdata)
  );

  vif_sram_1024x16 u_ref_ram (
    .clk_i  (clk_core),
    .rst_ni (core_rst_n),
    .scan_en_i (scan_en),
    .en_i   (ref_en),
    .we_i   (ref_we),
    .addr_i (ref_addr),
    .wdata_i(ref_wdata),
    .rdata_o(ref_rdata)
  );

  vif_sram_512x32 u_coef_ram (
    .clk_i  (clk_core),
    .rst_ni (core_rst_n),
    .scan_en_i (scan_en),
    .en_i   (store_en),
    .we_i   (store_we),
    .addr_i (store_addr),
    .wdata_i(store_wdata),
    .rdata_o(store_rdata)
  );

  // BACK END
  logic        video_valid;
  logic [13:0] video;
  logic [9:0]  gain;
  logic        farrow_valid;
  logic [11:0] farrow_data;
  logic        farrow_hs;
  logic        farrow_vs;

  vif_trap u_trap (
    .clk_i        (clk_core),
    .rst_ni       (core_rst_n),
    .scan_en_i    (scan_en),
    .standard_i   (standard),
    .y_valid_i    (y_valid),
    .y_i_i        (y_i),
    .video_valid_o(video_valid),
    .video_o      (video)
  );

  vif_agc u_agc (
    .clk_i         (clk_core),
    .rst_ni        (core_rst_n),
    .scan_en_i     (scan_en),
    .standard_i    (standard),
    .sample_valid_i(agc_valid),
    .level_i       (agc_level),
    .window_i      (agc_window),
    .line_start_i  (agc_line),
    .reg_wr_i      (reg_wr),
    .reg_addr_i    (reg_addr),
    .reg_wdata_i   (reg_wdata),
    .reg_rdata_o   (reg_rdata[3]),
    .agc_gain_o    (gain)
  );

  vif_farrow u_farrow (
    .clk_i        (clk_core),
    .rst_ni       (core_rst_n),
    .scan_en_i    (scan_en),
    .standard_i   (standard),
    .phase_valid_i(phase_valid),
    .phase_emit_i (phase_emit),
    .phase_mu_i   (phase_mu),
    .phase_hs_i   (phase_hs),
    .phase_vs_i   (phase_vs),
    .video_valid_i(video_valid),
    .video_i      (video),
    .reg_wr_i     (reg_wr),
    .reg_addr_i   (reg_addr),
    .reg_wdata_i  (reg_wdata),
    .reg_rdata_o  (reg_rdata[4]),
    .vid_valid_o  (farrow_valid),
    .vid_data_o   (farrow_data),
    .vid_hs_o     (farrow_hs),
    .vid_vs_o     (farrow_vs)
  );

  // REGISTER PORT
  logic        port_req;
  logic        port_we;
  logic [9:0]  port_addr;
  logic [31:0] port_wdata;
  logic [1:0]  port_select;
  logic [9:0]  port_pointer;
  logic        port_done;
  logic [31:0] port_rdata;
  logic        irq;

  vif_host u_host (
    .clk_i         (clk_host),
    .rst_ni        (host_rst_n),
    .scan_en_i     (scan_en),
    .host_req_i    (host_req),
    .host_we_i     (host_we),
    .host_addr_i   (host_addr),
    .host_wdata_i  (host_wdata),
    .host_ack_o    (host_ack),
    .host_rdata_o  (host_rdata),
    .host_irq_o    (host_irq),
    .core_req_o    (port_req),
    .core_we_o     (port_we),
    .core_addr_o   (port_addr),
    .core_wdata_o  (port_wdata),
    .core_select_o (port_select),
    .core_pointer_o(port_pointer),
    .core_done_i   (port_done),
    .core_rdata_i  (port_rdata),
    .core_irq_i    (irq)
  );

  vif_regs #(
    .UNITS(REGISTER_UNITS)
  ) u_regs (
    .clk_i         (clk_core),
    .rst_ni        (core_rst_n),
    .scan_en_i     (scan_en),
    .port_req_i    (port_req),
    .port_we_i     (port_we),
    .port_addr_i   (port_addr),
    .port_wdata_i  (port_wdata),
    .port_select_i (port_select),
    .port_pointer_i(port_pointer),
    .port_done_o   (port_done),
    .port_rdata_o  (port_rdata),
    .irq_o         (irq),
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

  // OUTPUT PORT REGISTERS
  logic        bb_valid_q;
  logic [13:0] bb_i_q;
  logic [13:0] bb_q_q;
  logic        vid_valid_q;
  logic [11:0] vid_data_q;
  logic        vid_hs_q;
  logic        vid_vs_q;
  logic [9:0]  agc_gain_q;

  // agc_gain_q resets to the AGC loop's own reset gain, so that the port
  // shows no change when the loop leaves reset.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bb_valid_q  <= 1'b0;
      bb_i_q      <= '0;
      bb_q_q      <= '0;
      vid_valid_q <= 1'b0;
      vid_data_q  <= '0;
      vid_hs_q    <= 1'b0;
      vid_vs_q    <= 1'b0;
      agc_gain_q  <= 10'd512;
    end else begin
      bb_valid_q  <= y_valid;
      bb_i_q      <= y_i;
      bb_q_q      <= y_q;
      vid_valid_q <= farrow_valid;
      vid_data_q  <= farrow_data;
      vid_hs_q    <= farrow_hs;
      vid_vs_q    <= farrow_vs;
      agc_gain_q  <= gain;
    end
  end

  assign bb_valid  = bb_valid_q;
  assign bb_i      = bb_i_q;
  assign bb_q      = bb_q_q;
  assign vid_valid = vid_valid_q;
  assign vid_data  = vid_data_q;
  assign vid_hs    = vid_hs_q;
  assign vid_vs    = vid_vs_q;
  assign agc_gain  = agc_gain_q;

  // SCAN
  // The chains are stitched after placement, which connects scan_in and
  // drives scan_out.
  assign scan_out = '0;

endmodule
