// Tracker bank unit testbench
`timescale 1ns / 1ps

module tracker_bank_tb;
  import orkney_pkg::*;

  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_RECORDS = 4096;
  localparam int T = TRACKERS_PER_BAND;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.109 clk = ~clk;

  // Vectors
  logic [79:0] stimulus [MAX_CYCLES];
  logic [79:0] expected_states [MAX_RECORDS];
  logic [63:0] expected_writes [MAX_RECORDS];
  logic [31:0] counts [3];

  // Bin stream, settings and clears
  logic        det_valid;
  logic        det_band;
  logic [6:0]  det_bin;
  logic [15:0] det_pn;
  logic        det_hot;
  logic        det_first;
  logic        det_last;
  logic [7:0]  det_frame;
  logic        det_first_frame;
  logic [1:0]  clear;
  config_t     band_config [2];

  // Banks and history
  logic [1:0]            bank_hist_we;
  logic [1:0][7:0]       bank_hist_waddr;
  logic [1:0][31:0]      bank_hist_wdata;
  logic [1:0][3:0]       bank_hist_wmask;
  logic [1:0]            bank_hist_re;
  logic [1:0][7:0]       bank_hist_raddr;
  logic [31:0]           hist_rdata;
  logic [1:0][T-1:0]     notch_active;
  logic [1:0][T-1:0][6:0] notch_centre;
  logic [1:0][T-1:0][7:0] notch_halfwidth;
  logic [1:0][T-1:0]     active;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tracker_bank #(.BAND(b)) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (clear[b]),
      .det_valid       (det_valid),
      .det_band        (det_band),
      .det_bin         (det_bin),
      .det_pn          (det_pn),
      .det_hot         (det_hot),
      .det_first       (det_first),
      .det_last        (det_last),
      .det_frame       (det_frame),
      .det_first_frame (det_first_frame),
      .band_config     (band_config[b]),
      .notch_active    (notch_active[b]),
      .notch_centre    (notch_centre[b]),
      .notch_halfwidth (notch_halfwidth[b]),
      .active          (active[b]),
      .hist_we         (bank_hist_we[b]),
      .hist_waddr      (bank_hist_waddr[b]),
      .hist_wdata      (bank_hist_wdata[b]),
      .hist_wmask      (bank_hist_wmask[b]),
      .hist_re         (bank_hist_re[b]),
      .hist_raddr      (bank_hist_raddr[b]),
      .hist_rdata      (hist_rdata)
    );
  end

  sram_256x32 u_history (
    .clk   (clk),
    .rst_n (rst_n),
    .we    (|bank_hist_we),
    .waddr (bank_hist_we[1] ? bank_hist_waddr[1] : bank_hist_waddr[0]),
    .wdata (bank_hist_we[1] ? bank_hist_wdata[1] : bank_hist_wdata[0]),
    .wmask (bank_hist_we[1] ? bank_hist_wmask[1] : bank_hist_wmask[0]),
    .re    (|bank_hist_re),
    .raddr (bank_hist_re[1] ? bank_hist_raddr[1] : bank_hist_raddr[0]),
    .rdata (hist_rdata)
  );

  // Tracker states
  logic [1:0][T-1:0][14:0] frequency;
  logic [1:0][T-1:0][15:0] rate;
  logic [1:0][T-1:0][2:0]  miss_count;

  for (genvar t = 0; t < T; t++) begin : g_state
    assign frequency[0][t]  = g_bank[0].u_bank.g_tracker[t].u_tracker.frequency;
    assign rate[0][t]       = g_bank[0].u_bank.g_tracker[t].u_tracker.rate;
    assign miss_count[0][t] = g_bank[0].u_bank.g_tracker[t].u_tracker.miss_count;
    assign frequency[1][t]  = g_bank[1].u_bank.g_tracker[t].u_tracker.frequency;
    assign rate[1][t]       = g_bank[1].u_bank.g_tracker[t].u_tracker.rate;
    assign miss_count[1][t] = g_bank[1].u_bank.g_tracker[t].u_tracker.miss_count;
  end

  // Apply one stimulus word
  task automatic drive(input logic [79:0] word);
    det_valid       = word[0];
    det_band        = word[1];
    det_bin         = word[8:2];
    det_pn          = word[24:9];
    det_hot         = word[25];
    det_first       = word[26];
    det_last        = word[27];
    det_frame       = word[35:28];
    det_first_frame = word[36];
    clear           = word[38:37];
    for (int b = 0; b < 2; b++) begin
      band_config[b]             = CONFIG_DEFAULT;
      band_config[b].gate        = word[39 + 17*b +: 4];
      band_config[b].alpha_shift = word[43 + 17*b +: 3];
      band_config[b].beta_shift  = word[46 + 17*b +: 3];
      band_config[b].miss_limit  = word[49 + 17*b +: 3];
      band_config[b].notch_guard = word[52 + 17*b +: 4];
    end
  endtask

  int passed = 0;
  int failed = 0;
  int state_index = 0;
  int write_index = 0;
  logic [1:0] watching = 2'b00;
  logic [1:0][T-1:0]      watched_active;
  logic [1:0][T-1:0][6:0] watched_centre;
  logic [1:0][T-1:0][7:0] watched_halfwidth;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  // Compare tracker states, notch outputs and history writes in cycle n
  task automatic check_cycle(input int n);
    logic [79:0] state;
    logic [63:0] write;
    logic [31:0] lanes;
    int band;
    int t;

    if (^{bank_hist_we, bank_hist_re, notch_active} === 1'bx) begin
      fail($sformatf("cycle %0d: unknown control output", n));
    end
    if (&bank_hist_we || &bank_hist_re) begin
      fail($sformatf("cycle %0d: both banks use one history port", n));
    end

    // Hold the notch outputs until the band's next frame
    for (int b = 0; b < 2; b++) begin
      if (watching[b] && (notch_active[b] !== watched_active[b] || notch_centre[b] !== watched_centre[b]
                          || notch_halfwidth[b] !== watched_halfwidth[b])) begin
        fail($sformatf("cycle %0d: band %0d notch outputs changed before its next frame", n, b));
        watching[b] = 1'b0;
      end
    end

    while (state_index < counts[1] && expected_states[state_index][72:53] == n[19:0]) begin
      state = expected_states[state_index];
      band  = state[52];
      t     = state[51:50];
      if (notch_active[band][t] !== state[0] || active[band][t] !== state[0]
          || frequency[band][t] !== state[15:1] || rate[band][t] !== state[31:16]
          || miss_count[band][t] !== state[34:32]
          || (state[0] && (notch_centre[band][t] !== state[41:35] || notch_halfwidth[band][t] !== state[49:42]))) begin
        fail($sformatf("cycle %0d: band %0d tracker %0d active %0d f %0d r %0d miss %0d centre %0d halfwidth %0d, expected %0d %0d %0d %0d %0d %0d",
                       n, band, t, notch_active[band][t], frequency[band][t], $signed(rate[band][t]),
                       miss_count[band][t], notch_centre[band][t], notch_halfwidth[band][t], state[0], state[15:1],
                       $signed(state[31:16]), state[34:32], state[41:35], state[49:42]));
      end else begin
        passed++;
      end
      watching[band]          = 1'b1;
      watched_active[band]    = notch_active[band];
      watched_centre[band]    = notch_centre[band];
      watched_halfwidth[band] = notch_halfwidth[band];
      state_index++;
    end

    // Compare a history word write in the lanes that its mask enables
    write = write_index < counts[2] ? expected_writes[write_index] : '1;
    if (|bank_hist_we) begin
      band = bank_hist_we[1];
      for (int lane = 0; lane < 4; lane++) begin
        lanes[8 * lane +: 8] = bank_hist_wmask[band][lane] ? bank_hist_wdata[band][8 * lane +: 8] : 8'h00;
      end
      if (write_index >= counts[2]) begin
        fail($sformatf("cycle %0d: extra history write", n));
      end else if (write[63:44] != n[19:0] || bank_hist_waddr[band] !== write[39:32]
                   || bank_hist_wmask[band] !== write[43:40] || lanes !== write[31:0]) begin
        fail($sformatf("cycle %0d: history %02h <= %08h mask %h, expected cycle %0d %02h <= %08h mask %h", n,
                       bank_hist_waddr[band], lanes, bank_hist_wmask[band], write[63:44], write[39:32],
                       write[31:0], write[43:40]));
        write_index++;
      end else begin
        passed++;
        write_index++;
      end
    end else if (write_index < counts[2] && write[63:44] == n[19:0]) begin
      fail($sformatf("cycle %0d: missing history write to %02h", n, write[39:32]));
      write_index++;
    end
  endtask

  initial begin
    int cycles;
    int inject;
    string case_dir;

    // Load the vectors
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases/detect_unit";
    end
    $readmemh({case_dir, "/bank_counts.hex"}, counts);
    $readmemh({case_dir, "/bank_in.hex"}, stimulus);
    $readmemh({case_dir, "/bank_states.hex"}, expected_states);
    $readmemh({case_dir, "/bank_history.hex"}, expected_writes);
    cycles = counts[0];
    $display("tracker_bank_tb: %0d cycles, %0d tracker states, %0d history writes", cycles, counts[1], counts[2]);

    // Drop the hot flags of one frame on request, to show that the bench catches it
    if ($value$plusargs("inject=%d", inject)) begin
      for (int n = inject; n < inject + 128; n++) begin
        stimulus[n][25] = 1'b0;
      end
      $display("tracker_bank_tb: cleared the hot flags of cycles %0d to %0d", inject, inject + 127);
    end

    // Reset with the stream idle
    drive('0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Run the stream and compare every cycle
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      check_cycle(n);
      drive(stimulus[n]);
      for (int b = 0; b < 2; b++) begin
        if ((det_valid && det_first && det_band == b[0]) || clear[b]) begin
          watching[b] = 1'b0;
        end
      end
      if (n % 4096 == 0) begin
        $display("tracker_bank_tb: cycle %0d, %0d states and %0d writes checked, %0d failures", n, state_index,
                 write_index, failed);
      end
    end

    if (state_index != counts[1] || write_index != counts[2]) begin
      fail($sformatf("saw %0d of %0d states and %0d of %0d writes", state_index, counts[1], write_index, counts[2]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("tracker_bank_tb: %0d failures", failed);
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
