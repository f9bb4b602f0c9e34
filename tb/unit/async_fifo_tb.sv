// Asynchronous FIFO unit testbench
module async_fifo_tb;

  logic        write_clk = 1'b0;
  logic        read_clk = 1'b0;
  // Start with the resets released, so that the first phase's reset is a falling edge. A four-state
  // simulator gives no edge for a declaration's value, and the write side would stay unknown.
  logic        write_rst_n = 1'b1;
  logic        read_rst_n = 1'b1;
  logic        write_enable = 1'b0;
  logic [15:0] write_data = '0;
  logic        read_flush = 1'b0;
  logic        read_enable;
  logic [15:0] read_data;
  logic        empty;
  logic [15:0] expected [$];
  logic        write_running = 1'b0;
  logic        write_hold = 1'b0;
  real         write_half = 48.875;
  int          errors = 0;
  int          transfers = 0;

  async_fifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (3)
  ) dut (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_enable (write_enable),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_flush   (read_flush),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .empty        (empty)
  );

  always #6.109 read_clk = !read_clk;

  initial forever begin
    if (write_running) begin
      #(write_half) write_clk = 1'b1;
      #(write_half) write_clk = 1'b0;
    end else begin
      #1;
    end
  end

  // write random data on random edges
  always @(posedge write_clk) begin
    if (write_enable) begin
      expected.push_back(write_data);
    end
    #3;
    write_enable = !write_hold && $urandom_range(0, 3) != 0;
    write_data = 16'($urandom);
  end

  // pop whenever data is there
  assign read_enable = !read_flush;

  always @(posedge read_clk) begin
    if (read_rst_n && read_enable && !empty && !read_flush) begin
      if (expected.size() == 0) begin
        $display("FAIL pop from a FIFO with nothing written at %0t", $time);
        errors++;
      end else if (read_data !== expected[0]) begin
        $display("FAIL read %h expected %h at %0t", read_data, expected[0], $time);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
        transfers++;
      end
    end
  end

  initial begin
    for (int phase = 0; phase < 24; phase++) begin
      // stop the write clock and restart it at a random phase and rate
      write_running = 1'b0;
      #($urandom_range(1, 5000) * 0.01);
      write_half = (phase % 3 == 0) ? 24.4 + $urandom_range(0, 100) * 0.01 : 48.875 + $urandom_range(0, 50) * 0.01;
      if (phase % 8 == 0) begin
        write_rst_n = 1'b0;
        read_rst_n = 1'b0;
        expected.delete();
        #20;
        write_rst_n = 1'b1;
        read_rst_n = 1'b1;
      end
      write_running = 1'b1;
      #($urandom_range(4000, 12000) * 1.0);

      // drain, then flush with writes in flight
      if (phase % 4 == 3) begin
        @(negedge read_clk);
        read_flush = 1'b1;
        repeat ($urandom_range(1, 40)) @(negedge read_clk);
        // stop writing so the flush catches every write made so far
        write_hold = 1'b1;
        repeat (2) @(posedge write_clk);
        repeat (4) @(negedge read_clk);
        expected.delete();
        write_hold = 1'b0;
        read_flush = 1'b0;
        $display("async_fifo: phase %0d flushed", phase);
      end else begin
        $display("async_fifo: phase %0d, %0d transfers so far", phase, transfers);
      end
    end
    write_running = 1'b0;
    #500;
    if (expected.size() != 0) begin
      $display("FAIL %0d samples left behind", expected.size());
      errors++;
    end
    if (errors == 0 && transfers > 1000) begin
      $display("%0d transfers checked", transfers);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d transfers", errors, transfers);
      $error("async_fifo failed");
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
