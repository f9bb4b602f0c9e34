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

  always #5 clk = !clk;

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
