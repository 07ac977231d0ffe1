// Register ring testbench

`timescale 1ns/1ps

module tb_control;

  localparam int PROGRAM_WORDS = 1 << 20;
  localparam int RETURN_DELAY  = 6;
  localparam int PULSE_CYCLES  = 16;
  localparam int HISTORY       = 8192;
  localparam int NODES         = 3;

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_SEND         = 8'h01;
  localparam logic [7:0] OP_IDLE         = 8'h02;
  localparam logic [7:0] OP_LOW          = 8'h03;
  localparam logic [7:0] OP_EXPECT       = 8'h04;
  localparam logic [7:0] OP_CAPTURE      = 8'h05;
  localparam logic [7:0] OP_CHECK_CAPTURE = 8'h06;
  localparam logic [7:0] OP_SET          = 8'h07;
  localparam logic [7:0] OP_CORE_HOLD    = 8'h08;
  localparam logic [7:0] OP_PAD_RESET    = 8'h09;
  localparam logic [7:0] OP_CHECK_PULSES = 8'h0A;
  localparam logic [7:0] OP_CHECK_MEMORY = 8'h0B;
  localparam logic [7:0] OP_ALIGN        = 8'h0C;
  localparam logic [7:0] OP_CHECK_EITHER = 8'h0D;
  localparam logic [7:0] OP_TEST         = 8'h0E;
  localparam logic [7:0] OP_CHECK_BREAKS = 8'h0F;
  localparam logic [7:0] OP_CHECK_SWEEP  = 8'h10;
  localparam logic [7:0] OP_CHECK_IRQ    = 8'h11;

  // Clocks
  logic ring_clk = 1'b0;
  logic [NODES-1:0] clk = '0;

  always #40 ring_clk = !ring_clk;
  always #3.571 clk[0] = !clk[0];
  always #3.577 clk[1] = !clk[1];
  always #3.566 clk[2] = !clk[2];

  // Bench inputs of each node
  logic              pad_rst_n = 1'b0;
  logic              host_sdi = 1'b1;
  logic [NODES-1:0]  core_hold = '0;
  logic [NODES-1:0]  port_stall = '0;
  logic [NODES-1:0]  locked = '0;
  logic [NODES-1:0]  history_ready = '0;
  logic [NODES-1:0]  edge_live = '0;
  logic [NODES-1:0]  mute_req = '0;
  logic [NODES-1:0]  fault_req = '0;
  logic [NODES-1:0]  fault_live = '0;
  logic [15:0]       period_status [NODES];
  logic [7:0]        clamp_status [NODES];

  logic [NODES:0]    link;
  logic [NODES-1:0]  core_rst_n;
  logic [NODES-1:0]  ring_rst_n;
  logic [NODES-1:0]  core_soft_reset;
  logic [NODES-1:0]  rx_soft_reset;
  logic [NODES-1:0]  cfg_mute;
  logic [NODES-1:0]  table_loaded;
  logic [NODES-1:0]  irq_n;
  logic [NODES-1:0]  req_toggle;
  logic [NODES-1:0]  coef_wr_valid;

  assign link[0] = host_sdi;

  initial begin
    for (int n = 0; n < NODES; n++) begin
      period_status[n] = 16'd0;
      clamp_status[n] = 8'd0;
    end
  end

  // Three controllers in a ring
  control_node node0 (
    .clk (clk[0]), .ring_clk (ring_clk), .pad_rst_n (pad_rst_n), .core_hold (core_hold[0]),
    .port_stall (port_stall[0]), .ring_sdi (link[0]), .ring_sdo (link[1]),
    .locked (locked[0]), .history_ready (history_ready[0]), .period_status (period_status[0]),
    .edge_live (edge_live[0]), .clamp_status (clamp_status[0]), .mute_req (mute_req[0]),
    .fault_req (fault_req[0]), .fault_live (fault_live[0]), .core_rst_n (core_rst_n[0]), .ring_rst_n (ring_rst_n[0]),
    .core_soft_reset (core_soft_reset[0]), .rx_soft_reset (rx_soft_reset[0]),
    .cfg_mute (cfg_mute[0]), .table_loaded (table_loaded[0]), .irq_n (irq_n[0]),
    .req_toggle (req_toggle[0]), .coef_wr_valid (coef_wr_valid[0])
  );

  control_node node1 (
    .clk (clk[1]), .ring_clk (ring_clk), .pad_rst_n (pad_rst_n), .core_hold (core_hold[1]),
    .port_stall (port_stall[1]), .ring_sdi (link[1]), .ring_sdo (link[2]),
    .locked (locked[1]), .history_ready (history_ready[1]), .period_status (period_status[1]),
    .edge_live (edge_live[1]), .clamp_status (clamp_status[1]), .mute_req (mute_req[1]),
    .fault_req (fault_req[1]), .fault_live (fault_live[1]), .core_rst_n (core_rst_n[1]), .ring_rst_n (ring_rst_n[1]),
    .core_soft_reset (core_soft_reset[1]), .rx_soft_reset (rx_soft_reset[1]),
    .cfg_mute (cfg_mute[1]), .table_loaded (table_loaded[1]), .irq_n (irq_n[1]),
    .req_toggle (req_toggle[1]), .coef_wr_valid (coef_wr_valid[1])
  );

  control_node node2 (
    .clk (clk[2]), .ring_clk (ring_clk), .pad_rst_n (pad_rst_n), .core_hold (core_hold[2]),
    .port_stall (port_stall[2]), .ring_sdi (link[2]), .ring_sdo (link[3]),
    .locked (locked[2]), .history_ready (history_ready[2]), .period_status (period_status[2]),
    .edge_live (edge_live[2]), .clamp_status (clamp_status[2]), .mute_req (mute_req[2]),
    .fault_req (fault_req[2]), .fault_live (fault_live[2]), .core_rst_n (core_rst_n[2]), .ring_rst_n (ring_rst_n[2]),
    .core_soft_reset (core_soft_reset[2]), .rx_soft_reset (rx_soft_reset[2]),
    .cfg_mute (cfg_mute[2]), .table_loaded (table_loaded[2]), .irq_n (irq_n[2]),
    .req_toggle (req_toggle[2]), .coef_wr_valid (coef_wr_valid[2])
  );

  // Results
  int test_number = 0;
  int test_checks = 0;
  int test_errors = 0;
  int tests_run = 0;
  int tests_failed = 0;
  int shown_errors = 0;

  task automatic report_error(input string text);
    test_errors++;
    if (shown_errors < 40) begin
      $display("control:   error in test %0d at %0t: %s", test_number, $time, text);
      shown_errors++;
    end
  endtask

  task automatic close_test();
    if (test_number != 0) begin
      tests_run++;
      if (test_errors == 0) begin
        $display("control: test %0d passed (%0d checks)", test_number, test_checks);
      end else begin
        tests_failed++;
        $display("control: test %0d FAILED (%0d of %0d checks)", test_number, test_errors, test_checks);
      end
    end
    test_checks = 0;
    test_errors = 0;
  endtask

  // Returned bits, expectations and captures
  int unsigned posedge_count = 0;
  logic        expect_valid [HISTORY];
  logic        expect_bit [HISTORY];
  int          expect_frame [HISTORY];
  int          frame_serial = 0;
  int          frame_failed = -1;
  int unsigned capture_first = 0;
  int unsigned capture_last = 0;
  logic        capture_active = 1'b0;
  logic [15:0] captured = 16'd0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      expect_valid[i] = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    int unsigned index;
    posedge_count = posedge_count + 1;
    index = posedge_count - RETURN_DELAY;
    if (posedge_count > RETURN_DELAY) begin
      if (expect_valid[index % HISTORY]) begin
        expect_valid[index % HISTORY] = 1'b0;
        if (link[NODES] !== expect_bit[index % HISTORY] && frame_failed != expect_frame[index % HISTORY]) begin
          frame_failed = expect_frame[index % HISTORY];
          report_error($sformatf("returned frame %0d differs first at line bit %0d: got %b, expected %b",
                                 expect_frame[index % HISTORY], index, link[NODES], expect_bit[index % HISTORY]));
        end
      end
      if (capture_active && index >= capture_first && index <= capture_last) begin
        captured[index - capture_first] = link[NODES];
        if (index == capture_last) begin
          capture_active = 1'b0;
        end
      end
    end
  end

  // Breaks seen on every link
  int zero_run [NODES+1];
  int breaks [NODES+1];

  initial begin
    for (int i = 0; i <= NODES; i++) begin
      zero_run[i] = 0;
      breaks[i] = 0;
    end
  end

  always @(posedge ring_clk) begin
    for (int i = 0; i <= NODES; i++) begin
      if (link[i] === 1'b0) begin
        zero_run[i] = zero_run[i] + 1;
        if (zero_run[i] == 64) begin
          breaks[i] = breaks[i] + 1;
        end
      end else begin
        zero_run[i] = 0;
      end
    end
  end

  // Soft reset pulses, core resets and the core release alignment
  int        core_pulses [NODES];
  int        rx_pulses [NODES];
  int        core_resets [NODES];
  int        pulse_errors [NODES];
  logic      align_armed [NODES];
  int        align_offset [NODES];
  int        align_delay [NODES];

  initial begin
    for (int n = 0; n < NODES; n++) begin
      core_pulses[n] = 0;
      rx_pulses[n] = 0;
      core_resets[n] = 0;
      pulse_errors[n] = 0;
      align_armed[n] = 1'b0;
      align_offset[n] = 0;
      align_delay[n] = -1;
    end
  end

  for (genvar n = 0; n < NODES; n++) begin : g_monitor
    int   core_width = 0;
    int   rx_width = 0;
    logic core_rst_last = 1'b0;
    logic toggle_last = 1'b0;
    logic align_seen = 1'b0;
    int   align_wait = 0;
    int   measure = 0;
    int   cycle = 0;
    int   rise_cycle = -1;

    always @(posedge clk[n]) begin
      cycle = cycle + 1;

      // Measure soft reset pulses
      if (core_soft_reset[n]) begin
        core_width = core_width + 1;
      end else if (core_width != 0) begin
        core_pulses[n] = core_pulses[n] + 1;
        if (core_width != PULSE_CYCLES) begin
          pulse_errors[n] = pulse_errors[n] + 1;
        end
        core_width = 0;
      end
      if (rx_soft_reset[n]) begin
        rx_width = rx_width + 1;
      end else if (rx_width != 0) begin
        rx_pulses[n] = rx_pulses[n] + 1;
        if (rx_width != PULSE_CYCLES) begin
          pulse_errors[n] = pulse_errors[n] + 1;
        end
        rx_width = 0;
      end
      if (core_rst_last && !core_rst_n[n]) begin
        core_resets[n] = core_resets[n] + 1;
      end
      core_rst_last = core_rst_n[n];

      // Release the core reset a set number of cycles after a request toggle
      if (align_armed[n]) begin
        if (!align_seen) begin
          if (req_toggle[n] != toggle_last) begin
            align_seen = 1'b1;
            align_wait = align_offset[n];
          end
        end else if (align_wait == 0) begin
          core_hold[n] = 1'b0;
          align_armed[n] = 1'b0;
          align_seen = 1'b0;
          align_delay[n] = -1;
          rise_cycle = -1;
          measure = 200;
        end else begin
          align_wait = align_wait - 1;
        end
      end
      toggle_last = req_toggle[n];

      // Count cycles from the core reset release to the port write
      if (measure != 0) begin
        measure = measure - 1;
        if (core_rst_n[n] && rise_cycle < 0) begin
          rise_cycle = cycle;
        end
        if (coef_wr_valid[n] && rise_cycle >= 0 && align_delay[n] < 0) begin
          align_delay[n] = cycle - rise_cycle;
        end
      end
    end
  end

  // Program
  logic [31:0] program_words [PROGRAM_WORDS];
  int          pc = 0;
  int          expect_pointer = -1;
  int          expect_count = 0;
  int          capture_field = -1;
  int          seen_core_pulses [NODES];
  int          seen_rx_pulses [NODES];
  int          seen_core_resets [NODES];
  int          seen_breaks [NODES+1];
  int          sweep_written = 0;
  int          sweep_dropped = 0;
  int          sweep_order_errors = 0;
  int          sweep_first_cycle = 0;

  task automatic drive_bit(input logic value);
    @(negedge ring_clk);
    host_sdi = value;
  endtask

  // Drive ones until the captured field has returned
  task automatic wait_capture();
    int guard;
    guard = 0;
    while (capture_active && guard < 4000) begin
      drive_bit(1'b1);
      guard++;
    end
    if (capture_active) begin
      report_error("captured field never returned");
      capture_active = 1'b0;
    end
  endtask

  task automatic send_bits(input int count);
    int unsigned start;
    int          field;
    frame_serial++;
    if (expect_pointer >= 0 && expect_count != count) begin
      report_error($sformatf("expectation of %0d bits for a frame of %0d", expect_count, count));
      expect_pointer = -1;
    end
    if (expect_pointer >= 0) begin
      test_checks++;
    end
    field = capture_field;
    capture_field = -1;
    start = 0;
    for (int i = 0; i < count; i++) begin
      logic value;
      value = program_words[pc + i / 32][i % 32];
      @(negedge ring_clk);
      host_sdi = value;

      // The bit driven now is sampled at the next rising edge
      if (i == 0) begin
        start = posedge_count + 1;
        if (field >= 0) begin
          capture_first = start + 18 * field + 1;
          capture_last = capture_first + 15;
          capture_active = 1'b1;
        end
      end
      if (expect_pointer >= 0) begin
        expect_bit[(start + i) % HISTORY] = program_words[expect_pointer + i / 32][i % 32];
        expect_frame[(start + i) % HISTORY] = frame_serial;
        expect_valid[(start + i) % HISTORY] = 1'b1;
      end
    end
    pc = pc + (count + 31) / 32;
    expect_pointer = -1;
  endtask

  task automatic check_memory(input int node, input int first, input int count);
    logic [63:0] actual;
    logic [63:0] wanted;
    int          wrong;
    wrong = 0;
    test_checks++;
    for (int w = first; w < first + count; w++) begin
      wanted = {program_words[pc + 1], program_words[pc]};
      pc = pc + 2;
      case (node)
        0: actual = node0.u_coef.memory[w];
        1: actual = node1.u_coef.memory[w];
        default: actual = node2.u_coef.memory[w];
      endcase
      if (actual !== wanted) begin
        if (wrong == 0) begin
          report_error($sformatf("node %0d coefficient word %0d is %h, expected %h", node, w, actual, wanted));
        end
        wrong++;
      end
    end
    if (wrong > 1) begin
      $display("control:   node %0d has %0d wrong coefficient words", node, wrong);
    end
  endtask

  task automatic check_either(input int node, input int word);
    logic [63:0] actual;
    logic [63:0] new_word;
    logic [63:0] old_word;
    logic        dropped;
    new_word = {program_words[pc + 1], program_words[pc]};
    old_word = {program_words[pc + 3], program_words[pc + 2]};
    pc = pc + 4;
    case (node)
      0: actual = node0.u_coef.memory[word];
      1: actual = node1.u_coef.memory[word];
      default: actual = node2.u_coef.memory[word];
    endcase
    dropped = captured[3];
    test_checks++;
    if (dropped && actual === old_word) begin
      sweep_dropped++;
      $display("control:   offset %0d: word dropped in reset, flagged", align_offset[node]);
    end else if (!dropped && actual === new_word) begin
      if (sweep_dropped != 0) begin
        sweep_order_errors++;
      end
      sweep_written++;
      if (align_delay[node] == 1) begin
        sweep_first_cycle++;
      end
      $display("control:   offset %0d: word written, port write %0d cycles after the core reset ended",
               align_offset[node], align_delay[node]);
    end else begin
      report_error($sformatf("node %0d word %0d is %h with dropped flag %b", node, word, actual, dropped));
    end
  endtask

  initial begin
    string       program_file;
    logic [31:0] instruction;
    logic [7:0]  opcode;
    logic [23:0] argument;
    int          node;
    logic        running;

    if (!$value$plusargs("program=%s", program_file)) begin
      $fatal(1, "control: no +program= given");
    end
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      program_words[i] = 32'd0;
    end
    $timeformat(-9, 0, " ns", 0);
    $readmemh(program_file, program_words);
    $display("control: program %s", program_file);

    for (int i = 0; i <= NODES; i++) begin
      seen_breaks[i] = 0;
    end
    for (int n = 0; n < NODES; n++) begin
      seen_core_pulses[n] = 0;
      seen_rx_pulses[n] = 0;
      seen_core_resets[n] = 0;
    end

    running = 1'b1;
    while (running) begin
      instruction = program_words[pc];
      opcode = instruction[31:24];
      argument = instruction[23:0];
      node = int'(argument[23:22]);
      pc++;
      case (opcode)
        OP_END: begin
          running = 1'b0;
        end

        OP_SEND: begin
          send_bits(int'(argument));
        end

        OP_IDLE: begin
          for (int i = 0; i < int'(argument); i++) begin
            drive_bit(1'b1);
          end
        end

        OP_LOW: begin
          for (int i = 0; i < int'(argument); i++) begin
            drive_bit(1'b0);
          end
        end

        OP_EXPECT: begin
          expect_pointer = pc;
          expect_count = int'(argument);
          pc = pc + (expect_count + 31) / 32;
        end

        OP_CAPTURE: begin
          capture_field = int'(argument);
        end

        OP_CHECK_CAPTURE: begin
          wait_capture();
          test_checks++;
          if ((captured & program_words[pc][31:16]) !== program_words[pc][15:0]) begin
            report_error($sformatf("captured field %h under mask %h, expected %h",
                                   captured, program_words[pc][31:16], program_words[pc][15:0]));
          end
          pc++;
        end

        OP_SET: begin
          case (argument[21:18])
            4'd0: locked[node] = argument[0];
            4'd1: history_ready[node] = argument[0];
            4'd2: period_status[node] = argument[15:0];
            4'd3: edge_live[node] = argument[0];
            4'd4: clamp_status[node] = argument[7:0];
            4'd5: mute_req[node] = argument[0];
            4'd6: fault_req[node] = argument[0];
            4'd8: fault_live[node] = argument[0];
            default: port_stall[node] = argument[0];
          endcase
        end

        OP_CORE_HOLD: begin
          core_hold[node] = argument[0];
        end

        OP_PAD_RESET: begin
          host_sdi = 1'b1;
          pad_rst_n = 1'b0;
          for (int i = 0; i < int'(argument); i++) begin
            drive_bit(1'b1);
          end
          pad_rst_n = 1'b1;
          do begin
            drive_bit(1'b1);
          end while (ring_rst_n != '1);
          $display("control:   pad reset released at %0t", $time);
        end

        OP_CHECK_PULSES: begin
          test_checks++;
          if (core_pulses[node] - seen_core_pulses[node] != int'(argument[11:8])
              || rx_pulses[node] - seen_rx_pulses[node] != int'(argument[7:4])
              || core_resets[node] - seen_core_resets[node] != int'(argument[3:0])
              || pulse_errors[node] != 0) begin
            report_error($sformatf("node %0d saw %0d core and %0d receiver pulses, %0d core resets, %0d wrong widths; expected %0d, %0d, %0d",
                                   node, core_pulses[node] - seen_core_pulses[node],
                                   rx_pulses[node] - seen_rx_pulses[node],
                                   core_resets[node] - seen_core_resets[node], pulse_errors[node],
                                   argument[11:8], argument[7:4], argument[3:0]));
          end
          seen_core_pulses[node] = core_pulses[node];
          seen_rx_pulses[node] = rx_pulses[node];
          seen_core_resets[node] = core_resets[node];
          pulse_errors[node] = 0;
        end

        OP_CHECK_MEMORY: begin
          check_memory(node, int'(argument[9:0]), int'(argument[20:10]));
        end

        OP_ALIGN: begin
          align_offset[node] = int'(argument[7:0]);
          align_armed[node] = 1'b1;
        end

        OP_CHECK_EITHER: begin
          wait_capture();
          check_either(node, int'(argument[9:0]));
        end

        OP_TEST: begin
          close_test();
          test_number = int'(argument);
          $display("control: test %0d started at %0t", test_number, $time);
        end

        OP_CHECK_BREAKS: begin
          test_checks++;
          for (int i = 0; i <= NODES; i++) begin
            if (breaks[i] - seen_breaks[i] != int'(argument[7:0])) begin
              report_error($sformatf("link %0d carried %0d breaks, expected %0d",
                                     i, breaks[i] - seen_breaks[i], argument[7:0]));
            end
            seen_breaks[i] = breaks[i];
          end
        end

        OP_CHECK_SWEEP: begin
          test_checks++;
          if (sweep_written == 0 || sweep_dropped == 0 || sweep_order_errors != 0 || sweep_first_cycle == 0) begin
            report_error($sformatf("sweep gave %0d written, %0d dropped, %0d out of order, %0d in the first cycle",
                                   sweep_written, sweep_dropped, sweep_order_errors, sweep_first_cycle));
          end
          sweep_written = 0;
          sweep_dropped = 0;
          sweep_order_errors = 0;
          sweep_first_cycle = 0;
        end

        OP_CHECK_IRQ: begin
          test_checks++;
          if (irq_n[node] !== argument[0]) begin
            report_error($sformatf("node %0d irq_n is %b, expected %b", node, irq_n[node], argument[0]));
          end
        end

        default: begin
          report_error($sformatf("unknown instruction %h at word %0d", instruction, pc - 1));
          running = 1'b0;
        end
      endcase
    end

    // Let the last returned bits arrive
    for (int i = 0; i < 2 * RETURN_DELAY; i++) begin
      drive_bit(1'b1);
    end
    close_test();
    $display("control: %0d tests, %0d failed", tests_run, tests_failed);
    if (tests_failed != 0) begin
      $error("control: %0d tests failed", tests_failed);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    longint limit_ns;
    if (!$value$plusargs("limit_ns=%d", limit_ns)) begin
      limit_ns = 200_000_000;
    end
    #(limit_ns * 1ns);
    $error("control: watchdog expired at %0t", $time);
    $finish;
  end

endmodule
