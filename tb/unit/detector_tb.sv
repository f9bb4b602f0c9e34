// Detector unit testbench
`timescale 1ns / 1ps

module detector_tb;
  import orkney_pkg::*;

  localparam string CASE_DIR = "tests/cases/detect_unit/";
  localparam int MAX_CYCLES = 32768;
  localparam int MAX_OUTPUTS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.109 clk = ~clk;

  // Vectors
  logic [95:0] stimulus [MAX_CYCLES];
  logic [55:0] expected_bins [MAX_OUTPUTS];
  logic [59:0] expected_words [MAX_OUTPUTS];
  logic [31:0] counts [3];

  // Stimulus fields
  logic [15:0] fft_re;
  logic [15:0] fft_im;
  logic        tag_valid;
  logic        tag_band;
  logic        tag_dir;
  logic [6:0]  tag_pos;
  logic [7:0]  tag_frame;
  logic        tag_first_frame;
  logic        clear_l1;
  logic        clear_l5;
  config_t     config_l1;
  config_t     config_l5;

  // Device and noise table
  logic        noise_re;
  logic [7:0]  noise_raddr;
  logic [31:0] noise_rdata;
  logic        noise_we;
  logic [7:0]  noise_waddr;
  logic [31:0] noise_wdata;
  logic        det_valid;
  logic        det_band;
  logic [6:0]  det_bin;
  logic [15:0] det_pn;
  logic        det_hot;
  logic        det_first;
  logic        det_last;
  logic [7:0]  det_frame;
  logic        det_first_frame;

  detector dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fft_re          (fft_re),
    .fft_im          (fft_im),
    .tag_valid       (tag_valid),
    .tag_band        (tag_band),
    .tag_dir         (tag_dir),
    .tag_pos         (tag_pos),
    .tag_bin         (bitrev7(tag_pos)),
    .tag_frame       (tag_frame),
    .tag_first_frame (tag_first_frame),
    .config_l1       (config_l1),
    .config_l5       (config_l5),
    .clear_l1        (clear_l1),
    .clear_l5        (clear_l5),
    .noise_re        (noise_re),
    .noise_raddr     (noise_raddr),
    .noise_rdata     (noise_rdata),
    .noise_we        (noise_we),
    .noise_waddr     (noise_waddr),
    .noise_wdata     (noise_wdata),
    .det_valid       (det_valid),
    .det_band        (det_band),
    .det_bin         (det_bin),
    .det_pn          (det_pn),
    .det_hot         (det_hot),
    .det_first       (det_first),
    .det_last        (det_last),
    .det_frame       (det_frame),
    .det_first_frame (det_first_frame)
  );

  sram_banked_256x32 u_noise (
    .clk   (clk),
    .rst_n (rst_n),
    .we    (noise_we),
    .wbank (noise_waddr[6]),
    .waddr ({1'b0, noise_waddr[7], noise_waddr[5:0]}),
    .wdata (noise_wdata),
    .wmask (4'hf),
    .re    (noise_re),
    .rbank (noise_raddr[6]),
    .raddr ({1'b0, noise_raddr[7], noise_raddr[5:0]}),
    .rdata (noise_rdata)
  );

  // Apply one stimulus word
  task automatic drive(input logic [95:0] word);
    fft_im          = word[15:0];
    fft_re          = word[31:16];
    tag_pos         = word[38:32];
    tag_frame       = word[46:39];
    tag_valid       = word[47];
    tag_band        = word[48];
    tag_dir         = word[49];
    tag_first_frame = word[50];
    clear_l1        = word[51];
    clear_l5        = word[52];
    config_l1             = CONFIG_DEFAULT;
    config_l1.power_shift = word[56:53];
    config_l1.nf_shift    = word[59:57];
    config_l1.thr_mult    = word[67:60];
    config_l5             = CONFIG_DEFAULT;
    config_l5.power_shift = word[71:68];
    config_l5.nf_shift    = word[74:72];
    config_l5.thr_mult    = word[82:75];
  endtask

  int passed = 0;
  int failed = 0;
  int bin_index = 0;
  int word_index = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  // Compare the bin stream and the noise writes in cycle n
  task automatic check_cycle(input int n);
    logic [55:0] bin_word;
    logic [59:0] noise_word;

    if (det_valid !== 1'b0 && det_valid !== 1'b1) begin
      fail($sformatf("cycle %0d: det_valid unknown", n));
    end
    if (noise_we !== 1'b0 && noise_we !== 1'b1) begin
      fail($sformatf("cycle %0d: noise_we unknown", n));
    end

    bin_word = bin_index < counts[1] ? expected_bins[bin_index] : '1;
    if (det_valid === 1'b1) begin
      if (bin_index >= counts[1]) begin
        fail($sformatf("cycle %0d: extra bin %0d", n, det_bin));
      end else if (bin_word[55:36] != n[19:0] || det_band !== bin_word[35] || det_bin !== bin_word[34:28]
                   || det_pn !== bin_word[27:12] || det_hot !== bin_word[11] || det_first !== bin_word[10]
                   || det_last !== bin_word[9] || det_frame !== bin_word[8:1] || det_first_frame !== bin_word[0]) begin
        fail($sformatf("cycle %0d: bin band %0d bin %0d pn %0d hot %0d first %0d last %0d frame %0d ff %0d, expected cycle %0d band %0d bin %0d pn %0d hot %0d first %0d last %0d frame %0d ff %0d",
                       n, det_band, det_bin, det_pn, det_hot, det_first, det_last, det_frame, det_first_frame,
                       bin_word[55:36], bin_word[35], bin_word[34:28], bin_word[27:12], bin_word[11], bin_word[10],
                       bin_word[9], bin_word[8:1], bin_word[0]));
        bin_index++;
      end else begin
        passed++;
        bin_index++;
      end
    end else if (bin_index < counts[1] && bin_word[55:36] == n[19:0]) begin
      fail($sformatf("cycle %0d: missing bin %0d of band %0d", n, bin_word[34:28], bin_word[35]));
      bin_index++;
    end

    noise_word = word_index < counts[2] ? expected_words[word_index] : '1;
    if (noise_we === 1'b1) begin
      if (word_index >= counts[2]) begin
        fail($sformatf("cycle %0d: extra noise write at %0h", n, noise_waddr));
      end else if (noise_word[59:40] != n[19:0] || noise_waddr !== noise_word[39:32]
                   || noise_wdata !== noise_word[31:0]) begin
        fail($sformatf("cycle %0d: noise write %02h <= %08h, expected cycle %0d %02h <= %08h",
                       n, noise_waddr, noise_wdata, noise_word[59:40], noise_word[39:32], noise_word[31:0]));
        word_index++;
      end else begin
        passed++;
        word_index++;
      end
    end else if (word_index < counts[2] && noise_word[59:40] == n[19:0]) begin
      fail($sformatf("cycle %0d: missing noise write to %02h", n, noise_word[39:32]));
      word_index++;
    end
  endtask

  initial begin
    int cycles;
    int inject;

    // Load the vectors
    $readmemh({CASE_DIR, "detector_counts.hex"}, counts);
    $readmemh({CASE_DIR, "detector_in.hex"}, stimulus);
    $readmemh({CASE_DIR, "detector_out.hex"}, expected_bins);
    $readmemh({CASE_DIR, "detector_noise.hex"}, expected_words);
    cycles = counts[0];
    $display("detector_tb: %0d cycles, %0d bins, %0d noise writes", cycles, counts[1], counts[2]);

    // Corrupt one bin on request, to show that the bench catches it
    if ($value$plusargs("inject=%d", inject)) begin
      stimulus[inject][26] = ~stimulus[inject][26];
      $display("detector_tb: flipped bit 10 of the real part in cycle %0d", inject);
    end

    // Reset with the stream idle
    drive('0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Run the stream and compare every cycle
    for (int n = 0; n < cycles + 16; n++) begin
      @(negedge clk);
      check_cycle(n);
      drive(n < cycles ? stimulus[n] : '0);
      if (n % 4096 == 0) begin
        $display("detector_tb: cycle %0d, %0d bins and %0d writes checked, %0d failures", n, bin_index,
                 word_index, failed);
      end
    end

    if (bin_index != counts[1] || word_index != counts[2]) begin
      fail($sformatf("saw %0d of %0d bins and %0d of %0d writes", bin_index, counts[1], word_index, counts[2]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("detector_tb: %0d failures", failed);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
