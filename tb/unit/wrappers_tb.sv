// Wrapper unit testbench
module wrappers_tb;

  logic       clk = 1'b0;
  logic       rst_n_in = 1'b0;
  logic       scan_mode = 1'b0;
  logic       rst_n_out;
  logic       sync_rst_n = 1'b0;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gclk;
  int         errors = 0;
  int         gated_edges = 0;

  // memories and port clocks
  logic        memory_rst_n = 1'b0;
  logic        access = 1'b0;
  logic        port_clk;
  int          port_rises = 0;
  logic        we = 1'b0;
  logic        wbank = 1'b0;
  logic [7:0]  waddr = '0;
  logic [31:0] wdata = '0;
  logic [3:0]  wmask = '0;
  logic        re = 1'b0;
  logic        rbank = 1'b0;
  logic [7:0]  raddr = '0;
  logic [31:0] single_rdata;
  logic [31:0] banked_rdata;
  logic        banked = 1'b0;
  int          cycle = 0;
  int          read_rises = 0;
  int          write_rises = 0;
  logic [31:0] model [2][256];
  logic [31:0] expected [int];
  int          reads_checked = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_out)
  );

  sync_bits #(
    .WIDTH (3)
  ) u_sync_bits (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
  end

  port_clock u_port_clock (
    .clk      (clk),
    .rst_n    (memory_rst_n),
    .access   (access),
    .port_clk (port_clk)
  );

  always @(posedge port_clk) begin
    port_rises <= port_rises + 1;
  end

  sram_256x32 u_single (
    .clk   (clk),
    .rst_n (memory_rst_n),
    .we    (we && !banked),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask),
    .re    (re && !banked),
    .raddr (raddr),
    .rdata (single_rdata)
  );

  sram_banked_256x32 u_banked (
    .clk   (clk),
    .rst_n (memory_rst_n),
    .we    (we && banked),
    .wbank (wbank),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask),
    .re    (re && banked),
    .rbank (rbank),
    .raddr (raddr),
    .rdata (banked_rdata)
  );

  always @(posedge u_single.clk0) begin
    write_rises <= write_rises + 1;
  end

  always @(posedge u_single.clk1) begin
    read_rises <= read_rises + 1;
  end

  // Request in the cycle that the next edge ends. A write lands in the model at once, since a read
  // in a later cycle must see it.
  task automatic request_write(input logic bank, input logic [7:0] address, input logic [31:0] data,
                               input logic [3:0] mask);
    we = 1'b1;
    wbank = bank;
    waddr = address;
    wdata = data;
    wmask = mask;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        model[bank][address][8 * lane +: 8] = data[8 * lane +: 8];
      end
    end
  endtask

  task automatic request_read(input logic bank, input logic [7:0] address);
    re = 1'b1;
    rbank = bank;
    raddr = address;
    expected[cycle + 4] = model[bank][address];
  endtask

  task automatic idle();
    we = 1'b0;
    re = 1'b0;
  endtask

  // check each read in the fourth cycle after its request
  always @(negedge clk) begin
    if (expected.exists(cycle)) begin
      check((banked ? banked_rdata : single_rdata) === expected[cycle],
            $sformatf("read data %08h in cycle %0d, expected %08h", banked ? banked_rdata : single_rdata, cycle,
                      expected[cycle]));
      expected.delete(cycle);
      reads_checked++;
    end
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  // count gated edges over a window of eight clocks
  task automatic gated_window(input logic gate_enable, input logic gate_test, input int expected, input string what);
    int start;
    @(negedge clk);
    enable = gate_enable;
    test_enable = gate_test;
    @(negedge clk);
    start = gated_edges;
    repeat (8) @(negedge clk);
    check(gated_edges - start == expected, what);
  endtask

  initial begin
    $display("wrappers: reset_sync");
    repeat (3) @(negedge clk);
    check(rst_n_out === 1'b0, "reset held");
    #2 rst_n_in = 1'b1;
    @(posedge clk);
    #1 check(rst_n_out === 1'b0, "released after one edge");
    @(posedge clk);
    #1 check(rst_n_out === 1'b1, "released after two edges");
    #3 rst_n_in = 1'b0;
    #0.5 check(rst_n_out === 1'b0, "asynchronous assertion");
    scan_mode = 1'b1;
    #0.5 check(rst_n_out === 1'b1, "scan mode releases");
    scan_mode = 1'b0;
    rst_n_in = 1'b1;

    $display("wrappers: sync_bits");
    @(negedge clk);
    check(sync_q === 3'b000, "synchronizer reset");
    sync_rst_n = 1'b1;
    sync_d = 3'b101;
    @(posedge clk);
    #1 check(sync_q === 3'b000, "synchronizer after one edge");
    @(posedge clk);
    #1 check(sync_q === 3'b101, "synchronizer after two edges");

    $display("wrappers: clock_gate");
    gated_window(1'b0, 1'b0, 0, "gate closed");
    gated_window(1'b1, 1'b0, 8, "gate open");
    gated_window(1'b0, 1'b1, 8, "test enable");

    // enable changing while the clock is high must not cut a pulse
    @(posedge clk);
    #1 enable = 1'b0;
    test_enable = 1'b0;
    check(gclk === 1'b1, "pulse kept while enable falls");
    @(negedge clk);
    check(gclk === 1'b0, "gated clock low");
    @(posedge clk);
    #1 enable = 1'b1;
    check(gclk === 1'b0, "no pulse while enable rises");

    $display("wrappers: port_clock");
    @(negedge clk);
    memory_rst_n = 1'b1;
    check(port_clk === 1'b0, "port clock low after reset");
    access = 1'b1;
    repeat (6) @(negedge clk);
    access = 1'b0;
    repeat (2) @(negedge clk);
    check(port_rises == 3, $sformatf("%0d port clock rises in six cycles of access, expected 3", port_rises));
    access = 1'b1;
    @(posedge clk);
    #1 check(port_clk === 1'b1, "port clock rises at the edge after an access");
    access = 1'b0;
    @(posedge clk);
    #1 check(port_clk === 1'b0, "port clock falls one cycle later");

    $display("wrappers: sram_256x32");
    for (int n = 0; n < 8; n++) begin
      @(negedge clk);
      request_write(1'b0, 8'(n), 32'h1000_0001 * (n + 1), 4'hf);
      @(negedge clk);
      idle();
    end
    @(negedge clk);
    request_write(1'b0, 8'd3, 32'hA5A5_5A5A, 4'b0101);
    @(negedge clk);
    idle();
    @(negedge clk);
    request_write(1'b0, 8'd4, 32'hC3C3_3C3C, 4'b1010);
    request_read(1'b0, 8'd3);
    @(negedge clk);
    idle();
    for (int n = 0; n < 8; n++) begin
      @(negedge clk);
      request_read(1'b0, 8'(7 - n));
      @(negedge clk);
      idle();
    end
    repeat (6) @(negedge clk);
    check(write_rises == 10, $sformatf("%0d write port clock rises for 10 writes", write_rises));
    check(read_rises == 9, $sformatf("%0d read port clock rises for 9 reads", read_rises));

    // two banks read and written in consecutive cycles, one bank every other cycle
    $display("wrappers: sram_banked_256x32");
    banked = 1'b1;
    for (int n = 0; n < 16; n++) begin
      @(negedge clk);
      request_write(1'(n), 8'(n / 2), 32'hB000_0000 + 32'(n), 4'hf);
    end
    @(negedge clk);
    idle();
    for (int n = 0; n < 16; n++) begin
      @(negedge clk);
      request_read(1'(n + 1), 8'(7 - n / 2));
    end
    @(negedge clk);
    idle();
    repeat (6) @(negedge clk);
    check(reads_checked == 25, $sformatf("%0d reads checked, expected 25", reads_checked));

    // On request, read one port in two consecutive cycles, which the wrapper's assertion must stop
    if ($test$plusargs("consecutive")) begin
      $display("wrappers: one read port requested in two consecutive cycles");
      banked = 1'b0;
      @(negedge clk);
      request_read(1'b0, 8'd1);
      @(negedge clk);
      request_read(1'b0, 8'd2);
      @(negedge clk);
      idle();
      repeat (6) @(negedge clk);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("wrappers failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
