// Edge path unit testbench

`timescale 1ns/1ps

module tb_edge_path;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  // Assert the reset after time zero, so that flops on a gated clock that never rises
  // in reset still see the reset edge
  initial #1 rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  carrier_count;
  logic        fir_valid = 1'b0;
  logic [2:0]  fir_channel = '0;
  logic [25:0] fir_value = '0;
  logic        audio_run = 1'b0;
  logic        mute = 1'b0;
  logic        fault = 1'b0;
  logic [7:0]  pwm_a;
  logic [7:0]  pwm_b;
  logic        edge_live;
  logic [7:0]  clamp_status;

  always #5 clk = ~clk;

  carrier u_carrier (
    .clk           (clk),
    .rst_n         (rst_n),
    .carrier_count (carrier_count)
  );

  edge_path u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .carrier_count (carrier_count),
    .fir_valid     (fir_valid),
    .fir_channel   (fir_channel),
    .fir_value     (fir_value),
    .audio_run     (audio_run),
    .mute          (mute),
    .fault         (fault),
    .pwm_a         (pwm_a),
    .pwm_b         (pwm_b),
    .edge_live     (edge_live),
    .clamp_status  (clamp_status)
  );

  string  stimulus_name;
  string  trace_name;
  int     stimulus;
  int     trace;
  int     cycle;
  int     fields;
  int     valid_in;
  int     channel_in;
  int     value_in;
  int     run_in;
  int     mute_in;
  int     fault_in;
  int     reset_in;
  int     epoch_cycle;
  logic [24:0] last_outputs;
  logic [24:0] outputs;
  logic        first;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "tb_edge_path: no +stimulus file");
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "tb_edge_path: no +trace file");
    end
    stimulus = $fopen(stimulus_name, "r");
    trace = $fopen(trace_name, "w");
    if (stimulus == 0 || trace == 0) begin
      $fatal(1, "tb_edge_path: cannot open %s or %s", stimulus_name, trace_name);
    end

    // Release the reset just after an edge, so cycle 0 has carrier_count 0. Later resets
    // are asserted and released the same way, from the stimulus.
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    cycle = 0;
    epoch_cycle = 0;
    first = 1'b1;
    last_outputs = '0;

    forever begin
      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d\n", valid_in, channel_in, value_in, run_in, mute_in, fault_in, reset_in);
      if (fields != 7) begin
        break;
      end
      rst_n       = ~reset_in[0];
      fir_valid   = valid_in[0];
      fir_channel = channel_in[2:0];
      fir_value   = value_in[25:0];
      audio_run   = run_in[0];
      mute        = mute_in[0];
      fault       = fault_in[0];

      // Record the registered outputs of this cycle
      @(negedge clk);
      if (reset_in != 0) begin
        epoch_cycle = -1;
      end else if (carrier_count != 9'(epoch_cycle % 384)) begin
        $error("tb_edge_path: carrier_count %0d in cycle %0d", carrier_count, cycle);
      end
      outputs = {clamp_status, edge_live, pwm_b, pwm_a};
      if (first || outputs !== last_outputs) begin
        $fwrite(trace, "%0d %h\n", cycle, outputs);
        last_outputs = outputs;
        first = 1'b0;
      end
      @(posedge clk);
      #1;
      cycle = cycle + 1;
      epoch_cycle = epoch_cycle + 1;
      if (cycle % 100000 == 0) begin
        $display("tb_edge_path: %0d cycles", cycle);
      end
    end

    $fwrite(trace, "end %0d\n", cycle);
    $fclose(trace);
    $fclose(stimulus);
    $display("tb_edge_path: %0d cycles done", cycle);
    $finish;
  end

endmodule
