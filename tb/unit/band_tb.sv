// Band framer and control unit testbench
module band_tb;

  // clocks
  logic        clk = 1'b0;
  logic        clk_lx = 1'b0;
  logic        lx_running = 1'b0;
  int unsigned lx_edges = 0;
  int unsigned cycle = 0;

  always #6.109 clk = !clk;

  initial forever begin
    if (lx_running) begin
      #48.875 clk_lx = 1'b1;
      #48.875 clk_lx = 1'b0;
    end else begin
      #1;
    end
  end

  // resets and requests
  logic        rst_core_n = 1'b0;
  logic        rst_lx_n = 1'b1;
  logic        stop_req = 1'b0;
  logic        scan_mode = 1'b0;
  logic        core_rst_n;
  logic        lx_rst_n;

  // Each sample carries the number of the clk_lx edge that captures it.
  logic [15:0] sample_word = '0;

  always @(posedge clk_lx) begin
    lx_edges++;
    #10;
    sample_word = 16'(lx_edges + 1);
  end

  // core side stimulus
  logic        overrun = 1'b0;
  logic        drain_done = 1'b0;

  // outputs
  logic        write_enable_lx;
  logic        pop;
  logic [15:0] sample_number;
  logic        fifo_empty;
  logic        frame_done;
  logic [7:0]  frame_number;
  logic        fb_we;
  logic [7:0]  fb_waddr;
  logic [31:0] fb_wdata;
  logic [3:0]  fb_wmask;
  logic        clear;
  logic [1:0]  restart_count;
  logic        running;
  logic        draining;
  logic        drain_tick;
  logic        stop_ack;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_lx_reset (
    .clk       (clk_lx),
    .rst_n_in  (rst_lx_n && rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (lx_rst_n)
  );

  framer u_framer (
    .clk_lx          (clk_lx),
    .lx_rst_n        (lx_rst_n),
    .sample_i        (sample_word[15:8]),
    .sample_q        (sample_word[7:0]),
    .write_enable_lx (write_enable_lx),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (clear),
    .pop             (pop),
    .sample_number   (sample_number),
    .fifo_empty      (fifo_empty),
    .frame_done      (frame_done),
    .frame_number    (frame_number),
    .fb_we           (fb_we),
    .fb_waddr        (fb_waddr),
    .fb_wdata        (fb_wdata),
    .fb_wmask        (fb_wmask)
  );

  band_ctrl u_band (
    .clk_lx          (clk_lx),
    .lx_rst_n        (lx_rst_n),
    .stop_req        (stop_req),
    .write_enable_lx (write_enable_lx),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .band_reset_n    (rst_lx_n),
    .pop             (pop),
    .fifo_empty      (fifo_empty),
    .overrun         (overrun),
    .drain_done      (drain_done),
    .clear           (clear),
    .restart_count   (restart_count),
    .running         (running),
    .draining        (draining),
    .drain_tick      (drain_tick),
    .stop_ack        (stop_ack)
  );

  // scoreboard state
  int          errors = 0;
  int          expected_first = -1;
  int          first_edge_seen = -1;
  int          segment_base = 0;
  int          next_number = 0;
  int          popped = 0;
  int          last_pop_cycle = 0;
  int          last_tick_cycle = 0;
  int          ticks = 0;
  int          ticks_wanted = 3;
  int          frames = 0;
  logic        drain_done_sent = 1'b0;
  logic        band_resetting = 1'b0;
  logic        clear_seen = 1'b0;
  int          segment_count = 0;

  task automatic fail(input string what);
    $display("FAIL %s at %0t ns", what, $time);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // check every pop and frame against the edge rule
  // A pop or frame in the first cycle of clear still belongs to the old
  // segment. After rst_lx_n falls, stale words may pop until clear rises.
  always @(negedge clk) begin
    if (!rst_lx_n) begin
      band_resetting = 1'b1;
    end
    if (core_rst_n && pop && band_resetting) begin
      next_number = int'(sample_number) + 1;
    end else if (core_rst_n && pop) begin
      // two samples a word, the even one in the lower half
      if (fb_waddr != {1'b0, sample_number[7:1]} || fb_wdata[31:16] != fb_wdata[15:0] || !fb_we
          || fb_wmask != (sample_number[0] ? 4'b1100 : 4'b0011)) begin
        fail("frame buffer write");
      end
      if (sample_number != 16'(next_number)) begin
        fail($sformatf("sample number %0d, expected %0d", sample_number, next_number));
      end
      if (sample_number == 0) begin
        segment_base = int'(fb_wdata[15:0]);
        first_edge_seen = segment_base;
        if (expected_first >= 0 && segment_base != (expected_first & 16'hffff)) begin
          fail($sformatf("sample 0 taken at edge %0d, expected edge %0d", segment_base, expected_first));
        end
      end else if (fb_wdata[15:0] != 16'(segment_base + int'(sample_number))) begin
        fail($sformatf("sample %0d holds edge %0d", sample_number, fb_wdata[15:0]));
      end
      next_number = int'(sample_number) + 1;
      popped++;
      last_pop_cycle = cycle;
    end
    if (core_rst_n && frame_done && !band_resetting) begin
      if (next_number < 128 || (next_number - 128) % 64 != 0 || frame_number != 8'((next_number - 128) / 64)) begin
        fail($sformatf("frame %0d done after %0d samples", frame_number, next_number));
      end
      frames++;
    end
    if (core_rst_n && clear) begin
      if (next_number != 0) begin
        segment_count = next_number;
      end
      if (clear_seen && (pop || frame_done)) begin
        fail("pop or frame while cleared");
      end
      clear_seen = 1'b1;
      band_resetting = !rst_lx_n;
      next_number = 0;
      popped = 0;
    end else begin
      clear_seen = 1'b0;
    end
  end

  // Model the overlap-add drain: answer after a number of ticks, and check
  // the tick spacing and the acknowledge one cycle after drain_done.
  always @(negedge clk) begin
    if (drain_done_sent) begin
      drain_done_sent = 1'b0;
      if (!stop_ack && stop_req) begin
        fail("acknowledge not one cycle after drain_done");
      end
    end
    drain_done = 1'b0;
    if (core_rst_n && drain_tick) begin
      if (!draining) begin
        fail("drain tick outside the drain");
      end
      if (ticks == 0 && cycle - last_pop_cycle != 8) begin
        fail($sformatf("first drain tick %0d cycles after the last pop", cycle - last_pop_cycle));
      end
      if (ticks > 0 && cycle - last_tick_cycle != 8) begin
        fail("drain ticks not eight cycles apart");
      end
      ticks++;
      last_tick_cycle = cycle;
    end
    if (core_rst_n && draining && ticks >= ticks_wanted) begin
      drain_done = 1'b1;
      drain_done_sent = 1'b1;
    end
    if (!draining) begin
      ticks = 0;
    end
  end

  // wait for a band clock edge, then a random part of its period
  task automatic lx_phase();
    @(posedge clk_lx);
    #($urandom_range(2, 95) * 1.0 + $urandom_range(0, 999) * 0.001);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_ack(input int limit, input string what);
    int waited = 0;
    while (!stop_ack && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!stop_ack) begin
      fail($sformatf("no acknowledge: %s", what));
    end
  endtask

  // Lower the request and check that sample 0 is the 19th edge after it.
  task automatic restart_from_stop(input string what);
    lx_phase();
    expected_first = lx_edges + 19;
    first_edge_seen = -1;
    stop_req = 1'b0;
    wait_cycles(8);
    if (stop_ack) begin
      fail("acknowledge still high after the request fell");
    end
    wait (first_edge_seen >= 0);
    $display("band: %s, sample 0 at edge %0d", what, first_edge_seen);
  endtask

  // Raise the request, check the hop boundary and the drain.
  task automatic stop_band(input string what);
    int request_edge;
    int written;
    lx_phase();
    request_edge = lx_edges;
    ticks_wanted = $urandom_range(0, 4);
    stop_req = 1'b1;
    expect_ack(20000, what);
    written = segment_count;
    if (written % 64 != 0) begin
      fail($sformatf("stopped after %0d samples", written));
    end
    // the last sample is the first 64H-1 taken at or after the third edge
    if (written > 0 && (segment_base + written - 1) - request_edge < 3) begin
      fail("stopped before the request was synchronized");
    end
    if (written > 0 && (segment_base + written - 1) - request_edge >= 67) begin
      fail("missed the first hop boundary");
    end
    if (running || !clear) begin
      fail("band not cleared while acknowledged");
    end
    $display("band: %s, stopped after %0d samples with %0d drain ticks", what, written, ticks_wanted);
  endtask

  initial begin
    int count_before;

    // core reset with the band clock running
    $display("band: reset");
    lx_running = 1'b1;
    #($urandom_range(1, 200) * 1.0);
    #300;
    lx_phase();
    expected_first = lx_edges + 19;
    rst_core_n = 1'b1;
    wait (first_edge_seen >= 0);
    $display("band: sample 0 at edge %0d after the core reset", first_edge_seen);
    wait (frames >= 3);

    // stop, drain, acknowledge and restart three times
    for (int i = 0; i < 3; i++) begin
      count_before = restart_count;
      stop_band($sformatf("stop %0d", i));
      lx_phase();
      lx_running = 1'b0;
      #($urandom_range(100, 3000) * 1.0);
      lx_running = 1'b1;
      restart_from_stop($sformatf("restart %0d", i));
      if (restart_count != 2'(count_before + 1)) begin
        fail("restart count");
      end
      wait_cycles($urandom_range(200, 2500));
    end

    // core reset while the band is stopped with its clock halted
    $display("band: core reset while stopped");
    stop_band("stop before the core reset");
    lx_phase();
    lx_running = 1'b0;
    #($urandom_range(10, 500) * 1.0);
    rst_core_n = 1'b0;
    #1;
    if (stop_ack) begin
      fail("acknowledge high during the core reset");
    end
    #200;
    rst_core_n = 1'b1;
    expect_ack(10, "core reset while stopped");
    #($urandom_range(100, 2000) * 1.0);
    lx_running = 1'b1;
    wait_cycles($urandom_range(0, 100));
    restart_from_stop("after the core reset");
    wait (frames >= 2);

    // request while the band reset is held
    $display("band: request during the band reset");
    lx_phase();
    rst_lx_n = 1'b0;
    #($urandom_range(0, 300) * 1.0);
    stop_req = 1'b1;
    expect_ack(10, "request during the band reset");
    #($urandom_range(200, 1000) * 1.0);
    lx_phase();
    rst_lx_n = 1'b1;
    wait_cycles(300);
    if (!stop_ack) begin
      fail("acknowledge lost when the band reset ended");
    end
    restart_from_stop("after the band reset");

    // request before the band clock has ever run
    $display("band: request before the band clock runs");
    lx_running = 1'b0;
    wait_cycles(20);
    stop_req = 1'b1;
    rst_core_n = 1'b0;
    #300;
    rst_core_n = 1'b1;
    expect_ack(10, "request before the band clock runs");
    wait_cycles(100);
    lx_running = 1'b1;
    restart_from_stop("first band clock");

    // band reset pulses in mid-traffic
    for (int i = 0; i < 4; i++) begin
      wait_cycles($urandom_range(100, 3000));
      count_before = restart_count;
      lx_phase();
      rst_lx_n = 1'b0;
      #(200 + $urandom_range(0, 400) * 1.0);
      lx_phase();
      expected_first = lx_edges + 19;
      first_edge_seen = -1;
      rst_lx_n = 1'b1;
      wait (first_edge_seen >= 0);
      if (restart_count != 2'(count_before + 1)) begin
        fail("restart count after a band reset");
      end
      $display("band: band reset %0d, sample 0 at edge %0d", i, first_edge_seen);
    end

    // overrun restarts the band
    wait_cycles(1500);
    count_before = restart_count;
    @(posedge clk);
    #1 overrun = 1'b1;
    @(posedge clk);
    #1 overrun = 1'b0;
    expected_first = -1;
    first_edge_seen = -1;
    wait (first_edge_seen >= 0);
    if (restart_count != 2'(count_before + 1)) begin
      fail("restart count after an overrun");
    end
    $display("band: overrun restart, sample 0 at edge %0d", first_edge_seen);
    wait (frames >= 2);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("band failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
