// Carrier, converter schedule and lane 0

module survivor_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_event,
  input  logic [191:0] frame_samples,
  input  logic [6:0]   write_index,
  input  logic         coef_wr_valid,
  input  logic [9:0]   coef_wr_word,
  input  logic [63:0]  coef_wr_data,
  input  logic         coef_rd_valid,
  input  logic [9:0]   coef_rd_word,
  input  logic         readback_done,
  input  logic [6:0]   position_index,
  input  logic [6:0]   position_phase,
  input  logic [8:0]   position_frac,
  input  logic [63:0]  coef_data,
  input  logic [23:0]  history_data,
  output logic         coef_request,
  output logic [1:0]   coef_bank,
  output logic [7:0]   coef_address,
  output logic         history_request,
  output logic [1:0]   history_bank,
  output logic [7:0]   history_address,
  output logic [25:0]  result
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

  // Schedule of three lanes, as in the core
  logic [2:0] lane_enable;
  logic [2:0] slot_start;
  logic [8:0] slot_channel;

  asrc_sched #(
    .LANES (3)
  ) u_sched (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (1'b0),
    .carrier_count        (carrier_count),
    .lane_enable          (lane_enable),
    .slot_start           (slot_start),
    .slot_channel         (slot_channel),
    .position_sample      (),
    .position_parity      (),
    .output_strobe        (),
    .output_select        (),
    .output_channel       (),
    .output_parity        (),
    .frame_event          (frame_event),
    .frame_samples        (frame_samples),
    .write_index          (write_index),
    .sample_write         (),
    .sample_write_address (),
    .sample_write_data    (),
    .coef_wr_valid        (coef_wr_valid),
    .coef_wr_ready        (),
    .coef_wr_word         (coef_wr_word),
    .coef_wr_data         (coef_wr_data),
    .coef_rd_valid        (coef_rd_valid),
    .coef_rd_ready        (),
    .coef_rd_word         (coef_rd_word),
    .readback_done        (readback_done),
    .port_request         (),
    .port_write           (),
    .port_bank            (),
    .port_address         (),
    .port_data            ()
  );

  // Lane 0, the one that idles in two slot regions of every period
  fir_lane #(
    .LANE (0)
  ) u_lane (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .lane_enable     (lane_enable[0]),
    .slot_start      (slot_start[0]),
    .slot_channel    (slot_channel[2:0]),
    .position_index  (position_index),
    .position_phase  (position_phase),
    .position_frac   (position_frac),
    .coef_request    (coef_request),
    .coef_bank       (coef_bank),
    .coef_address    (coef_address),
    .history_request (history_request),
    .history_bank    (history_bank),
    .history_address (history_address),
    .coef_data       (coef_data),
    .history_data    (history_data),
    .result          (result)
  );

endmodule
