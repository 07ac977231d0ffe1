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
  input  logic        fault_live,
  output logic        irq_n
);

  // Hold reset in the first cycle, the other resets stay free
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // Functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  // Connect every other port by name, so that a port added to the register file fails elaboration
  reg_file u_reg_file (
    .rst_n (rst_n & started),
    .*
  );

endmodule
