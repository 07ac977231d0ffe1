// Input rate tracker

module rate_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  localparam logic [12:0] AGE_FULL = 13'h1fff;

  localparam logic [1:0] JOB_IDLE     = 2'd0;
  localparam logic [1:0] JOB_FILTER   = 2'd1;
  localparam logic [1:0] JOB_POSITION = 2'd2;

  // Filter job steps: error, period, limits, then the reciprocal
  localparam logic [4:0] STEP_LIMITS      = 5'd4;
  localparam logic [4:0] STEP_FILTER_LAST = 5'd24;

  // Position job steps: numerator, multiply, result
  localparam logic [4:0] STEP_SIGN          = 5'd22;
  localparam logic [4:0] STEP_POSITION_LAST = 5'd23;

  // Event timing
  logic [12:0] age;
  logic [11:0] event_age;
  logic        primed;
  logic [6:0]  history_count;

  // Filter state, period in 2^-15 and offset in 2^-8 core cycles
  logic [27:0] period;
  logic        period_carry;
  logic [21:0] offset;
  logic [21:0] error;
  logic [12:0] limit_low;
  logic [12:0] limit_high;
  logic [12:0] limit_timeout;
  logic [19:0] reciprocal;
  logic [20:0] remainder;

  // Instant state
  logic [12:0] instant_age;
  logic [6:0]  instant_base;
  logic [21:0] product;
  logic [21:0] multiplier;
  logic        result_valid;
  logic [6:0]  result_index;
  logic [15:0] result_fraction;

  // Sequencer
  logic [1:0]  job;
  logic [4:0]  step;
  logic        filter_pending;
  logic        filter_seeded;
  logic        instant_pending;

  logic        age_in_range;
  logic        age_in_band;
  logic        timed_out;
  logic        unlock;
  logic        seed;
  logic        track;
  logic        trigger;
  logic        window_open;
  logic        window_close;
  logic [12:0] period_whole;
  logic [21:0] period_coarse;
  logic [21:0] remainder_doubled;
  logic [22:0] trial;
  logic [21:0] addend;
  logic [22:0] sum;

  // Classify the cycle
  assign age_in_range = ~age[12] & (age[11:9] != 3'd0);
  assign age_in_band  = age_in_range & (age >= limit_low) & (age <= limit_high);
  assign timed_out    = age == limit_timeout;
  assign unlock       = rx_in_reset | (locked & ((frame_event & ~age_in_band) | timed_out));
  assign seed         = frame_event & ~locked & primed & age_in_range & ~rx_in_reset;
  assign track        = frame_event & locked & ~unlock;

  // The position is taken 64 cycles ahead of the instant, which leaves time
  // for a pending filter update and the multiply before the window opens.
  assign trigger      = (carrier_count == 9'd128) | (carrier_count == 9'd320);
  assign window_open  = (carrier_count == 9'd15) | (carrier_count == 9'd207);
  assign window_close = (carrier_count == 9'd191) | (carrier_count == 9'd383);

  assign period_whole  = period[27:15];
  assign period_coarse = {1'b0, period[27:7]};
  assign period_status = {3'b000, period_whole};

  // Divider step
  assign remainder_doubled = {remainder, 1'b0};
  assign trial             = {1'b0, remainder_doubled} - {1'b0, period_coarse};

  // Multiplier step, which subtracts at the sign bit of the numerator
  assign addend = multiplier[0] ? {2'b00, reciprocal} : 22'd0;
  assign sum    = (step == STEP_SIGN) ? {product[21], product} - {1'b0, addend} : {product[21], product} + {1'b0, addend};

  // Age since the last frame event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= AGE_FULL;
    end else if (frame_event) begin
      age <= 13'd1;
    end else if (age != AGE_FULL) begin
      age <= age + 13'd1;
    end
  end

  // Take the period and the index at each frame event
  logic event_clk;

  pwmc_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (frame_event),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_age   <= 12'd0;
      write_index <= 7'd127;
    end else begin
      event_age   <= age[11:0];
      write_index <= write_index + 7'd1;
    end
  end

  // Lock state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked        <= 1'b0;
      primed        <= 1'b0;
      history_count <= 7'd0;
      history_ready <= 1'b0;
    end else if (unlock) begin
      locked        <= 1'b0;
      primed        <= 1'b0;
      history_ready <= 1'b0;
    end else begin
      if (frame_event) begin
        primed <= 1'b1;
      end
      if (seed) begin
        locked        <= 1'b1;
        history_count <= 7'd0;
      end
      if (track) begin
        history_count <= history_count + 7'd1;
      end
      if (track && history_count == 7'd127) begin
        history_ready <= 1'b1;
      end
    end
  end

  // Job requests
  logic request_instant;

  assign request_instant = trigger & locked & ~unlock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_pending  <= 1'b0;
      filter_seeded   <= 1'b0;
      instant_pending <= 1'b0;
    end else if (unlock) begin
      filter_pending  <= 1'b0;
      instant_pending <= 1'b0;
    end else begin
      if (seed || track) begin
        filter_pending <= 1'b1;
        filter_seeded  <= seed;
      end else if (job == JOB_IDLE && !instant_pending) begin
        filter_pending <= 1'b0;
      end
      if (request_instant) begin
        instant_pending <= 1'b1;
      end else if (job == JOB_IDLE) begin
        instant_pending <= 1'b0;
      end
    end
  end

  // Take the age and base of a requested instant
  logic instant_clk;

  pwmc_clock_gate u_instant_gate (
    .clk         (clk),
    .enable      (request_instant),
    .test_enable (scan_en),
    .gated_clk   (instant_clk)
  );

  always_ff @(posedge instant_clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_age  <= 13'd0;
      instant_base <= 7'd0;
    end else begin
      instant_age  <= age;
      instant_base <= write_index + 7'd96;
    end
  end

  // Sequencer, with the instant first when both jobs wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job  <= JOB_IDLE;
      step <= 5'd0;
    end else if (unlock) begin
      job <= JOB_IDLE;
    end else begin
      case (job)
        JOB_IDLE: begin
          if (instant_pending) begin
            job  <= JOB_POSITION;
            step <= 5'd0;
          end else if (filter_pending) begin
            job  <= JOB_FILTER;
            step <= filter_seeded ? STEP_LIMITS : 5'd0;
          end
        end
        JOB_FILTER: begin
          if (step == STEP_FILTER_LAST) begin
            job <= JOB_IDLE;
          end
          step <= step + 5'd1;
        end
        default: begin
          if (step == STEP_POSITION_LAST) begin
            job <= JOB_IDLE;
          end
          step <= step + 5'd1;
        end
      endcase
    end
  end

  // Clock the filter state only at a seed and during the filter job
  logic filter_clk;

  pwmc_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (seed | (job == JOB_FILTER)),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // Period and offset
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      period       <= 28'd0;
      period_carry <= 1'b0;
      offset       <= 22'd0;
      error        <= 22'd0;
    end else if (seed) begin
      period <= {1'b0, age[11:0], 15'd0};
      offset <= 22'd0;
    end else begin
      case (step)
        5'd0: begin
          error <= {2'b00, event_age, 8'd0} - period_coarse;
        end
        5'd1: begin
          error <= error - offset;
        end
        5'd2: begin
          {period_carry, period[14:0]} <= {1'b0, period[14:0]} + {1'b0, error[14:0]};
          offset <= {{3{error[21]}}, error[21:3]} - error;
        end
        5'd3: begin
          period[27:15] <= period[27:15] + {{6{error[21]}}, error[21:15]} + {12'd0, period_carry};
        end
        default: begin
        end
      endcase
    end
  end

  // Limits and reciprocal
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_low     <= 13'd0;
      limit_high    <= 13'd0;
      limit_timeout <= 13'd0;
      reciprocal    <= 20'd0;
      remainder     <= 21'd0;
    end else if (job == JOB_FILTER) begin
      if (step == STEP_LIMITS) begin
        limit_low     <= period_whole - {5'd0, period_whole[12:5]};
        limit_high    <= period_whole + {5'd0, period_whole[12:5]};
        limit_timeout <= period_whole + {1'b0, period_whole[12:1]};
        reciprocal    <= 20'd0;
        remainder     <= 21'd65536;
      end else if (step > STEP_LIMITS) begin
        reciprocal <= {reciprocal[18:0], ~trial[22]};
        remainder  <= trial[22] ? remainder_doubled[20:0] : trial[20:0];
      end
    end
  end

  // Position of the instant, clocked only while it is cleared or computed
  logic position_clk;

  pwmc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (unlock | trigger | (job == JOB_POSITION)),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      product         <= 22'd0;
      multiplier      <= 22'd0;
      result_valid    <= 1'b0;
      result_index    <= 7'd0;
      result_fraction <= 16'd0;
    end else if (unlock || trigger) begin
      result_valid    <= 1'b0;
      result_index    <= 7'd0;
      result_fraction <= 16'd0;
    end else begin
      if (step == 5'd0) begin
        product    <= 22'd0;
        multiplier <= {1'b0, instant_age, 8'd0} - offset;
      end else if (step == STEP_POSITION_LAST) begin
        result_valid    <= 1'b1;
        result_index    <= instant_base + product[20:14];
        result_fraction <= {product[13:0], multiplier[21:20]};
      end else begin
        product    <= sum[22:1];
        multiplier <= {sum[0], multiplier[21:1]};
      end
    end
  end

  // Position outputs, held for the instant's window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_valid <= 1'b0;
    end else if (window_open) begin
      pos_valid <= result_valid;
    end else if (window_close) begin
      pos_valid <= 1'b0;
    end
  end

  // Load the position as the window opens
  logic window_clk;

  pwmc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_open),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_index <= 7'd0;
      pos_phase <= 7'd0;
      pos_frac  <= 9'd0;
    end else begin
      pos_index <= result_index;
      pos_phase <= result_fraction[15:9];
      pos_frac  <= result_fraction[8:0];
    end
  end

  // Every position must be ready before its window opens
  position_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    !(window_open && (instant_pending || job == JOB_POSITION)));

endmodule
