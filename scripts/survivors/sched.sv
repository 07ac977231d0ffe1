// Converter schedule, three lanes

module survivor_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [8:0]   carrier_count,
  output logic [2:0]   lane_enable,
  output logic [2:0]   slot_start,
  output logic [8:0]   slot_channel,
  output logic         position_sample,
  output logic         position_parity,
  output logic         output_strobe,
  output logic [2:0]   output_select,
  output logic [2:0]   output_channel,
  output logic         output_parity,
  input  logic         frame_event,
  input  logic [191:0] frame_samples,
  input  logic [6:0]   write_index,
  output logic [3:0]   sample_write,
  output logic [31:0]  sample_write_address,
  output logic [95:0]  sample_write_data,
  input  logic         coef_wr_valid,
  output logic         coef_wr_ready,
  input  logic [9:0]   coef_wr_word,
  input  logic [63:0]  coef_wr_data,
  input  logic         coef_rd_valid,
  output logic         coef_rd_ready,
  input  logic [9:0]   coef_rd_word,
  input  logic         readback_done,
  output logic         port_request,
  output logic         port_write,
  output logic [1:0]   port_bank,
  output logic [7:0]   port_address,
  output logic [63:0]  port_data
);

  // Hold reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  asrc_sched #(
    .LANES (3)
  ) u_sched (
    .clk                  (clk),
    .rst_n                (rst_n & started),
    .scan_en              (1'b0),
    .carrier_count        (carrier_count),
    .lane_enable          (lane_enable),
    .slot_start           (slot_start),
    .slot_channel         (slot_channel),
    .position_sample      (position_sample),
    .position_parity      (position_parity),
    .output_strobe        (output_strobe),
    .output_select        (output_select),
    .output_channel       (output_channel),
    .output_parity        (output_parity),
    .frame_event          (frame_event),
    .frame_samples        (frame_samples),
    .write_index          (write_index),
    .sample_write         (sample_write),
    .sample_write_address (sample_write_address),
    .sample_write_data    (sample_write_data),
    .coef_wr_valid        (coef_wr_valid),
    .coef_wr_ready        (coef_wr_ready),
    .coef_wr_word         (coef_wr_word),
    .coef_wr_data         (coef_wr_data),
    .coef_rd_valid        (coef_rd_valid),
    .coef_rd_ready        (coef_rd_ready),
    .coef_rd_word         (coef_rd_word),
    .readback_done        (readback_done),
    .port_request         (port_request),
    .port_write           (port_write),
    .port_bank            (port_bank),
    .port_address         (port_address),
    .port_data            (port_data)
  );

endmodule
