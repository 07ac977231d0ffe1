// PWM edge generator

module edge_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [8:0] carrier_count,
  input  logic [8:0] tick,
  input  logic       write_rise,
  input  logic       write_fall,
  input  logic       load_rise,
  input  logic       load_fall,
  input  logic       live,
  input  logic       mute_level,
  input  logic       off,
  output logic       pad
);

  // Clock the ticks only in cycles that write or load one
  logic tick_clk;

  pwmc_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (write_rise | write_fall | load_rise | load_fall),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  // Hold the next ticks
  logic [8:0] next_rise;
  logic [8:0] next_fall;

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_rise <= '0;
      next_fall <= '0;
    end else begin
      if (write_rise) begin
        next_rise <= tick;
      end
      if (write_fall) begin
        next_fall <= tick;
      end
    end
  end

  // Load the current tick
  logic [8:0] active;

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (load_rise) begin
      active <= next_rise;
    end else if (load_fall) begin
      active <= next_fall;
    end
  end

  // Check that ticks never cross
  assert property (@(posedge clk) disable iff (!rst_n) live && load_fall |-> next_fall >= active)
    else $error("edge_gen: fall tick %0d before rise tick %0d", $sampled(next_fall), $sampled(active));

  // Register the pad level
  logic rising;
  logic level;

  assign rising = (carrier_count < 9'd192);
  assign level  = rising ? (carrier_count < active) : (carrier_count >= active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad <= 1'b0;
    end else begin
      pad <= (live ? level : mute_level) & ~off;
    end
  end

endmodule
