// Chip testbench

module pwmc_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // Pins
  logic       clk;
  logic       rst_n;
  logic       tdm_bclk;
  logic       tdm_fsync;
  logic [1:0] tdm_sd;
  logic       ring_clk;
  logic       ring_sdi;
  wire        ring_sdo;
  logic       mute_n;
  logic       fault_n;
  wire        irq_n;
  wire  [7:0] pwm_a;
  wire  [7:0] pwm_b;
  logic       scan_en;
  logic       test_mode;
  logic [2:0] scan_in;
  wire  [2:0] scan_out;

  pwmc_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tdm_bclk  (tdm_bclk),
    .tdm_fsync (tdm_fsync),
    .tdm_sd    (tdm_sd),
    .ring_clk  (ring_clk),
    .ring_sdi  (ring_sdi),
    .ring_sdo  (ring_sdo),
    .mute_n    (mute_n),
    .fault_n   (fault_n),
    .irq_n     (irq_n),
    .pwm_a     (pwm_a),
    .pwm_b     (pwm_b),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case file layout
  localparam int CASE_WORDS = 1 << 21;
  localparam logic [63:0] CASE_MAGIC = 64'h50574d4343415345;
  localparam int SECTION_CONFIG = 1;
  localparam int SECTION_PINS = 2;
  localparam int SECTION_BCLK = 3;
  localparam int SECTION_TDM = 4;
  localparam int SECTION_SDI = 5;
  localparam int SECTION_SDO = 6;
  localparam int SECTION_PADS = 7;
  localparam int SECTION_CHECKS = 8;
  localparam int SECTION_SINES = 9;
  localparam int SECTION_FITS = 10;
  localparam int SECTION_NOTES = 11;
  localparam int SECTION_END = 255;

  localparam int KEY_CLK_PERIOD = 1;
  localparam int KEY_CLK_OFFSET = 2;
  localparam int KEY_RING_PERIOD = 3;
  localparam int KEY_RING_OFFSET = 4;
  localparam int KEY_END_CYCLE = 5;
  localparam int KEY_BUDGET = 6;
  localparam int KEY_TDM_DELAY = 7;
  localparam int KEY_RING_DELAY = 8;
  localparam int KEY_SPREAD_LIMIT = 9;

  localparam int PIN_RST_N = 1;
  localparam int PIN_MUTE_N = 2;
  localparam int PIN_FAULT_N = 3;
  localparam int PIN_TEST_MODE = 4;

  localparam int CHECK_COMPARE = 1;
  localparam int CHECK_STEADY = 2;
  localparam int CHECK_RAIL = 3;
  localparam int CHECK_MUTE = 4;
  localparam int CHECK_FAULT = 5;
  localparam int CHECK_STILL = 6;
  localparam int CHECK_IRQ = 7;

  localparam int CARRIER = 384;
  localparam int HALF = 192;
  localparam int MAX_CHECKS = 512;
  localparam int MAX_EDGES = 1 << 16;
  localparam int MAX_FITS = 256;

  logic [63:0] case_words [CASE_WORDS];
  int          section_base [256];
  int          section_size [256];
  string       test_name;
  string       case_path;

  // Timing of the run
  longint clk_period_ps;
  longint clk_offset_ps;
  longint ring_period_ps;
  longint ring_offset_ps;
  longint tdm_delay_ps;
  longint ring_delay_ps;
  longint end_cycle;
  longint budget_cycles;
  real    spread_limit;
  real    period_ns;
  bit     configured;

  // Progress and verdict
  longint cycle;
  int     error_count;
  int     max_printed;
  string  first_error;
  bit     finished;

  function automatic int field(int section, int index, int high, int low);
    logic [63:0] word;
    word = case_words[section_base[section] + index];
    return int'((word >> low) & ((64'd1 << (high - low + 1)) - 1));
  endfunction

  function automatic longint word_of(int section, int index);
    return longint'(case_words[section_base[section] + index]);
  endfunction

  function automatic real real_of(int section, int index);
    return $bitstoreal(case_words[section_base[section] + index]);
  endfunction

  function automatic longint time_of_cycle(longint at_cycle);
    return clk_offset_ps + at_cycle * clk_period_ps;
  endfunction

  function automatic string pad_name(int pad);
    return $sformatf("pwm_%s[%0d]", pad < 8 ? "a" : "b", pad % 8);
  endfunction

  task automatic fail(string text);
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= max_printed) begin
      $display("[%0t ps] MISMATCH %s", $time, text);
    end
  endtask

  task automatic finish_run(string reason);
    if (!finished) begin
      finished = 1'b1;
      if (reason != "") begin
        fail(reason);
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("%0d mismatches in run %s, the first: %s", error_count, test_name, first_error);
        $display("BENCH FAIL");
        $error("run %s: %s", test_name, first_error);
        $finish;
      end
    end
  endtask

  // Load the case
  initial begin
    configured = 1'b0;
    finished = 1'b0;
    error_count = 0;
    first_error = "";
    cycle = -1;
    clk = 1'b0;
    rst_n = 1'b0;
    tdm_bclk = 1'b0;
    tdm_fsync = 1'b0;
    tdm_sd = 2'b00;
    ring_clk = 1'b0;
    ring_sdi = 1'b1;
    mute_n = 1'b1;
    fault_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 3'b000;
    for (int i = 0; i < 256; i++) begin
      section_base[i] = 0;
      section_size[i] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      finish_run("no +test=NAME given");
    end
    if (!$value$plusargs("max_printed=%d", max_printed)) begin
      max_printed = 12;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.142;
    end
    case_path = {"tests/cases/", test_name, ".hex"};
    case_words[0] = 64'd0;
    $readmemh(case_path, case_words);
    if (case_words[0] !== CASE_MAGIC) begin
      finish_run({"cannot read ", case_path});
    end

    // Index the sections
    begin
      int index;
      int code;
      index = 1;
      code = int'(case_words[index][63:56]);
      while (code != SECTION_END && index < CASE_WORDS - 1) begin
        section_base[code] = index + 1;
        section_size[code] = int'(case_words[index][31:0]);
        index += section_size[code] + 1;
        code = int'(case_words[index][63:56]);
      end
      if (code != SECTION_END) begin
        finish_run({case_path, " has no end mark"});
      end
    end

    // Read the settings
    clk_period_ps = 0;
    clk_offset_ps = 0;
    ring_period_ps = 80000;
    ring_offset_ps = 1;
    tdm_delay_ps = 10000;
    ring_delay_ps = 20000;
    end_cycle = 0;
    budget_cycles = 0;
    spread_limit = 1.0;
    for (int i = 0; i < section_size[SECTION_CONFIG]; i++) begin
      longint value;
      value = word_of(SECTION_CONFIG, i) & 64'hffff_ffff_ffff;
      case (field(SECTION_CONFIG, i, 63, 48))
        KEY_CLK_PERIOD: clk_period_ps = value;
        KEY_CLK_OFFSET: clk_offset_ps = value;
        KEY_RING_PERIOD: ring_period_ps = value;
        KEY_RING_OFFSET: ring_offset_ps = value;
        KEY_END_CYCLE: end_cycle = value;
        KEY_BUDGET: budget_cycles = value;
        KEY_TDM_DELAY: tdm_delay_ps = value;
        KEY_RING_DELAY: ring_delay_ps = value;
        KEY_SPREAD_LIMIT: spread_limit = real'(value) / 1000.0;
        default: finish_run($sformatf("unknown setting %0d in %s", field(SECTION_CONFIG, i, 63, 48), case_path));
      endcase
    end

    // Hold the case to the clock this run was given
    if (longint'($rtoi(period_ns * 1000.0 + 0.5)) != clk_period_ps) begin
      finish_run($sformatf("case %s is made for a clk period of %0d ps, the run gives %.3f ns", test_name, clk_period_ps, period_ns));
    end
    if (clk_period_ps % 2 != 0 || clk_offset_ps % 2 != 0 || ring_offset_ps % 2 != 1 || ring_period_ps % 2 != 0) begin
      finish_run("clk edges must fall on even ps and ring_clk edges on odd ps");
    end
    if (end_cycle <= 0 || end_cycle > budget_cycles) begin
      finish_run($sformatf("run length %0d cycles is outside its budget of %0d", end_cycle, budget_cycles));
    end
    $display("[%0t ps] run %s: %0d cycles of %0d ps, budget %0d", $time, test_name, end_cycle, clk_period_ps, budget_cycles);
    configured = 1'b1;
  end

  // Core clock
  initial begin
    longint high;
    longint low;
    wait (configured);
    high = clk_period_ps / 2;
    low = clk_period_ps - high;
    #(clk_offset_ps);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  initial begin
    wait (configured);
    #(time_of_cycle(budget_cycles) + clk_period_ps);
    finish_run($sformatf("watchdog: no verdict within the budget of %0d cycles", budget_cycles));
  end

  // Pad-level events
  initial begin
    wait (configured);
    for (int i = 0; i < section_size[SECTION_PINS]; i++) begin
      longint at;
      int     pin;
      logic   value;
      at = word_of(SECTION_PINS, i) & 64'hffff_ffff_ffff;
      pin = field(SECTION_PINS, i, 63, 56);
      value = field(SECTION_PINS, i, 48, 48) != 0;
      if (at > $time) begin
        #(at - $time);
      end
      case (pin)
        PIN_RST_N: rst_n = value;
        PIN_MUTE_N: mute_n = value;
        PIN_FAULT_N: fault_n = value;
        PIN_TEST_MODE: test_mode = value;
        default: finish_run($sformatf("unknown pin %0d", pin));
      endcase
    end
  end

  // TDM source
  function automatic logic [2:0] tdm_bits(longint index);
    logic [63:0] word;
    if (index < 0 || index / 21 >= section_size[SECTION_TDM]) begin
      return 3'b000;
    end
    word = case_words[section_base[SECTION_TDM] + int'(index / 21)];
    return 3'((word >> (3 * (index % 21))) & 64'd7);
  endfunction

  task automatic drive_tdm(longint index);
    logic [2:0] bits;
    bits = tdm_bits(index);
    tdm_fsync = bits[0];
    tdm_sd = bits[2:1];
  endtask

  initial begin
    wait (configured);
    for (int segment = 0; segment < section_size[SECTION_BCLK] / 3; segment++) begin
      longint start;
      longint period;
      longint count;
      longint first;
      longint high;
      longint low;
      start = word_of(SECTION_BCLK, 3 * segment);
      period = word_of(SECTION_BCLK, 3 * segment + 1) >> 32;
      count = word_of(SECTION_BCLK, 3 * segment + 1) & 64'hffff_ffff;
      first = word_of(SECTION_BCLK, 3 * segment + 2);
      if (start % 2 != 1 || period % 2 != 0) begin
        finish_run("bclk edges must fall on odd ps");
      end

      // Set up the first bit as if an edge had come before it
      if (start - period + tdm_delay_ps > $time) begin
        #(start - period + tdm_delay_ps - $time);
      end
      drive_tdm(first);
      #(start - $time);

      high = period / 2 - tdm_delay_ps;
      low = period - period / 2;
      for (longint i = 0; i < count; i++) begin
        tdm_bclk = 1'b1;
        #(tdm_delay_ps);
        drive_tdm(i + 1 < count ? first + i + 1 : -1);
        #(high);
        tdm_bclk = 1'b0;
        #(low);
      end
    end
  end

  // Ring master
  longint ring_cycle;
  logic   ring_expected;
  logic   ring_care;

  function automatic logic sdi_bit(longint index);
    logic [63:0] word;
    if (section_size[SECTION_SDI] == 0 || index >= word_of(SECTION_SDI, 0)) begin
      return 1'b1;
    end
    word = case_words[section_base[SECTION_SDI] + 1 + int'(index / 64)];
    return word[index % 64];
  endfunction

  initial begin
    longint high;
    longint low;
    ring_cycle = -1;
    wait (configured);
    high = ring_period_ps / 2 - ring_delay_ps;
    low = ring_period_ps - ring_period_ps / 2;
    ring_sdi = sdi_bit(0);
    #(ring_offset_ps);
    forever begin

      // Compare ring_sdo just ahead of the edge that ends its cycle
      if (ring_cycle >= 0 && section_size[SECTION_SDO] > 0 && ring_cycle < word_of(SECTION_SDO, 0)) begin
        logic [63:0] word;
        word = case_words[section_base[SECTION_SDO] + 1 + int'(ring_cycle / 32)];
        ring_expected = word[2 * (ring_cycle % 32)];
        ring_care = word[2 * (ring_cycle % 32) + 1];
        if (ring_care && ring_sdo !== ring_expected) begin
          fail($sformatf("ring_sdo in ring cycle %0d: expected %b, got %b", ring_cycle, ring_expected, ring_sdo));
        end
      end

      ring_clk = 1'b1;
      ring_cycle++;
      #(ring_delay_ps);
      ring_sdi = sdi_bit(ring_cycle + 1);
      #(high);
      ring_clk = 1'b0;
      #(low);
    end
  end

  // Expected pads and irq_n
  logic [15:0] pads;
  logic [15:0] previous_pads;
  logic [15:0] expected_pads;
  logic        previous_irq;
  logic        expected_irq;
  bit          irq_known;
  bit          expected_known;
  int          pad_record;

  assign pads = {pwm_b, pwm_a};

  function automatic longint pad_record_cycle(int index);
    return longint'(case_words[section_base[SECTION_PADS] + index] >> 24) & 64'hff_ffff_ffff;
  endfunction

  // Mute pattern: rise tick 96, fall tick 288 on every leg, one cycle behind the carrier count
  localparam int MUTE_RISE = 96;
  localparam int MUTE_FALL = 288;

  function automatic logic [15:0] mute_pattern(int count);
    int previous;
    previous = (count + CARRIER - 1) % CARRIER;
    return (previous < MUTE_RISE || previous >= MUTE_FALL) ? 16'hffff : 16'h0000;
  endfunction

  // Checks over windows of cycles
  int     check_kind [MAX_CHECKS];
  longint check_start [MAX_CHECKS];
  longint check_end [MAX_CHECKS];
  int     check_argument [MAX_CHECKS];
  longint check_origin [MAX_CHECKS];
  int     check_count;
  int     check_next;
  int     active [MAX_CHECKS];
  int     active_count;

  // Window figures
  int     steady_min_edges;
  longint steady_period_start;
  int     steady_period_edges;
  bit     steady_seen;
  longint steady_start_cycle;
  int     rail_periods [MAX_CHECKS];
  int     rail_toggled [MAX_CHECKS];
  longint rail_period_start [MAX_CHECKS];
  logic [15:0] rail_seen [MAX_CHECKS];
  int     rail_pad_periods [MAX_CHECKS][16];

  // Unknown pads
  bit     reset_seen;

  initial begin
    wait (configured);
    check_count = section_size[SECTION_CHECKS] / 2;
    if (check_count > MAX_CHECKS) begin
      finish_run("too many checks in the case");
    end
    for (int i = 0; i < check_count; i++) begin
      check_kind[i] = field(SECTION_CHECKS, 2 * i, 63, 56);
      check_argument[i] = field(SECTION_CHECKS, 2 * i, 55, 40);
      check_start[i] = word_of(SECTION_CHECKS, 2 * i) & 64'hff_ffff_ffff;
      check_end[i] = word_of(SECTION_CHECKS, 2 * i + 1) & 64'hff_ffff_ffff;
      check_origin[i] = (word_of(SECTION_CHECKS, 2 * i + 1) >> 40) & 64'hff_ffff;
      if (i > 0 && check_start[i] < check_start[i - 1]) begin
        finish_run("checks must be sorted by their start");
      end
    end
  end

  task automatic open_check(int index);
    case (check_kind[index])
      CHECK_STEADY: begin
        steady_seen = 1'b1;
        steady_start_cycle = check_start[index];
        steady_period_start = check_start[index];
        steady_period_edges = 0;
        $display("[%0t ps] steady state from cycle %0d", $time, check_start[index]);
        $display("FIGURE steady_start_ns %0d", time_of_cycle(check_start[index]) / 1000);
      end
      CHECK_RAIL: begin
        rail_periods[index] = 0;
        rail_period_start[index] = check_start[index];
        rail_seen[index] = 16'h0000;
        for (int pad = 0; pad < 16; pad++) begin
          rail_pad_periods[index][pad] = 0;
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic close_rail(int index);
    for (int pad = 0; pad < 16; pad++) begin
      if (check_argument[index][pad] && rail_periods[index] > 0 && 2 * rail_pad_periods[index][pad] > rail_periods[index]) begin
        fail($sformatf("%s at its rail toggled in %0d of %0d carrier periods from cycle %0d", pad_name(pad),
                       rail_pad_periods[index][pad], rail_periods[index], check_start[index]));
      end
    end
  endtask

  int count;

  task automatic run_check(int index, logic [15:0] changed);
    case (check_kind[index])
      CHECK_COMPARE: begin
        if (!expected_known) begin
          fail($sformatf("cycle %0d: no expected pad values", cycle));
        end else if (pads !== expected_pads) begin
          for (int pad = 0; pad < 16; pad++) begin
            if (pads[pad] !== expected_pads[pad]) begin
              fail($sformatf("cycle %0d, %s: expected %b, got %b", cycle, pad_name(pad), expected_pads[pad], pads[pad]));
            end
          end
        end
        if (expected_known && irq_known && irq_n !== expected_irq) begin
          fail($sformatf("cycle %0d, irq_n: expected %b, got %b", cycle, expected_irq, irq_n));
        end
      end
      CHECK_STEADY: begin
        if (cycle - steady_period_start == CARRIER) begin
          if (steady_period_edges < steady_min_edges) begin
            steady_min_edges = steady_period_edges;
          end
          steady_period_start = cycle;
          steady_period_edges = 0;
        end
        if (changed != 16'h0000 && expected_known) begin
          steady_period_edges += $countones(changed & ~(pads ^ expected_pads));
        end
      end
      CHECK_RAIL: begin
        if (cycle - rail_period_start[index] == CARRIER) begin
          rail_periods[index]++;
          for (int pad = 0; pad < 16; pad++) begin
            if (rail_seen[index][pad]) begin
              rail_pad_periods[index][pad]++;
            end
          end
          rail_seen[index] = 16'h0000;
          rail_period_start[index] = cycle;
        end
        rail_seen[index] |= changed & 16'(check_argument[index]);
      end
      CHECK_MUTE: begin
        count = int'(((cycle - check_origin[index]) % CARRIER + CARRIER) % CARRIER);
        if (pads !== mute_pattern(count)) begin
          fail($sformatf("cycle %0d (carrier count %0d): pads %h, the mute pattern is %h", cycle, count, pads, mute_pattern(count)));
        end
      end
      CHECK_FAULT: begin
        if (pads !== 16'h0000) begin
          fail($sformatf("cycle %0d: pads %h under fault, all must be low", cycle, pads));
        end
      end
      CHECK_STILL: begin
        for (int pad = 0; pad < 16; pad++) begin
          if (check_argument[index][pad] && changed[pad]) begin
            fail($sformatf("cycle %0d: %s beyond the carrier switched to %b, it must hold still from cycle %0d",
                           cycle, pad_name(pad), pads[pad], check_start[index]));
          end
        end
      end
      CHECK_IRQ: begin
        if (irq_n !== check_argument[index][0]) begin
          fail($sformatf("cycle %0d: irq_n is %b, it must be %b from cycle %0d to %0d", cycle, irq_n,
                         check_argument[index][0], check_start[index], check_end[index]));
        end
      end
      default: begin
        fail($sformatf("unknown check kind %0d", check_kind[index]));
      end
    endcase
  endtask

  // Latency fit
  bit     sine_valid [8];
  real    sine_amplitude [8];
  real    sine_omega [8];
  real    sine_phase [8];
  int     fit_count;
  int     fit_next;
  longint fit_start [MAX_FITS];
  longint fit_end [MAX_FITS];
  longint fit_origin [MAX_FITS];
  int     fit_group [MAX_FITS];
  logic [7:0] fit_channels [MAX_FITS];
  real    fit_guess [MAX_FITS];
  real    fit_delay [MAX_FITS];
  real    fit_offset [MAX_FITS];
  longint edge_cycle [MAX_EDGES];
  int     edge_pad [MAX_EDGES];
  int     edge_count;

  initial begin
    wait (configured);
    for (int channel = 0; channel < 8; channel++) begin
      sine_valid[channel] = 1'b0;
    end
    for (int i = 0; i < section_size[SECTION_SINES] / 4; i++) begin
      int channel;
      channel = field(SECTION_SINES, 4 * i, 2, 0);
      sine_valid[channel] = 1'b1;
      sine_amplitude[channel] = real_of(SECTION_SINES, 4 * i + 1);
      sine_omega[channel] = real_of(SECTION_SINES, 4 * i + 2);
      sine_phase[channel] = real_of(SECTION_SINES, 4 * i + 3);
    end
    fit_count = section_size[SECTION_FITS] / 4;
    if (fit_count > MAX_FITS) begin
      finish_run("too many fit windows in the case");
    end
    for (int i = 0; i < fit_count; i++) begin
      fit_start[i] = word_of(SECTION_FITS, 4 * i) & 64'hffff_ffff_ffff;
      fit_channels[i] = 8'(field(SECTION_FITS, 4 * i, 55, 48));
      fit_end[i] = word_of(SECTION_FITS, 4 * i + 1);
      fit_group[i] = field(SECTION_FITS, 4 * i + 2, 63, 48);
      fit_origin[i] = word_of(SECTION_FITS, 4 * i + 2) & 64'hffff_ffff_ffff;
      fit_guess[i] = real_of(SECTION_FITS, 4 * i + 3);
    end
  end

  function automatic real signal_of(int channel, real at);
    return sine_amplitude[channel] * $sin(sine_omega[channel] * at + sine_phase[channel]);
  endfunction

  function automatic real slope_of(int channel, real at);
    return sine_amplitude[channel] * sine_omega[channel] * $cos(sine_omega[channel] * at + sine_phase[channel]);
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Solve a small linear system in place by elimination with pivoting
  function automatic bit eliminate(ref real matrix [10][10], ref real vector [10], input int size);
    for (int column = 0; column < size; column++) begin
      int  pivot;
      real scale;
      pivot = column;
      for (int row = column + 1; row < size; row++) begin
        if (magnitude(matrix[row][column]) > magnitude(matrix[pivot][column])) begin
          pivot = row;
        end
      end
      if (magnitude(matrix[pivot][column]) < 1.0e-30) begin
        return 1'b0;
      end
      for (int k = 0; k < size; k++) begin
        real swap;
        swap = matrix[column][k];
        matrix[column][k] = matrix[pivot][k];
        matrix[pivot][k] = swap;
      end
      begin
        real swap;
        swap = vector[column];
        vector[column] = vector[pivot];
        vector[pivot] = swap;
      end
      for (int row = 0; row < size; row++) begin
        if (row != column) begin
          scale = matrix[row][column] / matrix[column][column];
          for (int k = column; k < size; k++) begin
            matrix[row][k] -= scale * matrix[column][k];
          end
          vector[row] -= scale * vector[column];
        end
      end
    end
    for (int row = 0; row < size; row++) begin
      vector[row] /= matrix[row][row];
    end
    return 1'b1;
  endfunction

  // Fit delay, carrier offset and one gain a channel to the edges of a window
  task automatic fit_window(int index);
    real    delay;
    real    offset;
    real    gain [8];
    real    matrix [10][10];
    real    vector [10];
    real    squares;
    int     used;
    bit     solved;

    delay = fit_guess[index];
    offset = 0.0;
    for (int channel = 0; channel < 8; channel++) begin
      gain[channel] = 1.0;
    end
    solved = 1'b0;
    for (int iteration = 0; iteration < 8; iteration++) begin
      for (int row = 0; row < 10; row++) begin
        vector[row] = 0.0;
        for (int column = 0; column < 10; column++) begin
          matrix[row][column] = 0.0;
        end
      end
      squares = 0.0;
      used = 0;
      for (int e = 0; e < edge_count; e++) begin
        int     channel;
        real    sign;
        longint count;
        real    level;
        real    slope;
        real    at;
        real    value;
        real    derivative;
        real    jacobian [10];
        real    residual;
        channel = edge_pad[e] % 8;
        sign = edge_pad[e] < 8 ? 1.0 : -1.0;
        count = (edge_cycle[e] - fit_origin[index]) % CARRIER;

        // Keep edges clear of the carrier's turning points
        if (!sine_valid[channel] || !fit_channels[index][channel] || count < 4 || (count > HALF - 4 && count < HALF + 4) || count > CARRIER - 4) begin
          continue;
        end

        // Carrier as level plus slope times time, within this half
        if (count < HALF) begin
          slope = 1.0 / 96.0;
          level = -1.0 - real'(edge_cycle[e] - count) / 96.0;
        end else begin
          slope = -1.0 / 96.0;
          level = 1.0 + real'(edge_cycle[e] - count + HALF) / 96.0;
        end

        // Find the ideal crossing next to the edge
        at = real'(edge_cycle[e]);
        for (int step = 0; step < 6; step++) begin
          value = sign * gain[channel] * signal_of(channel, at - delay) - (level + slope * (at - offset));
          derivative = sign * gain[channel] * slope_of(channel, at - delay) - slope;
          at -= value / derivative;
        end
        derivative = sign * gain[channel] * slope_of(channel, at - delay) - slope;
        residual = real'(edge_cycle[e]) - at;
        for (int k = 0; k < 10; k++) begin
          jacobian[k] = 0.0;
        end
        jacobian[0] = sign * gain[channel] * slope_of(channel, at - delay) / derivative;
        jacobian[1] = slope / derivative * -1.0;
        jacobian[2 + channel] = -sign * signal_of(channel, at - delay) / derivative;
        for (int row = 0; row < 10; row++) begin
          vector[row] += jacobian[row] * residual;
          for (int column = 0; column < 10; column++) begin
            matrix[row][column] += jacobian[row] * jacobian[column];
          end
        end
        squares += residual * residual;
        used++;
      end
      for (int channel = 0; channel < 8; channel++) begin
        if (matrix[2 + channel][2 + channel] == 0.0) begin
          matrix[2 + channel][2 + channel] = 1.0;
        end
      end
      solved = used >= 64 && eliminate(matrix, vector, 10);
      if (!solved) begin
        break;
      end
      delay += vector[0];
      offset += vector[1];
      for (int channel = 0; channel < 8; channel++) begin
        gain[channel] += vector[2 + channel];
      end
    end
    fit_delay[index] = delay;
    fit_offset[index] = offset;
    if (!solved) begin
      fail($sformatf("latency fit %0d from cycle %0d: %0d usable edges, no solution", index, fit_start[index], used));
    end else if (squares / used > 4.0) begin
      fail($sformatf("latency fit %0d from cycle %0d: rms residual %.2f cycles over %0d edges", index, fit_start[index],
                     $sqrt(squares / used), used));
    end
    $display("[%0t ps] latency fit %0d (group %0d): delay %.3f cycles, carrier offset %.3f, rms %.2f over %0d edges",
             $time, index, fit_group[index], delay, offset, $sqrt(squares / (used > 0 ? used : 1)), used);
  endtask

  task automatic report_spread();
    real spread;
    real worst;
    worst = 0.0;
    for (int group = 0; group < 16; group++) begin
      real low;
      real high;
      int  seen;
      seen = 0;
      low = 0.0;
      high = 0.0;
      for (int i = 0; i < fit_count; i++) begin
        if (fit_group[i] == group) begin
          if (seen == 0 || fit_delay[i] < low) begin
            low = fit_delay[i];
          end
          if (seen == 0 || fit_delay[i] > high) begin
            high = fit_delay[i];
          end
          seen++;
        end
      end
      if (seen > 0) begin
        spread = high - low;
        $display("[%0t ps] group %0d: %0d windows, delay %.3f to %.3f cycles, spread %.3f", $time, group, seen, low, high, spread);
        if (spread > worst) begin
          worst = spread;
        end
      end
    end
    $display("FIGURE latency_spread_cycles %.3f", worst);
    if (worst > spread_limit) begin
      fail($sformatf("latency spread %.3f cycles is over %.3f", worst, spread_limit));
    end
  endtask

  // Progress notes
  function automatic string note_text(int index);
    string text;
    text = "";
    for (int w = 1; w <= 7; w++) begin
      logic [63:0] word;
      word = case_words[section_base[SECTION_NOTES] + 8 * index + w];
      for (int b = 7; b >= 0; b--) begin
        logic [7:0] letter;
        letter = word[8 * b +: 8];
        if (letter != 8'd0) begin
          text = {text, $sformatf("%c", letter)};
        end
      end
    end
    return text;
  endfunction

  // Pad monitor, in the middle of each cycle
  int          note_next;
  bit          monitoring;
  longint      next_event;
  event        monitor_event;
  logic [15:0] changed;

  initial begin
    monitoring = 1'b0;
    wait (configured);
    pad_record = 0;
    expected_known = 1'b0;
    expected_pads = 16'h0000;
    expected_irq = 1'b1;
    irq_known = 1'b0;
    previous_pads = 16'h0000;
    previous_irq = 1'b1;
    check_next = 0;
    active_count = 0;
    steady_min_edges = 1 << 30;
    steady_seen = 1'b0;
    reset_seen = 1'b0;
    fit_next = 0;
    edge_count = 0;
    note_next = 0;
    next_event = 0;
    monitoring = 1'b1;
  end

  task automatic record_edges();
    for (int pad = 0; pad < 16; pad++) begin
      if (changed[pad] && edge_count < MAX_EDGES) begin
        edge_cycle[edge_count] = cycle;
        edge_pad[edge_count] = pad;
        edge_count++;
      end
    end
  endtask

  task automatic end_of_run();
    if (steady_seen) begin
      $display("FIGURE edges_per_carrier %0d", steady_min_edges);
      if (steady_min_edges < 32) begin
        fail($sformatf("%0d correct edges in the weakest carrier period of the steady state, 32 needed", steady_min_edges));
      end
    end
    if (fit_count > 0) begin
      report_spread();
    end
    if (fit_next < fit_count) begin
      fail($sformatf("%0d latency windows were not reached", fit_count - fit_next));
    end
    if (check_next < check_count) begin
      fail($sformatf("%0d checks were not reached", check_count - check_next));
    end
    $display("[%0t ps] run %s ends at cycle %0d", $time, test_name, cycle + 1);
    finish_run("");
  endtask

  task automatic close_checks();
    int i;
    i = 0;
    while (i < active_count) begin
      if (check_end[active[i]] <= cycle + 1) begin
        if (check_kind[active[i]] == CHECK_RAIL) begin
          close_rail(active[i]);
        end
        if (check_kind[active[i]] == CHECK_STEADY && cycle + 1 - steady_period_start == CARRIER
            && steady_period_edges < steady_min_edges) begin
          steady_min_edges = steady_period_edges;
        end
        active[i] = active[active_count - 1];
        active_count--;
      end else begin
        i++;
      end
    end
  endtask

  // Find the next cycle at which anything but a pad change needs the monitor
  task automatic plan_next_event();
    longint at;
    at = end_cycle - 1;
    if (pad_record < section_size[SECTION_PADS] && pad_record_cycle(pad_record) < at) begin
      at = pad_record_cycle(pad_record);
    end
    if (check_next < check_count && check_start[check_next] < at) begin
      at = check_start[check_next];
    end
    if (note_next < section_size[SECTION_NOTES] / 8 && word_of(SECTION_NOTES, 8 * note_next) < at) begin
      at = word_of(SECTION_NOTES, 8 * note_next);
    end
    if (fit_next < fit_count) begin
      if (cycle < fit_start[fit_next] && fit_start[fit_next] < at) begin
        at = fit_start[fit_next];
      end
      if (fit_end[fit_next] - 1 < at) begin
        at = fit_end[fit_next] - 1;
      end
    end
    for (int i = 0; i < active_count; i++) begin
      longint boundary;
      if (check_end[active[i]] - 1 < at) begin
        at = check_end[active[i]] - 1;
      end
      case (check_kind[active[i]])
        CHECK_STEADY: boundary = steady_period_start + CARRIER;
        CHECK_RAIL: boundary = rail_period_start[active[i]] + CARRIER;
        CHECK_MUTE: boundary = cycle + 1 + ((((MUTE_RISE + 1 - (cycle + 1 - check_origin[active[i]])) % HALF) + HALF) % HALF);
        default: boundary = at;
      endcase
      if (boundary < at) begin
        at = boundary;
      end
    end
    next_event = at > cycle ? at : cycle + 1;
  endtask

  always @(monitor_event) begin
    begin

      // Print progress
      while (note_next < section_size[SECTION_NOTES] / 8 && word_of(SECTION_NOTES, 8 * note_next) <= cycle) begin
        $display("[%0t ps] cycle %0d: %s", $time, cycle, note_text(note_next));
        note_next++;
      end

      // Flag unknown outputs once reset has acted
      if (!rst_n) begin
        reset_seen = 1'b1;
      end
      if (reset_seen && cycle >= 0 && $isunknown({pads, irq_n, ring_sdo})) begin
        fail($sformatf("cycle %0d: unknown output, pads %b irq_n %b ring_sdo %b", cycle, pads, irq_n, ring_sdo));
      end

      // Advance the expected pads and irq_n
      while (pad_record < section_size[SECTION_PADS] && pad_record_cycle(pad_record) <= cycle) begin
        expected_pads = case_words[section_base[SECTION_PADS] + pad_record][15:0];
        expected_irq = case_words[section_base[SECTION_PADS] + pad_record][16];
        irq_known = case_words[section_base[SECTION_PADS] + pad_record][17];
        expected_known = 1'b1;
        pad_record++;
      end
      changed = pads ^ previous_pads;

      // Open, run and close the windows
      while (check_next < check_count && check_start[check_next] <= cycle) begin
        open_check(check_next);
        active[active_count] = check_next;
        active_count++;
        check_next++;
      end
      for (int i = 0; i < active_count; i++) begin
        run_check(active[i], changed);
      end
      if (active_count > 0) begin
        close_checks();
      end

      // Collect edges for the latency fit
      if (fit_next < fit_count && cycle >= fit_start[fit_next]) begin
        if (changed != 16'h0000) begin
          record_edges();
        end
        if (cycle + 1 >= fit_end[fit_next]) begin
          fit_window(fit_next);
          fit_next++;
          edge_count = 0;
        end
      end
      previous_pads = pads;
      previous_irq = irq_n;

      if (cycle + 1 >= end_cycle) begin
        end_of_run();
      end
      plan_next_event();
    end
  end

  always @(negedge clk) begin
    if (monitoring && !finished && (cycle >= next_event || pads !== previous_pads || irq_n !== previous_irq || !rst_n)) begin
      -> monitor_event;
    end
  end

endmodule
