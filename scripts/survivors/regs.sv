// Register file alone

module survivor_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [15:0] req_wdata,
  output logic        rsp_toggle,
  output logic [15:0] rsp_rdata,
  output logic [1:0]  rsp_status,
  output logic        core_soft_reset,
  output logic        rx_soft_reset,
  output logic        cfg_mute,
  output logic        table_loaded,
  output logic        coef_wr_valid,
  input  logic        coef_wr_ready,
  output logic [9:0]  coef_wr_word,
  output logic [63:0] coef_wr_data,
  output logic        coef_rd_valid,
  input  logic        coef_rd_ready,
  output logic [9:0]  coef_rd_word,
  input  logic        coef_rd_done,
  input  logic [63:0] coef_rd_data,
  input  logic        locked,
  input  logic        history_ready,
  input  logic [15:0] period_status,
  input  logic        edge_live,
  input  logic [7:0]  clamp_status,
  input  logic        mute_req,
  input  logic        fault_req,
  output logic        irq_n
);

  // Hold reset in the first cycle, the other resets stay free
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (rst_n & started),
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
    .irq_n           (irq_n)
  );

endmodule
