// Tracker bank of one band

module tracker_bank
  import orkney_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Bin stream from the detector
  input  logic        det_valid,
  input  logic        det_band,
  input  logic [6:0]  det_bin,
  input  logic [15:0] det_pn,
  input  logic        det_hot,
  input  logic        det_first,
  input  logic        det_last,
  input  logic [7:0]  det_frame,
  input  logic        det_first_frame,

  input  config_t     band_config,

  // Notch parameters and status
  output logic [TRACKERS_PER_BAND-1:0]       notch_active,
  output logic [TRACKERS_PER_BAND-1:0][6:0]  notch_centre,
  output logic [TRACKERS_PER_BAND-1:0][7:0]  notch_halfwidth,
  output logic [TRACKERS_PER_BAND-1:0]       active,

  // Tracker history, one word per frame
  output logic        hist_we,
  output logic [7:0]  hist_waddr,
  output logic [31:0] hist_wdata,
  output logic [3:0]  hist_wmask,
  output logic        hist_re,
  output logic [7:0]  hist_raddr,
  input  logic [31:0] hist_rdata
);

  localparam int COUNT = TRACKERS_PER_BAND;

  // Accept the band's bins
  logic accept;

  assign accept = det_valid && det_band == BAND[0] && !clear;

  // Search stage registers
  logic        search_valid;
  logic        search_first;
  logic        search_last;
  logic        search_hot;
  logic [6:0]  search_bin;
  logic [15:0] search_pn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      search_first <= 1'b0;
      search_last  <= 1'b0;
      search_hot   <= 1'b0;
    end else begin
      search_valid <= accept;
      search_first <= accept && det_first;
      search_last  <= accept && det_last;
      search_hot   <= det_hot;
    end
  end

  always_ff @(posedge clk) begin
    search_bin <= det_bin;
    search_pn  <= det_pn;
  end

  // check that no bin enters the search stage while the band is cleared
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      no_bin_in_clear: assert (!(search_valid && $past(clear)))
        else $error("tracker_bank: bin taken during a clear");
    end
  end

  // Frame number within the history share
  logic [SHARE_BITS-1:0] frame_index;
  logic [SHARE_BITS-1:0] frame_count;

  generate
    if (SHARE_BITS > 8) begin : g_frame_extend
      logic [SHARE_BITS-9:0] frame_high;
      logic [SHARE_BITS-9:0] high_next;

      // Count frame number wraps since the band's restart
      always_comb begin
        if (det_first_frame) begin
          high_next = '0;
        end else if (det_frame == 8'd0) begin
          high_next = frame_high + 1'b1;
        end else begin
          high_next = frame_high;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          frame_high <= '0;
        end else if (clear) begin
          frame_high <= '0;
        end else if (accept && det_first) begin
          frame_high <= high_next;
        end
      end

      assign frame_count = {high_next, det_frame};
    end else begin : g_frame_plain
      assign frame_count = det_frame[SHARE_BITS-1:0];
    end
  endgenerate

  // Pick the acquiring tracker at the frame start
  logic [COUNT-1:0] lowest_inactive;
  logic [1:0]       acquiring_index;

  always_comb begin
    lowest_inactive = '0;
    acquiring_index = 2'd0;
    for (int t = COUNT - 1; t >= 0; t--) begin
      if (!active[t]) begin
        lowest_inactive    = '0;
        lowest_inactive[t] = 1'b1;
        acquiring_index    = 2'(t);
      end
    end
  end

  logic [COUNT-1:0] acquiring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquiring   <= '0;
      frame_index <= '0;
    end else if (clear) begin
      acquiring   <= '0;
      frame_index <= '0;
    end else if (accept && det_first) begin
      acquiring   <= lowest_inactive;
      frame_index <= frame_count;
    end
  end

  // Read the acquiring tracker's entry of the previous frame
  logic [READ_LATENCY-1:0] read_wait;
  logic [SHARE_BITS-1:0]   previous_entry;
  logic [1:0]              read_lane;
  logic [7:0]              read_byte;

  assign previous_entry = frame_count - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_re    <= 1'b0;
      hist_raddr <= 8'd0;
      read_lane  <= 2'd0;
      read_wait  <= '0;
    end else if (clear) begin
      hist_re    <= 1'b0;
      hist_raddr <= 8'd0;
      read_lane  <= 2'd0;
      read_wait  <= '0;
    end else begin
      hist_re   <= accept && det_first && !det_first_frame && |lowest_inactive;
      read_wait <= {read_wait[READ_LATENCY-2:0], hist_re};
      if (accept && det_first) begin
        hist_raddr <= history_word(BAND[0], previous_entry);
        read_lane  <= history_lane(acquiring_index, previous_entry);
      end
    end
  end

  assign read_byte = hist_rdata[8 * read_lane +: 8];

  logic       previous_valid;
  logic [6:0] previous_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_bin   <= 7'd0;
    end else if (clear || search_first) begin
      previous_valid <= 1'b0;
      previous_bin   <= 7'd0;
    end else if (read_wait[READ_LATENCY-1]) begin
      previous_valid <= read_byte[7];
      previous_bin   <= read_byte[6:0];
    end
  end

  // Acquisition search over unclaimed hot bins
  logic [COUNT-1:0] claim;
  logic             acquire_found;
  logic [15:0]      acquire_pn;
  logic [6:0]       acquire_bin;
  logic             acquire_replace;

  assign acquire_replace = search_valid && search_hot && !(|claim)
                        && (search_first || search_pn > acquire_pn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_found <= 1'b0;
      acquire_pn    <= 16'd0;
      acquire_bin   <= 7'd0;
    end else if (clear) begin
      acquire_found <= 1'b0;
      acquire_pn    <= 16'd0;
      acquire_bin   <= 7'd0;
    end else if (search_first || acquire_replace) begin
      acquire_found <= acquire_replace;
      acquire_pn    <= acquire_replace ? search_pn : 16'd0;
      acquire_bin   <= acquire_replace ? search_bin : 7'd0;
    end
  end

  // Step the update through the trackers in index order
  logic [COUNT-1:0] update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= '0;
    end else if (clear) begin
      update <= '0;
    end else begin
      update <= COUNT'({update, search_last});
    end
  end

  // Trackers
  logic [COUNT-1:0][7:0] history_byte;

  for (genvar t = 0; t < COUNT; t++) begin : g_tracker
    tracker u_tracker (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (clear),
      .gate            (band_config.gate),
      .alpha_shift     (band_config.alpha_shift),
      .beta_shift      (band_config.beta_shift),
      .miss_limit      (band_config.miss_limit),
      .notch_guard     (band_config.notch_guard),
      .bin_accept      (accept),
      .bin_number      (det_bin),
      .search_first    (search_first),
      .search_hot      (search_hot),
      .search_bin      (search_bin),
      .search_pn       (search_pn),
      .claim           (claim[t]),
      .update          (update[t]),
      .acquire         (acquiring[t]),
      .acquire_found   (acquire_found),
      .acquire_bin     (acquire_bin),
      .previous_valid  (previous_valid),
      .previous_bin    (previous_bin),
      .history_byte    (history_byte[t]),
      .active          (active[t]),
      .notch_centre    (notch_centre[t]),
      .notch_halfwidth (notch_halfwidth[t])
    );
  end

  assign notch_active = active;

  // Keep each tracker's history byte as it updates
  logic [COUNT-1:0][7:0] entry_byte;

  always_ff @(posedge clk) begin
    for (int t = 0; t < COUNT; t++) begin
      if (update[t]) begin
        entry_byte[t] <= history_byte[t];
      end
    end
  end

  // Write the band's word once, after the last tracker's update, into the lanes of this frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_we <= 1'b0;
    end else begin
      hist_we <= update[COUNT-1] && !clear;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      hist_wdata[8 * lane +: 8] = entry_byte[(lane / FRAMES_PER_WORD) % COUNT];
      hist_wmask[lane] = lane / FRAMES_PER_WORD < COUNT &&
                         lane % FRAMES_PER_WORD == int'(frame_index) % FRAMES_PER_WORD;
    end
  end

  assign hist_waddr = history_word(BAND[0], frame_index);

endmodule
