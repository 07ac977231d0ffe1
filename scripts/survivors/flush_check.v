// Edge path against its mutant, a bounded run from reset

module flush_check #(
  parameter LAST   = 1920,
  parameter FRAMES = 3844
) (
  input         fir_valid,
  input  [2:0]  fir_channel,
  input  [25:0] fir_value,
  input         audio_run,
  input         mute,
  input         fault,
  input  [16:0] edge_time,
  output        bad
);

  // Toggle the clock every frame
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // Count frames and clock cycles
  reg [13:0] frame = 14'd0;
  reg [12:0] cycle = 13'd0;

  always @($global_clock)
    if (frame != 14'h3fff)
      frame <= frame + 14'd1;

  always @(posedge clk)
    if (cycle != 13'h1fff)
      cycle <= cycle + 13'd1;

  wire       trigger;
  wire [7:0] gold_pwm_a, gate_pwm_a;
  wire [7:0] gold_pwm_b, gate_pwm_b;
  wire [7:0] gold_clamp_status, gate_clamp_status;
  wire       gold_edge_live, gate_edge_live;

  miter u_miter (
    .in_clk                     (clk),
    .in_rst_n                   (1'b1),
    .in_fir_valid               (fir_valid),
    .in_fir_channel             (fir_channel),
    .in_fir_value               (fir_value),
    .in_audio_run               (audio_run),
    .in_mute                    (mute),
    .in_fault                   (fault),
    .\in_u_edge_path.edge_time  (edge_time),
    .trigger                    (trigger),
    .gold_pwm_a                 (gold_pwm_a),
    .gate_pwm_a                 (gate_pwm_a),
    .gold_pwm_b                 (gold_pwm_b),
    .gate_pwm_b                 (gate_pwm_b),
    .gold_clamp_status          (gold_clamp_status),
    .gate_clamp_status          (gate_clamp_status),
    .gold_edge_live             (gold_edge_live),
    .gate_edge_live             (gate_edge_live)
  );

  // Pins in every frame, registers at cycle LAST, which the last frame must reach
  wire pins_differ = (gold_pwm_a != gate_pwm_a) || (gold_pwm_b != gate_pwm_b)
                  || (gold_clamp_status != gate_clamp_status) || (gold_edge_live != gate_edge_live);

  assign bad = pins_differ || ((cycle == LAST) && trigger) || ((frame == FRAMES - 1) && (cycle < LAST));

endmodule
