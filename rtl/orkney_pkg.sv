// Orkney-AJ constants and types
package orkney_pkg;

  // sizing
  localparam int TRACKERS_PER_BAND = 4;
  localparam int TRACKERS = 2 * TRACKERS_PER_BAND;
  localparam int HISTORY_SHARE = 1 << $clog2(1024 / TRACKERS + 1) >> 1;

  // history words: one per band and frame, a byte lane per tracker, and with fewer than three
  // trackers a lane per frame as well
  localparam int SHARE_BITS = $clog2(HISTORY_SHARE);
  localparam int LANE_FRAME_BITS = SHARE_BITS - 7;
  localparam int FRAMES_PER_WORD = 1 << LANE_FRAME_BITS;

  // memory request to captured read data
  localparam int READ_LATENCY = 4;

  // schedule
  localparam int FRAME_POINTS = 128;
  localparam int HOP = 64;
  localparam int PERIOD_CYCLES = 512;
  localparam int GROUP_DELAY = 300;

  // FFT input to output, position 0 to position 0
  localparam int FFT_LATENCY = 150;

  // slot start to FFT input position 0
  localparam int SCHED_DELAY = 7;

  // per-band configuration, captured at the band's forward slot start
  typedef struct packed {
    logic       notch_enable;
    logic [3:0] power_shift;
    logic [2:0] nf_shift;
    logic [7:0] thr_mult;
    logic [3:0] gate;
    logic [2:0] alpha_shift;
    logic [2:0] beta_shift;
    logic [2:0] miss_limit;
    logic [3:0] notch_guard;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    notch_enable: 1'b1,
    power_shift:  4'd4,
    nf_shift:     3'd4,
    thr_mult:     8'd40,
    gate:         4'd6,
    alpha_shift:  3'd1,
    beta_shift:   3'd3,
    miss_limit:   3'd3,
    notch_guard:  4'd1
  };

  function automatic logic [7:0] history_word(input logic band, input logic [SHARE_BITS-1:0] entry);
    history_word = {band, 7'(entry >> LANE_FRAME_BITS)};
  endfunction

  function automatic logic [1:0] history_lane(input logic [1:0] tracker, input logic [SHARE_BITS-1:0] entry);
    history_lane = 2'(int'(tracker) * FRAMES_PER_WORD + int'(entry) % FRAMES_PER_WORD);
  endfunction

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      bitrev7[i] = value[6 - i];
    end
  endfunction

endpackage
