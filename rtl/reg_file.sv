// Register file

module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [15:0] req_wdata,
  output logic        rsp_toggle,
  output logic [15:0] rsp_rdata,
  output logic [1:0]  rsp_status,
  output logic        core_soft_reset,
  output logic        rx_soft_reset,
  output logic        cfg_mute,
  output logic        table_loaded,
  output logic        coef_wr_valid,
  input  logic        coef_wr_ready,
  output logic [9:0]  coef_wr_word,
  output logic [63:0] coef_wr_data,
  output logic        coef_rd_valid,
  input  logic        coef_rd_ready,
  output logic [9:0]  coef_rd_word,
  input  logic        coef_rd_done,
  input  logic [63:0] coef_rd_data,
  input  logic        locked,
  input  logic        history_ready,
  input  logic [15:0] period_status,
  input  logic        edge_live,
  input  logic [7:0]  clamp_status,
  input  logic        mute_req,
  input  logic        fault_req,
  input  logic        fault_live,
  output logic        irq_n
);

  localparam logic [15:0] ADDR_CONTROL    = 16'h0000;
  localparam logic [15:0] ADDR_SOFT_RESET = 16'h0001;
  localparam logic [15:0] ADDR_STATUS     = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0003;
  localparam logic [15:0] ADDR_LIVE       = 16'h0004;
  localparam logic [15:0] ADDR_PERIOD     = 16'h0005;
  localparam logic [15:0] ADDR_COEF_ADDR  = 16'h0006;
  localparam logic [11:0] COEF_WINDOW     = 12'h001;
  localparam logic [15:0] ADDR_NOTICE     = 16'hFFFF;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] FETCH   = 2'd2;

  localparam logic [3:0] PULSE_LAST = 4'd15;

  // Request synchronizers
  logic       ring_running;
  logic [2:0] ring_settle;
  logic       request_level;
  logic       request_ref;
  logic       reload;
  logic       take;
  logic [1:0] state;

  pwmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  // The toggle passes two more flops than the ring reset copy, so a toggle
  // change caused by a ring reset always arrives while reload is asserted
  pwmc_sync #(.STAGES(4), .RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (request_level)
  );

  // Hold reload three cycles past the reset copy, until the toggle chain has refilled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_settle <= 3'b000;
    end else begin
      ring_settle <= {ring_settle[1:0], ring_running};
    end
  end

  assign reload = !(ring_running && ring_settle[2]);
  assign take   = !reload && (request_level != request_ref) && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_ref <= 1'b0;
    end else if (reload || take) begin
      request_ref <= request_level;
    end
  end

  // Captured request. The gate enable is the synchronized qualifier take, so
  // the gated flops load only after the request fields have settled.
  logic        command_write;
  logic [15:0] command_addr;
  logic [15:0] command_data;
  logic        command_clk;

  pwmc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_addr  <= 16'd0;
      command_data  <= 16'd0;
    end else begin
      command_write <= req_write;
      command_addr  <= req_addr;
      command_data  <= req_wdata;
    end
  end

  // Address decode
  logic hit_control;
  logic hit_soft_reset;
  logic hit_status;
  logic hit_irq_enable;
  logic hit_live;
  logic hit_period;
  logic hit_coef_addr;
  logic hit_coef_data;
  logic hit_notice;
  logic mapped;
  logic coef_access;

  assign hit_control    = (command_addr == ADDR_CONTROL);
  assign hit_soft_reset = (command_addr == ADDR_SOFT_RESET);
  assign hit_status     = (command_addr == ADDR_STATUS);
  assign hit_irq_enable = (command_addr == ADDR_IRQ_ENABLE);
  assign hit_live       = (command_addr == ADDR_LIVE);
  assign hit_period     = (command_addr == ADDR_PERIOD);
  assign hit_coef_addr  = (command_addr == ADDR_COEF_ADDR);
  assign hit_coef_data  = (command_addr[15:4] == COEF_WINDOW);
  assign hit_notice     = (command_addr == ADDR_NOTICE);
  assign coef_access    = hit_coef_addr || hit_coef_data;

  assign mapped = hit_control || hit_soft_reset || hit_status || hit_irq_enable || hit_live
               || hit_period || coef_access || hit_notice;

  // Execute strobes
  logic        coef_write_pending;
  logic [1:0]  coef_lane;
  logic [9:0]  coef_word;
  logic        execute;
  logic        write_strobe;
  logic        read_strobe;
  logic        coef_write;
  logic        coef_word_done;
  logic        coef_drop_now;
  logic        coef_fetch;
  logic        coef_read_refused;
  logic        fetch_abort;
  logic        fetch_done;

  assign execute      = (state == EXECUTE) && !(coef_access && coef_write_pending);
  assign write_strobe = execute && command_write;
  assign read_strobe  = execute && !command_write;

  assign coef_write        = write_strobe && hit_coef_data;
  assign coef_word_done    = coef_write && (coef_lane == 2'd3);
  assign coef_drop_now     = coef_word_done && !core_rst_n;
  assign coef_fetch        = read_strobe && hit_coef_data && (coef_lane == 2'd0) && core_rst_n;
  assign coef_read_refused = read_strobe && hit_coef_data && (coef_lane == 2'd0) && !core_rst_n;
  assign fetch_abort       = (state == FETCH) && !core_rst_n;
  assign fetch_done        = (state == FETCH) && core_rst_n && coef_rd_done;

  // Control and soft resets
  logic [3:0] core_count;
  logic [3:0] rx_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mute     <= 1'b0;
      table_loaded <= 1'b0;
    end else if (write_strobe && hit_control) begin
      cfg_mute     <= command_data[1];
      table_loaded <= command_data[0];
    end else if (coef_word_done) begin
      table_loaded <= 1'b0;
    end
  end

  // Each pulse is a register of its own, so no decode glitch can reach a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_soft_reset <= 1'b0;
      core_count      <= 4'd0;
    end else if (write_strobe && hit_soft_reset && command_data[0]) begin
      core_soft_reset <= 1'b1;
      core_count      <= PULSE_LAST;
    end else if (core_soft_reset) begin
      if (core_count == 4'd0) begin
        core_soft_reset <= 1'b0;
      end else begin
        core_count <= core_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_soft_reset <= 1'b0;
      rx_count      <= 4'd0;
    end else if (write_strobe && hit_soft_reset && command_data[1]) begin
      rx_soft_reset <= 1'b1;
      rx_count      <= PULSE_LAST;
    end else if (rx_soft_reset) begin
      if (rx_count == 4'd0) begin
        rx_soft_reset <= 1'b0;
      end else begin
        rx_count <= rx_count - 4'd1;
      end
    end
  end

  // Status events
  logic [8:0] core_settle;
  logic       locked_last;
  logic       core_up;
  logic       coef_dropped_event;
  logic [3:0] flag_events;
  logic [3:0] flag_clear;
  logic [7:0] clamp_clear;
  logic [3:0] status_flags;
  logic [7:0] clamp_seen;

  // The fault filter reads asserted for nine cycles after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle <= 9'd0;
      locked_last <= 1'b0;
    end else begin
      core_settle <= {core_settle[7:0], core_rst_n};
      locked_last <= locked;
    end
  end

  assign core_up = core_rst_n && core_settle[8];

  assign coef_dropped_event = coef_drop_now || (coef_write_pending && !core_rst_n);

  assign flag_events[0] = core_up && locked_last && !locked;
  assign flag_events[1] = core_up && fault_req;
  assign flag_events[2] = write_strobe && hit_notice;
  assign flag_events[3] = coef_dropped_event;

  assign flag_clear  = (write_strobe && hit_status) ? command_data[3:0] : 4'd0;
  assign clamp_clear = (write_strobe && hit_status) ? command_data[15:8] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= 4'd0;
      clamp_seen   <= 8'd0;
    end else begin
      status_flags <= (status_flags & ~flag_clear) | flag_events;
      clamp_seen   <= (clamp_seen & ~clamp_clear) | (clamp_status & {8{core_up}});
    end
  end

  // Interrupt
  logic [3:0] irq_flag_enable;
  logic [7:0] irq_clamp_enable;
  logic       irq_enable_clk;

  pwmc_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (write_strobe && hit_irq_enable),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_flag_enable  <= 4'd0;
      irq_clamp_enable <= 8'd0;
    end else begin
      irq_flag_enable  <= command_data[3:0];
      irq_clamp_enable <= command_data[15:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_n <= 1'b1;
    end else begin
      irq_n <= !(|(status_flags & irq_flag_enable) || |(clamp_seen & irq_clamp_enable));
    end
  end

  // Coefficient pointer and word buffer
  logic [63:0] coef_buffer;
  logic        coef_advance;
  logic [15:0] coef_lane_data;

  assign coef_advance = (read_strobe && hit_coef_data && !coef_fetch) || fetch_abort || fetch_done;

  // Load the buffer on lane writes and fetched words only
  logic buffer_clk;

  pwmc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (coef_write || fetch_done),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_buffer <= 64'd0;
    end else if (coef_write) begin
      // Select the lane by constants: a variable part-select here comes out
      // of synthesis as a partly out-of-range read, which one simulator zeroes
      for (int lane = 0; lane < 4; lane++) begin
        if (coef_lane == 2'(lane)) begin
          coef_buffer[16*lane +: 16] <= command_data;
        end
      end
    end else begin
      coef_buffer <= coef_rd_data;
    end
  end

  // Step the pointer only while a command runs, a word waits for the port or a fetch ends
  logic pointer_clk;

  pwmc_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (execute || coef_write_pending || fetch_abort || fetch_done),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_word          <= 10'd0;
      coef_lane          <= 2'd0;
      coef_write_pending <= 1'b0;
    end else begin
      if (write_strobe && hit_coef_addr) begin
        coef_word <= command_data[9:0];
        coef_lane <= 2'd0;
      end

      if (coef_write) begin
        coef_lane <= coef_lane + 2'd1;
      end

      if (coef_word_done && core_rst_n) begin
        coef_write_pending <= 1'b1;
      end

      // Move to the next word once the port has taken this one or dropped it
      if (coef_drop_now) begin
        coef_word <= coef_word + 10'd1;
      end else if (coef_write_pending && (!core_rst_n || coef_wr_ready)) begin
        coef_write_pending <= 1'b0;
        coef_word          <= coef_word + 10'd1;
      end

      if (coef_advance) begin
        coef_lane <= coef_lane + 2'd1;
        if (coef_lane == 2'd3) begin
          coef_word <= coef_word + 10'd1;
        end
      end
    end
  end

  assign coef_wr_valid = coef_write_pending;
  assign coef_wr_word  = coef_word;
  assign coef_wr_data  = coef_buffer;
  assign coef_rd_word  = coef_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rd_valid <= 1'b0;
    end else if (coef_fetch) begin
      coef_rd_valid <= 1'b1;
    end else if (!core_rst_n || coef_rd_ready) begin
      coef_rd_valid <= 1'b0;
    end
  end

  assign coef_lane_data = coef_buffer[16*coef_lane +: 16];

  // Read data
  logic [15:0] read_data;

  always_comb begin
    read_data = 16'd0;
    if (hit_control) begin
      read_data = {14'd0, cfg_mute, table_loaded};
    end else if (hit_soft_reset) begin
      read_data = {14'd0, rx_soft_reset, core_soft_reset};
    end else if (hit_status) begin
      read_data = {clamp_seen, 4'd0, status_flags};
    end else if (hit_irq_enable) begin
      read_data = {irq_clamp_enable, 4'd0, irq_flag_enable};
    end else if (hit_live) begin
      read_data = {10'd0, !core_rst_n, fault_live, mute_req, edge_live, history_ready, locked};
    end else if (hit_period) begin
      read_data = period_status;
    end else if (hit_coef_addr) begin
      read_data = {4'd0, coef_lane, coef_word};
    end else if (hit_coef_data && core_rst_n) begin
      read_data = coef_lane_data;
    end
  end

  // Sequencer
  logic respond;

  assign respond = (execute && !coef_fetch) || fetch_abort || fetch_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (coef_fetch) begin
            state <= FETCH;
          end else if (execute) begin
            state <= IDLE;
          end
        end

        default: begin
          if (fetch_abort || fetch_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Post the response, clocked only in the cycle that ends a command
  logic response_clk;

  pwmc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_toggle <= 1'b0;
      rsp_rdata  <= 16'd0;
      rsp_status <= 2'b00;
    end else begin
      rsp_toggle <= !rsp_toggle;
      if (fetch_abort) begin
        rsp_rdata  <= 16'd0;
        rsp_status <= 2'b10;
      end else if (fetch_done) begin
        rsp_rdata  <= coef_rd_data[15:0];
        rsp_status <= 2'b00;
      end else begin
        rsp_rdata  <= command_write ? 16'd0 : read_data;
        rsp_status <= {coef_drop_now || coef_read_refused, !mapped};
      end
    end
  end

endmodule
