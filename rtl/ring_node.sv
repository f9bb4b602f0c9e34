// Register ring node
module ring_node
  import orkney_pkg::*;
(
  input  logic        clk_ring,
  input  logic        test_enable,
  input  logic        ring_rst_n,
  input  logic        config_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        clk,
  input  logic        rst_n,
  output config_t     config_l1,
  output config_t     config_l5,
  input  logic [15:0] status,
  output logic        hist_re,
  output logic [9:0]  hist_raddr,
  input  logic [7:0]  hist_rdata,
  input  logic        hist_rvalid
);

  localparam logic [3:0]  NODE = 4'h5;
  localparam logic [15:0] ID = 16'h0A20;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_DETECT       = 8'h02;
  localparam logic [7:0] ADDR_TRACK        = 8'h03;
  localparam logic [7:0] ADDR_NOTCH        = 8'h04;
  localparam logic [7:0] ADDR_SCRATCH      = 8'h05;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h09;
  localparam logic [7:0] ADDR_HIST_ADDR    = 8'h0A;
  localparam logic [7:0] ADDR_HIST_DATA    = 8'h0B;

  localparam int CONFIG_BITS = 34;

  // pack the defaults of the crossing word
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {
    CONFIG_DEFAULT.notch_enable, CONFIG_DEFAULT.notch_enable,
    CONFIG_DEFAULT.thr_mult, CONFIG_DEFAULT.nf_shift, CONFIG_DEFAULT.power_shift,
    CONFIG_DEFAULT.miss_limit, CONFIG_DEFAULT.beta_shift, CONFIG_DEFAULT.alpha_shift, CONFIG_DEFAULT.gate,
    CONFIG_DEFAULT.notch_guard
  };

  logic [7:0]  in_data;
  logic        in_valid;
  logic [1:0]  position;
  logic        served;
  logic        write_packet;
  logic        config_ready;
  logic        packet_ours;
  logic [7:0]  byte_delay [3];
  logic [15:0] read_value;
  logic [7:0]  read_low;
  logic [7:0]  out_byte;
  logic        commit_start;
  logic        commit;
  logic [7:0]  commit_address;
  logic [15:0] commit_data;

  logic [1:0]  notch_enable;
  logic [3:0]  power_shift;
  logic [2:0]  nf_shift;
  logic [7:0]  thr_mult;
  logic [3:0]  gate;
  logic [2:0]  alpha_shift;
  logic [2:0]  beta_shift;
  logic [2:0]  miss_limit;
  logic [3:0]  notch_guard;
  logic [15:0] scratch;
  logic [1:0]  overrun_flags;
  logic [1:0]  excision_flags;
  logic [1:0]  overrun_unread;
  logic [1:0]  excision_unread;
  logic        status_read;
  logic        status_clear;
  logic [1:0]  overrun_clear;
  logic [1:0]  excision_clear;
  logic [1:0]  overrun_event;
  logic [1:0]  excision_event;
  logic [9:0]  hist_address;
  logic [7:0]  hist_data;
  logic        hist_done;

  logic [CONFIG_BITS-1:0] config_word;
  logic [CONFIG_BITS-1:0] core_word;
  logic [15:0] status_word;
  logic [15:0] status_copy;
  logic        status_valid;
  logic        status_taken;
  logic [3:0]  overrun_seen;

  logic        hist_pending;
  logic        hist_request;
  logic        hist_request_seen;
  logic [9:0]  hist_request_address;
  logic        hist_answer_ready;
  logic        hist_answer_seen;
  logic [7:0]  hist_answer;

  // register the input
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      position <= '0;
    end else begin
      in_valid <= ring_in_valid;
      position <= (in_valid && ring_in_valid) ? position + 1'b1 : 2'd0;
    end
  end

  // Leave the received bytes without a reset. A write whose last byte
  // arrived still completes through a ring reset, and bytes keep passing
  // through a core reset.
  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
    byte_delay[0] <= in_data;
    for (int i = 1; i < 3; i++) begin
      byte_delay[i] <= byte_delay[i - 1];
    end
  end

  always_ff @(posedge clk_ring or negedge config_rst_n) begin
    if (!config_rst_n) begin
      config_ready <= 1'b0;
    end else begin
      config_ready <= 1'b1;
    end
  end

  // decode the header
  assign packet_ours = in_valid && position == 2'd0 && in_data[3:0] == NODE && !in_data[6] && config_ready;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      served <= 1'b0;
      write_packet <= 1'b0;
    end else if (in_valid && position == 2'd0) begin
      served <= packet_ours;
      write_packet <= in_data[7];
    end
  end

  // read the addressed register
  always_comb begin
    case (byte_delay[0])
      ADDR_ID:        read_value = ID;
      ADDR_CONTROL:   read_value = {14'h0, notch_enable};
      ADDR_DETECT:    read_value = {thr_mult, 1'b0, nf_shift, power_shift};
      ADDR_TRACK:     read_value = {1'b0, miss_limit, 1'b0, beta_shift, 1'b0, alpha_shift, gate};
      ADDR_NOTCH:     read_value = {12'h0, notch_guard};
      ADDR_SCRATCH:   read_value = scratch;
      ADDR_STATUS:    read_value = {status_copy[15:6], excision_flags, status_copy[3:2], overrun_flags};
      ADDR_HIST_ADDR: read_value = {6'h0, hist_address};
      ADDR_HIST_DATA: read_value = {7'h0, hist_done, hist_data};
      default:        read_value = '0;
    endcase
  end

  // forward with done set and read data filled in
  always_comb begin
    out_byte = in_data;
    if (packet_ours) begin
      out_byte[6] = 1'b1;
    end else if (in_valid && served && !write_packet && position == 2'd2) begin
      out_byte = read_value[15:8];
    end else if (in_valid && served && !write_packet && position == 2'd3) begin
      out_byte = read_low;
    end
  end

  always_ff @(posedge clk_ring) begin
    read_low <= read_value[7:0];
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= out_byte;
    end
  end

  // The commit is sampled with the last byte, and crosses from the ring reset
  // into the core reset through two flops, so a ring reset after that edge
  // cannot stop it and one at that edge completes or drops the write whole.
  assign commit_start = ring_in_valid && in_valid && served && write_packet && position == 2'd2;

  sync_bits u_commit_sync (
    .clk   (clk_ring),
    .rst_n (config_rst_n),
    .d     (commit_start),
    .q     (commit)
  );

  assign commit_address = byte_delay[2];
  assign commit_data = {byte_delay[1], byte_delay[0]};

  // Gate the register file clock. The clock also runs during reset, so that a
  // reset held from power-up acts in simulation, where it has no falling edge.
  logic clk_registers;

  clock_gate u_cg_registers (
    .clk         (clk_ring),
    .enable      (commit || !config_rst_n),
    .test_enable (test_enable),
    .gclk        (clk_registers)
  );

  // update the registers on commit
  always_ff @(posedge clk_registers or negedge config_rst_n) begin
    if (!config_rst_n) begin
      notch_enable <= {2{CONFIG_DEFAULT.notch_enable}};
      power_shift <= CONFIG_DEFAULT.power_shift;
      nf_shift <= CONFIG_DEFAULT.nf_shift;
      thr_mult <= CONFIG_DEFAULT.thr_mult;
      gate <= CONFIG_DEFAULT.gate;
      alpha_shift <= CONFIG_DEFAULT.alpha_shift;
      beta_shift <= CONFIG_DEFAULT.beta_shift;
      miss_limit <= CONFIG_DEFAULT.miss_limit;
      notch_guard <= CONFIG_DEFAULT.notch_guard;
      scratch <= '0;
    end else if (commit) begin
      case (commit_address)
        ADDR_CONTROL: begin
          notch_enable <= commit_data[1:0];
        end
        ADDR_DETECT: begin
          power_shift <= commit_data[3:0];
          nf_shift <= commit_data[6:4];
          thr_mult <= commit_data[15:8];
        end
        ADDR_TRACK: begin
          gate <= commit_data[3:0];
          alpha_shift <= commit_data[6:4];
          beta_shift <= commit_data[10:8];
          miss_limit <= commit_data[14:12];
        end
        ADDR_NOTCH: begin
          notch_guard <= commit_data[3:0];
        end
        ADDR_SCRATCH: begin
          scratch <= commit_data;
        end
        default: begin
        end
      endcase
    end
  end

  // send the configuration to clk_core
  assign config_word = {notch_enable, thr_mult, nf_shift, power_shift, miss_limit, beta_shift, alpha_shift, gate, notch_guard};

  handshake_sync #(
    .WIDTH       (CONFIG_BITS),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_sync (
    .source_clk   (clk_ring),
    .source_rst_n (config_rst_n),
    .source_start (1'b1),
    .source_data  (config_word),
    .source_taken (),
    .target_clk   (clk),
    .target_rst_n (rst_n),
    .target_data  (core_word),
    .target_valid ()
  );

  // split the copy per band
  always_comb begin
    config_l1.notch_enable = core_word[32];
    config_l1.thr_mult = core_word[31:24];
    config_l1.nf_shift = core_word[23:21];
    config_l1.power_shift = core_word[20:17];
    config_l1.miss_limit = core_word[16:14];
    config_l1.beta_shift = core_word[13:11];
    config_l1.alpha_shift = core_word[10:8];
    config_l1.gate = core_word[7:4];
    config_l1.notch_guard = core_word[3:0];
    config_l5 = config_l1;
    config_l5.notch_enable = core_word[33];
  end

  // Overrun and excision pulses are gathered between status transfers, so
  // none is lost while a transfer is in flight.
  assign status_word = {status[15:6], overrun_seen[3:2] | status[5:4], status[3:2], overrun_seen[1:0] | status[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen <= '0;
    end else if (status_taken) begin
      overrun_seen <= '0;
    end else begin
      overrun_seen <= overrun_seen | {status[5:4], status[1:0]};
    end
  end

  handshake_sync #(
    .WIDTH (16)
  ) u_status_sync (
    .source_clk   (clk),
    .source_rst_n (rst_n),
    .source_start (1'b1),
    .source_data  (status_word),
    .source_taken (status_taken),
    .target_clk   (clk_ring),
    .target_rst_n (config_rst_n),
    .target_data  (status_copy),
    .target_valid (status_valid)
  );

  // note a STATUS read as its value is taken for byte 2
  assign status_read = in_valid && served && !write_packet && position == 2'd2 && byte_delay[0] == ADDR_STATUS;

  assign status_clear = commit && commit_address == ADDR_STATUS_CLEAR;
  assign overrun_clear = status_clear ? commit_data[1:0] : 2'b00;
  assign excision_clear = status_clear ? commit_data[5:4] : 2'b00;
  assign overrun_event = status_valid ? status_copy[1:0] : 2'b00;
  assign excision_event = status_valid ? status_copy[5:4] : 2'b00;

  // Keep the overrun and excision flags sticky. A clear leaves each flag at
  // what arrived after the last STATUS read, and a flag set in the cycle of
  // its clear stays set, so no event goes unreported.
  always_ff @(posedge clk_ring or negedge config_rst_n) begin
    if (!config_rst_n) begin
      overrun_flags <= '0;
      excision_flags <= '0;
      overrun_unread <= '0;
      excision_unread <= '0;
    end else begin
      overrun_flags <= (overrun_flags & ~overrun_clear) | (overrun_unread & overrun_clear) | overrun_event;
      excision_flags <= (excision_flags & ~excision_clear) | (excision_unread & excision_clear) | excision_event;
      overrun_unread <= (status_read ? 2'b00 : overrun_unread) | overrun_event;
      excision_unread <= (status_read ? 2'b00 : excision_unread) | excision_event;
    end
  end

  // request a history read
  always_ff @(posedge clk_ring or negedge config_rst_n) begin
    if (!config_rst_n) begin
      hist_address <= '0;
      hist_data <= '0;
      hist_done <= 1'b0;
      hist_pending <= 1'b0;
      hist_request <= 1'b0;
      hist_request_address <= '0;
    end else begin
      if (hist_pending && !hist_request && !hist_answer_seen) begin
        hist_request <= 1'b1;
        hist_request_address <= hist_address;
        hist_pending <= 1'b0;
      end else if (hist_request && hist_answer_seen) begin
        hist_request <= 1'b0;
        if (!hist_pending) begin
          hist_data <= hist_answer;
          hist_done <= 1'b1;
        end
      end
      if (commit && commit_address == ADDR_HIST_ADDR) begin
        hist_address <= commit_data[9:0];
        hist_done <= 1'b0;
        hist_pending <= 1'b1;
      end
    end
  end

  sync_bits u_hist_answer_sync (
    .clk   (clk_ring),
    .rst_n (config_rst_n),
    .d     (hist_answer_ready),
    .q     (hist_answer_seen)
  );

  // issue the history read
  sync_bits u_hist_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hist_request),
    .q     (hist_request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_re <= 1'b0;
      hist_raddr <= '0;
      hist_answer_ready <= 1'b0;
      hist_answer <= '0;
    end else begin
      if (hist_request_seen && !hist_re && !hist_answer_ready) begin
        hist_re <= 1'b1;
        hist_raddr <= hist_request_address;
      end else if (hist_re && hist_rvalid) begin
        hist_re <= 1'b0;
        hist_answer <= hist_rdata;
        hist_answer_ready <= 1'b1;
      end else if (!hist_request_seen) begin
        hist_answer_ready <= 1'b0;
      end
    end
  end

endmodule
