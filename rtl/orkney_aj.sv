// Orkney-AJ chirp-jammer excision
module orkney_aj
  import orkney_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_l1,
  input  logic        clk_l5,
  input  logic        clk_ring,

  input  logic [7:0]  l1_i,
  input  logic [7:0]  l1_q,
  input  logic [7:0]  l5_i,
  input  logic [7:0]  l5_q,
  input  logic        l1_stop_req,
  input  logic        l5_stop_req,
  output logic        l1_stop_ack,
  output logic        l5_stop_ack,

  output logic [7:0]  cor_l1_i,
  output logic [7:0]  cor_l1_q,
  output logic [7:0]  cor_l5_i,
  output logic [7:0]  cor_l5_q,
  output logic        cor_l1_valid,
  output logic        cor_l5_valid,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        rst_core_n,
  input  logic        rst_l1_n,
  input  logic        rst_l5_n,
  input  logic        rst_ring_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  localparam int RESULT_DELAY = SCHED_DELAY + FFT_LATENCY;
  localparam int GROUP_BITS = 10 - SHARE_BITS;

  // Clock the tracker banks from their band's forward results through the detector delay, the
  // 128 bins, the 40 cycles allowed for the notch update and a margin of 19 cycles.
  localparam int TRACKER_WINDOW = 192;
  localparam logic [8:0] TRACKER_START_L1 = 9'(RESULT_DELAY);
  localparam logic [8:0] TRACKER_START_L5 = 9'(RESULT_DELAY + 256);

  // The overlap-add reads old words from one cycle after an inverse slot's first result to one
  // cycle after its last. Output reads stay out of that window and the cycle on either side.
  localparam logic [7:0] SUM_WINDOW_START = 8'(128 + RESULT_DELAY);
  localparam logic [7:0] SUM_WINDOW_CYCLES = 8'(FRAME_POINTS + 1);

  // units with their own registered core reset
  localparam int UNIT_SCHED = 0;
  localparam int UNIT_FFT = 1;
  localparam int UNIT_DETECTOR = 2;
  localparam int UNIT_TRACKERS_L1 = 3;
  localparam int UNIT_TRACKERS_L5 = 4;
  localparam int UNIT_FRAMER_L1 = 5;
  localparam int UNIT_FRAMER_L5 = 6;
  localparam int UNIT_BAND_L1 = 7;
  localparam int UNIT_BAND_L5 = 8;
  localparam int UNIT_OLA_L1 = 9;
  localparam int UNIT_OLA_L5 = 10;
  localparam int UNIT_RING = 11;
  localparam int UNIT_TOP = 12;
  localparam int UNIT_FB_L1 = 13;
  localparam int UNIT_FB_L5 = 14;
  localparam int UNIT_SPECTRUM = 15;
  localparam int UNIT_NOISE = 16;
  localparam int UNIT_SYNTHESIS = 17;
  localparam int UNIT_HISTORY = 18;
  localparam int UNITS = 19;

  // clocks and resets
  logic        core_rst_n;
  logic [UNITS-1:0] unit_reset;
  logic [UNITS-1:0] unit_rst_n;
  logic        l1_rst_n;
  logic        l5_rst_n;
  logic        ring_rst_n;
  logic        config_rst_n;
  logic        clk_trackers_l1;
  logic        clk_trackers_l5;
  logic        clk_framer_l1;
  logic        clk_framer_l5;

  // framers and band control
  logic        write_enable_l1;
  logic        write_enable_l5;
  logic        pop_l1;
  logic        pop_l5;
  logic [15:0] sample_number_l1;
  logic [15:0] sample_number_l5;
  logic        fifo_empty_l1;
  logic        fifo_empty_l5;
  logic        frame_done_l1;
  logic        frame_done_l5;
  logic [7:0]  frame_number_l1;
  logic [7:0]  frame_number_l5;
  logic        fb_l1_we;
  logic [7:0]  fb_l1_waddr;
  logic [31:0] fb_l1_wdata;
  logic [3:0]  fb_l1_wmask;
  logic        fb_l5_we;
  logic [7:0]  fb_l5_waddr;
  logic [31:0] fb_l5_wdata;
  logic [3:0]  fb_l5_wmask;
  logic        clear_l1;
  logic        clear_l5;
  logic [1:0]  restart_count_l1;
  logic [1:0]  restart_count_l5;
  logic        running_l1;
  logic        running_l5;
  logic        draining_l1;
  logic        draining_l5;
  logic        drain_tick_l1;
  logic        drain_tick_l5;
  logic        drain_done_l1;
  logic        drain_done_l5;
  logic        clear_seen_l1;
  logic        clear_seen_l5;
  logic        ack_seen_l1;
  logic        ack_seen_l5;

  // schedule and transform
  logic [8:0]  cycle;
  logic [1:0]  fwd_start;
  logic [1:0]  overrun;
  logic [1:0]  schedule_overrun;
  logic [1:0]  excised;
  logic [1:0]  collision;
  logic [1:0]  collision_seen;
  logic        fb_l1_re;
  logic        fb_l5_re;
  logic [7:0]  fb_raddr;
  logic [31:0] fb_l1_rdata;
  logic [31:0] fb_l5_rdata;
  logic        spectrum_re;
  logic [8:0]  spectrum_raddr;
  logic [31:0] spectrum_rdata;
  logic        spectrum_we;
  logic [8:0]  spectrum_waddr;
  logic [31:0] spectrum_wdata;
  logic [15:0] fft_in_re;
  logic [15:0] fft_in_im;
  logic        fft_in_dir;
  logic [6:0]  fft_in_pos;
  logic [15:0] fft_out_re;
  logic [15:0] fft_out_im;
  logic [6:0]  fft_out_pos;
  logic        fft_out_dir;
  logic        tag_valid;
  logic        tag_band;
  logic        tag_dir;
  logic [6:0]  tag_pos;
  logic [6:0]  tag_bin;
  logic [7:0]  tag_frame;
  logic        tag_first_frame;
  logic        tag_parity;

  // configuration
  config_t     ring_config_l1;
  config_t     ring_config_l5;
  config_t     config_l1;
  config_t     config_l5;

  // detector and trackers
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
  logic [TRACKERS_PER_BAND-1:0]      notch_active_l1;
  logic [TRACKERS_PER_BAND-1:0][6:0] notch_centre_l1;
  logic [TRACKERS_PER_BAND-1:0][7:0] notch_halfwidth_l1;
  logic [TRACKERS_PER_BAND-1:0]      active_l1;
  logic [TRACKERS_PER_BAND-1:0]      notch_active_l5;
  logic [TRACKERS_PER_BAND-1:0][6:0] notch_centre_l5;
  logic [TRACKERS_PER_BAND-1:0][7:0] notch_halfwidth_l5;
  logic [TRACKERS_PER_BAND-1:0]      active_l5;
  logic [8:0]  tracker_offset_l1;
  logic [8:0]  tracker_offset_l5;
  logic        tracker_window_l1;
  logic        tracker_window_l5;

  // history
  logic        hist_l1_we;
  logic [7:0]  hist_l1_waddr;
  logic [31:0] hist_l1_wdata;
  logic [3:0]  hist_l1_wmask;
  logic        hist_l1_re;
  logic [7:0]  hist_l1_raddr;
  logic        hist_l5_we;
  logic [7:0]  hist_l5_waddr;
  logic [31:0] hist_l5_wdata;
  logic [3:0]  hist_l5_wmask;
  logic        hist_l5_re;
  logic [7:0]  hist_l5_raddr;
  logic        history_we;
  logic [7:0]  history_waddr;
  logic [31:0] history_wdata;
  logic [3:0]  history_wmask;
  logic        history_re;
  logic [7:0]  history_raddr;
  logic [31:0] history_rdata;
  logic        history_read_seen;
  logic        tracker_read_next;
  logic        ring_hist_re;
  logic [9:0]  ring_hist_raddr;
  logic        ring_grant;
  logic        ring_read_busy;
  logic [READ_LATENCY-1:0] ring_read_due;
  logic        ring_word_written;
  logic [1:0]  ring_lane;
  logic [7:0]  ring_hist_rdata;
  logic        ring_hist_rvalid;
  logic [SHARE_BITS:0] history_fill_l1;
  logic [SHARE_BITS:0] history_fill_l5;
  logic [GROUP_BITS-1:0] ring_group;
  logic [SHARE_BITS-1:0] ring_entry;
  logic        ring_band;
  logic [GROUP_BITS-1:0] ring_tracker;
  logic [SHARE_BITS:0]   ring_fill;

  // synthesis buffer
  logic [7:0]  sum_window_offset;
  logic        sum_window;
  logic        sum_l1_re;
  logic [8:0]  sum_l1_raddr;
  logic        sum_l5_re;
  logic [8:0]  sum_l5_raddr;
  logic        output_l1_request;
  logic [8:0]  output_l1_raddr;
  logic        output_l1_grant;
  logic        output_l5_request;
  logic [8:0]  output_l5_raddr;
  logic        output_l5_grant;
  logic [1:0]  output_bank;
  logic [1:0]  bank_read_seen;
  logic        ola_l1_we;
  logic [8:0]  ola_l1_waddr;
  logic [31:0] ola_l1_wdata;
  logic        ola_l5_we;
  logic [8:0]  ola_l5_waddr;
  logic [31:0] ola_l5_wdata;
  logic        synthesis_re;
  logic [8:0]  synthesis_raddr;
  logic [31:0] synthesis_rdata;
  logic        synthesis_we;
  logic [8:0]  synthesis_waddr;
  logic [31:0] synthesis_wdata;

  // status
  logic [15:0] status;

  // synchronize each reset in its own clock
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_l1 (
    .clk       (clk_l1),
    .rst_n_in  (rst_l1_n & rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (l1_rst_n)
  );

  reset_sync u_rst_l5 (
    .clk       (clk_l5),
    .rst_n_in  (rst_l5_n & rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (l5_rst_n)
  );

  reset_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_rst_ring_config (
    .clk       (clk_ring),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (config_rst_n)
  );

  // Copy the core reset once per unit so that recovery stays a local path. Scan mode holds
  // the copies released, because the copy registers shift with the chains.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unit_reset <= '0;
    end else begin
      unit_reset <= '1;
    end
  end

  assign unit_rst_n = unit_reset | {UNITS{scan_mode}};

  // gate the tracker banks outside their window and after the first cycle of a clear
  assign tracker_offset_l1 = cycle - TRACKER_START_L1;
  assign tracker_offset_l5 = cycle - TRACKER_START_L5;

  always_ff @(posedge clk_core or negedge unit_rst_n[UNIT_TOP]) begin
    if (!unit_rst_n[UNIT_TOP]) begin
      tracker_window_l1 <= 1'b0;
      tracker_window_l5 <= 1'b0;
      clear_seen_l1 <= 1'b0;
      clear_seen_l5 <= 1'b0;
      ack_seen_l1 <= 1'b0;
      ack_seen_l5 <= 1'b0;
    end else begin
      tracker_window_l1 <= tracker_offset_l1 < 9'(TRACKER_WINDOW - 1) || tracker_offset_l1 == 9'd511;
      tracker_window_l5 <= tracker_offset_l5 < 9'(TRACKER_WINDOW - 1) || tracker_offset_l5 == 9'd511;
      clear_seen_l1 <= clear_l1;
      clear_seen_l5 <= clear_l5;
      ack_seen_l1 <= l1_stop_ack;
      ack_seen_l5 <= l5_stop_ack;
    end
  end

  clock_gate u_cg_trackers_l1 (
    .clk         (clk_core),
    .enable      (tracker_window_l1 || (clear_l1 && !clear_seen_l1)),
    .test_enable (scan_en),
    .gclk        (clk_trackers_l1)
  );

  clock_gate u_cg_trackers_l5 (
    .clk         (clk_core),
    .enable      (tracker_window_l5 || (clear_l5 && !clear_seen_l5)),
    .test_enable (scan_en),
    .gclk        (clk_trackers_l5)
  );

  // stop the framers' core sides once a stopped band has been cleared
  clock_gate u_cg_framer_l1 (
    .clk         (clk_core),
    .enable      (!(l1_stop_ack && ack_seen_l1)),
    .test_enable (scan_en),
    .gclk        (clk_framer_l1)
  );

  clock_gate u_cg_framer_l5 (
    .clk         (clk_core),
    .enable      (!(l5_stop_ack && ack_seen_l5)),
    .test_enable (scan_en),
    .gclk        (clk_framer_l5)
  );

  // connect the L1 front end
  band_ctrl u_band_l1 (
    .clk_lx          (clk_l1),
    .lx_rst_n        (l1_rst_n),
    .stop_req        (l1_stop_req),
    .write_enable_lx (write_enable_l1),
    .clk             (clk_core),
    .rst_n           (unit_rst_n[UNIT_BAND_L1]),
    .band_reset_n    (rst_l1_n),
    .pop             (pop_l1),
    .fifo_empty      (fifo_empty_l1),
    .overrun         (overrun[0]),
    .drain_done      (drain_done_l1),
    .clear           (clear_l1),
    .restart_count   (restart_count_l1),
    .running         (running_l1),
    .draining        (draining_l1),
    .drain_tick      (drain_tick_l1),
    .stop_ack        (l1_stop_ack)
  );

  framer u_framer_l1 (
    .clk_lx          (clk_l1),
    .lx_rst_n        (l1_rst_n),
    .sample_i        (l1_i),
    .sample_q        (l1_q),
    .write_enable_lx (write_enable_l1),
    .clk             (clk_framer_l1),
    .rst_n           (unit_rst_n[UNIT_FRAMER_L1]),
    .clear           (clear_l1),
    .pop             (pop_l1),
    .sample_number   (sample_number_l1),
    .fifo_empty      (fifo_empty_l1),
    .frame_done      (frame_done_l1),
    .frame_number    (frame_number_l1),
    .fb_we           (fb_l1_we),
    .fb_waddr        (fb_l1_waddr),
    .fb_wdata        (fb_l1_wdata),
    .fb_wmask        (fb_l1_wmask)
  );

  sram_256x32 u_fb_l1 (
    .clk   (clk_core),
    .rst_n (unit_rst_n[UNIT_FB_L1]),
    .we    (fb_l1_we),
    .waddr (fb_l1_waddr),
    .wdata (fb_l1_wdata),
    .wmask (fb_l1_wmask),
    .re    (fb_l1_re),
    .raddr (fb_raddr),
    .rdata (fb_l1_rdata)
  );

  // connect the L5 front end
  band_ctrl u_band_l5 (
    .clk_lx          (clk_l5),
    .lx_rst_n        (l5_rst_n),
    .stop_req        (l5_stop_req),
    .write_enable_lx (write_enable_l5),
    .clk             (clk_core),
    .rst_n           (unit_rst_n[UNIT_BAND_L5]),
    .band_reset_n    (rst_l5_n),
    .pop             (pop_l5),
    .fifo_empty      (fifo_empty_l5),
    .overrun         (overrun[1]),
    .drain_done      (drain_done_l5),
    .clear           (clear_l5),
    .restart_count   (restart_count_l5),
    .running         (running_l5),
    .draining        (draining_l5),
    .drain_tick      (drain_tick_l5),
    .stop_ack        (l5_stop_ack)
  );

  framer u_framer_l5 (
    .clk_lx          (clk_l5),
    .lx_rst_n        (l5_rst_n),
    .sample_i        (l5_i),
    .sample_q        (l5_q),
    .write_enable_lx (write_enable_l5),
    .clk             (clk_framer_l5),
    .rst_n           (unit_rst_n[UNIT_FRAMER_L5]),
    .clear           (clear_l5),
    .pop             (pop_l5),
    .sample_number   (sample_number_l5),
    .fifo_empty      (fifo_empty_l5),
    .frame_done      (frame_done_l5),
    .frame_number    (frame_number_l5),
    .fb_we           (fb_l5_we),
    .fb_waddr        (fb_l5_waddr),
    .fb_wdata        (fb_l5_wdata),
    .fb_wmask        (fb_l5_wmask)
  );

  sram_256x32 u_fb_l5 (
    .clk   (clk_core),
    .rst_n (unit_rst_n[UNIT_FB_L5]),
    .we    (fb_l5_we),
    .waddr (fb_l5_waddr),
    .wdata (fb_l5_wdata),
    .wmask (fb_l5_wmask),
    .re    (fb_l5_re),
    .raddr (fb_raddr),
    .rdata (fb_l5_rdata)
  );

  // capture each band's configuration as its forward slot starts
  always_ff @(posedge clk_core or negedge unit_rst_n[UNIT_TOP]) begin
    if (!unit_rst_n[UNIT_TOP]) begin
      config_l1 <= CONFIG_DEFAULT;
      config_l5 <= CONFIG_DEFAULT;
    end else begin
      if (fwd_start[0]) begin
        config_l1 <= ring_config_l1;
      end
      if (fwd_start[1]) begin
        config_l5 <= ring_config_l5;
      end
    end
  end

  // schedule the transform slots
  transform_sched u_sched (
    .clk                (clk_core),
    .rst_n              (unit_rst_n[UNIT_SCHED]),
    .frame_done         ({frame_done_l5, frame_done_l1}),
    .frame_number_l1    (frame_number_l1),
    .frame_number_l5    (frame_number_l5),
    .clear              ({clear_l5, clear_l1}),
    .restart_count_l1   (restart_count_l1),
    .restart_count_l5   (restart_count_l5),
    .notch_enable       ({config_l5.notch_enable, config_l1.notch_enable}),
    .fwd_start          (fwd_start),
    .overrun            (schedule_overrun),
    .notch_active_l1    (notch_active_l1),
    .notch_centre_l1    (notch_centre_l1),
    .notch_halfwidth_l1 (notch_halfwidth_l1),
    .notch_active_l5    (notch_active_l5),
    .notch_centre_l5    (notch_centre_l5),
    .notch_halfwidth_l5 (notch_halfwidth_l5),
    .cycle              (cycle),
    .fb_l1_re           (fb_l1_re),
    .fb_l5_re           (fb_l5_re),
    .fb_raddr           (fb_raddr),
    .fb_l1_rdata        (fb_l1_rdata),
    .fb_l5_rdata        (fb_l5_rdata),
    .spectrum_re        (spectrum_re),
    .spectrum_raddr     (spectrum_raddr),
    .spectrum_rdata     (spectrum_rdata),
    .spectrum_we        (spectrum_we),
    .spectrum_waddr     (spectrum_waddr),
    .spectrum_wdata     (spectrum_wdata),
    .fft_in_re          (fft_in_re),
    .fft_in_im          (fft_in_im),
    .fft_in_dir         (fft_in_dir),
    .fft_in_pos         (fft_in_pos),
    .fft_out_re         (fft_out_re),
    .fft_out_im         (fft_out_im),
    .tag_valid          (tag_valid),
    .tag_band           (tag_band),
    .tag_dir            (tag_dir),
    .tag_pos            (tag_pos),
    .tag_bin            (tag_bin),
    .tag_frame          (tag_frame),
    .tag_first_frame    (tag_first_frame),
    .tag_parity         (tag_parity),
    .excised            (excised)
  );

  // bank the spectrum on bin bit 0 XOR bit 6
  sram_banked_256x32 u_spectrum (
    .clk   (clk_core),
    .rst_n (unit_rst_n[UNIT_SPECTRUM]),
    .we    (spectrum_we),
    .wbank (spectrum_waddr[0] ^ spectrum_waddr[6]),
    .waddr (spectrum_waddr[8:1]),
    .wdata (spectrum_wdata),
    .wmask (4'hf),
    .re    (spectrum_re),
    .rbank (spectrum_raddr[0] ^ spectrum_raddr[6]),
    .raddr (spectrum_raddr[8:1]),
    .rdata (spectrum_rdata)
  );

  fft128 u_fft (
    .clk     (clk_core),
    .rst_n   (unit_rst_n[UNIT_FFT]),
    .scan_en (scan_en),
    .in_re   (fft_in_re),
    .in_im   (fft_in_im),
    .in_dir  (fft_in_dir),
    .in_pos  (fft_in_pos),
    .out_re  (fft_out_re),
    .out_im  (fft_out_im),
    .out_pos (fft_out_pos),
    .out_dir (fft_out_dir)
  );

  // check that every result carries its own slot's tag
  always_ff @(posedge clk_core) begin
    if (unit_rst_n[UNIT_TOP] && tag_valid) begin
      assert (fft_out_pos == tag_pos && fft_out_dir == tag_dir);
    end
  end

  // detect bin power against the noise table
  detector u_detector (
    .clk             (clk_core),
    .rst_n           (unit_rst_n[UNIT_DETECTOR]),
    .fft_re          (fft_out_re),
    .fft_im          (fft_out_im),
    .tag_valid       (tag_valid),
    .tag_band        (tag_band),
    .tag_dir         (tag_dir),
    .tag_pos         (tag_pos),
    .tag_bin         (tag_bin),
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

  // bank the noise table on bin bit 6, half of each macro in use
  sram_banked_256x32 u_noise (
    .clk   (clk_core),
    .rst_n (unit_rst_n[UNIT_NOISE]),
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

  // track the jammers of each band
  tracker_bank #(
    .BAND (0)
  ) u_trackers_l1 (
    .clk             (clk_trackers_l1),
    .rst_n           (unit_rst_n[UNIT_TRACKERS_L1]),
    .clear           (clear_l1),
    .det_valid       (det_valid),
    .det_band        (det_band),
    .det_bin         (det_bin),
    .det_pn          (det_pn),
    .det_hot         (det_hot),
    .det_first       (det_first),
    .det_last        (det_last),
    .det_frame       (det_frame),
    .det_first_frame (det_first_frame),
    .band_config     (config_l1),
    .notch_active    (notch_active_l1),
    .notch_centre    (notch_centre_l1),
    .notch_halfwidth (notch_halfwidth_l1),
    .active          (active_l1),
    .hist_we         (hist_l1_we),
    .hist_waddr      (hist_l1_waddr),
    .hist_wdata      (hist_l1_wdata),
    .hist_wmask      (hist_l1_wmask),
    .hist_re         (hist_l1_re),
    .hist_raddr      (hist_l1_raddr),
    .hist_rdata      (history_rdata)
  );

  tracker_bank #(
    .BAND (1)
  ) u_trackers_l5 (
    .clk             (clk_trackers_l5),
    .rst_n           (unit_rst_n[UNIT_TRACKERS_L5]),
    .clear           (clear_l5),
    .det_valid       (det_valid),
    .det_band        (det_band),
    .det_bin         (det_bin),
    .det_pn          (det_pn),
    .det_hot         (det_hot),
    .det_first       (det_first),
    .det_last        (det_last),
    .det_frame       (det_frame),
    .det_first_frame (det_first_frame),
    .band_config     (config_l5),
    .notch_active    (notch_active_l5),
    .notch_centre    (notch_centre_l5),
    .notch_halfwidth (notch_halfwidth_l5),
    .active          (active_l5),
    .hist_we         (hist_l5_we),
    .hist_waddr      (hist_l5_waddr),
    .hist_wdata      (hist_l5_wdata),
    .hist_wmask      (hist_l5_wmask),
    .hist_re         (hist_l5_re),
    .hist_raddr      (hist_l5_raddr),
    .hist_rdata      (history_rdata)
  );

  // Share the history read port, tracker banks first. A ring read keeps a cycle clear of every
  // other read, so that the port is never clocked on consecutive edges, and waits out the writes.
  assign tracker_read_next = det_valid && det_first;
  assign history_we = hist_l1_we || hist_l5_we;
  assign history_waddr = hist_l1_we ? hist_l1_waddr : hist_l5_waddr;
  assign history_wdata = hist_l1_we ? hist_l1_wdata : hist_l5_wdata;
  assign history_wmask = hist_l1_we ? hist_l1_wmask : hist_l5_wmask;
  assign ring_grant = ring_hist_re && !ring_read_busy && !hist_l1_re && !hist_l5_re && !history_read_seen &&
                      !tracker_read_next && !history_we;
  assign history_re = hist_l1_re || hist_l5_re || ring_grant;

  // find a ring address's word and lane
  assign ring_group = ring_hist_raddr[9:SHARE_BITS];
  assign ring_entry = ring_hist_raddr[SHARE_BITS-1:0];
  assign ring_band = int'(ring_group) >= TRACKERS_PER_BAND;
  assign ring_tracker = ring_band ? ring_group - GROUP_BITS'(TRACKERS_PER_BAND) : ring_group;
  assign ring_fill = ring_band ? history_fill_l5 : history_fill_l1;

  always_comb begin
    if (hist_l1_re) begin
      history_raddr = hist_l1_raddr;
    end else if (hist_l5_re) begin
      history_raddr = hist_l5_raddr;
    end else begin
      history_raddr = history_word(ring_band, ring_entry);
    end
  end

  sram_256x32 u_history (
    .clk   (clk_core),
    .rst_n (unit_rst_n[UNIT_HISTORY]),
    .we    (history_we),
    .waddr (history_waddr),
    .wdata (history_wdata),
    .wmask (history_wmask),
    .re    (history_re),
    .raddr (history_raddr),
    .rdata (history_rdata)
  );

  // count the history frames written since each band's restart
  always_ff @(posedge clk_core or negedge unit_rst_n[UNIT_TOP]) begin
    if (!unit_rst_n[UNIT_TOP]) begin
      history_fill_l1 <= '0;
      history_fill_l5 <= '0;
    end else begin
      if (clear_l1) begin
        history_fill_l1 <= '0;
      end else if (hist_l1_we && !history_fill_l1[SHARE_BITS]) begin
        history_fill_l1 <= history_fill_l1 + 1'b1;
      end
      if (clear_l5) begin
        history_fill_l5 <= '0;
      end else if (hist_l5_we && !history_fill_l5[SHARE_BITS]) begin
        history_fill_l5 <= history_fill_l5 + 1'b1;
      end
    end
  end

  // answer a ring read when its word is captured, as zero if not written since the restart
  always_ff @(posedge clk_core or negedge unit_rst_n[UNIT_TOP]) begin
    if (!unit_rst_n[UNIT_TOP]) begin
      ring_read_busy <= 1'b0;
      ring_read_due <= '0;
      ring_word_written <= 1'b0;
      ring_lane <= 2'd0;
      history_read_seen <= 1'b0;
    end else begin
      if (ring_grant) begin
        ring_read_busy <= 1'b1;
        ring_word_written <= int'(ring_group) < 2 * TRACKERS_PER_BAND && {1'b0, ring_entry} < ring_fill;
        ring_lane <= history_lane(ring_tracker[1:0], ring_entry);
      end else if (ring_read_due[READ_LATENCY-1]) begin
        ring_read_busy <= 1'b0;
      end
      ring_read_due <= {ring_read_due[READ_LATENCY-2:0], ring_grant};
      history_read_seen <= history_re;
    end
  end

  assign ring_hist_rvalid = ring_read_due[READ_LATENCY-1];
  assign ring_hist_rdata = ring_word_written ? history_rdata[8 * ring_lane +: 8] : 8'd0;

  overlap_add #(
    .BAND (1'b0)
  ) u_ola_l1 (
    .clk              (clk_core),
    .rst_n            (unit_rst_n[UNIT_OLA_L1]),
    .clear            (clear_l1),
    .fft_out_re       (fft_out_re),
    .fft_out_im       (fft_out_im),
    .tag_valid        (tag_valid),
    .tag_band         (tag_band),
    .tag_dir          (tag_dir),
    .tag_bin          (tag_bin),
    .tag_frame        (tag_frame),
    .tag_first_frame  (tag_first_frame),
    .pop              (pop_l1),
    .draining         (draining_l1),
    .drain_tick       (drain_tick_l1),
    .drain_done       (drain_done_l1),
    .sum_re           (sum_l1_re),
    .sum_raddr        (sum_l1_raddr),
    .output_request   (output_l1_request),
    .output_raddr     (output_l1_raddr),
    .output_grant     (output_l1_grant),
    .synthesis_rdata  (synthesis_rdata),
    .synthesis_we     (ola_l1_we),
    .synthesis_waddr  (ola_l1_waddr),
    .synthesis_wdata  (ola_l1_wdata),
    .cor_i            (cor_l1_i),
    .cor_q            (cor_l1_q),
    .cor_valid        (cor_l1_valid)
  );

  overlap_add #(
    .BAND (1'b1)
  ) u_ola_l5 (
    .clk              (clk_core),
    .rst_n            (unit_rst_n[UNIT_OLA_L5]),
    .clear            (clear_l5),
    .fft_out_re       (fft_out_re),
    .fft_out_im       (fft_out_im),
    .tag_valid        (tag_valid),
    .tag_band         (tag_band),
    .tag_dir          (tag_dir),
    .tag_bin          (tag_bin),
    .tag_frame        (tag_frame),
    .tag_first_frame  (tag_first_frame),
    .pop              (pop_l5),
    .draining         (draining_l5),
    .drain_tick       (drain_tick_l5),
    .drain_done       (drain_done_l5),
    .sum_re           (sum_l5_re),
    .sum_raddr        (sum_l5_raddr),
    .output_request   (output_l5_request),
    .output_raddr     (output_l5_raddr),
    .output_grant     (output_l5_grant),
    .synthesis_rdata  (synthesis_rdata),
    .synthesis_we     (ola_l5_we),
    .synthesis_waddr  (ola_l5_waddr),
    .synthesis_wdata  (ola_l5_wdata),
    .cor_i            (cor_l5_i),
    .cor_q            (cor_l5_q),
    .cor_valid        (cor_l5_valid)
  );

  // Grant output reads outside the overlap-add windows, L1 in even cycles and L5 in odd ones, and
  // only on a bank that was not read in the cycle before
  assign sum_window_offset = cycle[7:0] - SUM_WINDOW_START;
  assign sum_window = sum_window_offset < SUM_WINDOW_CYCLES;
  assign output_bank[0] = output_l1_raddr[0] ^ output_l1_raddr[6];
  assign output_bank[1] = output_l5_raddr[0] ^ output_l5_raddr[6];
  assign output_l1_grant = output_l1_request && !sum_window && !cycle[0] && !bank_read_seen[output_bank[0]];
  assign output_l5_grant = output_l5_request && !sum_window && cycle[0] && !bank_read_seen[output_bank[1]];

  // A band whose samples come faster than the schedule reads words that its
  // own frames are still writing. Drop such a read and restart the band as
  // an overrun, so that the other band is never disturbed.
  assign collision[0] = output_l1_grant && synthesis_we && output_l1_raddr == synthesis_waddr;
  assign collision[1] = output_l5_grant && synthesis_we && output_l5_raddr == synthesis_waddr;

  always_ff @(posedge clk_core or negedge unit_rst_n[UNIT_TOP]) begin
    if (!unit_rst_n[UNIT_TOP]) begin
      collision_seen <= 2'b00;
      bank_read_seen <= 2'b00;
    end else begin
      collision_seen <= collision;
      bank_read_seen[0] <= synthesis_re && !(synthesis_raddr[0] ^ synthesis_raddr[6]);
      bank_read_seen[1] <= synthesis_re && (synthesis_raddr[0] ^ synthesis_raddr[6]);
    end
  end

  assign overrun = schedule_overrun | collision_seen;

  // merge the requests, which the windows and the cycle parity keep apart
  assign synthesis_re = sum_l1_re || sum_l5_re || (output_l1_grant && !collision[0]) ||
                        (output_l5_grant && !collision[1]);
  assign synthesis_we = ola_l1_we || ola_l5_we;
  assign synthesis_waddr = ola_l1_we ? ola_l1_waddr : ola_l5_waddr;
  assign synthesis_wdata = ola_l1_we ? ola_l1_wdata : ola_l5_wdata;

  always_comb begin
    if (sum_l1_re) begin
      synthesis_raddr = sum_l1_raddr;
    end else if (sum_l5_re) begin
      synthesis_raddr = sum_l5_raddr;
    end else if (output_l1_grant) begin
      synthesis_raddr = output_l1_raddr;
    end else begin
      synthesis_raddr = output_l5_raddr;
    end
  end

  always_ff @(posedge clk_core) begin
    if (unit_rst_n[UNIT_TOP]) begin
      assert (!(sum_l1_re && sum_l5_re) && !(ola_l1_we && ola_l5_we));
      assert (!((sum_l1_re || sum_l5_re) && (output_l1_grant || output_l5_grant)));
      assert (!(synthesis_re && synthesis_we && synthesis_raddr == synthesis_waddr));
    end
  end

  // bank the synthesis buffer on sample bit 0 XOR bit 6
  sram_banked_256x32 u_synthesis (
    .clk   (clk_core),
    .rst_n (unit_rst_n[UNIT_SYNTHESIS]),
    .we    (synthesis_we),
    .wbank (synthesis_waddr[0] ^ synthesis_waddr[6]),
    .waddr (synthesis_waddr[8:1]),
    .wdata (synthesis_wdata),
    .wmask (4'hf),
    .re    (synthesis_re),
    .rbank (synthesis_raddr[0] ^ synthesis_raddr[6]),
    .raddr (synthesis_raddr[8:1]),
    .rdata (synthesis_rdata)
  );

  // assemble the status word, overrun and excision as pulses that the ring keeps
  always_comb begin
    status = 16'd0;
    status[1:0] = overrun;
    status[5:4] = excised;
    status[2] = running_l1;
    status[3] = running_l5;
    status[8 +: TRACKERS_PER_BAND] = active_l1;
    status[12 +: TRACKERS_PER_BAND] = active_l5;
  end

  // serve the register ring
  ring_node u_ring (
    .clk_ring       (clk_ring),
    .test_enable    (scan_en),
    .ring_rst_n     (ring_rst_n),
    .config_rst_n   (config_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk            (clk_core),
    .rst_n          (unit_rst_n[UNIT_RING]),
    .config_l1      (ring_config_l1),
    .config_l5      (ring_config_l5),
    .status         (status),
    .hist_re        (ring_hist_re),
    .hist_raddr     (ring_hist_raddr),
    .hist_rdata     (ring_hist_rdata),
    .hist_rvalid    (ring_hist_rvalid)
  );

  // Check that a stopped band's framer has nothing to do while its clock is stopped, and that
  // each tracker bank gets its band's bins only inside its window
  always_ff @(posedge clk_core) begin
    if (unit_rst_n[UNIT_TOP]) begin
      stopped_l1_idle: assert (!l1_stop_ack || (clear_l1 && fifo_empty_l1))
        else $error("orkney_aj: L1 acknowledged with its clear released or a sample in its FIFO");
      stopped_l5_idle: assert (!l5_stop_ack || (clear_l5 && fifo_empty_l5))
        else $error("orkney_aj: L5 acknowledged with its clear released or a sample in its FIFO");
      bins_in_window_l1: assert (!(det_valid && !det_band) || tracker_window_l1)
        else $error("orkney_aj: L1 bin outside the tracker window");
      bins_in_window_l5: assert (!(det_valid && det_band) || tracker_window_l5)
        else $error("orkney_aj: L5 bin outside the tracker window");
    end
  end

  // tie the scan outputs low until the chains are stitched
  assign scan_out = 11'd0;

endmodule
