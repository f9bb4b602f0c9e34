// Scan mode reset override
module scan_mode_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD = 61.094;
  localparam real BAND_PERIOD = 97.75;
  localparam real RESET_LENGTH = 250.0;
  localparam real EDGE_MARGIN = 1.0;
  localparam real WATCHDOG = 20000.0;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  GAP_CYCLES = 3;
  localparam int  MAX_CYCLES = 256;
  localparam int  PACKETS = 8;

  // scan_mode rises this long after a clk_ring rise, early in the cycle or late. Both stay more
  // than 1 ns from every clock edge and more than one clk_core period from the next clk_ring rise.
  localparam real EARLY_OFFSET = 18.0;
  localparam real LATE_OFFSET = 42.8;

  // ring
  localparam logic [3:0]  NODE = 4'h5;
  localparam logic [3:0]  OTHER_NODE = 4'h3;
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_SCRATCH = 8'h05;
  localparam logic [15:0] ID_VALUE = 16'h0A20;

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

  // run settings
  real         core_period = 12.218;
  string       held = "all";
  bit          late = 1'b0;
  bit          hold_core;
  bit          hold_l1;
  bit          hold_l5;
  bit          hold_ring;
  string       held_ports;

  // run state
  int          error_count = 0;
  bit          scan_started = 1'b0;
  realtime     scan_rise_time = 0.0;
  realtime     last_edge_time = 0.0;
  int          ring_cycle = 0;
  logic [8:0]  expected [MAX_CYCLES];
  int          packet_of [MAX_CYCLES];
  int          byte_of [MAX_CYCLES];
  string       packet_names [PACKETS];
  int          packet_errors [PACKETS];
  int          packets_sent = 0;
  int          packets_checked = 0;
  int          bytes_checked = 0;

  orkney_aj dut (.*);

  // clocks, each with its own phase
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 12.218;
    end
    forever #(core_period / 2.0) clk_core = !clk_core;
  end
  initial begin
    #3.0;
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end
  initial begin
    #11.0;
    forever #(BAND_PERIOD / 2.0) clk_l1 = !clk_l1;
  end
  initial begin
    #37.0;
    forever #(BAND_PERIOD / 2.0) clk_l5 = !clk_l5;
  end

  always @(clk_core or clk_ring or clk_l1 or clk_l5) begin
    last_edge_time = $realtime;
  end

  function automatic void fail(string message);
    error_count++;
    $display("scan_mode_tb: ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string hex(logic [8:0] entry);
    return entry[8] === 1'b1 ? $sformatf("%02h", entry[7:0]) : "--";
  endfunction

  // count clk_ring rises from scan_mode's rise, and check that byte 0 comes at the first
  always @(posedge clk_ring) begin
    if (scan_started) begin
      ring_cycle++;
      if (ring_cycle == 1 && !(ring_in_valid === 1'b1 && packet_of[1] == 0 && byte_of[1] == 0)) begin
        fail("byte 0 of the first packet is not at the first clk_ring rise after scan_mode rose");
      end
      if (ring_cycle >= MAX_CYCLES - 2) begin
        fail("the run is longer than its byte table");
      end
    end
  end

  // Check the ring output in the low phase after each rise. The byte taken at rise n leaves after
  // rise n + 1, so the output after rise 1 must be idle, whatever the ring held before scan_mode rose.
  always @(negedge clk_ring) begin
    int taken;
    int packet;
    logic [8:0] seen;
    if (scan_started && ring_cycle >= 1) begin
      taken = ring_cycle - 1;
      seen = {ring_out_valid, ring_out_data};
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        fail($sformatf("ring output unknown after rise %0d: valid %b, data %b", ring_cycle, ring_out_valid,
                       ring_out_data));
      end else if (expected[taken][8] !== 1'b1) begin
        if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid high after rise %0d, but no byte was taken at rise %0d", ring_cycle, taken));
        end
      end else begin
        packet = packet_of[taken];
        bytes_checked++;
        if (seen !== expected[taken]) begin
          packet_errors[packet]++;
          fail($sformatf("%s, byte %0d: ring output %s after rise %0d, expected %s", packet_names[packet],
                         byte_of[taken], hex(seen), ring_cycle, hex(expected[taken])));
        end
        if (byte_of[taken] == 3) begin
          packets_checked++;
          if (packet_errors[packet] == 0) begin
            $display("scan_mode_tb: %s, taken from rise %0d: passed", packet_names[packet], taken - 3);
          end
        end
      end
    end
  end

  // Raise scan_mode and scan_en together, away from every clock edge.
  task automatic enter_scan(real offset);
    #(offset);
    if ($realtime - last_edge_time < EDGE_MARGIN) begin
      fail($sformatf("scan_mode rises %0.3f ns after a clock edge", $realtime - last_edge_time));
    end
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_rise_time = $realtime;
    scan_started = 1'b1;
    $display("scan_mode_tb: scan_mode and scan_en raised at %0.3f ns, %0.1f ns after a clk_ring rise", $realtime,
             offset);
    #(EDGE_MARGIN);
    if (last_edge_time >= scan_rise_time) begin
      fail($sformatf("a clock edge comes %0.3f ns after scan_mode rose", last_edge_time - scan_rise_time));
    end
  endtask

  // Send one packet on the next four rises and note what must leave the ring for each byte.
  // Node 5 sets done, and a read replaces bytes 2 and 3 with the register; other packets pass.
  task automatic send_packet(string name, logic write, logic [3:0] node, logic [7:0] address,
                             logic [15:0] data, logic [15:0] value);
    logic [7:0] bytes [4];
    logic [7:0] leaving [4];
    int packet;
    packet = packets_sent++;
    packet_names[packet] = name;
    packet_errors[packet] = 0;
    bytes = '{{write, 1'b0, 2'b00, node}, address, data[15:8], data[7:0]};
    leaving = bytes;
    if (node == NODE) begin
      leaving[0][6] = 1'b1;
      if (!write) begin
        leaving[2] = value[15:8];
        leaving[3] = value[7:0];
      end
    end
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_ring);
      ring_in_data = bytes[i];
      ring_in_valid = 1'b1;
      expected[ring_cycle + 1] = {1'b1, leaving[i]};
      packet_of[ring_cycle + 1] = packet;
      byte_of[ring_cycle + 1] = i;
    end
    @(negedge clk_ring);
    ring_in_data = 8'hA7;
    ring_in_valid = 1'b0;
    repeat (GAP_CYCLES - 1) @(negedge clk_ring);
  endtask

  // watchdog
  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    foreach (expected[n]) begin
      expected[n] = 9'h000;
      packet_of[n] = -1;
      byte_of[n] = -1;
    end

    // choose the reset ports that stay low
    void'($value$plusargs("held=%s", held));
    late = $test$plusargs("late");
    case (held)
      "all": {hold_core, hold_l1, hold_l5, hold_ring} = 4'b1111;
      "core": {hold_core, hold_l1, hold_l5, hold_ring} = 4'b1000;
      "ring": {hold_core, hold_l1, hold_l5, hold_ring} = 4'b0001;
      "bands": {hold_core, hold_l1, hold_l5, hold_ring} = 4'b0110;
      default: begin
        fail($sformatf("unknown +held=%s, give all, core, ring or bands", held));
        {hold_core, hold_l1, hold_l5, hold_ring} = 4'b1111;
      end
    endcase

    // Assert every reset after time zero, so that four-state simulation sees the fall.
    #1.0;
    rst_core_n = 1'b0;
    rst_l1_n = 1'b0;
    rst_l5_n = 1'b0;
    rst_ring_n = 1'b0;
    held_ports = "";
    if (hold_core) held_ports = {held_ports, " rst_core_n"};
    if (hold_l1) held_ports = {held_ports, " rst_l1_n"};
    if (hold_l5) held_ports = {held_ports, " rst_l5_n"};
    if (hold_ring) held_ports = {held_ports, " rst_ring_n"};
    $display("scan_mode_tb: clk_core %0.3f ns, all four resets low; held through scan mode:%s", core_period, held_ports);
    #(RESET_LENGTH);

    // release the others and let their synchronizers settle
    @(negedge clk_ring);
    rst_core_n = hold_core ? 1'b0 : 1'b1;
    rst_l1_n = hold_l1 ? 1'b0 : 1'b1;
    rst_l5_n = hold_l5 ? 1'b0 : 1'b1;
    rst_ring_n = hold_ring ? 1'b0 : 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_ring);

    // Raise scan mode in the cycle before the first packet's byte 0 is taken. The late run puts
    // byte 0 on the ring before scan_mode rises.
    @(posedge clk_ring);
    fork
      enter_scan(late ? LATE_OFFSET : EARLY_OFFSET);
    join_none
    send_packet("ID read at the first rise", 1'b0, NODE, REG_ID, 16'hC33C, ID_VALUE);
    send_packet("second ID read", 1'b0, NODE, REG_ID, 16'h0000, ID_VALUE);
    send_packet("SCRATCH read", 1'b0, NODE, REG_SCRATCH, 16'hFFFF, 16'h0000);
    send_packet("SCRATCH write A55A", 1'b1, NODE, REG_SCRATCH, 16'hA55A, 16'h0000);
    send_packet("SCRATCH read-back A55A", 1'b0, NODE, REG_SCRATCH, 16'h0000, 16'hA55A);
    send_packet("SCRATCH write 5AA5", 1'b1, NODE, REG_SCRATCH, 16'h5AA5, 16'h0000);
    send_packet("SCRATCH read-back 5AA5", 1'b0, NODE, REG_SCRATCH, 16'h0000, 16'h5AA5);
    send_packet("ID read for node 3, passed on", 1'b0, OTHER_NODE, REG_ID, 16'h1234, 16'h0000);
    repeat (4) @(negedge clk_ring);

    // judge the run
    $display("scan_mode_tb: %0d of %0d packets and %0d bytes checked, %0d errors", packets_checked, packets_sent,
             bytes_checked, error_count);
    if (packets_checked != PACKETS || bytes_checked != 4 * PACKETS) begin
      fail("not every packet left the ring");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan_mode_tb: %0d errors", error_count);
    end
    $finish;
  end

endmodule
