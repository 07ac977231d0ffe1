// Rate tracker

module survivor_rate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  carrier_count,
  input  logic        frame_event,
  input  logic        rx_in_reset,
  output logic        locked,
  output logic        history_ready,
  output logic [6:0]  write_index,
  output logic        pos_valid,
  output logic [6:0]  pos_index,
  output logic [6:0]  pos_phase,
  output logic [8:0]  pos_frac,
  output logic [15:0] period_status
);

  // Hold reset in the first cycle
  logic started = 1'b0;
  logic core_rst_n;

  always_ff @(posedge clk) started <= 1'b1;
  assign core_rst_n = rst_n & started;

  rate_tracker u_rate_tracker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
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

endmodule
