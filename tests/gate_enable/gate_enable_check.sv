// Clock gate enable check

module gate_enable_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PRINTED = 3;

  // Enable as the cell's latch holds it through the high phase of clk
  logic   held = 1'b0;
  bit     started = 1'b0;
  int     edges_in_phase = 0;
  longint edge_time = 0;
  longint rise_time = 0;

  // Counts over the run
  longint passed = 0;
  longint blocked = 0;
  longint closed = 0;
  longint unknown = 0;
  longint closed_edges = 0;
  longint lost_edges = 0;
  longint extra_edges = 0;
  longint stray_edges = 0;
  int     printed = 0;

  string  where;

  initial begin
    where = $sformatf("%m");
  end

  function automatic void violation(longint at, string text);
    if (printed < PRINTED) begin
      $display("GATE VIOLATION [%0d ps] %s: %s", at, where, text);
    end
    printed++;
  endfunction

  // Close the latch at the rising edge. Its state is GATE | SCE as they stood while clk was low.
  always @(posedge clk) begin
    held = enable | test_enable;
    started = 1'b1;
    rise_time = $time;
  end

  // Count the gated edges of the high phase
  always @(posedge gated_clk) begin
    if (clk === 1'b1) begin
      if (edges_in_phase == 0) begin
        edge_time = $time;
      end
      edges_in_phase++;
    end else begin
      stray_edges++;
      violation($time, "gated_clk rises while clk is low");
    end
  end

  // Judge the phase as it ends: GCLK = CLK & held
  always @(negedge clk) begin
    if (started) begin
      if (held === 1'b1 && edges_in_phase == 0) begin
        lost_edges++;
        violation(rise_time, "enable open at the clk edge, no gated edge");
      end

      if (held === 1'b0) begin
        closed++;
        if (edges_in_phase > 0) begin
          closed_edges++;
          violation(edge_time, "gated edge after the enable closed");
        end
      end

      if (held !== 1'b0 && held !== 1'b1) begin
        unknown++;
      end

      if (edges_in_phase > 1) begin
        extra_edges++;
        violation(edge_time, $sformatf("%0d gated edges in one clk phase", edges_in_phase));
      end

      if (edges_in_phase > 0) begin
        passed++;
      end else begin
        blocked++;
      end
    end
    edges_in_phase = 0;
  end

  // Report the gate at the end of the run
  final begin
    $display("GATE %m passed %0d blocked %0d closed %0d unknown %0d closed_edges %0d lost_edges %0d extra_edges %0d stray_edges %0d",
             passed, blocked, closed, unknown, closed_edges, lost_edges, extra_edges, stray_edges);
  end

endmodule

bind pwmc_clock_gate gate_enable_check u_gate_enable_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
