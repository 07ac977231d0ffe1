// Crossing ticks testbench

`timescale 1ns/1ps

module tb_edge_gen_cross;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;

  // Assert the reset after time zero, so that flops on a gated clock that never rises
  // in reset still see the reset edge
  initial #1 rst_n = 1'b0;
  logic [8:0] carrier_count = '0;
  logic [8:0] tick = '0;
  logic       write_rise = 1'b0;
  logic       write_fall = 1'b0;
  logic       load_rise = 1'b0;
  logic       load_fall = 1'b0;
  logic       pad;

  always #5 clk = ~clk;

  edge_gen u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .carrier_count (carrier_count),
    .tick          (tick),
    .write_rise    (write_rise),
    .write_fall    (write_fall),
    .load_rise     (load_rise),
    .load_fall     (load_fall),
    .live          (1'b1),
    .off           (1'b0),
    .pad           (pad)
  );

  // Load a rise tick of 150 and a fall tick of 120, which must fire the assertion
  initial begin
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("tb_edge_gen_cross: writing rise tick 150 and fall tick 120");
    tick = 9'd150;
    write_rise = 1'b1;
    @(posedge clk);
    #1;
    write_rise = 1'b0;
    tick = 9'd120;
    write_fall = 1'b1;
    @(posedge clk);
    #1;
    write_fall = 1'b0;
    load_rise = 1'b1;
    @(posedge clk);
    #1;
    load_rise = 1'b0;
    load_fall = 1'b1;
    @(posedge clk);
    #1;
    load_fall = 1'b0;
    repeat (3) @(posedge clk);
    $display("tb_edge_gen_cross: done");
    $finish;
  end

endmodule
