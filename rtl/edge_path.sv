// PWM edge path

module edge_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  carrier_count,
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

  // Decode the iteration that starts at the next multiple of four counts
  logic [6:0] beat;
  logic [6:0] iteration_beat;
  logic [1:0] iteration;
  logic [4:0] iteration_third;
  logic [4:0] iteration_edge;
  logic [7:0] iteration_time;
  logic       entry;
  logic       negate;
  logic [2:0] fit_channel;
  logic       fit_old;

  assign beat            = carrier_count[8:2];
  assign iteration_beat  = (beat >= 7'd64) ? beat - 7'd64 : beat + 7'd32;
  assign iteration       = 2'(iteration_beat % 7'd3);
  assign iteration_third = 5'(iteration_beat / 7'd3);
  assign iteration_edge  = iteration_third - {2'b00, iteration, 1'b0};
  assign iteration_time  = 8'(iteration_edge[3:0]) * 8'd12 + 8'(iteration) * 8'd28;

  // Register the decode. It holds for the whole beat before the iteration starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry       <= 1'b0;
      negate      <= 1'b0;
      fit_channel <= '0;
      fit_old     <= 1'b0;
    end else begin
      entry       <= (iteration == 2'd0);
      negate      <= iteration_edge[4] ^ iteration_edge[0];
      fit_channel <= iteration_edge[3:1];
      fit_old     <= (iteration_time >= 8'd192);
    end
  end

  // Decode the twelve-cycle slots
  logic [4:0] slot;
  logic [3:0] slot_phase;
  logic [4:0] requant_stream;
  logic       rotate;
  logic       trough;
  logic       load_fall;

  assign slot           = 5'(beat / 7'd3);
  assign slot_phase     = {2'(beat % 7'd3), carrier_count[1:0]};
  assign requant_stream = slot + 5'd4;
  assign rotate         = (slot_phase == 4'd10);
  assign trough         = (carrier_count == 9'd383);
  assign load_fall      = (carrier_count == 9'd191);

  // Fit the cubics
  logic [20:0] coef_a3;
  logic [21:0] coef_a2;
  logic [21:0] coef_a1;
  logic [20:0] coef_y6;
  logic [1:0]  clean;

  cubic_pred u_pred (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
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

  // Solve the crossings
  logic [16:0] edge_time;

  newton_solver u_solver (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .audio_run (audio_run),
    .phase     (carrier_count[1:0]),
    .entry     (entry),
    .negate    (negate),
    .coef_a3   (coef_a3),
    .coef_a2   (coef_a2),
    .coef_a1   (coef_a1),
    .coef_y6   (coef_y6),
    .edge_time (edge_time)
  );

  // Requantize the edges
  logic [8:0] tick;
  logic       ready;

  requant u_requant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_phase   (slot_phase),
    .stream       (requant_stream),
    .trough       (trough),
    .clean        (clean),
    .edge_time    (edge_time),
    .tick         (tick),
    .ready        (ready),
    .clamp_status (clamp_status)
  );

  // Decide the period mode
  logic period_live;
  logic fault_hold;
  logic off;
  logic mute_level;

  assign off        = fault | fault_hold;
  assign mute_level = (carrier_count < 9'd96) | (carrier_count >= 9'd288);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_live <= 1'b0;
    end else if (trough) begin
      period_live <= audio_run & ~mute & ready;
    end
  end

  // Hold the pads low after a reset or fault
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_hold <= 1'b1;
    end else if (fault) begin
      fault_hold <= 1'b1;
    end else if (trough) begin
      fault_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_live <= 1'b0;
    end else begin
      edge_live <= period_live & ~off;
    end
  end

  // Drive the pads, pad j from leg j / 8 of channel j % 8
  logic [15:0] pads;

  for (genvar j = 0; j < 16; j++) begin : g_edge
    localparam logic [3:0] STREAM = 4'(2 * (j % 8) + j / 8);

    edge_gen u_edge (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .carrier_count (carrier_count),
      .tick          (tick),
      .write_rise    (rotate & ~slot[4] & (slot[3:0] == STREAM)),
      .write_fall    (rotate & slot[4] & (slot[3:0] == STREAM)),
      .load_rise     (trough),
      .load_fall     (load_fall),
      .live          (period_live),
      .mute_level    (mute_level),
      .off           (off),
      .pad           (pads[j])
    );
  end

  assign pwm_a = pads[7:0];
  assign pwm_b = pads[15:8];

endmodule
