// Sample-rate converter

module asrc #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [8:0]   carrier_count,
  input  logic         pos_valid,
  input  logic [6:0]   pos_index,
  input  logic [6:0]   pos_phase,
  input  logic [8:0]   pos_frac,
  input  logic         frame_event,
  input  logic [191:0] frame_samples,
  input  logic [6:0]   write_index,
  input  logic         coef_wr_valid,
  output logic         coef_wr_ready,
  input  logic [9:0]   coef_wr_word,
  input  logic [63:0]  coef_wr_data,
  input  logic         coef_rd_valid,
  output logic         coef_rd_ready,
  input  logic [9:0]   coef_rd_word,
  output logic         coef_rd_done,
  output logic [63:0]  coef_rd_data,
  output logic         fir_valid,
  output logic [2:0]   fir_channel,
  output logic [25:0]  fir_value
);

  // Every sample of an output comes from one single-port history bank, so four banks feed at most four lanes
  if (LANES < 3 || LANES > 4) begin : g_lanes_check
    $error("asrc: LANES = %0d, but it must be 3 or 4. Every sample of an output comes from one single-port history bank, so four banks feed at most four lanes at once.", LANES);
  end

  // Schedule
  logic [LANES-1:0]   lane_enable;
  logic [LANES-1:0]   slot_start;
  logic [3*LANES-1:0] slot_channel;
  logic               position_sample;
  logic               position_parity;
  logic               output_strobe;
  logic [LANES-1:0]   output_select;
  logic [2:0]         output_channel;
  logic               output_parity;
  logic [3:0]         sample_write;
  logic [31:0]        sample_write_address;
  logic [95:0]        sample_write_data;
  logic               readback_done;
  logic               port_request;
  logic               port_write;
  logic [1:0]         port_bank;
  logic [7:0]         port_address;
  logic [63:0]        port_data;

  asrc_sched #(.LANES(LANES)) u_sched (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .carrier_count        (carrier_count),
    .lane_enable          (lane_enable),
    .slot_start           (slot_start),
    .slot_channel         (slot_channel),
    .position_sample      (position_sample),
    .position_parity      (position_parity),
    .output_strobe        (output_strobe),
    .output_select        (output_select),
    .output_channel       (output_channel),
    .output_parity        (output_parity),
    .frame_event          (frame_event),
    .frame_samples        (frame_samples),
    .write_index          (write_index),
    .sample_write         (sample_write),
    .sample_write_address (sample_write_address),
    .sample_write_data    (sample_write_data),
    .coef_wr_valid        (coef_wr_valid),
    .coef_wr_ready        (coef_wr_ready),
    .coef_wr_word         (coef_wr_word),
    .coef_wr_data         (coef_wr_data),
    .coef_rd_valid        (coef_rd_valid),
    .coef_rd_ready        (coef_rd_ready),
    .coef_rd_word         (coef_rd_word),
    .readback_done        (readback_done),
    .port_request         (port_request),
    .port_write           (port_write),
    .port_bank            (port_bank),
    .port_address         (port_address),
    .port_data            (port_data)
  );

  // Position of the instant
  logic [6:0] position_index;
  logic [6:0] position_phase;
  logic [8:0] position_frac;
  logic [1:0] instant_valid;
  logic       position_clk;

  pwmc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_sample),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_index <= '0;
      position_phase <= '0;
      position_frac  <= '0;
      instant_valid  <= '0;
    end else begin
      position_index                 <= pos_index;
      position_phase                 <= pos_phase;
      position_frac                  <= pos_frac;
      instant_valid[position_parity] <= pos_valid;
    end
  end

  // Lanes
  logic [LANES-1:0]    coef_request;
  logic [2*LANES-1:0]  coef_bank;
  logic [8*LANES-1:0]  coef_address;
  logic [LANES-1:0]    history_request;
  logic [2*LANES-1:0]  history_bank;
  logic [8*LANES-1:0]  history_address;
  logic [64*LANES-1:0] lane_coef_data;
  logic [24*LANES-1:0] lane_history_data;
  logic [26*LANES-1:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fir_lane #(.LANE(lane)) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .lane_enable     (lane_enable[lane]),
      .slot_start      (slot_start[lane]),
      .slot_channel    (slot_channel[3*lane +: 3]),
      .position_index  (position_index),
      .position_phase  (position_phase),
      .position_frac   (position_frac),
      .coef_request    (coef_request[lane]),
      .coef_bank       (coef_bank[2*lane +: 2]),
      .coef_address    (coef_address[8*lane +: 8]),
      .history_request (history_request[lane]),
      .history_bank    (history_bank[2*lane +: 2]),
      .history_address (history_address[8*lane +: 8]),
      .coef_data       (lane_coef_data[64*lane +: 64]),
      .history_data    (lane_history_data[24*lane +: 24]),
      .result          (lane_result[26*lane +: 26])
    );
  end

  // Crossbar
  logic [3:0]   history_enable;
  logic [3:0]   history_write;
  logic [31:0]  history_bank_address;
  logic [95:0]  history_bank_write_data;
  logic [95:0]  history_bank_data;
  logic [3:0]   coef_enable;
  logic [3:0]   coef_write;
  logic [31:0]  coef_bank_address;
  logic [255:0] coef_bank_write_data;
  logic [255:0] coef_bank_data;

  bank_xbar #(.LANES(LANES)) u_xbar (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .coef_request            (coef_request),
    .coef_bank               (coef_bank),
    .coef_address            (coef_address),
    .history_request         (history_request),
    .history_bank            (history_bank),
    .history_address         (history_address),
    .sample_write            (sample_write),
    .sample_write_address    (sample_write_address),
    .sample_write_data       (sample_write_data),
    .port_request            (port_request),
    .port_write              (port_write),
    .port_bank               (port_bank),
    .port_address            (port_address),
    .port_data               (port_data),
    .history_enable          (history_enable),
    .history_write           (history_write),
    .history_bank_address    (history_bank_address),
    .history_bank_write_data (history_bank_write_data),
    .coef_enable             (coef_enable),
    .coef_write              (coef_write),
    .coef_bank_address       (coef_bank_address),
    .coef_bank_write_data    (coef_bank_write_data),
    .history_bank_data       (history_bank_data),
    .coef_bank_data          (coef_bank_data),
    .lane_history_data       (lane_history_data),
    .lane_coef_data          (lane_coef_data),
    .readback_done           (readback_done),
    .readback_data           (coef_rd_data)
  );

  assign coef_rd_done = readback_done;

  // History banks
  hist_bank u_hist0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_enable  (history_enable[0]),
    .request_write   (history_write[0]),
    .request_address (history_bank_address[7:0]),
    .request_data    (history_bank_write_data[23:0]),
    .read_data       (history_bank_data[23:0])
  );

  hist_bank u_hist1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_enable  (history_enable[1]),
    .request_write   (history_write[1]),
    .request_address (history_bank_address[15:8]),
    .request_data    (history_bank_write_data[47:24]),
    .read_data       (history_bank_data[47:24])
  );

  hist_bank u_hist2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_enable  (history_enable[2]),
    .request_write   (history_write[2]),
    .request_address (history_bank_address[23:16]),
    .request_data    (history_bank_write_data[71:48]),
    .read_data       (history_bank_data[71:48])
  );

  hist_bank u_hist3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_enable  (history_enable[3]),
    .request_write   (history_write[3]),
    .request_address (history_bank_address[31:24]),
    .request_data    (history_bank_write_data[95:72]),
    .read_data       (history_bank_data[95:72])
  );

  // Coefficient banks
  coef_bank u_coef0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_enable  (coef_enable[0]),
    .request_write   (coef_write[0]),
    .request_address (coef_bank_address[7:0]),
    .request_data    (coef_bank_write_data[63:0]),
    .read_data       (coef_bank_data[63:0])
  );

  coef_bank u_coef1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_enable  (coef_enable[1]),
    .request_write   (coef_write[1]),
    .request_address (coef_bank_address[15:8]),
    .request_data    (coef_bank_write_data[127:64]),
    .read_data       (coef_bank_data[127:64])
  );

  coef_bank u_coef2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_enable  (coef_enable[2]),
    .request_write   (coef_write[2]),
    .request_address (coef_bank_address[23:16]),
    .request_data    (coef_bank_write_data[191:128]),
    .read_data       (coef_bank_data[191:128])
  );

  coef_bank u_coef3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_enable  (coef_enable[3]),
    .request_write   (coef_write[3]),
    .request_address (coef_bank_address[31:24]),
    .request_data    (coef_bank_write_data[255:192]),
    .read_data       (coef_bank_data[255:192])
  );

  // Output register
  logic [25:0] selected_result;

  always_comb begin
    selected_result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (output_select[lane]) begin
        selected_result = selected_result | lane_result[26*lane +: 26];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid <= 1'b0;
    end else begin
      fir_valid <= output_strobe & instant_valid[output_parity];
    end
  end

  // Load the channel and value on strobes only
  logic output_clk;

  pwmc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_strobe),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_channel <= '0;
      fir_value   <= '0;
    end else begin
      fir_channel <= output_channel;
      fir_value   <= selected_result;
    end
  end

endmodule
