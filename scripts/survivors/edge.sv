// Carrier and edge path

module survivor_edge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fir_valid,
  input  logic [2:0]  fir_channel,
  input  logic [25:0] fir_value,
  input  logic        audio_run,
  input  logic        mute,
  input  logic        fault,
  output logic [7:0]  pwm_a,
  output logic [7:0]  pwm_b,
  output logic        edge_live,
  output logic [7:0]  clamp_status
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

  edge_path u_edge_path (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .carrier_count (carrier_count),
    .fir_valid     (fir_valid),
    .fir_channel   (fir_channel),
    .fir_value     (fir_value),
    .audio_run     (audio_run),
    .mute          (mute),
    .fault         (fault),
    .pwm_a         (pwm_a),
    .pwm_b         (pwm_b),
    .edge_live     (edge_live),
    .clamp_status  (clamp_status)
  );

endmodule
