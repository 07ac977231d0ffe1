// Register file against its mutant: equal but for rsp_rdata in FETCH

module fetch_lemma #(
  parameter logic [1:0] FETCH = 2'd2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [15:0] req_wdata,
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
  output logic        bad
);

  logic [15:0] gold_rdata, gate_rdata;
  logic [1:0]  gold_state, gate_state;
  logic [93:0] gold_rest, gate_rest;

  gold u_gold (
    .*,
    .rsp_rdata           (gold_rdata),
    .\u_reg_file.state   (gold_state),
    .rsp_toggle          (gold_rest[0]),
    .rsp_status          (gold_rest[2:1]),
    .core_soft_reset     (gold_rest[3]),
    .rx_soft_reset       (gold_rest[4]),
    .cfg_mute            (gold_rest[5]),
    .table_loaded        (gold_rest[6]),
    .coef_wr_valid       (gold_rest[7]),
    .coef_wr_word        (gold_rest[17:8]),
    .coef_wr_data        (gold_rest[81:18]),
    .coef_rd_valid       (gold_rest[82]),
    .coef_rd_word        (gold_rest[92:83]),
    .irq_n               (gold_rest[93])
  );

  gate u_gate (
    .*,
    .rsp_rdata           (gate_rdata),
    .\u_reg_file.state   (gate_state),
    .rsp_toggle          (gate_rest[0]),
    .rsp_status          (gate_rest[2:1]),
    .core_soft_reset     (gate_rest[3]),
    .rx_soft_reset       (gate_rest[4]),
    .cfg_mute            (gate_rest[5]),
    .table_loaded        (gate_rest[6]),
    .coef_wr_valid       (gate_rest[7]),
    .coef_wr_word        (gate_rest[17:8]),
    .coef_wr_data        (gate_rest[81:18]),
    .coef_rd_valid       (gate_rest[82]),
    .coef_rd_word        (gate_rest[92:83]),
    .irq_n               (gate_rest[93])
  );

  assign bad = (gold_rest != gate_rest) || (gold_state != gate_state)
            || ((gold_rdata != gate_rdata) && (gold_state != FETCH));

endmodule
