// FFT unit testbench
module fft128_tb;

  localparam int MAX_POINTS = 64 * 128;
  localparam int FLUSH_FRAMES = 2;
  localparam int CMULT_POINTS = 40000;
  localparam int CMULT_LATENCY = 4;

  logic               clk;
  logic               rst_n;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               in_dir;
  logic        [6:0]  in_pos;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic        [6:0]  out_pos;
  logic               out_dir;

  logic [35:0] stimulus [MAX_POINTS];
  logic [35:0] expected [MAX_POINTS];
  real         period_ns;
  string       cases;
  int          points;
  int          checked;
  int          mismatches;
  int          cycle;
  int          output_index;

  // Twiddle multiplier alone, for its rounded products
  logic signed [15:0] cmult_in_re;
  logic signed [15:0] cmult_in_im;
  logic        [6:0]  cmult_exponent;
  logic signed [15:0] cmult_out_re;
  logic signed [15:0] cmult_out_im;
  logic        [31:0] cmult_expected [CMULT_LATENCY + 1];
  int                 cmult_checked;
  int                 cmult_mismatches;

  // Delay lines alone, fed from a count that changes at every clk edge
  logic signed [15:0] probe_re;
  logic signed [15:0] probe_im;
  logic signed [15:0] probe_long_re;
  logic signed [15:0] probe_long_im;
  logic signed [15:0] probe_short_re;
  logic signed [15:0] probe_short_im;
  int                 probe_edges;
  int                 probe_checked;
  int                 probe_mismatches;

  // Second transform for the gates' test inputs
  logic               scan_counting;
  int                 scan_clock_edges;
  int                 scan_line_edges [4][8];
  int                 scan_mismatches;

  fft128 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_re(in_re),
    .in_im(in_im),
    .in_dir(in_dir),
    .in_pos(in_pos),
    .out_re(out_re),
    .out_im(out_im),
    .out_pos(out_pos),
    .out_dir(out_dir)
  );

  fft_cmult8 u_cmult8 (
    .clk(clk),
    .in_re(cmult_in_re),
    .in_im(cmult_in_im),
    .exponent(cmult_exponent),
    .out_re(cmult_out_re),
    .out_im(cmult_out_im)
  );

  fft_delay_lines #(
    .DELAY(64),
    .LINES(8)
  ) u_probe_long (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push_re(probe_re),
    .push_im(probe_im),
    .last_re(probe_long_re),
    .last_im(probe_long_im)
  );

  fft_delay_lines #(
    .DELAY(8),
    .LINES(8)
  ) u_probe_short (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push_re(probe_re),
    .push_im(probe_im),
    .last_re(probe_short_re),
    .last_im(probe_short_im)
  );

  // The core reset holds the phase at line 0 and scan_en is high, so only the test input of each
  // gate can pass the clock to lines 1 to 7. Its outputs are left open.
  fft128 dut_scan (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .in_re(16'sd0),
    .in_im(16'sd0),
    .in_dir(1'b0),
    .in_pos(7'd0),
    .out_re(),
    .out_im(),
    .out_pos(),
    .out_dir()
  );

  // Count clk edges and every line clock edge of stages 1 to 4 from the fourth clk edge on
  initial begin
    scan_counting = 1'b0;
    scan_clock_edges = 0;
    foreach (scan_line_edges[stage, line]) begin
      scan_line_edges[stage][line] = 0;
    end
    repeat (4) @(negedge clk);
    scan_counting = 1'b1;
  end

  always @(posedge clk) begin
    if (scan_counting) begin
      scan_clock_edges++;
    end
  end

  for (genvar line = 0; line < 8; line++) begin : g_scan_line
    always @(posedge dut_scan.u_s1.g_interleaved.u_lines.g_line[line].line_clk) begin
      if (scan_counting) begin
        scan_line_edges[0][line]++;
      end
    end
    always @(posedge dut_scan.u_s2.u_butterfly.g_interleaved.u_lines.g_line[line].line_clk) begin
      if (scan_counting) begin
        scan_line_edges[1][line]++;
      end
    end
    always @(posedge dut_scan.u_s3.g_interleaved.u_lines.g_line[line].line_clk) begin
      if (scan_counting) begin
        scan_line_edges[2][line]++;
      end
    end
    always @(posedge dut_scan.u_s4.u_butterfly.g_interleaved.u_lines.g_line[line].line_clk) begin
      if (scan_counting) begin
        scan_line_edges[3][line]++;
      end
    end
  end

  // Compare each line clock's edges with clk's
  task automatic check_scan_gates();
    scan_mismatches = 0;
    foreach (scan_line_edges[stage, line]) begin
      if (scan_line_edges[stage][line] != scan_clock_edges) begin
        scan_mismatches++;
        $error("fft128_tb: stage %0d line %0d clock rose %0d times in scan shift, clk %0d", stage + 1, line,
               scan_line_edges[stage][line], scan_clock_edges);
      end
    end
    $display("fft128_tb: line clocks in scan shift, 32 lines over %0d edges, %0d mismatches", scan_clock_edges,
             scan_mismatches);
  endtask

  // Change the pushed word at every edge from a clk register, as the butterfly does. A gated line
  // that took the word after this update would read one edge late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_re <= '0;
      probe_im <= '0;
      probe_edges <= 0;
    end else begin
      probe_re <= probe_re + 16'sd1;
      probe_im <= probe_im - 16'sd3;
      probe_edges <= probe_edges + 1;
    end
  end

  // Expect the word pushed DELAY edges before: the count started at the reset's release
  always @(negedge clk) begin
    if (rst_n === 1'b1 && probe_edges > 64) begin
      probe_checked++;
      if (probe_long_re !== 16'(probe_edges - 64) || probe_long_im !== 16'(-3 * (probe_edges - 64))) begin
        probe_mismatches++;
        if (probe_mismatches <= 10) begin
          $error("fft128_tb: 64-edge lines after edge %0d: got (%0d, %0d), expected (%0d, %0d)", probe_edges,
                 probe_long_re, probe_long_im, 16'(probe_edges - 64), 16'(-3 * (probe_edges - 64)));
        end
      end
    end
    if (rst_n === 1'b1 && probe_edges > 8) begin
      probe_checked++;
      if (probe_short_re !== 16'(probe_edges - 8) || probe_short_im !== 16'(-3 * (probe_edges - 8))) begin
        probe_mismatches++;
        if (probe_mismatches <= 10) begin
          $error("fft128_tb: 8-edge lines after edge %0d: got (%0d, %0d), expected (%0d, %0d)", probe_edges,
                 probe_short_re, probe_short_im, 16'(probe_edges - 8), 16'(-3 * (probe_edges - 8)));
        end
      end
    end
  end

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.218;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #(period_ns * 1.0e6);
    $error("fft128_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Check one output point against the model
  task automatic check_output(input int index);
    logic [35:0] want;
    want = expected[index];
    checked++;
    if (out_dir !== want[32] || out_re !== want[31:16] || out_im !== want[15:0]
        || out_pos !== 7'(index % 128)) begin
      mismatches++;
      if (mismatches <= 10) begin
        $error("fft128_tb: frame %0d position %0d: got dir %0b pos %0d (%0d, %0d), expected dir %0b (%0d, %0d)",
               index / 128, index % 128, out_dir, out_pos, out_re, out_im, want[32],
               $signed(want[31:16]), $signed(want[15:0]));
      end
    end
  endtask

  function automatic logic signed [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  // Give the model's product with twiddle exponent 0, 16, 32 or 48: (a + jb)(c + jd), rounded from 14 fraction bits
  function automatic logic [31:0] twiddle_product(input logic signed [15:0] a, input logic signed [15:0] b,
                                                  input logic [6:0] exponent);
    longint c;
    longint d;
    case (exponent)
      7'd16: begin c = 11585; d = -11585; end
      7'd32: begin c = 0; d = -16384; end
      7'd48: begin c = -11585; d = -11585; end
      default: begin c = 16384; d = 0; end
    endcase
    return {saturate((a * c - b * d + 8192) >>> 14), saturate((a * d + b * c + 8192) >>> 14)};
  endfunction

  // Drive random full-scale operands into the multiplier alone and compare every product. A product
  // rounds wrong in only a few of a thousand operands when one of its fraction bits is lost.
  task automatic check_cmult8();
    logic [31:0] got;
    logic [31:0] want;
    cmult_checked = 0;
    cmult_mismatches = 0;
    for (int i = 0; i < CMULT_POINTS + CMULT_LATENCY; i++) begin
      if (i >= CMULT_LATENCY) begin
        got = {cmult_out_re, cmult_out_im};
        want = cmult_expected[(i - CMULT_LATENCY) % (CMULT_LATENCY + 1)];
        cmult_checked++;
        if (got !== want) begin
          cmult_mismatches++;
          if (cmult_mismatches <= 10) begin
            $error("fft128_tb: fft_cmult8 product %0d: got (%0d, %0d), expected (%0d, %0d)", i - CMULT_LATENCY,
                   $signed(got[31:16]), $signed(got[15:0]), $signed(want[31:16]), $signed(want[15:0]));
          end
        end
      end
      cmult_in_re = 16'($urandom);
      cmult_in_im = 16'($urandom);
      cmult_exponent = 7'(16 * $urandom_range(3));
      cmult_expected[i % (CMULT_LATENCY + 1)] = twiddle_product(cmult_in_re, cmult_in_im, cmult_exponent);
      @(negedge clk);
    end
    $display("fft128_tb: fft_cmult8 %0d products checked, %0d mismatches", cmult_checked, cmult_mismatches);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/fft_unit";
    end
    for (int i = 0; i < MAX_POINTS; i++) begin
      stimulus[i] = 'x;
      expected[i] = 'x;
    end
    $readmemh({cases, "/fft_in.hex"}, stimulus);
    $readmemh({cases, "/fft_out.hex"}, expected);
    points = 0;
    while (points < MAX_POINTS && !$isunknown(stimulus[points])) begin
      points++;
    end
    if (points == 0 || points % 128 != 0 || $isunknown(expected[points - 1])) begin
      $error("fft128_tb: cannot read whole frames from %s", cases);
      $display("BENCH FAIL");
      $finish;
    end
    $display("fft128_tb: %0d frames from %s, latency %0d", points / 128, cases, orkney_pkg::FFT_LATENCY);

    // Reset
    rst_n = 1'b0;
    in_re = '0;
    in_im = '0;
    in_dir = 1'b0;
    in_pos = '0;
    checked = 0;
    mismatches = 0;
    probe_checked = 0;
    probe_mismatches = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Feed the frames back to back, then random flush frames, and compare every output point
    for (cycle = 0; cycle < points + FLUSH_FRAMES * 128; cycle++) begin
      output_index = cycle - orkney_pkg::FFT_LATENCY;
      if (output_index >= 0 && output_index < points) begin
        check_output(output_index);
      end else if (cycle > 0 && out_pos !== 7'((cycle - orkney_pkg::FFT_LATENCY) % 128)) begin
        mismatches++;
        $error("fft128_tb: cycle %0d: out_pos %0d out of step", cycle, out_pos);
      end
      if (output_index >= 0 && output_index % 1024 == 1023 && output_index < points) begin
        $display("fft128_tb: %0d frames checked, %0d mismatches", (output_index + 1) / 128, mismatches);
      end
      in_pos = 7'(cycle % 128);
      if (cycle < points) begin
        in_dir = stimulus[cycle][32];
        in_re = stimulus[cycle][31:16];
        in_im = stimulus[cycle][15:0];
      end else begin
        in_dir = (in_pos == 0) ? 1'($urandom_range(1)) : in_dir;
        in_re = 16'($urandom);
        in_im = 16'($urandom);
      end
      @(negedge clk);
    end

    $display("fft128_tb: %0d points checked, %0d mismatches", checked, mismatches);
    $display("fft128_tb: delay lines alone %0d words checked, %0d mismatches", probe_checked, probe_mismatches);
    check_cmult8();
    check_scan_gates();
    if (mismatches == 0 && checked == points && cmult_mismatches == 0 && cmult_checked == CMULT_POINTS
        && probe_mismatches == 0 && probe_checked > 0 && scan_mismatches == 0 && scan_clock_edges > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
