// Front end unit testbench

module tb_frontend;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int KIND_BCLK_RISE = 0;
  localparam int KIND_BCLK_FALL = 1;
  localparam int KIND_CORE_RESET = 2;
  localparam int KIND_RX_RESET = 3;
  localparam int KIND_END = 9;

  // Clocks and reset sources
  logic   clk;
  logic   bclk;
  logic   core_rst_src_n;
  logic   rx_rst_src_n;
  logic   tdm_fsync;
  logic [1:0] tdm_sd;
  longint clk_period;
  longint clk_offset;

  // Design
  logic         core_rst_n;
  logic         rx_rst_n;
  logic [8:0]   carrier_count;
  logic [191:0] frame_data;
  logic         frame_toggle;
  logic         frame_event;
  logic [191:0] frame_samples;
  logic         rx_in_reset;
  logic         locked;
  logic         history_ready;
  logic [6:0]   write_index;
  logic         pos_valid;
  logic [6:0]   pos_index;
  logic [6:0]   pos_phase;
  logic [8:0]   pos_frac;
  logic [15:0]  period_status;

  pwmc_reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_src_n  (core_rst_src_n),
    .test_mode  (1'b0),
    .test_rst_n (1'b1),
    .rst_n      (core_rst_n)
  );

  pwmc_reset_sync u_rx_rst_sync (
    .clk        (bclk),
    .rst_src_n  (rx_rst_src_n),
    .test_mode  (1'b0),
    .test_rst_n (1'b1),
    .rst_n      (rx_rst_n)
  );

  tdm_rx u_tdm_rx (
    .bclk         (bclk),
    .rst_n        (rx_rst_n),
    .tdm_fsync    (tdm_fsync),
    .tdm_sd       (tdm_sd),
    .frame_data   (frame_data),
    .frame_toggle (frame_toggle)
  );

  sample_cdc u_sample_cdc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .rx_rst_n      (rx_rst_n),
    .frame_data    (frame_data),
    .frame_toggle  (frame_toggle),
    .frame_event   (frame_event),
    .frame_samples (frame_samples),
    .rx_in_reset   (rx_in_reset)
  );

  rate_tracker u_rate_tracker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .carrier_count (carrier_count),
    .frame_event   (frame_event),
    .rx_in_reset   (rx_in_reset),
    .locked        (locked),
    .history_ready (history_ready),
    .write_index   (write_index),
    .pos_valid     (pos_valid),
    .pos_index     (pos_index),
    .pos_phase     (pos_phase),
    .pos_frac      (pos_frac),
    .period_status (period_status)
  );

  // Carrier and cycle count since the core reset
  longint cycle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carrier_count <= 9'd0;
      cycle         <= 0;
    end else begin
      carrier_count <= (carrier_count == 9'd383) ? 9'd0 : carrier_count + 9'd1;
      cycle         <= cycle + 1;
    end
  end

  // Core clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("clk_period=%d", clk_period)) begin
      clk_period = 7142;
    end
    if (!$value$plusargs("clk_offset=%d", clk_offset)) begin
      clk_offset = 1000;
    end
    #(clk_offset);
    forever begin
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      #(clk_period - clk_period / 2);
    end
  end

  // Log file
  int    log_file;
  string log_path;
  string stimulus_path;
  int    stimulus_file;

  initial begin
    if (!$value$plusargs("log=%s", log_path)) begin
      log_path = "frontend.log";
    end
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $error("cannot write %s", log_path);
      $finish;
    end
  end

  // Stimulus replay
  initial begin
    longint at_ps;
    int     kind;
    int     value;
    int     count;
    bclk = 1'b0;
    tdm_fsync = 1'b0;
    tdm_sd = 2'b00;
    core_rst_src_n = 1'b0;
    rx_rst_src_n = 1'b0;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $error("no +stimulus=FILE given");
      $finish;
    end
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0) begin
      $error("cannot read %s", stimulus_path);
      $finish;
    end
    forever begin
      count = $fscanf(stimulus_file, "%d %d %d\n", at_ps, kind, value);
      if (count != 3) begin
        $error("stimulus line unreadable after %0d ps", $time);
        $finish;
      end
      if (at_ps > longint'($time)) begin
        #(at_ps - longint'($time));
      end
      case (kind)
        KIND_BCLK_RISE: begin
          bclk = 1'b1;
        end
        KIND_BCLK_FALL: begin
          bclk = 1'b0;
          tdm_fsync = value[2];
          tdm_sd = value[1:0];
        end
        KIND_CORE_RESET: begin
          core_rst_src_n = value[0];
          $fdisplay(log_file, "R %0d %0d", $time, value);
        end
        KIND_RX_RESET: begin
          rx_rst_src_n = value[0];
          $fdisplay(log_file, "X %0d %0d", $time, value);
        end
        KIND_END: begin
          $fdisplay(log_file, "END %0d", $time);
          $fclose(log_file);
          $finish;
        end
        default: begin
          $error("unknown stimulus kind %0d", kind);
          $finish;
        end
      endcase
    end
  end

  // Record every cycle of the core domain
  logic         last_locked;
  logic         last_history_ready;
  logic [6:0]   last_write_index;
  logic         last_rx_in_reset;
  logic         window_valid;
  logic [6:0]   window_index;
  logic [6:0]   window_phase;
  logic [8:0]   window_frac;
  int           count_in_half;

  always @(posedge clk) begin
    if (core_rst_n) begin

      // Start a segment in cycle 0
      if (cycle == 0) begin
        $fdisplay(log_file, "S %0d", $time - clk_period);
        last_locked = 1'b0;
        last_history_ready = 1'b0;
        last_write_index = 7'd127;
        last_rx_in_reset = 1'b1;
      end

      // Frame events and state changes
      if (frame_event) begin
        $fdisplay(log_file, "E %0d %h", cycle, frame_samples);
      end
      if (locked !== last_locked) begin
        $fdisplay(log_file, "C %0d locked %0d", cycle, locked);
        last_locked = locked;
      end
      if (history_ready !== last_history_ready) begin
        $fdisplay(log_file, "C %0d history_ready %0d", cycle, history_ready);
        last_history_ready = history_ready;
      end
      if (write_index !== last_write_index) begin
        $fdisplay(log_file, "C %0d write_index %0d", cycle, write_index);
        last_write_index = write_index;
      end
      if (rx_in_reset !== last_rx_in_reset) begin
        $fdisplay(log_file, "C %0d rx_in_reset %0d", cycle, rx_in_reset);
        last_rx_in_reset = rx_in_reset;
      end

      // Instant outputs, held through the window
      count_in_half = int'(carrier_count) % 192;
      if (count_in_half == 16) begin
        $fdisplay(log_file, "I %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, pos_valid, pos_index, pos_phase, pos_frac,
                  write_index, locked, history_ready, period_status);
        window_valid = pos_valid;
        window_index = pos_index;
        window_phase = pos_phase;
        window_frac = pos_frac;
      end else if (count_in_half > 16) begin
        if (pos_valid !== window_valid || pos_index !== window_index || pos_phase !== window_phase || pos_frac !== window_frac) begin
          $fdisplay(log_file, "F %0d position changed inside the window", cycle);
        end
      end else if (pos_valid !== 1'b0) begin
        $fdisplay(log_file, "F %0d pos_valid high outside the window", cycle);
      end
    end
  end

endmodule
