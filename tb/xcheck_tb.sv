// Four-state reset check
module xcheck_tb;

  localparam real CORE_PERIOD = 12.218;
  localparam real BAND_PERIOD = 8.0 * CORE_PERIOD;
  localparam real RING_PERIOD = 61.094;
  localparam real RESET_LENGTH = 400.0;
  localparam int  REPORT_LIMIT = 10;
  localparam logic [7:0] REGISTERS [10] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B};

  // ports
  logic        clk_core = 1'b0;
  logic        clk_l1 = 1'b0;
  logic        clk_l5 = 1'b0;
  logic        clk_ring = 1'b0;
  logic [7:0]  l1_i = '0;
  logic [7:0]  l1_q = '0;
  logic [7:0]  l5_i = '0;
  logic [7:0]  l5_q = '0;
  logic        l1_stop_req = 1'b0;
  logic        l5_stop_req = 1'b0;
  logic        l1_stop_ack;
  logic        l5_stop_ack;
  logic [7:0]  cor_l1_i;
  logic [7:0]  cor_l1_q;
  logic [7:0]  cor_l5_i;
  logic [7:0]  cor_l5_q;
  logic        cor_l1_valid;
  logic        cor_l5_valid;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        rst_core_n = 1'b1;
  logic        rst_l1_n = 1'b1;
  logic        rst_l5_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  // run state
  int          check_cycles = 8000;
  int          core_cycle = 0;
  bit          checking = 1'b0;
  int          unknown_count = 0;
  int          core_samples = 0;
  int          ring_samples = 0;
  int          valid_l1 = 0;
  int          valid_l5 = 0;
  int          valid_ring = 0;
  int unsigned random_state = 32'h1234_5678;

  orkney_aj dut (.*);

  // clocks, each band with its own phase
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  initial begin
    #3.0;
    forever #(BAND_PERIOD / 2.0) clk_l1 = !clk_l1;
  end
  initial begin
    #41.0;
    forever #(BAND_PERIOD / 2.0) clk_l5 = !clk_l5;
  end
  initial begin
    #17.0;
    forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
  end

  // Draw samples from a fixed sequence, so that every run sees the same data.
  function automatic logic [7:0] next_byte();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state[31:24];
  endfunction

  // change the samples 20 ns after each band clock edge
  always @(posedge clk_l1) begin
    #20.0;
    l1_i = next_byte();
    l1_q = next_byte();
  end
  always @(posedge clk_l5) begin
    #20.0;
    l5_i = next_byte();
    l5_q = next_byte();
  end

  // Report one unknown value, the first few in full.
  task automatic unknown(string name, logic [15:0] value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("xcheck: %t core cycle %0d: %s is %b", $realtime, core_cycle, name, value);
    end
  endtask

  // check the core outputs at every clk_core edge
  always @(posedge clk_core) begin
    core_cycle++;
    if (checking) begin
      core_samples++;
      if ($isunknown(l1_stop_ack)) unknown("l1_stop_ack", 16'(l1_stop_ack));
      if ($isunknown(l5_stop_ack)) unknown("l5_stop_ack", 16'(l5_stop_ack));
      if ($isunknown(cor_l1_valid)) unknown("cor_l1_valid", 16'(cor_l1_valid));
      if ($isunknown(cor_l5_valid)) unknown("cor_l5_valid", 16'(cor_l5_valid));
      // Leave scan_out out in functional mode. It shows the last flop of each
      // chain, which may be a data flop without a reset until data reaches it.
      if (cor_l1_valid === 1'b1) begin
        valid_l1++;
        if ($isunknown({cor_l1_i, cor_l1_q})) unknown("cor_l1_i, cor_l1_q", 16'({cor_l1_i, cor_l1_q}));
      end
      if (cor_l5_valid === 1'b1) begin
        valid_l5++;
        if ($isunknown({cor_l5_i, cor_l5_q})) unknown("cor_l5_i, cor_l5_q", 16'({cor_l5_i, cor_l5_q}));
      end
    end
  end

  // check the ring output at every clk_ring edge
  always @(posedge clk_ring) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 16'(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        valid_ring++;
        if ($isunknown(ring_out_data)) unknown("ring_out_data", 16'(ring_out_data));
      end
    end
  end

  // Send one four-byte packet, changing the inputs on the falling edge.
  task automatic send_packet(logic write, logic [3:0] node, logic [7:0] address, logic [15:0] data);
    logic [7:0] bytes [4];
    bytes[0] = {write, 1'b0, 2'b00, node};
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_ring);
      ring_in_data = bytes[i];
      ring_in_valid = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    repeat (4) @(negedge clk_ring);
  endtask

  // Pulse one reset alone, released near a band clock's falling edge.
  task automatic pulse(ref logic reset_n, input string name);
    $display("xcheck: %t core cycle %0d: %s pulsed", $realtime, core_cycle, name);
    @(negedge clk_l1);
    reset_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge clk_l1);
    reset_n = 1'b1;
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", check_cycles)) begin
      $display("xcheck: %0d core cycles requested", check_cycles);
    end

    // Pulse all four resets together with every clock running.
    #5.0;
    rst_core_n = 1'b0;
    rst_l1_n = 1'b0;
    rst_l5_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge clk_l1);
    rst_core_n = 1'b1;
    rst_l1_n = 1'b1;
    rst_l5_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("xcheck: %t resets released, checking %0d core cycles", $realtime, check_cycles);
    checking = 1'b1;

    // Read every register at its reset value, then write SCRATCH and pass a packet for another node.
    foreach (REGISTERS[i]) begin
      send_packet(1'b0, 4'h5, REGISTERS[i], 16'h0000);
    end
    send_packet(1'b1, 4'h5, 8'h05, 16'hA5C3);
    send_packet(1'b0, 4'h5, 8'h05, 16'h0000);
    send_packet(1'b0, 4'h3, 8'h01, 16'h1234);

    // On request, restart one band and the ring alone once the outputs run.
    if ($test$plusargs("restarts")) begin
      wait (core_cycle >= check_cycles / 2);
      pulse(rst_l5_n, "rst_l5_n");
      wait (core_cycle >= check_cycles * 5 / 8);
      pulse(rst_ring_n, "rst_ring_n");
      send_packet(1'b0, 4'h5, 8'h08, 16'h0000);
    end
  end

  // Judge the run once the cycles are done.
  initial begin
    wait (checking);
    wait (core_cycle >= check_cycles + 60);
    $display("xcheck: %0d clk_core and %0d clk_ring edges checked", core_samples, ring_samples);
    $display("xcheck: valid outputs seen: %0d on L1, %0d on L5, %0d ring bytes", valid_l1, valid_l5, valid_ring);
    if (valid_l1 == 0 || valid_l5 == 0 || valid_ring == 0) begin
      $error("xcheck: an output never became valid, so its data went unchecked");
      $display("BENCH FAIL");
    end else if (unknown_count > 0) begin
      $error("xcheck: %0d unknown output samples after reset", unknown_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
