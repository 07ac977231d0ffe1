// One controller's ring path

module control_node (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        pad_rst_n,
  input  logic        core_hold,
  input  logic        port_stall,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        locked,
  input  logic        history_ready,
  input  logic [15:0] period_status,
  input  logic        edge_live,
  input  logic [7:0]  clamp_status,
  input  logic        mute_req,
  input  logic        fault_req,
  input  logic        fault_live,
  output logic        core_rst_n,
  output logic        ring_rst_n,
  output logic        core_soft_reset,
  output logic        rx_soft_reset,
  output logic        cfg_mute,
  output logic        table_loaded,
  output logic        irq_n,
  output logic        req_toggle,
  output logic        coef_wr_valid
);

  logic pad_rst_clk_n;
  logic core_rst_src_n;

  assign core_rst_src_n = pad_rst_n && !core_soft_reset && !core_hold;

  pwmc_reset_sync u_pad_rst_sync (
    .clk        (clk),
    .rst_src_n  (pad_rst_n),
    .test_mode  (1'b0),
    .test_rst_n (pad_rst_n),
    .rst_n      (pad_rst_clk_n)
  );

  pwmc_reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_src_n  (core_rst_src_n),
    .test_mode  (1'b0),
    .test_rst_n (pad_rst_n),
    .rst_n      (core_rst_n)
  );

  pwmc_reset_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .rst_src_n  (pad_rst_n),
    .test_mode  (1'b0),
    .test_rst_n (pad_rst_n),
    .rst_n      (ring_rst_n)
  );

  logic        req_write;
  logic [15:0] req_addr;
  logic [15:0] req_wdata;
  logic        rsp_toggle;
  logic [15:0] rsp_rdata;
  logic [1:0]  rsp_status;

  ring_if u_ring_if (
    .ring_clk   (ring_clk),
    .rst_n      (ring_rst_n),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_toggle (rsp_toggle),
    .rsp_rdata  (rsp_rdata),
    .rsp_status (rsp_status)
  );

  logic        coef_wr_ready;
  logic [9:0]  coef_wr_word;
  logic [63:0] coef_wr_data;
  logic        coef_rd_valid;
  logic        coef_rd_ready;
  logic [9:0]  coef_rd_word;
  logic        coef_rd_done;
  logic [63:0] coef_rd_data;

  reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (pad_rst_clk_n),
    .scan_en         (1'b0),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_toggle      (rsp_toggle),
    .rsp_rdata       (rsp_rdata),
    .rsp_status      (rsp_status),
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

  coef_port_model u_coef (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .stall    (port_stall),
    .wr_valid (coef_wr_valid),
    .wr_ready (coef_wr_ready),
    .wr_word  (coef_wr_word),
    .wr_data  (coef_wr_data),
    .rd_valid (coef_rd_valid),
    .rd_ready (coef_rd_ready),
    .rd_word  (coef_rd_word),
    .rd_done  (coef_rd_done),
    .rd_data  (coef_rd_data)
  );

endmodule
