// Carrier, rate tracker and converter

module survivor_position (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_event,
  input  logic         rx_in_reset,
  input  logic [191:0] frame_samples,
  input  logic         coef_wr_valid,
  input  logic [9:0]   coef_wr_word,
  input  logic [63:0]  coef_wr_data,
  input  logic         coef_rd_valid,
  input  logic [9:0]   coef_rd_word,
  output logic         locked,
  output logic         history_ready,
  output logic [6:0]   write_index,
  output logic         pos_valid,
  output logic [6:0]   pos_index,
  output logic [6:0]   pos_phase,
  output logic [15:0]  period_status
);

  // Hold reset in the first cycle
  logic started = 1'b0;
  logic core_rst_n;

  always_ff @(posedge clk) started <= 1'b1;
  assign core_rst_n = rst_n & started;

  logic [8:0] carrier_count;

  carrier u_carrier (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .carrier_count (carrier_count)
  );

  // The position fraction stays inside, where only the converter reads it
  logic [8:0] pos_frac;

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

  asrc #(
    .LANES (3)
  ) u_asrc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .carrier_count (carrier_count),
    .pos_valid     (pos_valid),
    .pos_index     (pos_index),
    .pos_phase     (pos_phase),
    .pos_frac      (pos_frac),
    .frame_event   (frame_event),
    .frame_samples (frame_samples),
    .write_index   (write_index),
    .coef_wr_valid (coef_wr_valid),
    .coef_wr_ready (),
    .coef_wr_word  (coef_wr_word),
    .coef_wr_data  (coef_wr_data),
    .coef_rd_valid (coef_rd_valid),
    .coef_rd_ready (),
    .coef_rd_word  (coef_rd_word),
    .coef_rd_done  (),
    .coef_rd_data  (),
    .fir_valid     (),
    .fir_channel   (),
    .fir_value     ()
  );

endmodule
