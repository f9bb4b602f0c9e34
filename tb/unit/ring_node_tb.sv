// Ring node unit testbench
module ring_node_tb
  import orkney_pkg::*;
;

  logic        clk = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        config_rst_n;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  config_t     config_l1;
  config_t     config_l5;
  logic [15:0] status = '0;
  logic        hist_re;
  logic [9:0]  hist_raddr;
  logic [7:0]  hist_rdata = '0;
  logic        hist_rvalid = 1'b0;

  always #6.109 clk = !clk;
  always #30.547 clk_ring = !clk_ring;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_config_reset (
    .clk       (clk_ring),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (config_rst_n)
  );

  ring_node dut (
    .clk_ring       (clk_ring),
    .test_enable    (1'b0),
    .ring_rst_n     (ring_rst_n),
    .config_rst_n   (config_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .config_l1      (config_l1),
    .config_l5      (config_l5),
    .status         (status),
    .hist_re        (hist_re),
    .hist_raddr     (hist_raddr),
    .hist_rdata     (hist_rdata),
    .hist_rvalid    (hist_rvalid)
  );

  int          errors = 0;
  logic [15:0] model [16];
  logic [15:0] mask [16];

  // Sticky flags at STATUS bits 0, 1, 4 and 5, with the events since the last STATUS read
  logic [5:0]  flags = '0;
  logic [5:0]  record = '0;

  task automatic fail(input string what);
    $display("FAIL %s at %0t ns", what, $time);
    errors++;
  endtask

  // History memory: grant some cycles, answer two cycles later.
  logic [9:0] read_address [2];
  logic [1:0] read_stage = '0;

  always @(posedge clk) begin
    hist_rvalid <= read_stage[1];
    hist_rdata <= read_address[1][7:0] ^ {read_address[1][9:8], 6'h2a};
    read_stage <= {read_stage[0], hist_re && read_stage == 2'b00 && $urandom_range(0, 2) == 0};
    read_address[1] <= read_address[0];
    read_address[0] <= hist_raddr;
  end

  function automatic logic [7:0] hist_expected(input logic [9:0] address);
    return address[7:0] ^ {address[9:8], 6'h2a};
  endfunction

  // Send four bytes, or fewer with a gap after them, and collect what leaves.
  task automatic transfer(input logic [7:0] bytes [4], input int count, output logic [7:0] received [4]);
    fork
      begin
        for (int i = 0; i < count; i++) begin
          @(posedge clk_ring);
          #5 ring_in_valid = 1'b1;
          ring_in_data = bytes[i];
        end
        @(posedge clk_ring);
        #5 ring_in_valid = 1'b0;
        ring_in_data = 8'hxx;
      end
      begin
        @(posedge clk_ring);
        @(posedge clk_ring);
        for (int i = 0; i < count; i++) begin
          @(posedge clk_ring);
          #1;
          if (!ring_out_valid) begin
            fail($sformatf("byte %0d not forwarded two cycles later", i));
          end
          received[i] = ring_out_data;
        end
        @(posedge clk_ring);
        #1;
        if (ring_out_valid) begin
          fail("valid forwarded past the packet");
        end
      end
    join
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] bytes [4];
    logic [7:0] received [4];
    bytes = '{8'h85, address, value[15:8], value[7:0]};
    transfer(bytes, 4, received);
    if (received[0] != 8'hc5 || received[1] != address || received[2] != value[15:8] || received[3] != value[7:0]) begin
      fail($sformatf("write packet came back as %h %h %h %h", received[0], received[1], received[2], received[3]));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [7:0] bytes [4];
    logic [7:0] received [4];
    bytes = '{8'h05, address, 8'h00, 8'h00};
    transfer(bytes, 4, received);
    if (received[0] != 8'h45 || received[1] != address) begin
      fail($sformatf("read header came back as %h %h", received[0], received[1]));
    end
    value = {received[2], received[3]};
  endtask

  task automatic check_read(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
    end
  endtask

  // Pulse sticky bits of the status input for one clk cycle, and let them reach the flags, which takes at most two
  // status transfers.
  task automatic pulse_flags(input logic [5:0] bits);
    @(posedge clk);
    #1 status[5:0] = status[5:0] | (bits & 6'h33);
    @(posedge clk);
    #1 status[5:0] = status[5:0] & ~6'h33;
    repeat (20) @(posedge clk_ring);
    flags = flags | bits;
    record = record | bits;
  endtask

  // Read STATUS and compare it with the status input and the flag model. The read starts the record again.
  task automatic check_status(input string what);
    check_read(8'h08, {status[15:8], 2'b00, flags[5:4], status[3:2], flags[1:0]}, what);
    record = '0;
  endtask

  // Clear flags: each one written keeps the events since the last STATUS read.
  task automatic clear_flags(input logic [15:0] value);
    ring_write(8'h09, value);
    flags = (flags & ~(value[5:0] & 6'h33)) | (record & value[5:0] & 6'h33);
  endtask

  // Wait for the handshake, then compare the core copy with the registers.
  task automatic check_core(input string what);
    repeat (60) @(posedge clk_ring);
    if (config_l1.notch_enable != model[1][0] || config_l5.notch_enable != model[1][1]
        || config_l1.power_shift != model[2][3:0] || config_l1.nf_shift != model[2][6:4]
        || config_l1.thr_mult != model[2][15:8] || config_l1.gate != model[3][3:0]
        || config_l1.alpha_shift != model[3][6:4] || config_l1.beta_shift != model[3][10:8]
        || config_l1.miss_limit != model[3][14:12] || config_l1.notch_guard != model[4][3:0]
        || config_l5.thr_mult != config_l1.thr_mult || config_l5.gate != config_l1.gate) begin
      fail($sformatf("%s: core configuration differs from the registers", what));
    end
  endtask

  initial begin
    logic [7:0]  bytes [4];
    logic [7:0]  received [4];
    logic [15:0] value;
    logic [15:0] previous;
    logic [15:0] wanted;
    logic [7:0]  address;

    for (int i = 0; i < 16; i++) begin
      model[i] = '0;
      mask[i] = '0;
    end
    model[0] = 16'h0a20;
    model[1] = 16'h0003;
    model[2] = 16'h2844;
    model[3] = 16'h3316;
    model[4] = 16'h0001;
    mask[1] = 16'h0003;
    mask[2] = 16'hff7f;
    mask[3] = 16'h777f;
    mask[4] = 16'h000f;
    mask[5] = 16'hffff;

    #250;
    rst_core_n = 1'b1;
    #100;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    $display("ring: defaults");
    for (int a = 0; a < 6; a++) begin
      check_read(8'(a), model[a], "default");
    end
    check_read(8'h0b, 16'h0000, "history data after reset");
    check_read(8'h07, 16'h0000, "unmapped address");
    check_core("defaults");

    $display("ring: writes and reads");
    for (int i = 0; i < 40; i++) begin
      address = 8'($urandom_range(1, 5));
      value = 16'($urandom);
      ring_write(address, value);
      model[address] = value & mask[address];
      address = 8'($urandom_range(0, 5));
      check_read(address, model[address], "read back");
    end
    ring_write(8'h07, 16'hffff);
    check_read(8'h07, 16'h0000, "write to an unmapped address");
    check_core("after writes");

    $display("ring: packets for others");
    bytes = '{8'h03, 8'h02, 8'h12, 8'h34};
    transfer(bytes, 4, received);
    if (received != bytes) fail("packet for node 3 changed");
    bytes = '{8'hc5, 8'h02, 8'h12, 8'h34};
    transfer(bytes, 4, received);
    if (received != bytes) fail("served packet changed");
    bytes = '{8'h85, 8'h02, 8'h12, 8'h34};
    transfer(bytes, 3, received);
    check_read(8'h02, model[2], "write cut by a gap");

    $display("ring: status and sticky flags");
    @(posedge clk);
    status[15:8] = 8'ha5;
    status[3:2] = 2'b10;
    pulse_flags(6'h10);
    clear_flags(16'h0033);
    check_status("a clear with no STATUS read since the core reset keeps the flag");
    clear_flags(16'h0010);
    check_status("a clear after the read that reported the flag");
    pulse_flags(6'h01);
    check_status("status with the L1 overrun");
    pulse_flags(6'h02);
    check_status("both overruns sticky");
    clear_flags(16'h0001);
    check_status("L1 overrun cleared");
    check_read(8'h09, 16'h0000, "status clear reads zero");

    $display("ring: events between a read and its clear");
    pulse_flags(6'h21);
    check_status("L1 overrun and L5 excised");
    pulse_flags(6'h21);
    clear_flags(16'h0033);
    check_status("events between the read and the clear are kept");
    clear_flags(16'h0033);
    check_status("cleared after a read with no event since");
    pulse_flags(6'h10);
    check_status("L1 excised");
    pulse_flags(6'h10);
    clear_flags(16'h0010);
    clear_flags(16'h0010);
    check_status("a second clear after the same read keeps the later event");
    clear_flags(16'h0010);
    check_status("L1 excised cleared");
    pulse_flags(6'h33);
    check_status("all four flags");
    clear_flags(16'hffcc);
    check_status("a clear of the bits without a flag changes nothing");
    rst_ring_n = 1'b0;
    #130;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    clear_flags(16'h0033);
    check_status("a ring reset between the read and its clear keeps the read");

    // Pulse a flag at each clk cycle from the start of a clear's packet to past its commit. The read before it
    // reported the flag set, so the flag must stay set wherever the event lands against the commit.
    $display("ring: events swept across the commit of a clear");
    pulse_flags(6'h10);
    for (int k = 0; k < 96; k++) begin
      check_status("before the swept clear");
      fork
        clear_flags(16'h0010);
        begin
          @(posedge clk_ring);
          repeat (k) @(posedge clk);
          pulse_flags(6'h10);
        end
      join
      check_status($sformatf("event %0d clk cycles into the clear's packet", k));
    end
    clear_flags(16'h0010);
    check_status("excision cleared after the sweep");
    pulse_flags(6'h21);
    check_status("flags left set for the resets below");

    $display("ring: history reads");
    for (int i = 0; i < 8; i++) begin
      value = 16'($urandom_range(0, 1023));
      ring_write(8'h0a, value);
      check_read(8'h0a, value, "history address");
      repeat (30) @(posedge clk_ring);
      check_read(8'h0b, {7'h0, 1'b1, hist_expected(value[9:0])}, "history data");
    end
    // a second address before the first answer returns
    ring_write(8'h0a, 16'h0123);
    ring_write(8'h0a, 16'h0321);
    repeat (40) @(posedge clk_ring);
    check_read(8'h0b, {7'h0, 1'b1, hist_expected(10'h321)}, "history data of the later address");

    $display("ring: ring reset in each cycle of a write packet");
    for (int k = 0; k < 9; k++) begin
      for (int trial = 0; trial < 3; trial++) begin
        address = 8'($urandom_range(1, 5));
        previous = model[address];
        wanted = 16'($urandom) & mask[address];
        bytes = '{8'h85, address, wanted[15:8], wanted[7:0]};
        fork
          begin
            for (int i = 0; i < 4; i++) begin
              @(posedge clk_ring);
              #5 ring_in_valid = 1'b1;
              ring_in_data = bytes[i];
            end
            @(posedge clk_ring);
            #5 ring_in_valid = 1'b0;
          end
          begin
            repeat (k) @(posedge clk_ring);
            #($urandom_range(1, 60) * 1.0);
            rst_ring_n = 1'b0;
            #(130 + $urandom_range(0, 200) * 1.0);
            rst_ring_n = 1'b1;
          end
        join
        repeat (6) @(posedge clk_ring);
        ring_read(address, value);
        if (value != previous && value != wanted) begin
          fail($sformatf("reset in cycle %0d left %h, neither %h nor %h", k, value, previous, wanted));
        end
        if (k >= 5 && value != wanted) begin
          fail($sformatf("write dropped by a reset in cycle %0d", k));
        end
        if (k <= 4 && value != previous) begin
          fail($sformatf("write completed despite a reset in cycle %0d", k));
        end
        model[address] = value;
        check_core($sformatf("ring reset in cycle %0d", k));
      end
      $display("ring: ring reset in cycle %0d checked", k);
    end

    check_status("flags kept through the ring resets");

    $display("ring: core reset restores the defaults");
    rst_core_n = 1'b0;
    #250;
    rst_core_n = 1'b1;
    model[1] = 16'h0003;
    model[2] = 16'h2844;
    model[3] = 16'h3316;
    model[4] = 16'h0001;
    model[5] = 16'h0000;
    repeat (4) @(posedge clk_ring);
    for (int a = 1; a < 6; a++) begin
      check_read(8'(a), model[a], "default after the core reset");
    end
    flags = '0;
    record = '0;
    repeat (20) @(posedge clk_ring);
    check_status("flags cleared by the core reset");
    check_core("after the core reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("ring_node failed");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
