// Lane and bank schedule

module asrc_sched #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [8:0]           carrier_count,

  // Lanes
  output logic [LANES-1:0]     lane_enable,
  output logic [LANES-1:0]     slot_start,
  output logic [3*LANES-1:0]   slot_channel,
  output logic                 position_sample,
  output logic                 position_parity,
  output logic                 output_strobe,
  output logic [LANES-1:0]     output_select,
  output logic [2:0]           output_channel,
  output logic                 output_parity,

  // New samples
  input  logic                 frame_event,
  input  logic [191:0]         frame_samples,
  input  logic [6:0]           write_index,
  output logic [3:0]           sample_write,
  output logic [31:0]          sample_write_address,
  output logic [95:0]          sample_write_data,

  // Coefficient port
  input  logic                 coef_wr_valid,
  output logic                 coef_wr_ready,
  input  logic [9:0]           coef_wr_word,
  input  logic [63:0]          coef_wr_data,
  input  logic                 coef_rd_valid,
  output logic                 coef_rd_ready,
  input  logic [9:0]           coef_rd_word,
  input  logic                 readback_done,
  output logic                 port_request,
  output logic                 port_write,
  output logic [1:0]           port_bank,
  output logic [7:0]           port_address,
  output logic [63:0]          port_data
);

  // Slot regions start at count 32 + 64 v, v = 0 to 5. Four lanes leave v = 2 and 5 idle.
  function automatic logic slot_used(input logic [2:0] slot, input int lane);
    if (LANES == 4) begin
      return slot != 3'd2 && slot != 3'd5;
    end
    return !((slot == 3'd2 || slot == 3'd5) && lane == 0);
  endfunction

  function automatic logic [2:0] slot_channel_of(input logic [2:0] slot, input int lane);
    logic [1:0] turn;
    logic [1:0] bank;
    logic       odd;
    if (LANES == 4) begin
      turn = (slot < 3'd3) ? slot[1:0] : 2'(slot - 3'd1);
      bank = turn + 2'(lane);
      odd  = turn[0];
    end else begin
      turn = (slot < 3'd3) ? slot[1:0] : 2'(slot - 3'd3);
      bank = turn + 2'(lane);

      // With three lanes a bank's first slot of an instant takes its even channel
      odd  = (turn == 2'd1 && lane != 2) || turn == 2'd2;
    end
    return {bank, odd};
  endfunction

  function automatic logic [2:0] region_of(input logic [8:0] count);
    logic [8:0] offset;
    offset = count - 9'd32;
    return (count < 9'd32) ? 3'd5 : offset[8:6];
  endfunction

  function automatic logic [2:0] region_step(input logic [2:0] slot, input int step);
    int next;
    next = (int'(slot) + step + 6) % 6;
    return 3'(next);
  endfunction

  function automatic logic [8:0] count_step(input logic [8:0] count, input int step);
    logic [9:0] sum;
    sum = 10'(count) + 10'(step);
    return (sum >= 10'd384) ? 9'(sum - 10'd384) : 9'(sum);
  endfunction

  // Events of the next cycle
  logic [8:0] next_count;
  logic [2:0] next_slot;
  logic [5:0] next_cycle;
  logic [2:0] previous_slot;
  logic [2:0] following_slot;

  assign next_count     = count_step(carrier_count, 1);
  assign next_slot      = region_of(next_count);
  assign next_cycle     = next_count[5:0] ^ 6'h20;
  assign previous_slot  = region_step(next_slot, -1);
  assign following_slot = region_step(next_slot, 1);

  logic [LANES-1:0]   enable_next;
  logic [LANES-1:0]   start_next;
  logic [3*LANES-1:0] channel_next;
  logic [LANES-1:0]   select_next;
  logic [2:0]         output_channel_next;

  always_comb begin
    output_channel_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      // Datapath clock runs from 3 cycles before a slot to 77 after its start
      enable_next[lane] = slot_used(next_slot, lane)
                        | (next_cycle <= 6'd13 && slot_used(previous_slot, lane))
                        | (next_cycle >= 6'd61 && slot_used(following_slot, lane));
      start_next[lane]  = next_cycle == 6'd61 && slot_used(following_slot, lane);
      channel_next[3*lane +: 3] = slot_channel_of(following_slot, lane);

      // Lane results leave one after another, 78 cycles after the slot start
      select_next[lane] = next_cycle == 6'(14 + lane) && slot_used(previous_slot, lane);
      if (select_next[lane]) begin
        output_channel_next = slot_channel_of(previous_slot, lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable     <= '0;
      slot_start      <= '0;
      slot_channel    <= '0;
      position_sample <= 1'b0;
      position_parity <= 1'b0;
      output_strobe   <= 1'b0;
      output_select   <= '0;
      output_channel  <= '0;
      output_parity   <= 1'b0;
    end else begin
      lane_enable     <= enable_next;
      slot_start      <= start_next;
      slot_channel    <= channel_next;
      position_sample <= next_count == 9'd28 || next_count == 9'd220;
      position_parity <= next_count == 9'd220;
      output_strobe   <= |select_next;
      output_select   <= select_next;
      output_channel  <= output_channel_next;
      output_parity   <= previous_slot >= 3'd3;
    end
  end

  // Banks that no lane owns two cycles on, when a request decided now reaches them
  logic [8:0] free_count;
  logic [2:0] free_slot;
  logic [5:0] free_cycle;
  logic [2:0] history_slot;
  logic [3:0] coef_free_next;
  logic [3:0] history_free_next;
  logic [3:0] coef_free;
  logic [3:0] history_free;

  assign free_count   = count_step(carrier_count, 3);
  assign free_slot    = region_of(free_count);
  assign free_cycle   = free_count[5:0] ^ 6'h20;
  assign history_slot = (free_cycle >= 6'd7) ? free_slot : region_step(free_slot, -1);

  logic [2:0] history_channel [0:LANES-1];

  always_comb begin
    coef_free_next    = 4'hf;
    history_free_next = 4'hf;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_used(free_slot, lane)) begin
        coef_free_next[2'(free_count[1:0] + 2'(lane))] = 1'b0;
      end
      history_channel[lane] = slot_channel_of(history_slot, lane);
      if (slot_used(history_slot, lane)) begin
        history_free_next[history_channel[lane][2:1]] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_free    <= '0;
      history_free <= '0;
    end else begin
      coef_free    <= coef_free_next;
      history_free <= history_free_next;
    end
  end

  // Sample writes, even channel of a bank first
  logic [7:0] sample_pending;
  logic [3:0] write_now;
  logic [3:0] write_odd;
  logic [3:0] sample_write_odd;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_now[b] = !frame_event && history_free[b] && (sample_pending[2*b] || sample_pending[2*b+1]);
      write_odd[b] = !sample_pending[2*b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending <= '0;
      sample_write   <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (frame_event) begin
          sample_pending[2*b +: 2] <= 2'b11;
        end else if (write_now[b]) begin
          sample_pending[2*b + 32'(write_odd[b])] <= 1'b0;
        end
        sample_write[b] <= write_now[b];
      end
    end
  end

  // Hold each write's channel and address, clocked only when a bank writes
  logic write_clk;

  pwmc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|write_now),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write_odd     <= '0;
      sample_write_address <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (write_now[b]) begin
          sample_write_odd[b]            <= write_odd[b];
          sample_write_address[8*b +: 8] <= {write_odd[b], write_index};
        end
      end
    end
  end

  // Samples stay on frame_samples until the next frame event, so they are taken from there
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sample_write_data[24*b +: 24] = frame_samples[24*(2*b + 32'(sample_write_odd[b])) +: 24];
    end
  end

  // Coefficient port, one word at a time
  logic        port_ready;
  logic        write_pending;
  logic [9:0]  write_word;
  logic        read_pending;
  logic        read_waiting;
  logic [9:0]  read_word;
  logic        write_accept;
  logic        read_accept;
  logic        issue_write;
  logic        issue_read;
  logic        write_pending_next;
  logic        read_pending_next;
  logic        read_waiting_next;

  function automatic logic [1:0] word_bank(input logic [9:0] word);
    return {word[7], word[0]};
  endfunction

  function automatic logic [7:0] word_address(input logic [9:0] word);
    return {word[9:8], word[6:1]};
  endfunction

  assign coef_wr_ready = port_ready;
  assign coef_rd_ready = port_ready;
  assign write_accept  = coef_wr_valid & port_ready;
  assign read_accept   = coef_rd_valid & port_ready;

  // A write taken in the same cycle as a read goes first
  assign issue_write = write_pending && coef_free[word_bank(write_word)];
  assign issue_read  = read_pending && !write_pending && coef_free[word_bank(read_word)];

  assign write_pending_next = write_accept | (write_pending & ~issue_write);
  assign read_pending_next  = read_accept | (read_pending & ~issue_read);
  assign read_waiting_next  = issue_read | (read_waiting & ~readback_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready    <= 1'b0;
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      read_waiting  <= 1'b0;
      port_request  <= 1'b0;
      port_write    <= 1'b0;
    end else begin
      port_ready    <= !(write_pending_next | read_pending_next | read_waiting_next);
      write_pending <= write_pending_next;
      read_pending  <= read_pending_next;
      read_waiting  <= read_waiting_next;
      port_request  <= issue_write | issue_read;
      port_write    <= issue_write;
    end
  end

  // Hold the words and the bank address, clocked only when a request is taken or issued
  logic port_clk;

  pwmc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (write_accept | read_accept | issue_write | issue_read),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word   <= '0;
      port_data    <= '0;
      read_word    <= '0;
      port_bank    <= '0;
      port_address <= '0;
    end else begin
      if (write_accept) begin
        write_word <= coef_wr_word;
        port_data  <= coef_wr_data;
      end
      if (read_accept) begin
        read_word <= coef_rd_word;
      end
      if (issue_write) begin
        port_bank    <= word_bank(write_word);
        port_address <= word_address(write_word);
      end else if (issue_read) begin
        port_bank    <= word_bank(read_word);
        port_address <= word_address(read_word);
      end
    end
  end

endmodule
