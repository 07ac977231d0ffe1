// Lane 0 against its mutant, a bounded run from reset

module lane_check #(
  parameter SWITCH = 0,
  parameter LAST   = 448,
  parameter FRAMES = 900
) (
  input          frame_event,
  input  [191:0] frame_samples,
  input  [6:0]   write_index,
  input          coef_wr_valid,
  input  [9:0]   coef_wr_word,
  input  [63:0]  coef_wr_data,
  input          coef_rd_valid,
  input  [9:0]   coef_rd_word,
  input          readback_done,
  input  [6:0]   position_index,
  input  [6:0]   position_phase,
  input  [8:0]   position_frac,
  input  [63:0]  coef_data,
  input  [23:0]  history_data,
  output         bad
);

  // Toggle the clock every frame
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // Count frames and clock cycles
  reg [11:0] frame = 12'd0;
  reg [10:0] cycle = 11'd0;

  always @($global_clock)
    if (frame != 12'hfff)
      frame <= frame + 12'd1;

  always @(posedge clk)
    if (cycle != 11'h7ff)
      cycle <= cycle + 11'd1;

  wire        trigger;
  wire        gold_coef_request, gate_coef_request;
  wire [1:0]  gold_coef_bank, gate_coef_bank;
  wire [7:0]  gold_coef_address, gate_coef_address;
  wire        gold_history_request, gate_history_request;
  wire [1:0]  gold_history_bank, gate_history_bank;
  wire [7:0]  gold_history_address, gate_history_address;
  wire [25:0] gold_result, gate_result;

  miter u_miter (
    .in_clk                  (clk),
    .in_rst_n                (1'b1),
    .in_mutation_on          (cycle >= SWITCH),
    .in_frame_event          (frame_event),
    .in_frame_samples        (frame_samples),
    .in_write_index          (write_index),
    .in_coef_wr_valid        (coef_wr_valid),
    .in_coef_wr_word         (coef_wr_word),
    .in_coef_wr_data         (coef_wr_data),
    .in_coef_rd_valid        (coef_rd_valid),
    .in_coef_rd_word         (coef_rd_word),
    .in_readback_done        (readback_done),
    .in_position_index       (position_index),
    .in_position_phase       (position_phase),
    .in_position_frac        (position_frac),
    .in_coef_data            (coef_data),
    .in_history_data         (history_data),
    .trigger                 (trigger),
    .gold_coef_request       (gold_coef_request),
    .gate_coef_request       (gate_coef_request),
    .gold_coef_bank          (gold_coef_bank),
    .gate_coef_bank          (gate_coef_bank),
    .gold_coef_address       (gold_coef_address),
    .gate_coef_address       (gate_coef_address),
    .gold_history_request    (gold_history_request),
    .gate_history_request    (gate_history_request),
    .gold_history_bank       (gold_history_bank),
    .gate_history_bank       (gate_history_bank),
    .gold_history_address    (gold_history_address),
    .gate_history_address    (gate_history_address),
    .gold_result             (gold_result),
    .gate_result             (gate_result)
  );

  // Pins in every frame, registers at cycle LAST, which the last frame must reach
  wire pins_differ = (gold_coef_request != gate_coef_request) || (gold_coef_bank != gate_coef_bank)
                  || (gold_coef_address != gate_coef_address) || (gold_history_request != gate_history_request)
                  || (gold_history_bank != gate_history_bank) || (gold_history_address != gate_history_address)
                  || (gold_result != gate_result);

  assign bad = pins_differ || ((cycle == LAST) && trigger) || ((frame == FRAMES - 1) && (cycle < LAST));

endmodule
