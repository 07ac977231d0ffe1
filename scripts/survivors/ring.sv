// Register ring and register file, both clocks

module survivor_ring (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        coef_wr_ready,
  input  logic        coef_rd_ready,
  input  logic        coef_rd_done,
  input  logic [63:0] coef_rd_data,
  input  logic        locked,
  input  logic        history_ready,
  input  logic [15:0] period_status,
  input  logic        edge_live,
  input  logic [7:0]  clamp_status,
  input  logic        mute_req,
  input  logic        fault_req,
  input  logic        fault_live,
  output logic        core_soft_reset,
  output logic        rx_soft_reset,
  output logic        cfg_mute,
  output logic        table_loaded,
  output logic        coef_wr_valid,
  output logic [9:0]  coef_wr_word,
  output logic [63:0] coef_wr_data,
  output logic        coef_rd_valid,
  output logic [9:0]  coef_rd_word,
  output logic        irq_n
);

  // Hold reset in the first cycle
  logic started = 1'b0;
  logic pad_rst_n;

  always_ff @(posedge clk) started <= 1'b1;
  assign pad_rst_n = rst_n & started;

  // Reset synchronizers as in the core, test_mode low
  logic pad_rst_clk_n;
  logic core_rst_n;
  logic ring_rst_n;

  pwmc_reset_sync u_pad_rst_sync (
    .clk        (clk),
    .rst_src_n  (pad_rst_n),
    .test_mode  (1'b0),
    .test_rst_n (pad_rst_n),
    .rst_n      (pad_rst_clk_n)
  );

  pwmc_reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_src_n  (pad_rst_n & ~core_soft_reset),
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

  logic        req_toggle;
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

  // Functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  // Connect every other port by name, so that a port added to the register file fails elaboration
  reg_file u_reg_file (
    .rst_n (pad_rst_clk_n),
    .*
  );

endmodule
