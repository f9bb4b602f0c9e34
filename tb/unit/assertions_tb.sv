// Assertion demonstration testbench
module assertions_tb;
  import orkney_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  string       test_case;
  int          errors = 0;

  // one memory wrapper
  logic        we = 1'b0;
  logic [7:0]  waddr = '0;
  logic [31:0] wdata = '0;
  logic        re = 1'b0;
  logic [7:0]  raddr = '0;
  logic [31:0] rdata;

  // one overlap-add with its output reads granted by the bench
  logic        pop = 1'b0;
  logic        output_request;
  logic [8:0]  output_raddr;
  logic        output_grant = 1'b0;
  logic        sum_re;
  logic [8:0]  sum_raddr;
  logic        synthesis_we;
  logic [8:0]  synthesis_waddr;
  logic [31:0] synthesis_wdata;
  logic        drain_done;
  logic [7:0]  cor_i;
  logic [7:0]  cor_q;
  logic        cor_valid;
  bit          grant_always = 1'b0;
  int          outputs = 0;

  always #5 clk = !clk;

  sram_256x32 u_memory (
    .clk   (clk),
    .rst_n (rst_n),
    .we    (we),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (4'b1111),
    .re    (re),
    .raddr (raddr),
    .rdata (rdata)
  );

  overlap_add #(
    .BAND (1'b0)
  ) u_overlap_add (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (1'b0),
    .fft_out_re      (16'd0),
    .fft_out_im      (16'd0),
    .tag_valid       (1'b0),
    .tag_band        (1'b0),
    .tag_dir         (1'b0),
    .tag_bin         (7'd0),
    .tag_frame       (8'd0),
    .tag_first_frame (1'b0),
    .pop             (pop),
    .draining        (1'b0),
    .drain_tick      (1'b0),
    .drain_done      (drain_done),
    .sum_re          (sum_re),
    .sum_raddr       (sum_raddr),
    .output_request  (output_request),
    .output_raddr    (output_raddr),
    .output_grant    (output_grant),
    .synthesis_rdata (32'd0),
    .synthesis_we    (synthesis_we),
    .synthesis_waddr (synthesis_waddr),
    .synthesis_wdata (synthesis_wdata),
    .cor_i           (cor_i),
    .cor_q           (cor_q),
    .cor_valid       (cor_valid)
  );

  // Grant each output request at once, as the synthesis port does outside the overlap-add windows.
  // The queue case grants in every cycle, requested or not, as a faulty arbiter would.
  always @(negedge clk) begin
    output_grant <= grant_always || output_request;
    if (cor_valid) begin
      outputs++;
    end
  end

  // request the wrapper's ports every other cycle, or one port twice in a row
  task automatic memory_requests(bit twice_write, bit twice_read);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      we = i % 2 == 0 || (twice_write && i == 21);
      waddr = 8'(i);
      wdata = 32'(i * 32'h0101_0101);
      re = i % 2 == 1 || (twice_read && i == 24);
      raddr = 8'(i - 1);
    end
    @(negedge clk);
    we = 1'b0;
    re = 1'b0;
  endtask

  // pop samples every eight cycles, 40 beyond the group delay
  task automatic pop_samples();
    for (int i = 0; i < GROUP_DELAY + 40; i++) begin
      @(negedge clk);
      pop = 1'b1;
      @(negedge clk);
      pop = 1'b0;
      repeat (6) @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "control";
    end
    $display("assertions: case %s", test_case);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // run the case
    case (test_case)
      "control": begin
        memory_requests(1'b0, 1'b0);
        pop_samples();
        repeat (16) @(negedge clk);
        if (outputs != 40) begin
          $display("BENCH FAIL: %0d outputs, expected 40", outputs);
          errors++;
        end
      end
      "write": begin
        $display("assertions: the write port requested in two consecutive cycles");
        memory_requests(1'b1, 1'b0);
      end
      "read": begin
        $display("assertions: the read port requested in two consecutive cycles");
        memory_requests(1'b0, 1'b1);
      end
      "queue": begin
        $display("assertions: output reads granted in every cycle, requested or not");
        grant_always = 1'b1;
        repeat (40) @(negedge clk);
      end
      default: begin
        $display("BENCH FAIL: unknown case %s", test_case);
        errors++;
      end
    endcase
    repeat (8) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
