// Coefficient bank

module coef_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_enable,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,
  output logic [63:0] read_data
);

  // Request register
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      memory_enable <= request_enable;
      write_enable  <= request_enable & request_write;
      read_enable   <= request_enable & ~request_write;
    end
  end

  // Load the address on requests only
  logic address_clk;

  pwmc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      address <= request_address;
    end
  end

  // Load the write data on writes only
  logic write_clk;

  pwmc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (request_enable & request_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= request_data;
    end
  end

  // Macro
  logic [63:0] macro_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // Data register, straight from the macro pins
  // The macro output changes only after a read, as no write-through is issued, so the register
  // loads in the cycle after one. The flag resets high, so the first cycle after a reset takes
  // the output that the macro kept through it.
  logic read_returned;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returned <= 1'b1;
    end else begin
      read_returned <= read_enable;
    end
  end

  pwmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
