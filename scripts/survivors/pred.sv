// Carrier and cubic predictor

module survivor_pred (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        audio_run,
  input  logic        fir_valid,
  input  logic [2:0]  fir_channel,
  input  logic [25:0] fir_value,
  input  logic [2:0]  fit_channel,
  input  logic        fit_old,
  output logic [20:0] coef_a3,
  output logic [21:0] coef_a2,
  output logic [21:0] coef_a1,
  output logic [20:0] coef_y6,
  output logic [1:0]  clean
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

  cubic_pred u_pred (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .audio_run     (audio_run),
    .carrier_count (carrier_count),
    .fir_valid     (fir_valid),
    .fir_channel   (fir_channel),
    .fir_value     (fir_value),
    .fit_channel   (fit_channel),
    .fit_old       (fit_old),
    .coef_a3       (coef_a3),
    .coef_a2       (coef_a2),
    .coef_a1       (coef_a1),
    .coef_y6       (coef_y6),
    .clean         (clean)
  );

endmodule
