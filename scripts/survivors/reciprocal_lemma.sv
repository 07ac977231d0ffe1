// Rate tracker against its mutant: equal but for reciprocal[0] before a reload

module reciprocal_lemma (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] carrier_count,
  input  logic       frame_event,
  input  logic       rx_in_reset,
  output logic       bad
);

  localparam logic [1:0] JOB_IDLE    = 2'd0;
  localparam logic [1:0] JOB_FILTER  = 2'd1;
  localparam logic [4:0] STEP_LIMITS = 5'd4;

  logic [301:0] gold_rest, gate_rest;
  logic [19:0]  gold_reciprocal, gate_reciprocal;
  logic [1:0]   gold_job, gate_job;
  logic [4:0]   gold_step, gate_step;
  logic         gold_locked, gate_locked;
  logic         gold_filter_pending, gate_filter_pending;
  logic         gold_filter_seeded, gate_filter_seeded;
  logic         gold_instant_pending, gate_instant_pending;

  gold u_gold (
    .*,
    .locked                                              (gold_locked),
    .history_ready                                       (gold_rest[0]),
    .write_index                                         (gold_rest[7:1]),
    .pos_valid                                           (gold_rest[8]),
    .pos_index                                           (gold_rest[15:9]),
    .pos_phase                                           (gold_rest[22:16]),
    .pos_frac                                            (gold_rest[31:23]),
    .period_status                                       (gold_rest[47:32]),
    .\u_rate_tracker.age                                 (gold_rest[60:48]),
    .\u_rate_tracker.event_age                           (gold_rest[72:61]),
    .\u_rate_tracker.primed                              (gold_rest[73]),
    .\u_rate_tracker.history_count                       (gold_rest[80:74]),
    .\u_rate_tracker.period                              (gold_rest[108:81]),
    .\u_rate_tracker.period_carry                        (gold_rest[109]),
    .\u_rate_tracker.offset                              (gold_rest[131:110]),
    .\u_rate_tracker.error                               (gold_rest[153:132]),
    .\u_rate_tracker.limit_low                           (gold_rest[166:154]),
    .\u_rate_tracker.limit_high                          (gold_rest[179:167]),
    .\u_rate_tracker.limit_timeout                       (gold_rest[192:180]),
    .\u_rate_tracker.remainder                           (gold_rest[213:193]),
    .\u_rate_tracker.instant_age                         (gold_rest[226:214]),
    .\u_rate_tracker.instant_base                        (gold_rest[233:227]),
    .\u_rate_tracker.product                             (gold_rest[255:234]),
    .\u_rate_tracker.multiplier                          (gold_rest[277:256]),
    .\u_rate_tracker.result_valid                        (gold_rest[278]),
    .\u_rate_tracker.result_index                        (gold_rest[285:279]),
    .\u_rate_tracker.result_fraction                     (gold_rest[301:286]),
    .\u_rate_tracker.reciprocal                          (gold_reciprocal),
    .\u_rate_tracker.job                                 (gold_job),
    .\u_rate_tracker.step                                (gold_step),
    .\u_rate_tracker.filter_pending                      (gold_filter_pending),
    .\u_rate_tracker.filter_seeded                       (gold_filter_seeded),
    .\u_rate_tracker.instant_pending                     (gold_instant_pending)
  );

  gate u_gate (
    .*,
    .locked                                              (gate_locked),
    .history_ready                                       (gate_rest[0]),
    .write_index                                         (gate_rest[7:1]),
    .pos_valid                                           (gate_rest[8]),
    .pos_index                                           (gate_rest[15:9]),
    .pos_phase                                           (gate_rest[22:16]),
    .pos_frac                                            (gate_rest[31:23]),
    .period_status                                       (gate_rest[47:32]),
    .\u_rate_tracker.age                                 (gate_rest[60:48]),
    .\u_rate_tracker.event_age                           (gate_rest[72:61]),
    .\u_rate_tracker.primed                              (gate_rest[73]),
    .\u_rate_tracker.history_count                       (gate_rest[80:74]),
    .\u_rate_tracker.period                              (gate_rest[108:81]),
    .\u_rate_tracker.period_carry                        (gate_rest[109]),
    .\u_rate_tracker.offset                              (gate_rest[131:110]),
    .\u_rate_tracker.error                               (gate_rest[153:132]),
    .\u_rate_tracker.limit_low                           (gate_rest[166:154]),
    .\u_rate_tracker.limit_high                          (gate_rest[179:167]),
    .\u_rate_tracker.limit_timeout                       (gate_rest[192:180]),
    .\u_rate_tracker.remainder                           (gate_rest[213:193]),
    .\u_rate_tracker.instant_age                         (gate_rest[226:214]),
    .\u_rate_tracker.instant_base                        (gate_rest[233:227]),
    .\u_rate_tracker.product                             (gate_rest[255:234]),
    .\u_rate_tracker.multiplier                          (gate_rest[277:256]),
    .\u_rate_tracker.result_valid                        (gate_rest[278]),
    .\u_rate_tracker.result_index                        (gate_rest[285:279]),
    .\u_rate_tracker.result_fraction                     (gate_rest[301:286]),
    .\u_rate_tracker.reciprocal                          (gate_reciprocal),
    .\u_rate_tracker.job                                 (gate_job),
    .\u_rate_tracker.step                                (gate_step),
    .\u_rate_tracker.filter_pending                      (gate_filter_pending),
    .\u_rate_tracker.filter_seeded                       (gate_filter_seeded),
    .\u_rate_tracker.instant_pending                     (gate_instant_pending)
  );

  // Both copies must hold the same state, but bit 0 of the reciprocal
  logic same;

  assign same = (gold_rest == gate_rest) && (gold_locked == gate_locked) && (gold_job == gate_job)
             && (gold_step == gate_step) && (gold_filter_pending == gate_filter_pending)
             && (gold_filter_seeded == gate_filter_seeded) && (gold_instant_pending == gate_instant_pending)
             && (gold_reciprocal[19:1] == gate_reciprocal[19:1]);

  // Bit 0 may differ only while no position job can start before the reload
  logic idle;
  logic seeded;
  logic reload;
  logic reload_due;

  assign idle       = (gold_job == JOB_IDLE) && !gold_instant_pending && !gold_filter_pending;
  assign seeded     = (gold_job == JOB_IDLE) && !gold_instant_pending && gold_filter_pending && gold_filter_seeded;
  assign reload     = (gold_job == JOB_FILTER) && (gold_step == STEP_LIMITS);
  assign reload_due = (!gold_locked && idle) || seeded || reload;

  assign bad = !same || ((gold_reciprocal[0] != gate_reciprocal[0]) && !reload_due);

endmodule
