// Bank crossbar

module bank_xbar #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Lane requests
  input  logic [LANES-1:0]      coef_request,
  input  logic [2*LANES-1:0]    coef_bank,
  input  logic [8*LANES-1:0]    coef_address,
  input  logic [LANES-1:0]      history_request,
  input  logic [2*LANES-1:0]    history_bank,
  input  logic [8*LANES-1:0]    history_address,

  // Sample writes, one per history bank
  input  logic [3:0]            sample_write,
  input  logic [31:0]           sample_write_address,
  input  logic [95:0]           sample_write_data,

  // Coefficient port
  input  logic                  port_request,
  input  logic                  port_write,
  input  logic [1:0]            port_bank,
  input  logic [7:0]            port_address,
  input  logic [63:0]           port_data,

  // Bank requests
  output logic [3:0]            history_enable,
  output logic [3:0]            history_write,
  output logic [31:0]           history_bank_address,
  output logic [95:0]           history_bank_write_data,
  output logic [3:0]            coef_enable,
  output logic [3:0]            coef_write,
  output logic [31:0]           coef_bank_address,
  output logic [255:0]          coef_bank_write_data,

  // Bank data registers
  input  logic [95:0]           history_bank_data,
  input  logic [255:0]          coef_bank_data,

  // Returns
  output logic [24*LANES-1:0]   lane_history_data,
  output logic [64*LANES-1:0]   lane_coef_data,
  output logic                  readback_done,
  output logic [63:0]           readback_data
);

  // Requests that name each bank
  logic [LANES:0] history_hits [0:3];
  logic [LANES:0] coef_hits    [0:3];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        history_hits[b][lane] = history_request[lane] && history_bank[2*lane +: 2] == 2'(b);
        coef_hits[b][lane]    = coef_request[lane] && coef_bank[2*lane +: 2] == 2'(b);
      end
      history_hits[b][LANES] = sample_write[b];
      coef_hits[b][LANES]    = port_request && port_bank == 2'(b);
    end
  end

  // Forward a bank's one request
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      history_enable[b]                 = |history_hits[b];
      history_write[b]                  = sample_write[b];
      history_bank_address[8*b +: 8]    = sample_write[b] ? sample_write_address[8*b +: 8] : 8'h00;
      history_bank_write_data[24*b +: 24] = sample_write_data[24*b +: 24];
      coef_enable[b]                    = |coef_hits[b];
      coef_write[b]                     = coef_hits[b][LANES] && port_write;
      coef_bank_address[8*b +: 8]       = coef_hits[b][LANES] ? port_address : 8'h00;
      coef_bank_write_data[64*b +: 64]  = port_data;
      for (int lane = 0; lane < LANES; lane++) begin
        if (history_hits[b][lane]) begin
          history_bank_address[8*b +: 8] = history_bank_address[8*b +: 8] | history_address[8*lane +: 8];
        end
        if (coef_hits[b][lane]) begin
          coef_bank_address[8*b +: 8] = coef_bank_address[8*b +: 8] | coef_address[8*lane +: 8];
        end
      end
    end
  end

  // One request per bank and cycle
  for (genvar b = 0; b < 4; b++) begin : g_one_request
    assert property (@(posedge clk) disable iff (!rst_n) $countones(history_hits[b]) <= 1)
      else $error("history bank %0d: %0d requests in one cycle (lanes and write %b)", b, $countones(history_hits[b]), history_hits[b]);
    assert property (@(posedge clk) disable iff (!rst_n) $countones(coef_hits[b]) <= 1)
      else $error("coefficient bank %0d: %0d requests in one cycle (lanes and port %b)", b, $countones(coef_hits[b]), coef_hits[b]);
  end

  // Return bank of every request, three cycles on
  logic [LANES-1:0] history_return_valid [0:2];
  logic [LANES-1:0] coef_return_valid    [0:2];
  logic [2*LANES-1:0] history_return_bank [0:2];
  logic [2*LANES-1:0] coef_return_bank    [0:2];
  logic [2:0]       readback_valid;
  logic [1:0]       readback_bank [0:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        history_return_valid[i] <= '0;
        coef_return_valid[i]    <= '0;
        history_return_bank[i]  <= '0;
        coef_return_bank[i]     <= '0;
        readback_bank[i]        <= '0;
      end
      readback_valid <= '0;
    end else begin
      history_return_valid[0] <= history_request;
      coef_return_valid[0]    <= coef_request;
      history_return_bank[0]  <= history_bank;
      coef_return_bank[0]     <= coef_bank;
      readback_valid[0]       <= port_request & ~port_write;
      readback_bank[0]        <= port_bank;
      for (int i = 1; i < 3; i++) begin
        history_return_valid[i] <= history_return_valid[i-1];
        coef_return_valid[i]    <= coef_return_valid[i-1];
        history_return_bank[i]  <= history_return_bank[i-1];
        coef_return_bank[i]     <= coef_return_bank[i-1];
        readback_bank[i]        <= readback_bank[i-1];
      end
      readback_valid[2:1] <= readback_valid[1:0];
    end
  end

  // Return registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_history_data <= '0;
      readback_done     <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (history_return_valid[2][lane]) begin
          lane_history_data[24*lane +: 24] <= history_bank_data[24*history_return_bank[2][2*lane +: 2] +: 24];
        end
      end
      readback_done <= readback_valid[2];
    end
  end

  // Load the coefficient words in cycles with a return only
  logic coef_return_clk;

  pwmc_clock_gate u_coef_return_gate (
    .clk         (clk),
    .enable      (|coef_return_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (coef_return_clk)
  );

  always_ff @(posedge coef_return_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_coef_data <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (coef_return_valid[2][lane]) begin
          lane_coef_data[64*lane +: 64] <= coef_bank_data[64*coef_return_bank[2][2*lane +: 2] +: 64];
        end
      end
    end
  end

  // Load the readback word on its return only
  logic readback_clk;

  pwmc_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_data <= '0;
    end else begin
      readback_data <= coef_bank_data[64*readback_bank[2] +: 64];
    end
  end

endmodule
