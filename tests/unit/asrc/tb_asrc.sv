// Sample-rate converter unit testbench

`timescale 1ns / 1ps

module tb_asrc;

  parameter int LANES = 4;

  localparam int PERIOD = 384;
  localparam int HALF   = 192;
  localparam int MAX_FRAMES   = 4096;
  localparam int MAX_INSTANTS = 8192;
  localparam int MAX_OPS      = 8192;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // Assert the reset after time zero, so that flops on a gated clock that never rises
  // in reset still see the reset edge
  initial #1 rst_n = 1'b0;

  always #3.571 clk = ~clk;

  // Stimulus and expected values, written by run.py
  logic [255:0] frames    [0:MAX_FRAMES-1];
  logic [31:0]  instants  [0:MAX_INSTANTS-1];
  logic [31:0]  expected  [0:8*MAX_INSTANTS-1];
  logic [127:0] ops       [0:MAX_OPS-1];
  logic [11:0]  schedule  [0:PERIOD-1];

  string case_dir;
  int    instant_count;
  int    end_cycle;
  int    break_history;
  int    break_coef;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "tb_asrc: no +case=DIR given");
    end
    if (!$value$plusargs("instants=%d", instant_count)) begin
      $fatal(1, "tb_asrc: no +instants=N given");
    end
    if (!$value$plusargs("cycles=%d", end_cycle)) begin
      $fatal(1, "tb_asrc: no +cycles=N given");
    end
    if (!$value$plusargs("break_history=%d", break_history)) begin
      break_history = -1;
    end
    if (!$value$plusargs("break_coef=%d", break_coef)) begin
      break_coef = -1;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frames[i] = {32'hffffffff, 224'h0};
    end
    for (int i = 0; i < MAX_OPS; i++) begin
      ops[i] = '0;
    end
    $readmemh({case_dir, "/frames.hex"}, frames);
    $readmemh({case_dir, "/instants.hex"}, instants, 0, instant_count - 1);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, 8 * instant_count - 1);
    $readmemh({case_dir, "/ops.hex"}, ops);
    $readmemh({case_dir, "/schedule.hex"}, schedule);
    $display("tb_asrc: LANES = %0d, case %s, %0d instants, %0d cycles", LANES, case_dir, instant_count, end_cycle);
  end

  // Design under test
  logic [8:0]   carrier_count;
  logic         pos_valid;
  logic [6:0]   pos_index;
  logic [6:0]   pos_phase;
  logic [8:0]   pos_frac;
  logic         frame_event;
  logic [191:0] frame_samples;
  logic [6:0]   write_index;
  logic         coef_wr_valid;
  logic         coef_wr_ready;
  logic [9:0]   coef_wr_word;
  logic [63:0]  coef_wr_data;
  logic         coef_rd_valid;
  logic         coef_rd_ready;
  logic [9:0]   coef_rd_word;
  logic         coef_rd_done;
  logic [63:0]  coef_rd_data;
  logic         fir_valid;
  logic [2:0]   fir_channel;
  logic [25:0]  fir_value;

  asrc #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .carrier_count (carrier_count),
    .pos_valid     (pos_valid),
    .pos_index     (pos_index),
    .pos_phase     (pos_phase),
    .pos_frac      (pos_frac),
    .frame_event   (frame_event),
    .frame_samples (frame_samples),
    .write_index   (write_index),
    .coef_wr_valid (coef_wr_valid),
    .coef_wr_ready (coef_wr_ready),
    .coef_wr_word  (coef_wr_word),
    .coef_wr_data  (coef_wr_data),
    .coef_rd_valid (coef_rd_valid),
    .coef_rd_ready (coef_rd_ready),
    .coef_rd_word  (coef_rd_word),
    .coef_rd_done  (coef_rd_done),
    .coef_rd_data  (coef_rd_data),
    .fir_valid     (fir_valid),
    .fir_channel   (fir_channel),
    .fir_value     (fir_value)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int outputs_checked = 0;
  int reads_checked = 0;

  // Cycle count, 0 in the cycle in which reset is released
  int cycle = 0;

  task automatic fail(input string text);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endtask


  assign carrier_count = 9'(cycle % PERIOD);

  // Reset, with both port readies checked low while it is asserted
  initial begin
    coef_wr_valid = 1'b0;
    coef_rd_valid = 1'b0;
    repeat (8) @(posedge clk);
    if (coef_wr_ready !== 1'b0 || coef_rd_ready !== 1'b0) begin
      fail("a coefficient port is ready in reset");
    end else begin
      passed++;
    end
    @(negedge clk);
    rst_n = 1'b1;
  end

  // Position of each instant, held from count 16 to 191 after it, noise elsewhere
  always @(posedge clk) begin
    int next;
    int instant;
    int local_count;
    next        = cycle + 1;
    instant     = next / HALF;
    local_count = next % HALF;
    if (rst_n && local_count >= 16 && instant < instant_count) begin
      pos_valid <= instants[instant][23];
      pos_index <= instants[instant][22:16];
      pos_phase <= instants[instant][15:9];
      pos_frac  <= instants[instant][8:0];
    end else if (rst_n && local_count >= 16) begin
      pos_valid <= 1'b0;
      pos_index <= 7'($urandom);
      pos_phase <= 7'($urandom);
      pos_frac  <= 9'($urandom);
    end else begin
      pos_valid <= 1'($urandom);
      pos_index <= 7'($urandom);
      pos_phase <= 7'($urandom);
      pos_frac  <= 9'($urandom);
    end
  end

  // Frames: samples from the event on, write index from the cycle after
  int frame_number = 0;

  initial begin
    frame_event   = 1'b0;
    frame_samples = '0;
    write_index   = '0;
  end

  always @(posedge clk) begin
    int next;
    next = cycle + 1;
    frame_event <= 1'b0;
    if (rst_n && frame_number < MAX_FRAMES && frames[frame_number][255:224] == 32'(next)) begin
      frame_event   <= 1'b1;
      frame_samples <= frames[frame_number][191:0];
      write_index   <= 7'($urandom);
    end else if (frame_event) begin
      write_index  <= frames[frame_number][222:216];
      frame_number <= frame_number + 1;
    end
  end

  // Coefficient port operations, one after the other
  int  op_number = 0;
  bit  op_busy = 1'b0;
  bit  read_waiting = 1'b0;
  int  ops_done = 0;

  always @(posedge clk) begin
    logic [3:0] kind;
    kind = ops[op_number][127:124];
    if (rst_n) begin
      // Handshakes of this edge
      if (coef_wr_valid && coef_wr_ready) begin
        coef_wr_valid <= 1'b0;
        op_busy       <= 1'b0;
        op_number     <= op_number + 1;
        ops_done      <= ops_done + 1;
      end
      if (coef_rd_valid && coef_rd_ready) begin
        coef_rd_valid <= 1'b0;
        read_waiting  <= 1'b1;
      end
      if (coef_rd_done) begin
        if (!read_waiting) begin
          fail("coef_rd_done without a read");
        end else if (coef_rd_data !== ops[op_number][63:0]) begin
          fail($sformatf("readback of word %0d gives %h, expected %h", ops[op_number][121:112], coef_rd_data, ops[op_number][63:0]));
        end else begin
          passed++;
          reads_checked++;
        end
        read_waiting <= 1'b0;
        op_busy      <= 1'b0;
        op_number    <= op_number + 1;
        ops_done     <= ops_done + 1;
      end

      // Start the next operation once its cycle has come
      if (!op_busy && !(coef_wr_valid && coef_wr_ready) && !coef_rd_done && cycle + 1 >= int'(ops[op_number][95:64])) begin
        if (kind == 4'd1) begin
          coef_wr_valid <= 1'b1;
          coef_wr_word  <= ops[op_number][121:112];
          coef_wr_data  <= ops[op_number][63:0];
          op_busy       <= 1'b1;
        end else if (kind == 4'd2) begin
          coef_rd_valid <= 1'b1;
          coef_rd_word  <= ops[op_number][121:112];
          op_busy       <= 1'b1;
        end else if (kind == 4'd3) begin
          // Checkpoint: everything before it must be done by its cycle
          if (cycle + 1 > int'(ops[op_number][63:32])) begin
            fail($sformatf("coefficient operations before checkpoint %0d ended late", op_number));
          end else begin
            passed++;
            $display("tb_asrc: cycle %0d, %0d coefficient operations done", cycle, ops_done);
          end
          op_number <= op_number + 1;
        end
      end
    end
  end

  // Every fir output against the schedule and the model
  always @(posedge clk) begin
    logic [11:0] entry;
    int          instant;
    logic [25:0] value;
    if (rst_n) begin
      entry   = schedule[cycle % PERIOD];
      instant = -1;
      if (entry[11] && cycle >= int'(entry[7:0]) && (cycle - int'(entry[7:0])) % HALF == 0) begin
        instant = (cycle - int'(entry[7:0])) / HALF;
      end
      if (instant >= 0 && instant < instant_count && instants[instant][23]) begin
        value = expected[8 * instant + int'(entry[10:8])][25:0];
        if (!fir_valid) begin
          fail($sformatf("no output of channel %0d, instant %0d", entry[10:8], instant));
        end else if (fir_channel !== entry[10:8] || fir_value !== value) begin
          fail($sformatf("instant %0d: channel %0d value %0d, expected channel %0d value %0d",
                         instant, fir_channel, $signed(fir_value), entry[10:8], $signed(value)));
        end else begin
          passed++;
          outputs_checked++;
        end
      end else if (fir_valid !== 1'b0) begin
        fail($sformatf("output of channel %0d where none is due", fir_channel));
      end
    end
  end

  // Deliberately broken schedule: banks taken as free while lanes own them
  always @(posedge clk) begin
    if (break_history >= 0 && cycle == break_history) begin
      $display("tb_asrc: cycle %0d, forcing every history bank free", cycle);
      force dut.u_sched.history_free = 4'hf;
    end
    if (break_coef >= 0 && cycle == break_coef) begin
      $display("tb_asrc: cycle %0d, forcing every coefficient bank free", cycle);
      force dut.u_sched.coef_free = 4'hf;
    end
  end

  // Progress and end
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (cycle > 0 && cycle % 20000 == 0) begin
        $display("tb_asrc: cycle %0d, %0d outputs and %0d readbacks checked, %0d failed",
                 cycle, outputs_checked, reads_checked, failed);
      end
      if (cycle == end_cycle) begin
        if (ops[op_number][127:124] != 4'd0) begin
          fail($sformatf("coefficient operation %0d of the script not reached", op_number));
        end
        if (outputs_checked == 0) begin
          fail("no output checked");
        end
        $display("tb_asrc: %0d outputs and %0d readbacks checked", outputs_checked, reads_checked);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
          $fatal(1, "tb_asrc: %0d checks failed", failed);
        end
        $finish;
      end
    end
  end

endmodule
