// FIR lane

module fir_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        slot_start,
  input  logic [2:0]  slot_channel,
  input  logic [6:0]  position_index,
  input  logic [6:0]  position_phase,
  input  logic [8:0]  position_frac,
  output logic        coef_request,
  output logic [1:0]  coef_bank,
  output logic [7:0]  coef_address,
  output logic        history_request,
  output logic [1:0]  history_bank,
  output logic [7:0]  history_address,
  input  logic [63:0] coef_data,
  input  logic [23:0] history_data,
  output logic [25:0] result
);

  localparam logic [1:0] ROLE_NONE    = 2'd0;
  localparam logic [1:0] ROLE_BASE    = 2'd1;
  localparam logic [1:0] ROLE_PARTNER = 2'd2;
  localparam logic [1:0] ROLE_EXTRA   = 2'd3;

  // Datapath clock
  logic datapath_clk;

  pwmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Slot parameters
  logic [2:0] slot_channel_q;
  logic [6:0] slot_index;
  logic [6:0] slot_phase;
  logic [8:0] slot_frac;
  logic       slot_clk;

  pwmc_clock_gate u_slot_gate (
    .clk         (datapath_clk),
    .enable      (slot_start),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_channel_q <= '0;
      slot_index     <= '0;
      slot_phase     <= '0;
      slot_frac      <= '0;
    end else begin
      slot_channel_q <= slot_channel;
      slot_index     <= position_index;
      slot_phase     <= position_phase;
      slot_frac      <= position_frac;
    end
  end

  // Coefficient issue count
  logic       coef_active;
  logic [5:0] coef_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_active <= 1'b0;
      coef_count  <= '0;
    end else if (slot_start) begin
      coef_active <= 1'b1;
      coef_count  <= '0;
    end else if (coef_active) begin
      coef_active <= (coef_count != 6'd63);
      coef_count  <= coef_count + 6'd1;
    end
  end

  // Words of the group being read
  logic [3:0] issue_group;
  logic [1:0] issue_cycle;
  logic       issue_upper;
  logic [2:0] word_group;
  logic [2:0] extra_group;
  logic [6:0] base_phase;
  logic [6:0] partner_phase;
  logic       extra_needed;
  logic [1:0] owned_bank;
  logic [1:0] base_bank;
  logic [1:0] partner_bank;
  logic [1:0] extra_bank;
  logic [1:0] issue_role;
  logic [7:0] issue_address;

  assign issue_group   = coef_count[5:2];
  assign issue_cycle   = coef_count[1:0];
  assign issue_upper   = issue_group[3];
  assign word_group    = issue_upper ? ~issue_group[2:0] : issue_group[2:0];
  assign extra_group   = issue_upper ? word_group - 3'd1 : word_group + 3'd1;
  assign base_phase    = issue_upper ? ~slot_phase : slot_phase;
  assign partner_phase = issue_upper ? base_phase - 7'd1 : base_phase + 7'd1;

  // The partner of phase 127 is phase 0 of the next tap, which lies in a neighbouring group
  assign extra_needed  = (slot_phase == 7'd127) & (issue_upper ? (word_group != 3'd0) : (word_group != 3'd7));

  // Slots start on a multiple of 4 cycles, so the cycle within the group gives the bank cycle mod 4
  assign owned_bank    = issue_cycle + 2'(LANE);
  assign base_bank     = {word_group[0], base_phase[0]};
  assign partner_bank  = {word_group[0], partner_phase[0]};
  assign extra_bank    = {extra_group[0], partner_phase[0]};

  always_comb begin
    if (owned_bank == base_bank) begin
      issue_role    = ROLE_BASE;
      issue_address = {word_group[2:1], base_phase[6:1]};
    end else if (owned_bank == partner_bank) begin
      issue_role    = ROLE_PARTNER;
      issue_address = {word_group[2:1], partner_phase[6:1]};
    end else if (owned_bank == extra_bank && extra_needed) begin
      issue_role    = ROLE_EXTRA;
      issue_address = {extra_group[2:1], partner_phase[6:1]};
    end else begin
      issue_role    = ROLE_NONE;
      issue_address = {word_group[2:1], base_phase[6:1]};
    end
  end

  // Coefficient address register
  logic [1:0] role_pipe  [0:4];
  logic [4:0] upper_pipe;
  logic [5:0] group_end_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_request   <= 1'b0;
      upper_pipe     <= '0;
      group_end_pipe <= '0;
      for (int i = 0; i <= 4; i++) begin
        role_pipe[i] <= ROLE_NONE;
      end
    end else begin
      coef_request   <= coef_active && issue_role != ROLE_NONE;
      role_pipe[0]   <= coef_active ? issue_role : ROLE_NONE;
      upper_pipe     <= {upper_pipe[3:0], issue_upper};
      group_end_pipe <= {group_end_pipe[4:0], coef_active && issue_cycle == 2'd3};
      for (int i = 1; i <= 4; i++) begin
        role_pipe[i] <= role_pipe[i-1];
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_bank    <= '0;
      coef_address <= '0;
    end else if (coef_active) begin
      coef_bank    <= owned_bank;
      coef_address <= issue_address;
    end
  end

  // History issue
  logic [7:0] start_pipe;
  logic       history_first;
  logic [5:0] history_count;

  assign history_first = start_pipe[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pipe      <= '0;
      history_request <= 1'b0;
      history_count   <= '0;
    end else begin
      start_pipe <= {start_pipe[6:0], slot_start};
      if (history_first) begin
        history_request <= 1'b1;
        history_count   <= '0;
      end else if (history_request && history_count != 6'd63) begin
        history_count <= history_count + 6'd1;
      end else begin
        history_request <= 1'b0;
      end
    end
  end

  // History address register, newest sample first
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_bank    <= '0;
      history_address <= '0;
    end else if (history_first) begin
      history_bank    <= slot_channel_q[2:1];
      history_address <= {slot_channel_q[0], slot_index};
    end else if (history_request) begin
      history_address[6:0] <= history_address[6:0] - 7'd1;
    end
  end

  // Transfer count and markers
  logic [3:0] transfer_group;
  logic       transfer;
  logic [5:0] first_pipe;
  logic [9:0] last_pipe;
  logic       first_at_accumulator;
  logic       result_load;

  assign transfer             = group_end_pipe[5];
  assign first_at_accumulator = first_pipe[5];
  assign result_load          = last_pipe[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_group <= '0;
      first_pipe     <= '0;
      last_pipe      <= '0;
    end else begin
      if (transfer) begin
        transfer_group <= transfer_group + 4'd1;
      end
      first_pipe <= {first_pipe[4:0], transfer && transfer_group == 4'd0};
      last_pipe  <= {last_pipe[8:0], transfer && transfer_group == 4'd15};
    end
  end

  // Word collectors, each clocked only for its own role
  logic [63:0] base_word;
  logic [63:0] partner_word;
  logic [15:0] extra_coef;
  logic        transfer_wrap;
  logic        base_clk;
  logic        partner_clk;
  logic        extra_clk;

  pwmc_clock_gate u_base_gate (
    .clk         (datapath_clk),
    .enable      (role_pipe[4] == ROLE_BASE),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  pwmc_clock_gate u_partner_gate (
    .clk         (datapath_clk),
    .enable      (role_pipe[4] == ROLE_PARTNER),
    .test_enable (scan_en),
    .gated_clk   (partner_clk)
  );

  pwmc_clock_gate u_extra_gate (
    .clk         (datapath_clk),
    .enable      (role_pipe[4] == ROLE_EXTRA),
    .test_enable (scan_en),
    .gated_clk   (extra_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_word <= '0;
    end else begin
      base_word <= coef_data;
    end
  end

  always_ff @(posedge partner_clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_word <= '0;
    end else begin
      partner_word <= coef_data;
    end
  end

  // Lower half takes folded tap 4g+4 from slot 0, upper half folded tap 4g-1 from slot 3
  always_ff @(posedge extra_clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_coef <= '0;
    end else begin
      extra_coef <= upper_pipe[4] ? coef_data[63:48] : coef_data[15:0];
    end
  end

  // Mark a slot at phase 127
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_wrap <= 1'b0;
    end else if (history_first) begin
      transfer_wrap <= (slot_phase == 7'd127);
    end
  end

  // Coefficient pairs of the group in tap order
  logic        transfer_upper;
  logic [15:0] slot_low  [0:3];
  logic [15:0] slot_high [0:3];
  logic [15:0] next_low  [0:3];
  logic [15:0] next_high [0:3];
  logic [15:0] pair_low  [0:3];
  logic [15:0] pair_high [0:3];

  assign transfer_upper = transfer_group[3];

  // Pick each folded tap's partner, then put the taps in the order of use
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      slot_low[m] = base_word[16*m +: 16];
      if (!transfer_wrap) begin
        slot_high[m] = partner_word[16*m +: 16];
      end else if (!transfer_upper) begin
        if (m < 3) begin
          slot_high[m] = partner_word[16*(m+1) +: 16];
        end else if (transfer_group == 4'd7) begin
          // h[4096] mirrors h[4095], which is slot 3 of the base word
          slot_high[m] = base_word[63:48];
        end else begin
          slot_high[m] = extra_coef;
        end
      end else begin
        if (m > 0) begin
          slot_high[m] = partner_word[16*(m-1) +: 16];
        end else if (transfer_group == 4'd15) begin
          // h[8192] lies outside the prototype
          slot_high[m] = '0;
        end else begin
          slot_high[m] = extra_coef;
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      next_low[e]  = transfer_upper ? slot_low[3-e] : slot_low[e];
      next_high[e] = transfer_upper ? slot_high[3-e] : slot_high[e];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        pair_low[e]  <= '0;
        pair_high[e] <= '0;
      end
    end else if (transfer) begin
      for (int e = 0; e < 4; e++) begin
        pair_low[e]  <= next_low[e];
        pair_high[e] <= next_high[e];
      end
    end else begin
      for (int e = 0; e < 3; e++) begin
        pair_low[e]  <= pair_low[e+1];
        pair_high[e] <= pair_high[e+1];
      end
    end
  end

  // Interpolation, the frac multiply in two partial products
  logic signed [16:0] difference;
  logic signed [15:0] low_i0;
  logic signed [21:0] frac_product_high;
  logic signed [20:0] frac_product_low;
  logic signed [15:0] low_i1;
  logic        [8:0]  interpolation_frac;
  logic signed [26:0] interpolation_sum;
  logic signed [15:0] coefficient;

  assign interpolation_sum = {{2{low_i1[15]}}, low_i1, 9'h100}
                           + 27'($signed({frac_product_high, 4'h0}))
                           + 27'(frac_product_low);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference        <= '0;
      low_i0            <= '0;
      frac_product_high <= '0;
      frac_product_low  <= '0;
      low_i1            <= '0;
      coefficient       <= '0;
    end else begin
      difference        <= $signed({pair_high[0][15], pair_high[0]}) - $signed({pair_low[0][15], pair_low[0]});
      low_i0            <= pair_low[0];
      frac_product_high <= difference * $signed({1'b0, interpolation_frac[8:4]});
      frac_product_low  <= difference * $signed({1'b0, interpolation_frac[3:0]});
      low_i1            <= low_i0;

      // The interpolated value lies between its two phases, so it keeps 16 bits
      coefficient <= interpolation_sum[24:9];
    end
  end

  // Take the slot's fraction at its first transfer
  logic interpolation_clk;

  pwmc_clock_gate u_interpolation_gate (
    .clk         (datapath_clk),
    .enable      (first_pipe[0]),
    .test_enable (scan_en),
    .gated_clk   (interpolation_clk)
  );

  always_ff @(posedge interpolation_clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolation_frac <= '0;
    end else begin
      interpolation_frac <= slot_frac;
    end
  end

  // Sample multiply in three partial products
  logic signed [23:0] sample;
  logic signed [28:0] partial_low;
  logic signed [28:0] partial_middle;
  logic signed [29:0] partial_high;
  logic signed [39:0] product;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample         <= '0;
      partial_low    <= '0;
      partial_middle <= '0;
      partial_high   <= '0;
      product        <= '0;
    end else begin
      sample         <= history_data;
      partial_low    <= sample * $signed({1'b0, coefficient[4:0]});
      partial_middle <= sample * $signed({1'b0, coefficient[9:5]});
      partial_high   <= sample * $signed(coefficient[15:10]);
      product        <= {partial_high, 10'h000} + 40'($signed({partial_middle, 5'h00})) + 40'(partial_low);
    end
  end

  // Accumulate, starting from half an output step for rounding
  logic signed [45:0] accumulator;
  logic               overflow;

  assign overflow = (accumulator[45:39] != {7{accumulator[45]}});

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= (first_at_accumulator ? 46'sd8192 : accumulator) + 46'(product);
    end
  end

  // Saturate into the result at the last tap
  logic result_clk;

  pwmc_clock_gate u_result_gate (
    .clk         (datapath_clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (overflow) begin
      result <= accumulator[45] ? 26'h2000000 : 26'h1ffffff;
    end else begin
      result <= accumulator[39:14];
    end
  end

endmodule
