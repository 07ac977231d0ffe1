// PWM controller core

module pwmc_core #(
  parameter int LANES = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tdm_bclk,
  input  logic       tdm_fsync,
  input  logic [1:0] tdm_sd,
  input  logic       ring_clk,
  input  logic       ring_sdi,
  output logic       ring_sdo,
  input  logic       mute_n,
  input  logic       fault_n,
  output logic       irq_n,
  output logic [7:0] pwm_a,
  output logic [7:0] pwm_b,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out
);

  // Clocks
  logic bclk;
  logic rclk;

  pwmc_clock_mux u_bclk_mux (
    .func_clk  (tdm_bclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (bclk)
  );

  pwmc_clock_mux u_rclk_mux (
    .func_clk  (ring_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (rclk)
  );

  // Resets
  logic core_soft_reset;
  logic rx_soft_reset;
  logic pad_rst_clk_n;
  logic core_rst_n;
  logic rx_rst_n;
  logic ring_rst_n;
  logic core_rst_src_n;
  logic rx_rst_src_n;

  // Soft resets are blocked in test mode, so only the pad reset reaches the flops
  assign core_rst_src_n = rst_n & (test_mode | ~core_soft_reset);
  assign rx_rst_src_n   = rst_n & (test_mode | ~rx_soft_reset);

  pwmc_reset_sync u_pad_rst_sync (
    .clk        (clk),
    .rst_src_n  (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (pad_rst_clk_n)
  );

  pwmc_reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_src_n  (core_rst_src_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  pwmc_reset_sync u_rx_rst_sync (
    .clk        (bclk),
    .rst_src_n  (rx_rst_src_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rx_rst_n)
  );

  pwmc_reset_sync u_ring_rst_sync (
    .clk        (rclk),
    .rst_src_n  (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (ring_rst_n)
  );

  // Asynchronous pad inputs
  logic mute_req;
  logic fault_req;
  logic fault_live;
  logic mute_n_sync;
  logic fault_n_sync;
  logic fault_n_filtered;

  pwmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_mute_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mute_n),
    .q     (mute_n_sync)
  );

  pwmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_fault_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fault_n),
    .q     (fault_n_sync)
  );

  // Ignore fault pulses shorter than the filter's eight cycles
  pwmc_glitch_filter #(.CYCLES(8), .RESET_VALUE(1'b0)) u_fault_filter (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fault_n_sync),
    .q     (fault_n_filtered)
  );

  assign mute_req   = ~mute_n_sync;
  assign fault_req  = ~fault_n_filtered;
  assign fault_live = ~fault_n_sync;

  // Carrier
  logic [8:0] carrier_count;

  carrier u_carrier (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .carrier_count (carrier_count)
  );

  // Receiver
  logic [191:0] rx_frame_data;
  logic         rx_frame_toggle;

  tdm_rx u_tdm_rx (
    .bclk         (bclk),
    .rst_n        (rx_rst_n),
    .tdm_fsync    (tdm_fsync),
    .tdm_sd       (tdm_sd),
    .frame_data   (rx_frame_data),
    .frame_toggle (rx_frame_toggle)
  );

  logic         frame_event;
  logic [191:0] frame_samples;
  logic         rx_in_reset;

  sample_cdc u_sample_cdc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rx_rst_n      (rx_rst_n),
    .frame_data    (rx_frame_data),
    .frame_toggle  (rx_frame_toggle),
    .frame_event   (frame_event),
    .frame_samples (frame_samples),
    .rx_in_reset   (rx_in_reset)
  );

  // Rate tracker
  logic        locked;
  logic        history_ready;
  logic [6:0]  write_index;
  logic        pos_valid;
  logic [6:0]  pos_index;
  logic [6:0]  pos_phase;
  logic [8:0]  pos_frac;
  logic [15:0] period_status;

  rate_tracker u_rate_tracker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .carrier_count (carrier_count),
    .frame_event   (frame_event),
    .rx_in_reset   (rx_in_reset),
    .locked        (locked),
    .history_ready (history_ready),
    .write_index   (write_index),
    .pos_valid     (pos_valid),
    .pos_index     (pos_index),
    .pos_phase     (pos_phase),
    .pos_frac      (pos_frac),
    .period_status (period_status)
  );

  // Sample-rate converter
  logic        coef_wr_valid;
  logic        coef_wr_ready;
  logic [9:0]  coef_wr_word;
  logic [63:0] coef_wr_data;
  logic        coef_rd_valid;
  logic        coef_rd_ready;
  logic [9:0]  coef_rd_word;
  logic        coef_rd_done;
  logic [63:0] coef_rd_data;
  logic        fir_valid;
  logic [2:0]  fir_channel;
  logic [25:0] fir_value;

  asrc #(
    .LANES (LANES)
  ) u_asrc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .carrier_count (carrier_count),
    .pos_valid     (pos_valid),
    .pos_index     (pos_index),
    .pos_phase     (pos_phase),
    .pos_frac      (pos_frac),
    .frame_event   (frame_event),
    .frame_samples (frame_samples),
    .write_index   (write_index),
    .coef_wr_valid (coef_wr_valid),
    .coef_wr_ready (coef_wr_ready),
    .coef_wr_word  (coef_wr_word),
    .coef_wr_data  (coef_wr_data),
    .coef_rd_valid (coef_rd_valid),
    .coef_rd_ready (coef_rd_ready),
    .coef_rd_word  (coef_rd_word),
    .coef_rd_done  (coef_rd_done),
    .coef_rd_data  (coef_rd_data),
    .fir_valid     (fir_valid),
    .fir_channel   (fir_channel),
    .fir_value     (fir_value)
  );

  // Edge path
  logic       audio_run;
  logic       cfg_mute;
  logic       edge_live;
  logic [7:0] clamp_status;

  edge_path u_edge_path (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .carrier_count (carrier_count),
    .fir_valid     (fir_valid),
    .fir_channel   (fir_channel),
    .fir_value     (fir_value),
    .audio_run     (audio_run),
    .mute          (mute_req | cfg_mute),
    .fault         (fault_req),
    .pwm_a         (pwm_a),
    .pwm_b         (pwm_b),
    .edge_live     (edge_live),
    .clamp_status  (clamp_status)
  );

  // Register ring
  logic        ring_req_toggle;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [15:0] ring_req_wdata;
  logic        ring_rsp_toggle;
  logic [15:0] ring_rsp_rdata;
  logic [1:0]  ring_rsp_status;

  ring_if u_ring_if (
    .ring_clk       (rclk),
    .rst_n          (ring_rst_n),
    .ring_sdi       (ring_sdi),
    .ring_sdo       (ring_sdo),
    .req_toggle     (ring_req_toggle),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_toggle     (ring_rsp_toggle),
    .rsp_rdata      (ring_rsp_rdata),
    .rsp_status     (ring_rsp_status)
  );

  // Registers
  logic table_loaded;

  reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (pad_rst_clk_n),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .req_toggle      (ring_req_toggle),
    .req_write       (ring_req_write),
    .req_addr        (ring_req_addr),
    .req_wdata       (ring_req_wdata),
    .rsp_toggle      (ring_rsp_toggle),
    .rsp_rdata       (ring_rsp_rdata),
    .rsp_status      (ring_rsp_status),
    .core_soft_reset (core_soft_reset),
    .rx_soft_reset   (rx_soft_reset),
    .cfg_mute        (cfg_mute),
    .table_loaded    (table_loaded),
    .coef_wr_valid   (coef_wr_valid),
    .coef_wr_ready   (coef_wr_ready),
    .coef_wr_word    (coef_wr_word),
    .coef_wr_data    (coef_wr_data),
    .coef_rd_valid   (coef_rd_valid),
    .coef_rd_ready   (coef_rd_ready),
    .coef_rd_word    (coef_rd_word),
    .coef_rd_done    (coef_rd_done),
    .coef_rd_data    (coef_rd_data),
    .locked          (locked),
    .history_ready   (history_ready),
    .period_status   (period_status),
    .edge_live       (edge_live),
    .clamp_status    (clamp_status),
    .mute_req        (mute_req),
    .fault_req       (fault_req),
    .fault_live      (fault_live),
    .irq_n           (irq_n)
  );

  assign audio_run = locked & history_ready & table_loaded;

  // Scan outputs are driven once the chains are stitched
  assign scan_out = 3'b000;

endmodule
