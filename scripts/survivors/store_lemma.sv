// Ring interface against the register file's FETCH state

module store_lemma #(
  parameter logic [1:0] STATE = 2'd2
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_sdi,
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

  logic       store_response;
  logic [1:0] state;

  survivor_ring u_ring (
    .*,
    .\u_ring_if.store_response (store_response),
    .\u_reg_file.state         (state),
    .ring_sdo                  (),
    .core_soft_reset           (),
    .rx_soft_reset             (),
    .cfg_mute                  (),
    .table_loaded              (),
    .coef_wr_valid             (),
    .coef_wr_word              (),
    .coef_wr_data              (),
    .coef_rd_valid             (),
    .coef_rd_word              (),
    .irq_n                     ()
  );

  assign bad = store_response && (state == STATE);

endmodule
