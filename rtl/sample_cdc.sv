// Frame crossing into the core clock

module sample_cdc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_rst_n,
  input  logic [191:0] frame_data,
  input  logic         frame_toggle,
  output logic         frame_event,
  output logic [191:0] frame_samples,
  output logic         rx_in_reset
);

  logic       sender_ready;
  logic       toggle_sync;
  logic       toggle_delay;
  logic       toggle_late;
  logic       toggle_ref;
  logic [1:0] settle;
  logic       hold;
  logic       transfer;

  // Receiver reset copy
  pwmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_rst_n),
    .q     (sender_ready)
  );

  // Frame toggle
  pwmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_toggle),
    .q     (toggle_sync)
  );

  assign rx_in_reset = ~sender_ready;

  // The toggle runs two flops behind the reset copy, so a toggle change made
  // by a receiver reset always arrives while the copy is asserted. The hold
  // lasts two cycles past the copy's release so that the reference is loaded
  // from a settled toggle after either reset.
  assign hold     = ~sender_ready | ~settle[1];
  assign transfer = ~hold & (toggle_late ^ toggle_ref);

  // Toggle delay and reference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_delay <= 1'b0;
      toggle_late  <= 1'b0;
      toggle_ref   <= 1'b0;
      settle       <= 2'b00;
    end else begin
      toggle_delay <= toggle_sync;
      toggle_late  <= toggle_delay;
      toggle_ref   <= hold ? toggle_delay : toggle_late;
      settle       <= {settle[0], sender_ready};
    end
  end

  // Mark the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_event <= 1'b0;
    end else begin
      frame_event <= transfer;
    end
  end

  // Take the held frame. The gate enable is the synchronized qualifier
  // transfer, so the gated flops load only after frame_data has settled.
  logic frame_clk;

  pwmc_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_samples <= '0;
    end else begin
      frame_samples <= frame_data;
    end
  end

endmodule
