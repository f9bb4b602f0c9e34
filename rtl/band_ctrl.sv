// Band stop, drain and restart control
module band_ctrl (
  input  logic       clk_lx,
  input  logic       lx_rst_n,
  input  logic       stop_req,
  output logic       write_enable_lx,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       band_reset_n,
  input  logic       pop,
  input  logic       fifo_empty,
  input  logic       overrun,
  input  logic       drain_done,
  output logic       clear,
  output logic [1:0] restart_count,
  output logic       running,
  output logic       draining,
  output logic       drain_tick,
  output logic       stop_ack
);

  typedef enum logic [2:0] {
    RESTART = 3'd0,
    RUN     = 3'd1,
    DRAIN   = 3'd2,
    ACK     = 3'd3,
    OVERRUN = 3'd4
  } core_state_t;

  logic        stop_lx;
  logic        restart_lx;
  logic [3:0]  hold_count;
  logic [5:0]  hop_count;
  logic        write_enable_last;
  logic        lx_active;
  logic        lx_held;
  logic        stop_core;
  logic        band_released;
  logic        active_core;
  logic        held_core;
  logic        restart_request;
  logic [2:0]  tick_count;
  core_state_t state;
  core_state_t state_next;

  // The request synchronizer has no reset, so it carries the request through
  // the same two edges that release lx_rst_n and the 19-edge rule holds when
  // the request falls during the band's reset.
  sync_bits #(
    .RESET (1'b0)
  ) u_stop_lx (
    .clk   (clk_lx),
    .rst_n (1'b1),
    .d     (stop_req),
    .q     (stop_lx)
  );

  // synchronize the core's restart
  sync_bits u_restart_lx (
    .clk   (clk_lx),
    .rst_n (lx_rst_n),
    .d     (restart_request),
    .q     (restart_lx)
  );

  // Hold, run and stop at a hop boundary. Held and stopped differ only in how
  // they are left, and both keep write_enable_lx low.
  always_ff @(posedge clk_lx or negedge lx_rst_n) begin
    if (!lx_rst_n) begin
      write_enable_lx <= 1'b0;
      hold_count <= '0;
      hop_count <= '0;
    end else if (restart_lx) begin
      write_enable_lx <= 1'b0;
      hold_count <= '0;
      hop_count <= '0;
    end else if (write_enable_lx) begin
      hop_count <= hop_count + 1'b1;
      if (stop_lx && hop_count == 6'd63) begin
        write_enable_lx <= 1'b0;
      end
    end else if (stop_lx) begin
      hold_count <= '0;
    end else if (hold_count == 4'd15) begin
      write_enable_lx <= 1'b1;
      hold_count <= '0;
    end else begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // Report the band clock side to the core. Active stays high one edge past
  // the last FIFO write, and held rises only once a request has parked the
  // band, so the core never acknowledges a band that is about to write.
  always_ff @(posedge clk_lx or negedge lx_rst_n) begin
    if (!lx_rst_n) begin
      write_enable_last <= 1'b0;
      lx_active <= 1'b0;
      lx_held <= 1'b1;
    end else begin
      write_enable_last <= write_enable_lx;
      lx_active <= write_enable_lx || write_enable_last;
      lx_held <= !write_enable_lx && !write_enable_last && (stop_lx || restart_lx);
    end
  end

  // synchronize into clk_core
  sync_bits u_stop_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_req),
    .q     (stop_core)
  );

  sync_bits u_band_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (band_reset_n),
    .q     (band_released)
  );

  sync_bits #(
    .WIDTH (2)
  ) u_band_status (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({lx_held, lx_active}),
    .q     ({held_core, active_core})
  );

  // step the core side
  always_comb begin
    state_next = state;
    case (state)
      RESTART: begin
        if (active_core && band_released) begin
          state_next = RUN;
        end else if (stop_core && held_core && !active_core) begin
          state_next = ACK;
        end
      end
      RUN: begin
        if (!band_released) begin
          state_next = RESTART;
        end else if (overrun) begin
          state_next = OVERRUN;
        end else if (!active_core && !stop_core) begin
          state_next = RESTART;
        end else if (!active_core && fifo_empty) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!band_released) begin
          state_next = RESTART;
        end else if (overrun) begin
          state_next = OVERRUN;
        end else if (drain_done) begin
          state_next = ACK;
        end else if (!stop_core) begin
          state_next = RESTART;
        end
      end
      ACK: begin
        if (!stop_core) begin
          state_next = RESTART;
        end
      end
      OVERRUN: begin
        if (!band_released || (held_core && !active_core)) begin
          state_next = RESTART;
        end
      end
      default: begin
        state_next = RESTART;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESTART;
      clear <= 1'b1;
      stop_ack <= 1'b0;
      draining <= 1'b0;
      restart_request <= 1'b0;
      restart_count <= '0;
    end else begin
      state <= state_next;
      clear <= state_next == RESTART || state_next == ACK || state_next == OVERRUN;
      stop_ack <= state_next == ACK;
      draining <= state_next == DRAIN;
      restart_request <= state_next == OVERRUN;
      if (state_next == RESTART && state != RESTART) begin
        restart_count <= restart_count + 1'b1;
      end
    end
  end

  assign running = !clear;

  // Note a pop since the core reset, which only the check below reads
  logic pop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_seen <= 1'b0;
    end else if (pop) begin
      pop_seen <= 1'b1;
    end
  end

  // Check that a drain follows a pop, since the drain ticks count from the last pop
  always_ff @(posedge clk) begin
    if (rst_n) begin
      drain_after_pop: assert (state != DRAIN || pop_seen)
        else $error("band_ctrl: drain with no pop since the core reset");
    end
  end

  // pace the drain from the last pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      drain_tick <= 1'b0;
    end else begin
      tick_count <= pop ? 3'd1 : tick_count + 1'b1;
      drain_tick <= state_next == DRAIN && !pop && tick_count == 3'd7;
    end
  end

endmodule
