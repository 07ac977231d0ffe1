// Glitch filter

module pwmc_glitch_filter #(
  parameter int CYCLES = 8,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  localparam int COUNT_BITS = $clog2(CYCLES);

  logic                  state;
  logic [COUNT_BITS-1:0] count;
  logic                  differs;
  logic                  change;

  // Follow the input in the last of CYCLES cycles that differ from the state
  assign differs = d != state;
  assign change  = differs && (count == COUNT_BITS'(CYCLES - 1));
  assign q       = change ? d : state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET_VALUE;
      count <= '0;
    end else begin
      state <= q;
      if (differs && !change) begin
        count <= count + COUNT_BITS'(1);
      end else begin
        count <= '0;
      end
    end
  end

endmodule
