// Orkney-AJ top-level testbench
module orkney_aj_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // stream and schedule constants
  localparam int MAX_SAMPLES = 8192;
  localparam int CASES = 12;
  localparam int DELAY_SAMPLES = 300;
  localparam int HOP = 64;
  localparam int SAMPLE_ZERO_EDGE = 19;
  localparam int GRACE_CYCLES = 8;
  localparam int MAX_ERRORS_SHOWN = 40;

  // ring constants
  localparam int RING_LATENCY = 2;
  localparam logic [3:0] NODE = 4'h5;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h09;
  localparam logic [7:0] REG_HIST_ADDR = 8'h0A;
  localparam logic [7:0] REG_HIST_DATA = 8'h0B;
  localparam logic [15:0] ID_VALUE = 16'h0A20;

  // cases
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_CLEAN = 1;
  localparam int CASE_FULLSCALE = 2;
  localparam int CASE_RESTART_A = 3;
  localparam int CASE_RESTART_B = 4;
  localparam int CASE_CONFIG_ALT = 5;
  localparam int CASE_CROWDED = 6;
  localparam int CASE_CONFIG_EDGE = 7;
  localparam int CASE_TRACKERS = 8;
  localparam int CASE_EXCISION = 9;
  localparam int CASE_OVERRUN = 10;
  localparam int CASE_TRACKERS_EVEN = 11;

  // Overrun restarts: the rounds in a row, and the outputs of the new numbering compared in each. The new sample 0
  // is taken at the 25th band edge after the one that took old sample k + 300, or at the 26th. The case also gives
  // the outputs for the 27th and 28th, to name a late restart.
  localparam int OVERRUN_ROUNDS = 6;
  localparam int OVERRUN_OUTPUTS = 512;
  localparam int OVERRUN_SAMPLE_ZERO_EDGE = 25;
  localparam int OVERRUN_SHIFTS = 4;

  // Bound of an overrun restart: the overrun is taken from two cycles before to six cycles after the pop of old
  // input k + 300, and no earlier than the cycle after the take of output k - 1. The pop comes three cycles after
  // the edge that writes the sample into the FIFO. A band edge within 1 ns of a clk_core edge may count either way.
  localparam int OVERRUN_EARLIEST = -2;
  localparam int OVERRUN_LATEST = 6;
  localparam int WRITE_TO_POP_CYCLES = 3;
  localparam longint EDGE_MARGIN_PS = 1000;
  localparam int EDGE_RING = 64;

  // L1 frame of the case config_edge that runs with its notch disabled
  localparam int EDGE_FRAME = 41;

  // Sticky flags, numbered 0 and 1 for the overrun flags and 2 and 3 for the excision flags. A frame's pulse is
  // given with its last inverse result, 666 cycles after its forward slot start, plus a margin for the admission.
  localparam int FLAGS = 4;
  localparam int MAX_FRAMES = 130;
  localparam int MAX_EVENTS = 4096;
  localparam int LAST_RESULT_CYCLES = 666;
  localparam int ADMIT_MARGIN_CYCLES = 6;
  localparam int FRAME_WAIT_CYCLES = 514;
  localparam longint CROSSING_PS = 200000;
  localparam longint SET_BOUND_PS = 1000000;
  localparam longint READABLE_MIN_PS = 8000000;
  localparam longint READABLE_MAX_PS = 16000000;
  localparam int FIRST_NOTCH_FRAME = 17;
  localparam int RESTART_EDGES = 19;
  localparam int EVENT_DROPPED = 0;
  localparam int EVENT_CERTAIN = 1;
  localparam int EVENT_POSSIBLE = 2;
  localparam longint NEVER_PS = 64'h3FFF_FFFF_FFFF_FFFF;

  // Pop jitter sweep. Each band edge sits JITTER_PS before or after the point where the layout samples a clk_core
  // rising edge, the centre of the band's crossing window, so that its sample is popped one cycle early or late, in
  // runs of 16 late and 17 early edges. The nominal edge moves one clk_core cycle at a time through all eight
  // positions of a sample period, and back at the end.
  localparam longint JITTER_PS = 1000;
  localparam longint JITTER_MARGIN_PS = 40;
  localparam int JITTER_LATE = 16;
  localparam int JITTER_PATTERN = 33;
  localparam int SWEEP_FIRST = 1024;
  localparam int SWEEP_RAMP = 16;
  localparam int SWEEP_HOLD = 704;
  localparam int SWEEP_STEPS = 7;
  localparam int PAIR_DISTANCE = 16;
  localparam int PERIOD_CYCLES = 512;

  // Output k is valid eight cycles after the pop of input k + 300, which comes two clk_core edges after the edge
  // that writes the sample into the FIFO.
  localparam int CROSSING_LATENCY = 10;

  // A core reset lasts at least 195.5 ns, 16 clk_core edges
  localparam int CORE_RESET_EDGES = 16;

  // With its request high through a core reset, a band acknowledges in the sixth clk_core cycle after the release
  localparam int RESET_ACK_CYCLES = 6;

  // monitor modes
  localparam int MODE_IDLE = 0;
  localparam int MODE_RUN = 1;
  localparam int MODE_FREE = 2;

  string case_names [CASES] = '{"workload", "clean", "fullscale", "restart_a", "restart_b", "config_alt",
                                 "crowded", "config_edge", "trackers", "excision", "overrun", "trackers_even"};
  string flag_names [FLAGS] = '{"L1 overrun", "L5 overrun", "L1 excised", "L5 excised"};
  string band_names [2] = '{"L1", "L5"};

  // configuration words CONTROL, DETECT, TRACK, NOTCH, SCRATCH
  logic [15:0] config_masks [5] = '{16'h0003, 16'hFF7F, 16'h777F, 16'h000F, 16'hFFFF};
  logic [15:0] config_defaults [5] = '{16'h0003, 16'h2844, 16'h3316, 16'h0001, 16'h0000};

  // ports
  logic clk_core;
  logic clk_ring;
  logic band_clock [2];
  logic [7:0] band_i [2];
  logic [7:0] band_q [2];
  logic stop_request [2];
  logic band_reset_n [2];
  logic rst_core_n;
  logic rst_ring_n;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic scan_mode;
  logic scan_en;
  logic [10:0] scan_in;

  wire l1_stop_ack;
  wire l5_stop_ack;
  wire [7:0] cor_l1_i;
  wire [7:0] cor_l1_q;
  wire [7:0] cor_l5_i;
  wire [7:0] cor_l5_q;
  wire cor_l1_valid;
  wire cor_l5_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [10:0] scan_out;

  wire stop_acknowledge [2];
  wire output_valid [2];
  wire [15:0] output_word [2];

  assign stop_acknowledge[0] = l1_stop_ack;
  assign stop_acknowledge[1] = l5_stop_ack;
  assign output_valid[0] = cor_l1_valid;
  assign output_valid[1] = cor_l5_valid;
  assign output_word[0] = {cor_l1_i, cor_l1_q};
  assign output_word[1] = {cor_l5_i, cor_l5_q};

  orkney_aj dut (
    .clk_core(clk_core),
    .clk_l1(band_clock[0]),
    .clk_l5(band_clock[1]),
    .clk_ring(clk_ring),
    .l1_i(band_i[0]),
    .l1_q(band_q[0]),
    .l5_i(band_i[1]),
    .l5_q(band_q[1]),
    .l1_stop_req(stop_request[0]),
    .l5_stop_req(stop_request[1]),
    .l1_stop_ack(l1_stop_ack),
    .l5_stop_ack(l5_stop_ack),
    .cor_l1_i(cor_l1_i),
    .cor_l1_q(cor_l1_q),
    .cor_l5_i(cor_l5_i),
    .cor_l5_q(cor_l5_q),
    .cor_l1_valid(cor_l1_valid),
    .cor_l5_valid(cor_l5_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .rst_core_n(rst_core_n),
    .rst_l1_n(band_reset_n[0]),
    .rst_l5_n(band_reset_n[1]),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string window_text;
  string case_root;
  int seed;
  real period_ns;
  longint timeout_us;
  longint core_period_ps;
  longint band_period_ps;
  longint ring_period_ps;
  bit setup_done = 1'b0;
  bit x_checks = 1'b0;
  bit outputs_judged = 1'b0;
  longint core_cycle;
  longint ring_cycle;
  longint ring_last_rise_ps;
  int error_count;
  logic [15:0] config_in_force [5];

  // random streams: 0 sequence, 1 and 2 front ends, 3 ring, 4 and 5 band sequences
  longint unsigned random_state [6];

  // case memories, with bit 16 marking an empty word
  logic [16:0] case_input [CASES * 2 * MAX_SAMPLES];
  logic [16:0] case_output [CASES * 2 * MAX_SAMPLES];
  logic [16:0] case_config [CASES * 8];
  logic [8:0] case_history [CASES * 1024];
  logic [8:0] case_excised [CASES * MAX_FRAMES];
  logic [16:0] overrun_shifted [(OVERRUN_SHIFTS - 1) * MAX_SAMPLES];
  int case_input_length [CASES][2];
  int case_output_length [CASES][2];
  bit case_loaded [CASES];

  // band clocks and front ends
  bit band_clock_run [2];
  longint band_phase_ps [2];
  longint band_period_adjust_ps [2];
  longint band_edges [2];
  longint band_last_rise_ps [2];
  longint recent_edge_ps [2][EDGE_RING];
  longint band_next_rise_ps [2];
  bit stream_armed [2];
  longint arm_edge [2];
  int stream_case [2];
  int presented_index [2];
  longint capture_ps [2][MAX_SAMPLES];
  longint capture_edge [2][MAX_SAMPLES];
  int captured_count [2];
  longint inputs_taken [2];

  // output monitors
  int monitor_mode [2];
  int segment_case [2];
  bit segment_restart [2];
  int output_count [2];
  bit delay_enabled [2];
  longint grace_until_cycle [2];
  int grace_case [2];
  int grace_index [2];
  longint outputs_checked [2];
  longint outputs_unchecked [2];
  longint outputs_free [2];
  longint mismatches [2];
  longint grace_outputs [2];
  longint unexpected_outputs [2];
  longint delay_min_ps [2];
  longint delay_max_ps [2];
  real delay_sum_ps [2];
  longint delay_count [2];
  longint rate_first_ps [2];
  longint rate_last_ps [2];
  longint rate_count [2];
  logic acknowledge_previous [2];
  longint acknowledge_fall_cycle [2];
  int acknowledge_output_count [2];
  longint acknowledge_rise_cycle [2];
  longint last_output_cycle [2];
  logic [15:0] held_word [2];
  bit hold_known [2];
  longint request_change_cycle [2];
  longint core_reset_release_cycle;

  // Exact group delay: the clk_core cycles from the crossing of input k + 300 to output k, the same for every output
  // of both bands in a run
  longint latency_cycles;
  longint window_low_ps [2];
  longint window_high_ps [2];
  longint latency_checked [2];
  longint latency_open [2];
  longint latency_wrong [2];

  // pop jitter sweep, and the schedule positions at which a late pop had an early one 16 samples after it
  bit jitter_sweep [2];
  longint sweep_first_edge [2];
  longint pair_cycle [2][PAIR_DISTANCE];
  int pair_index [2][PAIR_DISTANCE];
  bit pair_seen [2][PERIOD_CYCLES];

  // Slot-edge counts. Only tb/schedule_probe.sv fills them, bound into the scheduler, since the bench itself sees
  // the pins alone.
  bit schedule_probe_present = 1'b0;
  bit schedule_probe_wanted = 1'b0;
  int slot_edge_ready [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int slot_edge_pairs [2] = '{0, 0};

  // Memory word comparison. Only tb/memory_probe.sv does it, bound into the design, for the same reason.
  bit memory_probe_present = 1'b0;
  bit memory_probe_wanted = 1'b0;
  bit memory_probe_done = 1'b0;

  // outputs of a band collected while its alignment is still open
  bit collecting [2];
  int collected [2];
  logic [15:0] collected_word [2][MAX_SAMPLES];
  longint collected_cycle [2][MAX_SAMPLES];

  // ring monitor
  logic [8:0] ring_log [256];
  logic ring_in_log [256];
  longint ring_reset_cycle;
  longint packet_first_ps;
  longint core_first_rise_ps;

  // Flag events: the window of the clk_core pulse that sets a flag, and whether it surely comes. A flag is set in
  // clk_ring at most SET_BOUND_PS after its pulse.
  longint event_lo [MAX_EVENTS];
  longint event_hi [MAX_EVENTS];
  int event_flag [MAX_EVENTS];
  int event_state [MAX_EVENTS];
  int event_count;

  // Each flag holds the events since its last clear's STATUS read, or since the core reset.
  longint flag_since_lo [FLAGS];
  longint flag_since_hi [FLAGS];
  bit status_read_valid;
  longint status_read_lo;
  longint status_read_hi;
  longint flag_reads_checked [FLAGS];
  longint flag_reads_open [FLAGS];
  longint notch_off_since_ps [2];
  int overrun_window [2];

  // frames of the running segment of each band
  int flag_case [2];
  bit flag_content [2];
  longint flag_unknown_edge [2];
  int frame_event [2][MAX_FRAMES];
  longint frame_pop [2][MAX_FRAMES];
  longint frame_take_lo [2][MAX_FRAMES];
  longint frame_take_hi [2][MAX_FRAMES];
  int segment_outputs [2];
  bit segment_indexed [2];
  longint last_valid_cycle [2];
  bit stop_pending [2];
  int stop_sample_low [2];
  int stop_sample_high [2];
  bit keep_running [2];

  // utilities

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%10.3f us] %s", $realtime / 1000.0, message);
  endfunction

  function automatic longint unsigned random_next(int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(random_next(stream) % span);
  endfunction

  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  task automatic delay_ps(longint amount);
    if (amount > 0) begin
      #(real'(amount) / 1000.0);
    end
  endtask

  task automatic wait_core_cycles(longint count);
    longint target;
    target = core_cycle + count;
    while (core_cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_ring_cycles(longint count);
    repeat (count) @(posedge clk_ring);
  endtask

  function automatic longint align_rise(longint earliest, longint phase);
    longint offset;
    offset = (earliest - phase) % band_period_ps;
    if (offset < 0) begin
      offset += band_period_ps;
    end
    return offset == 0 ? earliest : earliest + band_period_ps - offset;
  endfunction

  // Keep band edges at least 40 ps from any clk_core edge, so that no crossing depends on the simulator's event order.
  function automatic longint pick_phase(int stream);
    longint phase;
    longint half_core;
    half_core = core_period_ps / 2;
    do begin
      phase = longint'(random_next(stream) % longint'(band_period_ps));
    end while ((phase % half_core) < 40 || (phase % half_core) > half_core - 40);
    return phase;
  endfunction

  function automatic int case_address(int c, int b, int index);
    return (c * 2 + b) * MAX_SAMPLES + index;
  endfunction

  function automatic int ceil_hop(int sample);
    if (sample <= 0) begin
      return 0;
    end
    return ((sample + HOP - 1) / HOP) * HOP;
  endfunction

  // case loading

  task automatic load_stream(int c, int b, bit is_output);
    string path;
    int fd;
    int length;
    int base;
    string kind;
    kind = is_output ? "out" : "in";
    path = $sformatf("%s/%s/l%0d_%s.hex", case_root, case_names[c], b == 0 ? 1 : 5, kind);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(fd);
    base = case_address(c, b, 0);
    if (is_output) begin
      $readmemh(path, case_output, base);
    end else begin
      $readmemh(path, case_input, base);
    end
    length = 0;
    while (length < MAX_SAMPLES && (is_output ? case_output[base + length][16] : case_input[base + length][16]) == 1'b0) begin
      length++;
    end
    if (is_output) begin
      case_output_length[c][b] = length;
    end else begin
      case_input_length[c][b] = length;
    end
  endtask

  task automatic load_case(int c);
    string path;
    int fd;
    if (case_loaded[c]) begin
      return;
    end
    for (int b = 0; b < 2; b++) begin
      load_stream(c, b, 1'b0);
      load_stream(c, b, 1'b1);
      if (case_output_length[c][b] != case_input_length[c][b] - DELAY_SAMPLES) begin
        fail($sformatf("case %s %s: %0d inputs but %0d outputs", case_names[c], band_names[b],
                       case_input_length[c][b], case_output_length[c][b]));
      end
    end
    path = $sformatf("%s/%s/config.hex", case_root, case_names[c]);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
    end else begin
      $fclose(fd);
      $readmemh(path, case_config, c * 8);
      for (int r = 0; r < 5; r++) begin
        if (case_config[c * 8 + r][16]) begin
          fail($sformatf("%s holds fewer than five words", path));
        end
      end
    end
    path = $sformatf("%s/%s/history.hex", case_root, case_names[c]);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
    end else begin
      $fclose(fd);
      $readmemh(path, case_history, c * 1024);
    end
    for (int shift = 1; c == CASE_OVERRUN && shift < OVERRUN_SHIFTS; shift++) begin
      path = $sformatf("%s/%s/l1_out_shift%0d.hex", case_root, case_names[c], shift);
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot read %s", path));
      end else begin
        $fclose(fd);
        $readmemh(path, overrun_shifted, (shift - 1) * MAX_SAMPLES);
      end
    end
    path = $sformatf("%s/excised/%s.hex", case_root, case_names[c]);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
    end else begin
      $fclose(fd);
      $readmemh(path, case_excised, c * MAX_FRAMES);
    end
    case_loaded[c] = 1'b1;
    note($sformatf("case %s loaded: L1 %0d samples, L5 %0d samples", case_names[c],
                   case_input_length[c][0], case_input_length[c][1]));
  endtask

  // run clk_core
  initial begin
    clk_core = 1'b0;
    core_cycle = 0;
    wait (setup_done);
    forever begin
      delay_ps(core_period_ps / 2);
      clk_core = 1'b1;
      core_cycle++;
      if (core_cycle == 1) begin
        core_first_rise_ps = now_ps();
      end
      delay_ps(core_period_ps - core_period_ps / 2);
      clk_core = 1'b0;
    end
  end

  // run clk_ring
  initial begin
    clk_ring = 1'b0;
    ring_cycle = 0;
    wait (setup_done);
    delay_ps(7000);
    forever begin
      clk_ring = 1'b1;
      ring_cycle++;
      ring_last_rise_ps = now_ps();
      delay_ps(ring_period_ps / 2);
      clk_ring = 1'b0;
      delay_ps(ring_period_ps - ring_period_ps / 2);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_band

    // generate the band clock, restartable at a new phase
    initial begin
      longint next_rise;
      bit aligned;
      band_clock[b] = 1'b0;
      aligned = 1'b0;
      next_rise = 0;
      band_next_rise_ps[b] = 64'h7FFF_FFFF_FFFF_FFFF;
      wait (setup_done);
      forever begin
        if (!band_clock_run[b]) begin
          aligned = 1'b0;
          band_next_rise_ps[b] = 64'h7FFF_FFFF_FFFF_FFFF;
          wait (band_clock_run[b]);
        end
        if (!aligned) begin
          next_rise = align_rise(now_ps() + band_period_ps / 2, band_phase_ps[b]);
          aligned = 1'b1;
        end
        band_next_rise_ps[b] = next_rise + sweep_offset(b, band_edges[b] + 1);
        delay_ps(band_next_rise_ps[b] - now_ps());
        // Record the edge before raising the clock. A task that wakes on the same edge may run before the front
        // end's process, and must still see the edge when it keeps a request or reset change clear of it.
        band_last_rise_ps[b] = now_ps();
        band_clock[b] = 1'b1;
        band_next_rise_ps[b] = next_rise + band_period_ps + band_period_adjust_ps[b];
        delay_ps(band_period_ps / 2);
        band_clock[b] = 1'b0;
        next_rise += band_period_ps + band_period_adjust_ps[b];
      end
    end

    // drive the front end, whose sample presented before an edge is the one taken at it
    initial begin
      longint edge_time;
      longint since_arm;
      int next_index;
      logic [16:0] word;
      band_i[b] = 8'h00;
      band_q[b] = 8'h00;
      wait (setup_done);
      forever begin
        @(posedge band_clock[b]);
        edge_time = now_ps();
        band_edges[b]++;
        recent_edge_ps[b][band_edges[b] % EDGE_RING] = edge_time;
        if (presented_index[b] >= 0 && presented_index[b] < MAX_SAMPLES) begin
          capture_ps[b][presented_index[b]] = edge_time;
          capture_edge[b][presented_index[b]] = band_edges[b];
          captured_count[b] = presented_index[b] + 1;
          inputs_taken[b]++;
          frame_captured(b, presented_index[b], edge_time);
        end
        delay_ps(random_range(1 + b, 6000, b == 0 ? 39000 : 49000));
        since_arm = band_edges[b] - arm_edge[b];
        next_index = -1;
        if (stream_armed[b] && since_arm >= SAMPLE_ZERO_EDGE - 1) begin
          next_index = int'(since_arm - (SAMPLE_ZERO_EDGE - 1));
        end
        presented_index[b] = next_index;
        word = {1'b0, 16'(random_next(1 + b))};
        if (next_index >= 0 && next_index < case_input_length[stream_case[b]][b]) begin
          word = case_input[case_address(stream_case[b], b, next_index)];
        end
        band_i[b] = word[15:8];
        band_q[b] = word[7:0];
      end
    end

    // Sample the registered outputs in the middle of the cycle, and judge none before the first reset has acted,
    // since the design may start in any state.
    always @(negedge clk_core) begin
      if (setup_done && outputs_judged) begin
        watch_acknowledge(b);
        if (!rst_core_n || !band_reset_n[b]) begin
          hold_known[b] = 1'b0;
        end
        if ($isunknown(output_valid[b])) begin
          if (x_checks) begin
            fail($sformatf("cor_%s_valid is unknown", b == 0 ? "l1" : "l5"));
          end
        end else if (output_valid[b]) begin
          if (x_checks && $isunknown(output_word[b])) begin
            fail($sformatf("%s output data unknown while valid", band_names[b]));
          end
          last_valid_cycle[b] = core_cycle;
          if (segment_indexed[b]) begin
            output_seen(b, segment_outputs[b], core_cycle);
            segment_outputs[b]++;
          end
          record_output(b, output_word[b], now_ps() - core_period_ps / 2);
          held_word[b] = output_word[b];
          hold_known[b] = 1'b1;
        end else if (hold_known[b] && output_word[b] !== held_word[b]) begin
          fail($sformatf("%s output data changed from %04h to %04h between samples", band_names[b], held_word[b],
                         output_word[b]));
          hold_known[b] = 1'b0;
        end
      end
    end
  end

  // A band reset clears the band's frames in flight within a few cycles.
  for (genvar b = 0; b < 2; b++) begin : g_band_reset
    always @(negedge band_reset_n[b]) begin
      flag_band_clear(b, now_ps(), now_ps() + 5 * core_period_ps);
    end
  end

  always @(negedge rst_core_n) begin
    flag_core_reset();
  end

  // Refuse a stop request change or a reset release in the time step of a band clock rise. The simulator may
  // order the two either way, so the band would take its sample 0 one edge early or late.
  function automatic bit at_band_rise(int b);
    return band_clock[b] ? now_ps() == band_last_rise_ps[b] : now_ps() == band_next_rise_ps[b];
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_edge_guard
    always @(stop_request[b] or posedge band_reset_n[b] or posedge rst_core_n) begin
      if (setup_done && at_band_rise(b)) begin
        fail($sformatf("%s stop request or reset changed at a rising edge of the band clock", band_names[b]));
      end
    end
  end

  // Check that every core reset spans its minimum length in clk_core edges, so that a register that takes its input
  // in every cycle, reset or not, holds a value of reset logic at the release
  int core_reset_edges = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_reset_edges++;
    end
  end

  always @(posedge rst_core_n) begin
    if (setup_done && core_reset_edges < CORE_RESET_EDGES) begin
      fail($sformatf("core reset released after %0d clk_core edges, fewer than %0d", core_reset_edges,
                     CORE_RESET_EDGES));
    end
    core_reset_edges = 0;
  end

  // Check that every byte on the ring output is one that entered two cycles before.
  always @(negedge clk_ring) begin
    ring_log[ring_cycle % 256] = {ring_out_valid, ring_out_data};
    ring_in_log[ring_cycle % 256] = ring_in_valid;
    if (!rst_ring_n) begin
      ring_reset_cycle = ring_cycle;
    end
    if (x_checks && $isunknown({ring_out_valid, ring_out_valid ? ring_out_data : 8'h00})) begin
      fail("ring output unknown");
    end else if (x_checks && ring_cycle > ring_reset_cycle + RING_LATENCY + 2
                 && ring_out_valid !== ring_in_log[(ring_cycle - RING_LATENCY) % 256]) begin
      fail($sformatf("ring_out_valid is %0d, but ring_in_valid was %0d two cycles before", ring_out_valid,
                     ring_in_log[(ring_cycle - RING_LATENCY) % 256]));
    end
  end

  // flag model

  function automatic int flag_status_bit(int i);
    return i < 2 ? i : i + 2;
  endfunction

  function automatic longint cycle_ps(longint cycle);
    return core_first_rise_ps + (cycle - 1) * core_period_ps;
  endfunction

  // Give the first forward slot start of a band at or after a clk_core cycle. The schedule counter leaves reset
  // three cycles after the core reset.
  function automatic longint slot_at_or_after(int b, longint cycle);
    longint base;
    base = core_reset_release_cycle + 3 + 256 * b;
    if (cycle <= base) begin
      return base;
    end
    return base + 512 * ((cycle - base + 511) / 512);
  endfunction

  // Give 1 when frame f of a case had a bin zeroed on band b, 0 when it had none and 2 when the case has no such frame.
  function automatic int frame_excised(int c, int b, int f);
    logic [8:0] word;
    if (c < 0 || f < 0 || f >= MAX_FRAMES) begin
      return 2;
    end
    word = case_excised[c * MAX_FRAMES + f];
    if (word[8]) begin
      return 2;
    end
    return b == 0 ? int'(word[3:0]) : int'(word[7:4]);
  endfunction

  function automatic int first_excised(int c, int b);
    for (int f = 0; f < MAX_FRAMES; f++) begin
      if (frame_excised(c, b, f) == 1) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic int add_event(int flag, longint lo, longint hi, int state);
    if (event_count >= MAX_EVENTS) begin
      fail("flag event table full");
      return 0;
    end
    event_lo[event_count] = lo;
    event_hi[event_count] = hi;
    event_flag[event_count] = flag;
    event_state[event_count] = state;
    event_count++;
    return event_count - 1;
  endfunction

  function automatic longint event_set_hi(int e);
    return event_hi[e] >= NEVER_PS ? NEVER_PS : event_hi[e] + SET_BOUND_PS + ring_period_ps;
  endfunction

  // Note a frame whose last sample was just taken. Its pulse comes between 668 cycles after the pop and the latest
  // forward slot start plus the last result, so the window from the capture edge holds the sample crossing too.
  task automatic frame_captured(int b, int index, longint edge_ps);
    int f;
    int listed;
    int state;
    longint lo;
    longint hi;
    if (index < 127 || (index - 127) % HOP != 0 || !stream_armed[b] || !band_reset_n[b] || !rst_core_n) begin
      return;
    end
    f = (index - 127) / HOP;
    if (f >= MAX_FRAMES) begin
      return;
    end
    frame_event[b][f] = -1;
    frame_pop[b][f] = -1;
    if (stop_pending[b] && index >= stop_sample_high[b]) begin
      return;
    end
    if (notch_off_since_ps[b] < edge_ps - 20000000) begin
      return;
    end
    listed = flag_content[b] ? frame_excised(flag_case[b], b, f) : 2;
    if (listed == 0 || (listed == 2 && band_edges[b] < flag_unknown_edge[b])) begin
      return;
    end
    state = listed == 1 && !(stop_pending[b] && index >= stop_sample_low[b]) ? EVENT_CERTAIN : EVENT_POSSIBLE;
    lo = edge_ps + (2 + LAST_RESULT_CYCLES) * core_period_ps;
    hi = edge_ps + CROSSING_PS + (FRAME_WAIT_CYCLES + LAST_RESULT_CYCLES + ADMIT_MARGIN_CYCLES) * core_period_ps;
    if (band_period_adjust_ps[b] <= -1000) begin
      hi += 1024 * core_period_ps;
    end
    frame_event[b][f] = add_event(2 + b, lo, hi, state);
  endtask

  // Output k of a segment is valid eight cycles after the pop of input k + 300, which is the last sample of frame f
  // for k = 64f - 173. The frame is taken at the first forward slot start from two cycles after its pop, and never
  // in the slot of the frame before it. One cycle each way covers the release of the core reset.
  task automatic output_seen(int b, int k, longint cycle);
    int f;
    int e;
    longint pop;
    longint lo;
    longint hi;
    if ((k + 173) % HOP != 0) begin
      return;
    end
    f = (k + 173) / HOP;
    if (f >= MAX_FRAMES) begin
      return;
    end
    pop = cycle - 8;
    lo = slot_at_or_after(b, pop + 1);
    hi = slot_at_or_after(b, pop + 3);
    if (f > 0 && frame_pop[b][f - 1] >= 0) begin
      lo = lo > frame_take_lo[b][f - 1] + 512 ? lo : frame_take_lo[b][f - 1] + 512;
      hi = hi > frame_take_hi[b][f - 1] + 512 ? hi : frame_take_hi[b][f - 1] + 512;
    end
    frame_pop[b][f] = pop;
    frame_take_lo[b][f] = lo;
    frame_take_hi[b][f] = hi;
    if (x_checks && flag_content[b] && cycle_ps(pop) - capture_ps[b][HOP * f + 127] > CROSSING_PS) begin
      fail($sformatf("%s sample %0d popped %0d ps after the edge that took it, more than %0d ps", band_names[b],
                     HOP * f + 127, cycle_ps(pop) - capture_ps[b][HOP * f + 127], CROSSING_PS));
    end
    e = frame_event[b][f];
    if (e >= 0 && event_state[e] != EVENT_DROPPED) begin
      event_lo[e] = cycle_ps(lo - 1 + LAST_RESULT_CYCLES);
      event_hi[e] = cycle_ps(hi + 1 + LAST_RESULT_CYCLES + ADMIT_MARGIN_CYCLES);
    end
  endtask

  // A band clear drops the frames whose last result comes after it, and leaves those in between uncertain.
  task automatic flag_band_clear(int b, longint lo, longint hi);
    for (int e = 0; e < event_count; e++) begin
      if (event_flag[e] == 2 + b && event_state[e] != EVENT_DROPPED) begin
        if (event_lo[e] > hi) begin
          event_state[e] = EVENT_DROPPED;
        end else if (event_hi[e] >= lo) begin
          event_state[e] = EVENT_POSSIBLE;
        end
      end
    end
  endtask

  task automatic flag_core_reset();
    for (int e = 0; e < event_count; e++) begin
      event_state[e] = EVENT_DROPPED;
    end
    for (int i = 0; i < FLAGS; i++) begin
      flag_since_lo[i] = now_ps();
      flag_since_hi[i] = now_ps();
    end
    status_read_valid = 1'b0;
    notch_off_since_ps[0] = NEVER_PS;
    notch_off_since_ps[1] = NEVER_PS;
  endtask

  // Predict each flag of a served STATUS read: set for sure when an event surely came between the read before the
  // last clear (or the core reset) and this read, clear when none can have come, and open otherwise. The read
  // samples in the clk_ring cycle in which byte 2 is received, taken here as the cycle either side of its edge.
  task automatic flag_status_read(logic [15:0] value);
    longint read_lo;
    longint read_hi;
    bit definite;
    bit possible;
    logic actual;
    int cause;
    read_lo = packet_first_ps + 2 * ring_period_ps;
    read_hi = packet_first_ps + 4 * ring_period_ps;
    for (int i = 0; i < FLAGS; i++) begin
      definite = 1'b0;
      possible = 1'b0;
      cause = -1;
      for (int e = 0; e < event_count; e++) begin
        if (event_flag[e] == i && event_state[e] != EVENT_DROPPED && event_set_hi(e) >= flag_since_lo[i]
            && event_lo[e] < read_hi) begin
          if (event_state[e] == EVENT_CERTAIN && event_lo[e] >= flag_since_hi[i] && event_set_hi(e) < read_lo) begin
            definite = 1'b1;
            cause = e;
          end else begin
            possible = 1'b1;
          end
        end
      end
      actual = value[flag_status_bit(i)];
      if (definite || !possible) begin
        flag_reads_checked[i]++;
        if (actual !== definite) begin
          fail($sformatf("STATUS %04h: %s flag (bit %0d) is %0d, expected %0d%s", value, flag_names[i],
                         flag_status_bit(i), actual, definite,
                         cause < 0 ? "" : $sformatf(" from a pulse between %.3f and %.3f us", real'(event_lo[cause]) / 1.0e6,
                                                    real'(event_hi[cause]) / 1.0e6)));
        end
      end else begin
        flag_reads_open[i]++;
      end
    end
    status_read_valid = 1'b1;
    status_read_lo = read_lo;
    status_read_hi = read_hi;
  endtask

  // A STATUS read cut after byte 2 took its value, so it counts as served although its flags never leave the node.
  task automatic flag_status_cut();
    status_read_valid = 1'b1;
    status_read_lo = packet_first_ps + 2 * ring_period_ps;
    status_read_hi = packet_first_ps + 4 * ring_period_ps;
  endtask

  // A clear leaves a flag with the events since the last STATUS read, or since the core reset when there was none.
  task automatic flag_register_write(logic [7:0] address, logic [15:0] value);
    if (address == REG_STATUS_CLEAR) begin
      for (int i = 0; i < FLAGS; i++) begin
        if (value[flag_status_bit(i)] && status_read_valid) begin
          flag_since_lo[i] = status_read_lo;
          flag_since_hi[i] = status_read_hi;
        end
      end
    end
    if (address == REG_CONTROL) begin
      for (int b = 0; b < 2; b++) begin
        if (!value[b] && notch_off_since_ps[b] == NEVER_PS) begin
          notch_off_since_ps[b] = now_ps();
        end else if (value[b]) begin
          notch_off_since_ps[b] = NEVER_PS;
        end
      end
    end
  endtask

  // Run a band fast enough to overrun, and let its flag and frames be open until the rate is back.
  task automatic band_rate(int b, longint adjust_ps);
    if (adjust_ps <= -1000 && overrun_window[b] < 0) begin
      overrun_window[b] = add_event(b, now_ps(), NEVER_PS, EVENT_POSSIBLE);
    end
    if (adjust_ps == 0 && overrun_window[b] >= 0) begin
      event_hi[overrun_window[b]] = now_ps() + 2 * SET_BOUND_PS;
      flag_band_clear(b, event_lo[overrun_window[b]], now_ps());
      overrun_window[b] = -1;
    end
    band_period_adjust_ps[b] = adjust_ps;
  endtask

  task automatic report_flags();
    for (int i = 0; i < FLAGS; i++) begin
      note($sformatf("%s flag: %0d reads checked, %0d left open by an uncertain event", flag_names[i],
                     flag_reads_checked[i], flag_reads_open[i]));
    end
  endtask

  // Give the offset of a band edge from its nominal time in the jitter sweep.
  function automatic longint sweep_offset(int b, longint edge_number);
    longint e;
    longint t;
    longint base;
    longint step;
    if (!jitter_sweep[b]) begin
      return 0;
    end
    e = edge_number - sweep_first_edge[b];
    t = e - SWEEP_FIRST;
    step = SWEEP_RAMP + SWEEP_HOLD;
    if (t < 0) begin
      base = 0;
    end else if (t < SWEEP_STEPS * step) begin
      base = (t / step) * core_period_ps;
      base += (t % step < SWEEP_RAMP ? t % step + 1 : SWEEP_RAMP) * core_period_ps / SWEEP_RAMP;
    end else if (t < SWEEP_STEPS * (step + SWEEP_RAMP)) begin
      t -= SWEEP_STEPS * step;
      base = SWEEP_STEPS * core_period_ps - (t + 1) * core_period_ps / SWEEP_RAMP;
    end else begin
      base = 0;
    end
    return base + (e % JITTER_PATTERN < JITTER_LATE ? JITTER_PS : -JITTER_PS);
  endfunction

  // Read a band's crossing window, given in ns after a clk_core rising edge at the pins as LOW,HIGH.
  function automatic void read_window(int b, string text);
    real low;
    real high;
    if ($sscanf(text, "%f,%f", low, high) != 2 || low > high) begin
      fail($sformatf("%s crossing window '%s' is not LOW,HIGH in ns", band_names[b], text));
      return;
    end
    window_low_ps[b] = longint'(low * 1000.0);
    window_high_ps[b] = longint'(high * 1000.0);
  endfunction

  function automatic longint window_centre_ps(int b);
    return (window_low_ps[b] + window_high_ps[b]) / 2;
  endfunction

  // Check that output k came a fixed number of clk_core cycles after input k + 300 crossed into clk_core. The sample
  // is written into the FIFO by the band edge after the one that took it at the pins, and the crossing starts at the
  // first clk_core rising edge that samples it. A band edge inside the crossing window of a clk_core edge may be
  // seen by that edge or the next, so its output is not judged. Outside the window the edge is taken by the first
  // clk_core edge whose window centre follows it.
  task automatic check_latency(int b, int k);
    longint since;
    longint offset;
    longint first_cycle;
    longint latency;
    if (k + DELAY_SAMPLES + 1 >= captured_count[b]) begin
      latency_open[b]++;
      return;
    end
    since = capture_ps[b][k + DELAY_SAMPLES + 1] - core_first_rise_ps;
    offset = since % core_period_ps;
    if ((offset > window_low_ps[b] && offset < window_high_ps[b])
        || (offset - core_period_ps > window_low_ps[b] && offset - core_period_ps < window_high_ps[b])) begin
      latency_open[b]++;
      return;
    end
    first_cycle = (since - window_centre_ps(b)) / core_period_ps + 2;
    latency = core_cycle - first_cycle;
    if (latency_cycles < 0) begin
      latency_cycles = latency;
      if (latency != CROSSING_LATENCY) begin
        fail($sformatf("%s output %0d came %0d clk_core cycles after input %0d crossed, expected %0d", band_names[b], k,
                       latency, k + DELAY_SAMPLES, CROSSING_LATENCY));
      end
    end
    latency_checked[b]++;
    if (latency != latency_cycles) begin
      latency_wrong[b]++;
      if (latency_wrong[0] + latency_wrong[1] <= 6) begin
        fail($sformatf("%s output %0d came %0d clk_core cycles after input %0d crossed, expected %0d", band_names[b], k,
                       latency, k + DELAY_SAMPLES, latency_cycles));
      end else begin
        error_count++;
      end
    end
  endtask

  // Note the schedule position of each output whose successor 16 samples on came one cycle early, 127 cycles after
  // it: the first was popped late and the second early.
  task automatic note_pair(int b, int k);
    int slot;
    slot = k % PAIR_DISTANCE;
    if (k >= PAIR_DISTANCE && pair_index[b][slot] == k - PAIR_DISTANCE
        && core_cycle - pair_cycle[b][slot] == PAIR_DISTANCE * 8 - 1) begin
      pair_seen[b][(pair_cycle[b][slot] - core_reset_release_cycle) % PERIOD_CYCLES] = 1'b1;
    end
    pair_index[b][slot] = k;
    pair_cycle[b][slot] = core_cycle;
  endtask

  // Report the exact group delay, and for the jitter sweep the positions of the period that saw a late pop followed
  // by an early one. Every position must have, so that the pair met every overlap-add window at every alignment.
  task automatic report_latency();
    int covered;
    for (int b = 0; b < 2; b++) begin
      note($sformatf("%s group delay: %0d outputs %0d clk_core cycles after input k+300 crossed, %0d differ, %0d not judged",
                     band_names[b], latency_checked[b], latency_cycles, latency_wrong[b], latency_open[b]));
      if (!jitter_sweep[b]) begin
        continue;
      end
      covered = 0;
      for (int p = 0; p < PERIOD_CYCLES; p++) begin
        covered += int'(pair_seen[b][p]);
      end
      note($sformatf("%s pop jitter: a late pop with an early one %0d samples on at %0d of %0d positions of the period",
                     band_names[b], PAIR_DISTANCE, covered, PERIOD_CYCLES));
      if (covered != PERIOD_CYCLES) begin
        fail($sformatf("%s pop jitter sweep left %0d positions of the period without a late and early pair",
                       band_names[b], PERIOD_CYCLES - covered));
      end
    end
  endtask

  // monitor bodies

  task automatic watch_acknowledge(int b);
    logic acknowledge;
    acknowledge = stop_acknowledge[b];
    if ($isunknown(acknowledge)) begin
      if (x_checks) begin
        fail($sformatf("%s stop acknowledge is unknown", band_names[b]));
      end
      return;
    end
    if (acknowledge && acknowledge_previous[b] !== 1'b1) begin
      acknowledge_output_count[b] = output_count[b];
      acknowledge_rise_cycle[b] = core_cycle;
      if (monitor_mode[b] == MODE_RUN) begin
        monitor_mode[b] = MODE_IDLE;
        grace_until_cycle[b] = -1;
      end
      if (x_checks && !stop_request[b] && core_cycle > request_change_cycle[b] + 4) begin
        fail($sformatf("%s acknowledge rose with the request low", band_names[b]));
      end
    end
    if (!acknowledge && acknowledge_previous[b] === 1'b1) begin
      acknowledge_fall_cycle[b] = core_cycle;
    end
    if (!acknowledge && acknowledge_previous[b] === 1'b1 && x_checks && stop_request[b] && rst_core_n && band_reset_n[b]
        && core_cycle > core_reset_release_cycle + 4 && core_cycle > request_change_cycle[b] + 4) begin
      fail($sformatf("%s acknowledge fell with the request high", band_names[b]));
    end
    acknowledge_previous[b] = acknowledge;
  endtask

  task automatic check_expected(int b, int c, int k, logic [15:0] word, string where);
    logic [15:0] expected;
    if (c < 0) begin
      outputs_free[b]++;
      return;
    end
    if (k >= case_output_length[c][b]) begin
      outputs_unchecked[b]++;
      if (outputs_unchecked[b] <= 2) begin
        fail($sformatf("%s output %0d is beyond the %0d outputs of case %s", band_names[b], k, case_output_length[c][b],
                       case_names[c]));
      end else begin
        error_count++;
      end
      return;
    end
    expected = case_output[case_address(c, b, k)][15:0];
    if (word === expected) begin
      outputs_checked[b]++;
    end else begin
      mismatches[b]++;
      if (mismatches[b] <= 6) begin
        fail($sformatf("%s output %0d (%s, case %s) is %04h, expected %04h", band_names[b], k, where,
                       case_names[c], word, expected));
      end else begin
        error_count++;
      end
    end
  endtask

  task automatic record_output(int b, logic [15:0] word, longint time_ps);
    int k;
    longint delay;
    if (monitor_mode[b] == MODE_FREE) begin
      if (collecting[b] && collected[b] < MAX_SAMPLES) begin
        collected_word[b][collected[b]] = word;
        collected_cycle[b][collected[b]] = core_cycle;
        collected[b]++;
      end
      outputs_free[b]++;
      return;
    end
    if (monitor_mode[b] == MODE_IDLE) begin
      if (core_cycle <= grace_until_cycle[b]) begin
        grace_outputs[b]++;
        check_expected(b, grace_case[b], grace_index[b], word, "after reset asserted");
        grace_index[b]++;
      end else begin
        unexpected_outputs[b]++;
        if (unexpected_outputs[b] <= 4) begin
          fail($sformatf("%s output %04h while the band has no output due", band_names[b], word));
        end else begin
          error_count++;
        end
      end
      return;
    end
    k = output_count[b];
    output_count[b]++;
    if (k > 0 && (core_cycle - last_output_cycle[b] < 7 || core_cycle - last_output_cycle[b] > 9) && x_checks) begin
      fail($sformatf("%s output %0d came %0d clk_core cycles after the one before, expected 7 to 9", band_names[b], k,
                     core_cycle - last_output_cycle[b]));
    end
    last_output_cycle[b] = core_cycle;
    check_expected(b, segment_case[b], k, word, k < HOP && segment_restart[b] ? "first frame after restart" : "running");
    if (!delay_enabled[b]) begin
      return;
    end
    if (k + DELAY_SAMPLES >= captured_count[b] || capture_ps[b][k + DELAY_SAMPLES] >= time_ps) begin
      fail($sformatf("%s output %0d appeared before input %0d was taken", band_names[b], k, k + DELAY_SAMPLES));
      return;
    end
    check_latency(b, k);
    note_pair(b, k);
    delay = time_ps - capture_ps[b][k + DELAY_SAMPLES];
    if (delay < delay_min_ps[b]) begin
      delay_min_ps[b] = delay;
    end
    if (delay > delay_max_ps[b]) begin
      delay_max_ps[b] = delay;
    end
    delay_sum_ps[b] += real'(delay);
    delay_count[b]++;
    if (rate_count[b] == 0) begin
      rate_first_ps[b] = time_ps;
    end
    rate_last_ps[b] = time_ps;
    rate_count[b]++;
  endtask

  // band sequencing

  task automatic start_segment(int b, int c, bit restart);
    segment_outputs[b] = 0;
    segment_indexed[b] = c >= 0;
    monitor_mode[b] = c < 0 ? MODE_FREE : MODE_RUN;
    segment_case[b] = c;
    segment_restart[b] = restart;
    output_count[b] = 0;
    delay_enabled[b] = 1'b1;
    rate_count[b] = 0;
    grace_until_cycle[b] = -1;
    for (int i = 0; i < PAIR_DISTANCE; i++) begin
      pair_index[b][i] = -1;
    end
  endtask

  task automatic idle_band(int b);
    hold_known[b] = 1'b0;
    segment_indexed[b] = 1'b0;
    if (monitor_mode[b] != MODE_IDLE) begin
      grace_case[b] = monitor_mode[b] == MODE_RUN ? segment_case[b] : -1;
      grace_index[b] = output_count[b];
      grace_until_cycle[b] = core_cycle + GRACE_CYCLES;
    end
    monitor_mode[b] = MODE_IDLE;
    stream_armed[b] = 1'b0;
  endtask

  task automatic arm_stream(int b, int c);
    if (c >= 0 && !case_loaded[c]) begin
      fail($sformatf("case %s used before it was loaded", case_names[c]));
    end
    stream_case[b] = c < 0 ? CASE_WORKLOAD : c;
    flag_case[b] = c;
    flag_content[b] = c >= 0;
    flag_unknown_edge[b] = band_edges[b];
    stop_pending[b] = 1'b0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_event[b][f] = -1;
      frame_pop[b][f] = -1;
    end
    arm_edge[b] = band_edges[b];
    presented_index[b] = -1;
    captured_count[b] = 0;
    stream_armed[b] = 1'b1;
  endtask

  task automatic begin_band(int b, int c, bit restart);
    arm_stream(b, c);
    start_segment(b, c, restart);
  endtask

  // Change resets and requests at least 10 ns away from a rising band edge, so that the count to sample 0 is exact.
  task automatic wait_clear_of_edges(int mask);
    bit clear;
    longint now;
    do begin
      clear = 1'b1;
      now = now_ps();
      for (int b = 0; b < 2; b++) begin
        if (mask[b] && (now - band_last_rise_ps[b] < 10000 || band_next_rise_ps[b] - now < 10000)) begin
          clear = 1'b0;
        end
      end
      if (!clear) begin
        delay_ps(1000);
      end
    end while (!clear);
  endtask

  task automatic wait_band_edges(int b, longint count);
    longint target;
    target = band_edges[b] + count;
    while (band_edges[b] < target) begin
      @(posedge band_clock[b]);
    end
  endtask

  task automatic wait_samples(int b, int count);
    longint target;
    int guard;
    target = band_edges[b] + count;
    guard = 0;
    while (band_edges[b] < target && guard < count * 8 + 64) begin
      @(posedge clk_core);
      guard++;
    end
  endtask

  task automatic wait_acknowledge(int b, logic level, int timeout_cycles, string what, output bit ok);
    int n;
    n = 0;
    while (stop_acknowledge[b] !== level && n < timeout_cycles) begin
      @(negedge clk_core);
      n++;
    end
    ok = stop_acknowledge[b] === level;
    if (!ok) begin
      fail($sformatf("%s acknowledge not %0d within %0d cycles (%s)", band_names[b], level, timeout_cycles, what));
    end
  endtask

  task automatic stop_clock(int b);
    band_clock_run[b] = 1'b0;
    while (band_next_rise_ps[b] != 64'h7FFF_FFFF_FFFF_FFFF) begin
      @(negedge clk_core);
    end
  endtask

  // A band in the jitter sweep has its nominal edges at the centre of its crossing window, where the design samples
  // a clk_core rising edge.
  task automatic start_clock(int b);
    band_phase_ps[b] = jitter_sweep[b] ? (core_period_ps / 2 + window_centre_ps(b)) % band_period_ps
                                       : pick_phase(4 + b);
    band_clock_run[b] = 1'b1;
  endtask

  // Stop a band, then check the drain against the hop boundary that the request allows.
  task automatic stop_band(int b);
    longint request_edge;
    int first_low;
    int first_high;
    int delivered;
    longint mismatches_before;
    bit ok;
    wait_clear_of_edges(1 << b);
    mismatches_before = mismatches[b];
    stop_request[b] = 1'b1;
    request_change_cycle[b] = core_cycle;
    delay_enabled[b] = 1'b0;
    request_edge = band_edges[b];
    first_low = stream_armed[b] ? ceil_hop(int'(request_edge + 2 - arm_edge[b]) - SAMPLE_ZERO_EDGE) : 0;
    first_high = stream_armed[b] ? ceil_hop(int'(request_edge + 5 - arm_edge[b]) - SAMPLE_ZERO_EDGE) : 0;
    stop_sample_low[b] = first_low;
    stop_sample_high[b] = first_high;
    stop_pending[b] = 1'b1;
    wait_acknowledge(b, 1'b1, first_high == 0 ? 64 : 12000, first_high == 0 ? "no sample taken" : "drain", ok);
    @(negedge clk_core);
    if (!ok) begin
      return;
    end
    delivered = acknowledge_output_count[b];
    if (delivered != (first_low > 0 ? first_low - HOP : 0) && delivered != (first_high > 0 ? first_high - HOP : 0)) begin
      fail($sformatf("%s drained to output %0d, expected the last output to be 64H-65 with 64H = %0d or %0d",
                     band_names[b], delivered - 1, first_low, first_high));
    end else if (delivered > 0 && acknowledge_rise_cycle[b] != last_output_cycle[b] + 2) begin
      fail($sformatf("%s acknowledge rose %0d cycles after the last drained output, expected 2", band_names[b],
                     acknowledge_rise_cycle[b] - last_output_cycle[b]));
    end
    note($sformatf("%s stopped: %0d outputs of the segment delivered before the acknowledge, %0d mismatches", band_names[b],
                   delivered, mismatches[b] - mismatches_before));
    stream_armed[b] = 1'b0;
  endtask

  // Restart a stopped band on a new phase with the next case.
  task automatic restart_band(int b, int c);
    bit ok;
    start_clock(b);
    wait_band_edges(b, random_range(4 + b, 2, 6));
    wait_clear_of_edges(1 << b);
    stop_request[b] = 1'b0;
    request_change_cycle[b] = core_cycle;
    begin_band(b, c, 1'b1);
    wait_acknowledge(b, 1'b0, 8 * 26, "restart", ok);
    @(negedge clk_core);
    if (ok && (acknowledge_fall_cycle[b] - request_change_cycle[b] < 2 || acknowledge_fall_cycle[b] - request_change_cycle[b] > 3)) begin
      fail($sformatf("%s acknowledge fell %0d clk_core cycles after the request, expected two or three", band_names[b],
                     acknowledge_fall_cycle[b] - request_change_cycle[b]));
    end
    note($sformatf("%s restarted with case %s", band_names[b], case_names[c]));
  endtask

  task automatic pulse_band_reset(int b, longint length_ps, int c);
    band_reset_n[b] = 1'b0;
    idle_band(b);
    delay_ps(length_ps);
    wait_clear_of_edges(1 << b);
    band_reset_n[b] = 1'b1;
    if (!stop_request[b] && rst_core_n) begin
      begin_band(b, c, 1'b1);
    end
  endtask

  task automatic pulse_core_reset(longint length_ps, int c);
    rst_core_n = 1'b0;
    idle_band(0);
    idle_band(1);
    delay_ps(length_ps);
    wait_clear_of_edges(3);
    rst_core_n = 1'b1;
    core_reset_release_cycle = core_cycle;
    for (int b = 0; b < 2; b++) begin
      if (!stop_request[b] && band_reset_n[b]) begin
        begin_band(b, c, 1'b0);
      end
    end
  endtask

  // ring master

  // Send every packet from one process, which keeps the simulator's build small, since it copies a task's body into
  // each of its callers. A caller hands over the bytes and waits; the packet starts on the same clk_ring edge as it
  // would in the caller.
  logic [7:0] packet_bytes [4];
  int packet_length;
  logic [8:0] packet_seen [4];
  bit packet_clean;
  bit packet_wanted = 1'b0;
  bit packet_sent = 1'b0;

  initial begin
    longint first;
    logic [8:0] preceding;
    logic [8:0] following;
    logic [7:0] header;
    forever begin
      wait (packet_wanted);
      first = 0;
      @(posedge clk_ring);
      for (int i = 0; i < packet_length; i++) begin
        delay_ps(random_range(3, 1000, 25000));
        if (i == 0) begin
          first = ring_cycle;
          packet_first_ps = ring_last_rise_ps;
        end
        ring_in_data = packet_bytes[i];
        ring_in_valid = 1'b1;
        @(posedge clk_ring);
      end
      delay_ps(random_range(3, 1000, 25000));
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random_next(3));
      while (ring_cycle < first + packet_length + RING_LATENCY + 1) begin
        @(posedge clk_ring);
      end
      delay_ps(1000);
      for (int i = 0; i < 4; i++) begin
        packet_seen[i] = i < packet_length ? ring_log[(first + i + RING_LATENCY) % 256] : 9'h000;
      end
      preceding = ring_log[(first + RING_LATENCY - 1) % 256];
      following = ring_log[(first + packet_length + RING_LATENCY) % 256];
      packet_clean = !preceding[8] && !following[8];
      for (int i = 0; i < packet_length; i++) begin
        packet_clean &= packet_seen[i][8];
      end

      // follow the sticky flags through every served STATUS read and register write
      header = {packet_bytes[0][7], 1'b1, 2'b00, NODE};
      if (packet_length == 4 && packet_clean && packet_bytes[0] == {packet_bytes[0][7], 1'b0, 2'b00, NODE}
          && packet_seen[0][7:0] == header && packet_seen[1][7:0] == packet_bytes[1]) begin
        if (!packet_bytes[0][7] && packet_bytes[1] == REG_STATUS) begin
          flag_status_read({packet_seen[2][7:0], packet_seen[3][7:0]});
        end else if (packet_bytes[0][7]) begin
          flag_register_write(packet_bytes[1], {packet_bytes[2], packet_bytes[3]});
        end
      end else if (packet_length == 3 && packet_clean && packet_bytes[0] == {1'b0, 1'b0, 2'b00, NODE}
                   && packet_seen[0][7:0] == header && packet_bytes[1] == REG_STATUS) begin
        flag_status_cut();
      end
      packet_wanted = 1'b0;
      packet_sent = 1'b1;
    end
  end

  task automatic ring_packet(input logic [7:0] bytes [4], input int length, output logic [8:0] seen [4],
                             output bit clean);
    packet_bytes = bytes;
    packet_length = length;
    packet_sent = 1'b0;
    packet_wanted = 1'b1;
    wait (packet_sent);
    seen = packet_seen;
    clean = packet_clean;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value, output bit ok);
    logic [7:0] bytes [4];
    logic [8:0] seen [4];
    bit clean;
    bytes = '{{1'b0, 1'b0, 2'b00, NODE}, address, 8'(random_next(3)), 8'(random_next(3))};
    ring_packet(bytes, 4, seen, clean);
    value = {seen[2][7:0], seen[3][7:0]};
    ok = clean && seen[0][7:0] == {1'b0, 1'b1, 2'b00, NODE} && seen[1][7:0] == address;
    if (!ok) begin
      fail($sformatf("ring read of 0x%02h came back as %03h %03h %03h %03h", address, seen[0], seen[1], seen[2], seen[3]));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [7:0] bytes [4];
    logic [8:0] seen [4];
    bit clean;
    bytes = '{{1'b1, 1'b0, 2'b00, NODE}, address, value[15:8], value[7:0]};
    ring_packet(bytes, 4, seen, clean);
    if (!clean || seen[0][7:0] != {1'b1, 1'b1, 2'b00, NODE} || seen[1][7:0] != address || seen[2][7:0] != value[15:8]
        || seen[3][7:0] != value[7:0]) begin
      fail($sformatf("ring write of %04h to 0x%02h came back as %03h %03h %03h %03h", value, address, seen[0], seen[1],
                     seen[2], seen[3]));
    end
  endtask

  // Write two registers in back-to-back packets, with no gap between them
  task automatic ring_write_twice(logic [7:0] address, logic [15:0] first_value, logic [15:0] second_value);
    logic [7:0] bytes [8];
    logic [8:0] seen [8];
    longint first;
    bytes = '{{1'b1, 1'b0, 2'b00, NODE}, address, first_value[15:8], first_value[7:0],
              {1'b1, 1'b0, 2'b00, NODE}, address, second_value[15:8], second_value[7:0]};
    @(posedge clk_ring);
    first = 0;
    for (int i = 0; i < 8; i++) begin
      delay_ps(random_range(3, 1000, 25000));
      if (i == 0) begin
        first = ring_cycle;
      end
      ring_in_data = bytes[i];
      ring_in_valid = 1'b1;
      @(posedge clk_ring);
    end
    delay_ps(random_range(3, 1000, 25000));
    ring_in_valid = 1'b0;
    ring_in_data = 8'(random_next(3));
    while (ring_cycle < first + 8 + RING_LATENCY + 1) begin
      @(posedge clk_ring);
    end
    delay_ps(1000);
    for (int i = 0; i < 8; i++) begin
      seen[i] = ring_log[(first + i + RING_LATENCY) % 256];
      if (seen[i] !== {1'b1, (i % 4 == 0) ? bytes[i] | 8'h40 : bytes[i]}) begin
        fail($sformatf("byte %0d of two back-to-back writes to 0x%02h came back as %03h", i, address, seen[i]));
      end
    end
  endtask

  // A packet that meets the core reset is either served whole or passes unchanged with done low.
  task automatic ring_write_across_reset(logic [7:0] address, logic [15:0] value);
    logic [7:0] bytes [4];
    logic [8:0] seen [4];
    bit clean;
    bit served;
    bit passed;
    bytes = '{{1'b1, 1'b0, 2'b00, NODE}, address, value[15:8], value[7:0]};
    ring_packet(bytes, 4, seen, clean);
    served = seen[0][7:0] == {1'b1, 1'b1, 2'b00, NODE};
    passed = seen[0][7:0] == bytes[0];
    if (!clean || !(served || passed) || seen[1][7:0] != address || seen[2][7:0] != value[15:8]
        || seen[3][7:0] != value[7:0]) begin
      fail($sformatf("ring write of %04h to 0x%02h across a core reset came back as %03h %03h %03h %03h", value, address,
                     seen[0], seen[1], seen[2], seen[3]));
    end
  endtask

  // A read while the ring's copy of the core reset is held passes unchanged with done low.
  task automatic expect_unserved_read(logic [7:0] address, string what);
    logic [7:0] bytes [4];
    logic [8:0] seen [4];
    bit clean;
    bytes = '{{1'b0, 1'b0, 2'b00, NODE}, address, 8'h5a, 8'ha5};
    ring_packet(bytes, 4, seen, clean);
    if (!clean || seen[0][7:0] != bytes[0] || seen[1][7:0] != address || seen[2][7:0] != 8'h5a || seen[3][7:0] != 8'ha5) begin
      fail($sformatf("read of 0x%02h %s came back as %03h %03h %03h %03h, expected it unserved", address, what,
                     seen[0], seen[1], seen[2], seen[3]));
    end
  endtask

  // Send a STATUS read with a gap after byte 1 or byte 2. Byte 0 leaves with done set, and a read cut after byte 2
  // returns bits 15 to 8 in byte 2. Give a byte 2 that STATUS cannot hold now, such as the complement of a
  // recent read's, so that a byte left in place shows.
  task automatic status_read_cut(int length, logic [7:0] filler);
    logic [7:0] bytes [4];
    logic [8:0] seen [4];
    bit clean;
    bytes = '{{1'b0, 1'b0, 2'b00, NODE}, REG_STATUS, filler, 8'ha5};
    ring_packet(bytes, length, seen, clean);
    if (!clean || seen[0][7:0] != {1'b0, 1'b1, 2'b00, NODE} || seen[1][7:0] != REG_STATUS
        || (length == 3 && seen[2][7:0] == filler)) begin
      fail($sformatf("STATUS read cut after byte %0d came back as %03h %03h %03h", length - 1, seen[0], seen[1],
                     seen[2]));
    end else begin
      note($sformatf("STATUS read cut after byte %0d came back as %03h %03h %03h", length - 1, seen[0], seen[1],
                     seen[2]));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    bit ok;
    ring_read(address, value, ok);
    if (ok && value !== expected) begin
      fail($sformatf("register 0x%02h (%s) reads %04h, expected %04h", address, what, value, expected));
    end
  endtask

  // Compare the overrun flags and the running bits. Every STATUS read also checks the four sticky flags against
  // the frames and overruns that the bench has seen.
  task automatic expect_status(logic [7:0] expected, string what);
    logic [15:0] value;
    bit ok;
    ring_read(REG_STATUS, value, ok);
    if (ok && {value[7:6], value[3:0]} !== {2'b00, expected[3:0]}) begin
      fail($sformatf("STATUS reads %04h, expected %01h in bits 3 to 0 and zero in bits 7 and 6 (%s)", value,
                     expected[3:0], what));
    end
  endtask

  // Read STATUS while a band is stopped, once the copy has been refreshed after the acknowledge.
  task automatic expect_stopped_status(int b);
    logic [15:0] value;
    bit ok;
    wait_ring_cycles(8);
    ring_read(REG_STATUS, value, ok);
    if (ok && value[3:2] !== 2'(1 << (1 - b))) begin
      fail($sformatf("STATUS reads %04h with %s stopped and %s running, expected bits 3 to 2 at %02b", value,
                     band_names[b], band_names[1 - b], 2'(1 << (1 - b))));
    end
  endtask

  task automatic write_config(int c);
    for (int r = 0; r < 5; r++) begin
      ring_write(REG_CONTROL + r, case_config[c * 8 + r][15:0]);
      config_in_force[r] = case_config[c * 8 + r][15:0] & config_masks[r];
    end
  endtask

  task automatic check_config(string when);
    for (int r = 0; r < 4; r++) begin
      expect_register(REG_CONTROL + r, config_in_force[r], when);
    end
  endtask

  // run set-up and close

  // Reset once from the first instant, let every synchronized reset release, then assert all resets again for the test.
  // Only the second assertion gives a falling edge on every synchronized reset in a zero-initialised simulator.
  task automatic assert_resets_from_start();
    start_clock(0);
    start_clock(1);
    delay_ps(300000);
    outputs_judged = 1'b1;
    wait_clear_of_edges(3);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    band_reset_n[0] = 1'b1;
    band_reset_n[1] = 1'b1;
    delay_ps(3 * band_period_ps + 50000);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    band_reset_n[0] = 1'b0;
    band_reset_n[1] = 1'b0;
  endtask

  task automatic power_up(int c, int length_ps, int ring_length_ps, bit start_l5, bit request_l5);
    power_up_cases(c, c, length_ps, ring_length_ps, start_l5, request_l5);
  endtask

  // Power up with a case of its own for each band. The cases must have the same configuration.
  task automatic power_up_cases(int c, int c_l5, int length_ps, int ring_length_ps, bit start_l5, bit request_l5);
    bit ok;
    load_case(c);
    load_case(c_l5);
    assert_resets_from_start();
    stop_request[0] = 1'b0;
    stop_request[1] = request_l5;
    request_change_cycle[1] = core_cycle;
    if (!start_l5) begin
      stop_clock(1);
    end
    fork
      begin
        delay_ps(ring_length_ps);
        rst_ring_n = 1'b1;
      end
      begin
        delay_ps(length_ps);
        wait_clear_of_edges(3);
        rst_core_n = 1'b1;
        band_reset_n[0] = 1'b1;
        band_reset_n[1] = 1'b1;
        core_reset_release_cycle = core_cycle;
        begin_band(0, c, 1'b0);
        if (!request_l5) begin
          begin_band(1, c_l5, 1'b0);
        end
      end
    join

    // A band whose request is high through the core reset acknowledges a fixed number of cycles after the release
    if (request_l5) begin
      wait_acknowledge(1, 1'b1, 64, "with the request high through the core reset", ok);
      if (ok && core_cycle - core_reset_release_cycle != RESET_ACK_CYCLES) begin
        fail($sformatf("L5 acknowledge high %0d cycles after the core reset's release, expected %0d",
                       core_cycle - core_reset_release_cycle, RESET_ACK_CYCLES));
      end else if (ok) begin
        note($sformatf("L5 acknowledge high %0d cycles after the core reset's release", RESET_ACK_CYCLES));
      end
    end
    wait_core_cycles(4);
    x_checks = 1'b1;
    wait_ring_cycles(4);
    write_config(c);
    note($sformatf("reset released, configuration of case %s written", case_names[c]));
  endtask

  task automatic wait_outputs(int b, int count, int timeout_cycles);
    int n;
    n = 0;
    while ((monitor_mode[b] != MODE_RUN || output_count[b] < count) && n < timeout_cycles) begin
      @(posedge clk_core);
      n++;
    end
    if (n >= timeout_cycles) begin
      fail($sformatf("%s reached %0d outputs, waited for %0d", band_names[b], output_count[b], count));
    end
  endtask

  task automatic report_band(int b);
    note($sformatf("%s: %0d input samples presented after sample 0 of a segment", band_names[b], inputs_taken[b]));
    note($sformatf("%s outputs: %0d bit-exact, %0d mismatched, %0d beyond the case, %0d unchecked while free, %0d unexpected",
                   band_names[b], outputs_checked[b], mismatches[b], outputs_unchecked[b], outputs_free[b],
                   unexpected_outputs[b]));
  endtask

  task automatic check_delay(bit print_figures);
    longint low;
    longint high;
    real mean [2];
    real mean_both;
    real rate [2];
    low = delay_min_ps[0] < delay_min_ps[1] ? delay_min_ps[0] : delay_min_ps[1];
    high = delay_max_ps[0] > delay_max_ps[1] ? delay_max_ps[0] : delay_max_ps[1];
    for (int b = 0; b < 2; b++) begin
      if (delay_count[b] == 0) begin
        fail($sformatf("%s group delay not measured", band_names[b]));
        return;
      end
      mean[b] = DELAY_SAMPLES + delay_sum_ps[b] / real'(delay_count[b]) / real'(band_period_ps);
      note($sformatf("%s group delay %0d samples plus %.3f to %.3f ns from the capture of input k+300 to output k, over %0d outputs",
                     band_names[b], DELAY_SAMPLES, real'(delay_min_ps[b]) / 1000.0, real'(delay_max_ps[b]) / 1000.0,
                     delay_count[b]));
    end
    if (high - low > 2 * core_period_ps) begin
      fail($sformatf("group delay varies by %0d ps across the bands and the run, more than two clk_core cycles",
                     high - low));
    end
    if (delay_count[0] > 0 && delay_count[1] > 0 && (mean[0] > mean[1] + 0.125 || mean[1] > mean[0] + 0.125)) begin
      fail($sformatf("group delay differs between the bands: %.3f and %.3f sample periods", mean[0], mean[1]));
    end
    if (high > (384 - DELAY_SAMPLES) * band_period_ps) begin
      fail("group delay above 384 sample periods");
    end
    mean_both = (mean[0] + mean[1]) / 2.0;
    if (print_figures) begin
      for (int b = 0; b < 2; b++) begin
        rate[b] = rate_count[b] > 1 ? real'(rate_count[b] - 1) * 1.0e6 / real'(rate_last_ps[b] - rate_first_ps[b]) : 0.0;
      end
      $display("FIGURE output_msps %.4f", rate[0] < rate[1] ? rate[0] : rate[1]);
      $display("FIGURE group_delay_samples %.2f", mean_both);
      for (int b = 0; b < 2; b++) begin
        if (rate[b] < 10.23 * 0.999 || rate[b] > 10.23 * 1.001) begin
          fail($sformatf("%s output rate %.4f MSa/s, expected the input rate", band_names[b], rate[b]));
        end
      end
    end
  endtask

  task automatic finish_run();
    report_flags();
    report_latency();
    if (memory_probe_wanted && !memory_probe_present) begin
      fail("+memory_probe is given, but no memory probe is bound");
    end else if (memory_probe_present && !memory_probe_done) begin
      fail("memory probe: the run ended before every frame's words were compared");
    end
    for (int b = 0; b < 2; b++) begin
      report_band(b);
      if (outputs_checked[b] == 0) begin
        fail($sformatf("%s: no output was checked", band_names[b]));
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    wait (setup_done);
    delay_ps(timeout_us * 1000000);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, timeout_us));
    $display("BENCH FAIL");
    $finish;
  end

  // tests

  // Leave a band's later outputs unchecked once its case has ended, while the longer case goes on.
  task automatic wait_case_outputs(int c);
    fork
      begin
        wait_outputs(0, case_output_length[c][0], (case_input_length[c][0] + 40) * 8 + 4000);
        monitor_mode[0] = MODE_FREE;
      end
      begin
        wait_outputs(1, case_output_length[c][1], (case_input_length[c][1] + 40) * 8 + 4000);
        monitor_mode[1] = MODE_FREE;
      end
    join
    note($sformatf("case %s: every expected output received", case_names[c]));
  endtask

  // Run a case from reset. The excision flags must then show which band had a bin zeroed. In the full-scale case
  // every tracker of both bands becomes active, so its whole history is read back while the case runs.
  task automatic run_stream(int c);
    power_up(c, 400000, 200000, 1'b1, 1'b0);
    check_config("after the configuration write");
    fork
      wait_case_outputs(c);
      if (c == CASE_FULLSCALE) begin
        read_back_history(c);
      end
    join
    check_delay(c == CASE_WORKLOAD);
    wait_until_ps(now_ps() + READABLE_MAX_PS);
    expect_status(8'h0C, $sformatf("after case %s", case_names[c]));
  endtask

  // Run the alternative configuration, then reset the core and run the crowded case and the tracker cases, each under
  // its own configuration. The tracker cases set an odd gate, and the second one an even rate shift.
  task automatic run_config();
    load_case(CASE_CROWDED);
    load_case(CASE_TRACKERS);
    load_case(CASE_TRACKERS_EVEN);
    power_up(CASE_CONFIG_ALT, 400000, 200000, 1'b1, 1'b0);
    check_config("after the configuration write");
    wait_case_outputs(CASE_CONFIG_ALT);
    expect_status(8'h0C, "L5 notch disabled");
    pulse_core_reset(200000, CASE_CROWDED);
    wait_ring_cycles(4);
    write_config(CASE_CROWDED);
    check_config("after the core reset and the second configuration write");
    expect_flags(6'h33, 6'h00, "cleared by the core reset");
    wait_case_outputs(CASE_CROWDED);
    check_delay(1'b0);
    wait_until_ps(now_ps() + READABLE_MAX_PS);
    expect_status(8'h0C, "after case crowded");
    pulse_core_reset(200000, CASE_TRACKERS);
    wait_ring_cycles(4);
    write_config(CASE_TRACKERS);
    check_config("after the core reset and the third configuration write");
    expect_flags(6'h33, 6'h00, "cleared by the core reset");
    wait_case_outputs(CASE_TRACKERS);
    check_delay(1'b0);
    wait_until_ps(now_ps() + READABLE_MAX_PS);
    expect_status(8'h0C, "after case trackers");
    pulse_core_reset(200000, CASE_TRACKERS_EVEN);
    wait_ring_cycles(4);
    write_config(CASE_TRACKERS_EVEN);
    check_config("after the core reset and the fourth configuration write");
    expect_flags(6'h33, 6'h00, "cleared by the core reset");
    wait_case_outputs(CASE_TRACKERS_EVEN);
    check_delay(1'b0);
    wait_until_ps(now_ps() + READABLE_MAX_PS);
    expect_status(8'h0C, "after case trackers_even");
  endtask

  task automatic restart_sequence(int b);
    int cases [3];
    int length;
    cases = '{CASE_RESTART_A, CASE_RESTART_B, CASE_RESTART_A};
    for (int r = 0; r < 3; r++) begin
      // Keep one stop early in a segment, so a drain before the first output is covered.
      length = r == 1 ? random_range(4 + b, 60, 260) : random_range(4 + b, 380, 820);
      wait_samples(b, length);
      stop_band(b);
      delay_ps(random_range(4 + b, 0, 400) * 1000);
      stop_clock(b);
      delay_ps(random_range(4 + b, 300, 1500) * 1000);
      restart_band(b, cases[(r + b) % 3]);
    end
    wait_outputs(b, 2 * HOP + 40, 8 * 600);
  endtask

  task automatic run_restart();
    load_case(CASE_RESTART_A);
    load_case(CASE_RESTART_B);
    power_up(CASE_WORKLOAD, 400000, 200000, 1'b1, 1'b0);
    fork
      restart_sequence(0);
      restart_sequence(1);
    join
    note("both bands stopped and restarted three times");
    expect_status(8'h0C, "no overrun, both running");
    if (core_cycle >= 50000) begin
      fail($sformatf("restart test took %0d clk_core cycles, limit 50,000", core_cycle));
    end
    check_delay(1'b0);
  endtask

  // Sweep each band's frame readiness across its forward slot start with a slow triangular phase drift.
  task automatic run_slot_edge();
    longint slot_ps;
    longint ready_ps [2];
    longint step_ps;
    int legs [3];
    int frames [2];
    load_case(CASE_WORKLOAD);
    assert_resets_from_start();
    stop_request[0] = 1'b0;
    stop_request[1] = 1'b0;
    stop_clock(0);
    stop_clock(1);
    delay_ps(300000);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_reset_release_cycle = core_cycle;
    x_checks = 1'b1;

    // The schedule starts about three cycles after the release, and a frame is ready about four cycles after its last sample.
    slot_ps = now_ps() + core_period_ps / 2 + 3 * core_period_ps;
    for (int b = 0; b < 2; b++) begin
      ready_ps[b] = slot_ps + (3 * 512 + b * 256 - 4) * core_period_ps + core_period_ps / 3;
      band_phase_ps[b] = ready_ps[b] % band_period_ps;
      band_clock_run[b] = 1'b1;
    end
    fork
      begin
        delay_ps(ready_ps[0] - (SAMPLE_ZERO_EDGE + 127) * band_period_ps - band_period_ps / 2 - now_ps());
        band_reset_n[0] = 1'b1;
        begin_band(0, CASE_WORKLOAD, 1'b0);
      end
      begin
        delay_ps(ready_ps[1] - (SAMPLE_ZERO_EDGE + 127) * band_period_ps - band_period_ps / 2 - now_ps());
        band_reset_n[1] = 1'b1;
        begin_band(1, CASE_WORKLOAD, 1'b0);
      end
      begin
        wait_ring_cycles(4);
        write_config(CASE_WORKLOAD);
      end
    join
    note("bands released with frame 0 due at their forward slot starts");

    // Drift about 0.9 clk_core cycles per hop: 12 hops later, 24 earlier, 12 later.
    step_ps = 170;
    legs = '{12, 24, 12};
    wait_samples(0, 2 * HOP);
    for (int leg = 0; leg < 3; leg++) begin
      band_period_adjust_ps[0] = leg == 1 ? -step_ps : step_ps;
      band_period_adjust_ps[1] = leg == 1 ? -step_ps : step_ps;
      wait_samples(0, legs[leg] * HOP);
      note($sformatf("phase drift leg %0d of 3 done", leg + 1));
    end
    band_period_adjust_ps[0] = 0;
    band_period_adjust_ps[1] = 0;
    wait_samples(0, 4 * HOP);
    expect_status(8'h0C, "no overrun after the sweep");
    check_delay(1'b0);
    report_slot_edge();

    // Read back the history of the frames taken while two waited, since their frame numbers come from the queue.
    frames[0] = (captured_count[0] - 128) / HOP - 3;
    frames[1] = (captured_count[1] - 128) / HOP - 3;
    monitor_mode[0] = MODE_FREE;
    monitor_mode[1] = MODE_FREE;
    for (int b = 0; b < 2; b++) begin
      check_history(CASE_WORKLOAD, b, frames[b]);
    end
  endtask

  // Compare a band's history words of frames 0 to count - 1 with the case.
  task automatic check_history(int c, int b, int count);
    logic [15:0] value;
    logic [8:0] expected;
    bit ok;
    int word;
    int compared;
    int wrong;
    compared = 0;
    wrong = 0;
    if (count > orkney_pkg::HISTORY_SHARE) begin
      count = orkney_pkg::HISTORY_SHARE;
    end
    for (int f = 0; f < count; f++) begin
      for (int t = 0; t < orkney_pkg::TRACKERS_PER_BAND; t++) begin
        word = (b * orkney_pkg::TRACKERS_PER_BAND + t) * orkney_pkg::HISTORY_SHARE + f;
        expected = case_history[c * 1024 + word];
        if (expected[8]) begin
          fail($sformatf("case %s has no history word %0d", case_names[c], word));
          return;
        end
        read_history(word, value, ok);
        if (ok) begin
          compared++;
          if (value[7:0] !== expected[7:0]) begin
            wrong++;
            if (wrong <= 6) begin
              fail($sformatf("%s history word %0d (tracker %0d, frame %0d) reads %02h, expected %02h", band_names[b],
                             word, t, f, value[7:0], expected[7:0]));
            end else begin
              error_count++;
            end
          end
        end
      end
    end
    note($sformatf("%s history: %0d words of frames 0 to %0d read back, %0d differ from the case", band_names[b],
                   compared, count - 1, wrong));
    if (compared == 0) begin
      fail($sformatf("%s history: no word read back", band_names[b]));
    end
  endtask

  // Read every history entry of the case's frames over the ring, both bands and every tracker, frame by frame, each
  // once its frame has been written. A read takes about 1 us, so eight entries a frame fall behind the bands, but
  // frame f is read long before frame f + HISTORY_SHARE writes over it. The reads meet the trackers' acquisition
  // reads of the history all along.
  task automatic read_back_history(int c);
    logic [15:0] value;
    logic [8:0] expected;
    bit ok;
    int frames [2];
    int word;
    int compared [2];
    int wrong [2];
    int valid [2][orkney_pkg::TRACKERS_PER_BAND];
    for (int b = 0; b < 2; b++) begin
      frames[b] = (case_input_length[c][b] - 128) / HOP + 1;
      if (frames[b] > orkney_pkg::HISTORY_SHARE) begin
        frames[b] = orkney_pkg::HISTORY_SHARE;
      end
      compared[b] = 0;
      wrong[b] = 0;
      for (int t = 0; t < orkney_pkg::TRACKERS_PER_BAND; t++) begin
        valid[b][t] = 0;
      end
    end
    for (int f = 0; f < frames[0] || f < frames[1]; f++) begin
      for (int b = 0; b < 2; b++) begin
        if (f >= frames[b]) begin
          continue;
        end

        // wait for the frame's last sample, its slot and its tracker updates
        wait_captured(b, HOP * f + 128 + 2 * HOP);
        for (int t = 0; t < orkney_pkg::TRACKERS_PER_BAND; t++) begin
          word = (b * orkney_pkg::TRACKERS_PER_BAND + t) * orkney_pkg::HISTORY_SHARE + f;
          expected = case_history[c * 1024 + word];
          if (expected[8]) begin
            fail($sformatf("case %s has no history word %0d", case_names[c], word));
            return;
          end
          read_history(word, value, ok);
          if (!ok) begin
            continue;
          end
          compared[b]++;
          if (expected[7]) begin
            valid[b][t]++;
          end
          if (value[7:0] !== expected[7:0]) begin
            wrong[b]++;
            if (wrong[0] + wrong[1] <= 8) begin
              fail($sformatf("%s history word %0d (tracker %0d, frame %0d) reads %02h, expected %02h", band_names[b],
                             word, t, f, value[7:0], expected[7:0]));
            end else begin
              error_count++;
            end
          end
        end
      end
    end

    // report, and insist that the case gave every tracker entries to compare
    for (int b = 0; b < 2; b++) begin
      note($sformatf("%s history: %0d entries of %0d trackers, frames 0 to %0d, read back, %0d differ from the case",
                     band_names[b], compared[b], orkney_pkg::TRACKERS_PER_BAND, frames[b] - 1, wrong[b]));
      for (int t = 0; t < orkney_pkg::TRACKERS_PER_BAND; t++) begin
        note($sformatf("%s tracker %0d: %0d entries with a bin", band_names[b], t, valid[b][t]));
        if (valid[b][t] == 0) begin
          fail($sformatf("case %s gives %s tracker %0d no history entry with a bin", case_names[c], band_names[b], t));
        end
      end
      if (compared[b] != frames[b] * orkney_pkg::TRACKERS_PER_BAND) begin
        fail($sformatf("%s history: %0d of %0d entries read back", band_names[b], compared[b],
                       frames[b] * orkney_pkg::TRACKERS_PER_BAND));
      end
    end
  endtask

  // Disable L1's notch for frame EDGE_FRAME alone by two CONTROL writes. The core reset release and the slot that
  // takes frame 0 are chosen so that the configuration transfer carrying the first write reaches clk_core one or
  // two cycles too late for the forward slot start of the frame before.
  task automatic run_config_edge();
    longint transfer_ps;
    longint ring_edge_ps;
    longint slot_end_ps;
    longint offset_ps;
    longint first_ring_edge;
    longint target_edge;
    longint slot_ps;
    longint ready_ps [2];
    int first_slot;
    int tries;
    bit found;
    load_case(CASE_CONFIG_EDGE);
    assert_resets_from_start();
    stop_request[0] = 1'b0;
    stop_request[1] = 1'b0;
    stop_clock(0);
    stop_clock(1);
    delay_ps(300000);
    rst_ring_n = 1'b1;

    // Find a release and a first slot whose transfer grid meets the slot start of frame EDGE_FRAME - 1 as intended.
    // Transfers start every six clk_ring cycles from the third rising edge after the release, and the forward slot
    // start of frame f is the cycle that ends on the clk_core edge 4 + 512 (first_slot + f) after it.
    tries = 0;
    found = 1'b0;
    do begin
      @(negedge clk_core);
      ring_edge_ps = ring_last_rise_ps + ring_period_ps * ((now_ps() - ring_last_rise_ps) / ring_period_ps + 3);
      for (first_slot = 3; first_slot < 19 && !found; first_slot++) begin
        slot_end_ps = now_ps() + core_period_ps / 2 + (3 + 512 * (first_slot + EDGE_FRAME - 1)) * core_period_ps;
        offset_ps = (slot_end_ps - ring_edge_ps) % (6 * ring_period_ps);
        found = offset_ps >= 2000 && offset_ps <= 2 * core_period_ps - 2000;
      end
      tries++;
    end while (!found && tries < 16);
    if (!found) begin
      fail("config_edge: no release found that places a configuration transfer before the slot start");
      return;
    end
    first_slot--;
    transfer_ps = slot_end_ps - offset_ps;
    first_ring_edge = ring_cycle + 3;
    target_edge = first_ring_edge + 6 * ((transfer_ps - ring_edge_ps) / (6 * ring_period_ps));
    rst_core_n = 1'b1;
    core_reset_release_cycle = core_cycle;
    x_checks = 1'b1;
    note($sformatf("config_edge: frame 0 at forward slot %0d, transfer on clk_ring edge %0d, %.3f ns before the end of the slot start of frame %0d",
                   first_slot, target_edge, real'(offset_ps) / 1000.0, EDGE_FRAME - 1));

    // Start the bands so that each frame is ready half a period before its forward slot start.
    slot_ps = now_ps() + core_period_ps / 2 + 3 * core_period_ps;
    for (int b = 0; b < 2; b++) begin
      ready_ps[b] = slot_ps + (first_slot * 512 + b * 256 - 256) * core_period_ps + core_period_ps / 3;
      band_phase_ps[b] = ready_ps[b] % band_period_ps;
      band_clock_run[b] = 1'b1;
    end
    fork
      begin
        delay_ps(ready_ps[0] - (SAMPLE_ZERO_EDGE + 127) * band_period_ps - band_period_ps / 2 - now_ps());
        band_reset_n[0] = 1'b1;
        begin_band(0, CASE_CONFIG_EDGE, 1'b0);
      end
      begin
        delay_ps(ready_ps[1] - (SAMPLE_ZERO_EDGE + 127) * band_period_ps - band_period_ps / 2 - now_ps());
        band_reset_n[1] = 1'b1;
        begin_band(1, CASE_CONFIG_EDGE, 1'b0);
      end
      begin
        wait_ring_cycles(4);
        write_config(CASE_CONFIG_EDGE);
      end
    join
    note("config_edge: bands released with each frame ready half a period before its forward slot start");

    // Send the write that disables L1's notch, with its header byte sampled eight edges before the transfer.
    while (ring_cycle < target_edge - 10) begin
      @(posedge clk_ring);
    end
    if (ring_cycle != target_edge - 10) begin
      fail($sformatf("config_edge: the ring is at edge %0d, past the edge %0d planned for the write", ring_cycle,
                     target_edge - 10));
    end
    ring_write(REG_CONTROL, 16'h0002);
    config_in_force[0] = 16'h0002;
    note($sformatf("config_edge: L1 notch disabled by a write sent after clk_ring edge %0d", target_edge - 9));

    // Enable it again in the middle of the next period, so that exactly frame EDGE_FRAME runs without it.
    target_edge += 6 * 26;
    while (ring_cycle < target_edge - 10) begin
      @(posedge clk_ring);
    end
    ring_write(REG_CONTROL, 16'h0003);
    config_in_force[0] = 16'h0003;
    note("config_edge: L1 notch enabled again");
    check_config("after the notch writes");
    wait_case_outputs(CASE_CONFIG_EDGE);
    check_delay(1'b0);
    wait_until_ps(now_ps() + READABLE_MAX_PS);
    expect_status(8'h0C, "after case config_edge");
  endtask

  task automatic report_slot_edge();
    int near;
    int pairs;
    if (!schedule_probe_present) begin
      if (schedule_probe_wanted) begin
        fail("+schedule_probe is given, but no scheduler probe is bound");
      end else begin
        note("slot edge: no scheduler probe is bound, so frames near a slot start are not counted");
      end
      return;
    end
    near = 0;
    pairs = 0;
    for (int b = 0; b < 2; b++) begin
      note($sformatf("slot edge: %s frames ready one cycle before, at and one cycle after a forward slot start: %0d, %0d, %0d",
                     band_names[b], slot_edge_ready[b][0], slot_edge_ready[b][1], slot_edge_ready[b][2]));
      note($sformatf("slot edge: %s forward slot starts with two frames waiting: %0d", band_names[b], slot_edge_pairs[b]));
      near += slot_edge_ready[b][0] + slot_edge_ready[b][1] + slot_edge_ready[b][2];
      pairs += slot_edge_pairs[b];
    end
    note($sformatf("slot edge: %0d frames ready within one cycle of a forward slot start", near));
    if (near == 0) begin
      fail("no frame became ready within one cycle of a forward slot start");
    end
    if (pairs == 0) begin
      fail("no forward slot start had two frames waiting");
    end
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] scratch;
    logic [7:0] bytes [4];
    logic [8:0] seen [4];
    bit clean;
    bit ok;
    int word;
    int frames;
    int written_before;
    int history_words [4];
    int polls_done;
    load_case(CASE_WORKLOAD);
    assert_resets_from_start();
    stop_request[0] = 1'b0;
    stop_request[1] = 1'b0;
    bytes = '{{1'b0, 1'b0, 2'b00, NODE}, REG_ID, 8'h00, 8'h00};
    ring_packet(bytes, 4, seen, clean);
    if (seen[0][8] || seen[1][8] || seen[2][8] || seen[3][8]) begin
      fail("the ring forwarded a packet while rst_ring_n was asserted");
    end
    delay_ps(300000);
    rst_ring_n = 1'b1;
    wait_clear_of_edges(3);
    rst_core_n = 1'b1;
    band_reset_n[0] = 1'b1;
    band_reset_n[1] = 1'b1;
    core_reset_release_cycle = core_cycle;
    begin_band(0, CASE_WORKLOAD, 1'b0);
    begin_band(1, CASE_WORKLOAD, 1'b0);
    wait_core_cycles(4);
    x_checks = 1'b1;
    wait_ring_cycles(4);

    // read the defaults
    expect_register(REG_ID, ID_VALUE, "ID");
    for (int r = 0; r < 5; r++) begin
      expect_register(REG_CONTROL + r, config_defaults[r], "default");
    end
    expect_register(REG_HIST_ADDR, 16'h0000, "default");
    write_config(CASE_WORKLOAD);
    check_config("after the configuration write");
    note("ring: ID, defaults and configuration read-back done");

    // write scratch, read-only and unused registers
    for (int i = 0; i < 4; i++) begin
      scratch = 16'(random_next(3));
      ring_write(REG_SCRATCH, scratch);
      expect_register(REG_SCRATCH, scratch, "SCRATCH");
    end
    ring_write(REG_ID, 16'h5A5A);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_CONTROL, 16'hFFFC | config_in_force[0]);
    expect_register(REG_CONTROL, config_in_force[0], "CONTROL unused bits");
    foreach (config_masks[r]) begin
      if (r < 4) begin
        ring_write(REG_CONTROL + r, (~config_masks[r]) | config_in_force[r]);
        expect_register(REG_CONTROL + r, config_in_force[r], "unused fields");
      end
    end
    write_config(CASE_WORKLOAD);
    ring_write(REG_SCRATCH, scratch);
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = i < 2 ? 8'h06 + i : (i == 2 ? 8'h0C : (i == 3 ? 8'h10 : (i == 4 ? 8'h85 : 8'hFF)));
      ring_write(address, 16'(random_next(3)));
      expect_register(address, 16'h0000, "unused address");
    end
    note("ring: SCRATCH, read-only and unused addresses done");

    // pass packets for other nodes, served packets and aborted packets
    for (int i = 0; i < 6; i++) begin
      bytes[0] = i < 3 ? {i[0], 1'b0, 2'b00, 4'(i == 2 ? 6 : 3 + i)} : {i[0], 1'b1, 2'b00, NODE};
      bytes[1] = i < 4 ? REG_SCRATCH : REG_CONTROL;
      bytes[2] = 8'(random_next(3));
      bytes[3] = 8'(random_next(3));
      ring_packet(bytes, 4, seen, clean);
      if (!clean || seen[0][7:0] != bytes[0] || seen[1][7:0] != bytes[1] || seen[2][7:0] != bytes[2]
          || seen[3][7:0] != bytes[3]) begin
        fail($sformatf("packet %02h %02h %02h %02h for another node or already served came back as %03h %03h %03h %03h",
                       bytes[0], bytes[1], bytes[2], bytes[3], seen[0], seen[1], seen[2], seen[3]));
      end
    end
    expect_register(REG_SCRATCH, scratch, "after packets not for this node");
    expect_register(REG_CONTROL, config_in_force[0], "after packets not for this node");
    for (int length = 1; length <= 3; length++) begin
      bytes = '{{1'b1, 1'b0, 2'b00, NODE}, REG_SCRATCH, ~scratch[15:8], ~scratch[7:0]};
      ring_packet(bytes, length, seen, clean);
      for (int i = 0; i < length; i++) begin
        // Byte 0 may already be on its way out with done set when the gap arrives.
        if (!seen[i][8] || (i > 0 && seen[i][7:0] != bytes[i]) || (i == 0 && (seen[0][7:0] & 8'hBF) != bytes[0])) begin
          fail($sformatf("aborted packet of %0d bytes: byte %0d came back as %03h", length, i, seen[i]));
        end
      end
      if (!clean) begin
        fail($sformatf("aborted packet of %0d bytes: extra bytes on the ring", length));
      end
      expect_register(REG_SCRATCH, scratch, $sformatf("after a packet aborted after %0d bytes", length));
    end
    note("ring: other nodes, served and aborted packets done");

    // read and clear the status
    wait_samples(0, 200);
    ring_read(REG_STATUS, value, ok);
    if (ok && {value[7:6], value[3:0]} !== 6'h0C) begin
      fail($sformatf("STATUS reads %04h with both bands running and no overrun", value));
    end
    if (ok && (value[11:8] >> orkney_pkg::TRACKERS_PER_BAND != 0 || value[15:12] >> orkney_pkg::TRACKERS_PER_BAND != 0)) begin
      fail($sformatf("STATUS %04h shows more trackers than a band has", value));
    end
    note($sformatf("ring: STATUS %04h", value));
    expect_register(REG_STATUS_CLEAR, 16'h0000, "STATUS_CLEAR");
    ring_write(REG_STATUS_CLEAR, 16'h0003);
    expect_register(REG_STATUS_CLEAR, 16'h0000, "STATUS_CLEAR after a write");
    ring_read(REG_STATUS, value, ok);
    if (ok && {value[7:6], value[3:0]} !== 6'h0C) begin
      fail($sformatf("STATUS reads %04h after STATUS_CLEAR", value));
    end

    // read history words written since the start, and words never written
    wait_samples(0, 1200);
    frames = (captured_count[0] - 128) / HOP + 1;
    written_before = 0;
    for (int t = 0; t < orkney_pkg::TRACKERS_PER_BAND; t++) begin
      for (int j = frames - 8; j < frames - 2; j++) begin
        word = t * orkney_pkg::HISTORY_SHARE + j;
        read_history(word, value, ok);
        if (ok && value[7:0] != 0 && written_before < 4) begin
          history_words[written_before] = word;
          written_before++;
        end
      end
    end
    for (int t = 0; t < 2 * orkney_pkg::TRACKERS_PER_BAND; t++) begin
      word = t * orkney_pkg::HISTORY_SHARE + frames + 8;
      read_history(word, value, ok);
      if (ok && value[7:0] != 0) begin
        fail($sformatf("history word %0d reads %02h but no frame has written it", word, value[7:0]));
      end
    end
    note($sformatf("ring: history read after %0d L1 frames, %0d written L1 words non-zero", frames, written_before));
    if (written_before == 0) begin
      note("ring: no non-zero L1 history word found, so the check of masking after a reset below is weak");
      history_words[0] = 1;
      written_before = 1;
    end

    // Move HIST_ADDR while its read is in flight: the answer for the first address must be dropped and HIST_DATA
    // must give the second word
    begin
      logic [15:0] expected;
      logic [15:0] replaced;
      word = orkney_pkg::HISTORY_SHARE + frames + 8;
      read_history(history_words[0], expected, ok);
      ring_write_twice(REG_HIST_ADDR, 16'(word), 16'(history_words[0]));
      polls_done = 0;
      do begin
        ring_read(REG_HIST_DATA, replaced, ok);
        polls_done++;
      end while (ok && !replaced[8] && polls_done < 8);
      if (ok && replaced !== expected) begin
        fail($sformatf("HIST_DATA reads %04h after HIST_ADDR moved from word %0d to word %0d in flight, expected %04h",
                       replaced, word, history_words[0], expected));
      end
      note($sformatf("ring: HIST_ADDR moved from word %0d to %0d in flight, HIST_DATA %04h", word, history_words[0],
                     replaced));
    end

    // check that a band reset masks the band's history
    pulse_band_reset(0, 200000, CASE_WORKLOAD);
    for (int i = 0; i < written_before; i++) begin
      read_history(history_words[i], value, ok);
      if (ok && value[7:0] != 0) begin
        fail($sformatf("history word %0d reads %02h after the L1 reset", history_words[i], value[7:0]));
      end
    end
    note("ring: L1 history reads zero after the L1 reset");

    // keep reading and writing while both bands run
    for (int i = 0; i < 6; i++) begin
      scratch = 16'(random_next(3));
      ring_write(REG_SCRATCH, scratch);
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_SCRATCH, scratch, "SCRATCH");
      check_config("while running");
      wait_samples(0, random_range(0, 10, 60));
    end
    wait_outputs(0, 2 * HOP + 40, 8 * 700);
    wait_outputs(1, 1400, 8 * 2000);
    check_delay(1'b0);
  endtask

  task automatic read_history(int word, output logic [15:0] value, output bit ok);
    int polls;
    ring_write(REG_HIST_ADDR, 16'(word));
    polls = 0;
    do begin
      ring_read(REG_HIST_DATA, value, ok);
      polls++;
    end while (ok && !value[8] && polls < 8);
    if (ok && !value[8]) begin
      fail($sformatf("HIST_DATA not done after %0d reads of word %0d", polls, word));
      ok = 1'b0;
    end
    if (ok && value[15:9] != 0) begin
      fail($sformatf("HIST_DATA %04h has unused bits set", value));
    end
  endtask

  // Run one band an eighth too fast until it overruns, then check the sticky flag, the band's own restart, the clear
  // of each flag, and realign the band's stream with a band reset. The other band stays bit-exact throughout.
  task automatic overrun_band(int b);
    logic [15:0] value;
    bit ok;
    int polls;
    monitor_mode[b] = MODE_FREE;
    delay_enabled[b] = 1'b0;
    segment_indexed[b] = 1'b0;
    flag_content[b] = 1'b0;
    flag_unknown_edge[b] = band_edges[b];
    band_rate(b, -core_period_ps);
    note($sformatf("%s clock now seven clk_core cycles per sample", band_names[b]));
    polls = 0;
    do begin
      wait_samples(1 - b, 64);
      ring_read(REG_STATUS, value, ok);
      polls++;
    end while (ok && !value[b] && polls < 40);
    if (!value[b]) begin
      fail($sformatf("no %s overrun flag with %s an eighth too fast", band_names[b], band_names[b]));
    end
    if (value[1 - b]) begin
      fail($sformatf("%s overrun flag set by an %s overrun", band_names[1 - b], band_names[b]));
    end
    band_rate(b, 0);
    note($sformatf("%s overrun seen, STATUS %04h", band_names[b], value));

    // check that the band restarted itself once its clock was back at the sample rate
    wait_samples(1 - b, 300);
    ring_read(REG_STATUS, value, ok);
    if (ok && value[1:0] !== 2'(1 << b)) begin
      fail($sformatf("STATUS %04h: the %s overrun flag is not sticky, or the other flag is set", value, band_names[b]));
    end
    if (ok && value[2 + b] !== 1'b1) begin
      fail($sformatf("STATUS %04h: %s is not running 300 samples after its overrun", value, band_names[b]));
    end

    // clear the other band's flag, then this band's
    ring_write(REG_STATUS_CLEAR, 16'(1 << (1 - b)));
    ring_read(REG_STATUS, value, ok);
    if (ok && value[1:0] !== 2'(1 << b)) begin
      fail($sformatf("STATUS %04h after clearing the %s flag only", value, band_names[1 - b]));
    end
    ring_write(REG_STATUS_CLEAR, 16'(1 << b));
    ring_read(REG_STATUS, value, ok);
    if (ok && value[1:0] !== 2'b00) begin
      fail($sformatf("STATUS %04h after clearing the %s flag", value, band_names[b]));
    end
    pulse_band_reset(b, 300000, CASE_CLEAN);
    note($sformatf("%s reset to realign its stream", band_names[b]));
    wait_outputs(b, 2 * HOP + 40, 8 * 700);
    expect_status(8'h0C, $sformatf("no overrun after the %s recovery", band_names[b]));
  endtask

  // Reset a band at chosen points of its schedule period, with its last frame's forward or inverse results still in
  // the pipeline. The early resets come after the warm-up, so that a stale result which passed the restart count would
  // end the restarted band's warm-up early and show in its outputs.
  task automatic reset_in_flight(int b);
    int offsets [5];
    int run_samples [5];
    int c;
    int guard;
    offsets = '{4, 40, 80, 160, 420};
    run_samples = '{1250, 1250, 1250, 450, 450};
    for (int i = 0; i < 5; i++) begin
      guard = 0;
      while (captured_count[b] < run_samples[i] && guard < run_samples[i] * 8 + 2000) begin
        @(posedge clk_core);
        guard++;
      end

      // The schedule counter leaves reset three cycles after the core reset, and the band's forward slot starts at
      // count 0 for L1 and 256 for L5.
      while ((core_cycle - core_reset_release_cycle - 3) % 512 != (b * 256 + offsets[i]) % 512) begin
        @(posedge clk_core);
      end
      c = i % 2 == 0 ? CASE_RESTART_A : CASE_RESTART_B;
      pulse_band_reset(b, 200000, c);
      note($sformatf("%s reset %0d cycles into its forward slot after %0d samples, restarted with case %s",
                     band_names[b], offsets[i], run_samples[i], case_names[c]));
    end
    wait_outputs(b, 2 * HOP + 40, 8 * 700);
  endtask

  // Run a band fast until it overruns, and check its restart at the ports. Old output k is the first that does not
  // come, the new sample 0 is taken at the 25th or 26th edge after the edge that took old sample k + 300, at one that
  // the bound on the overrun's cycle allows, and the new outputs from output 0 match the case run from that edge. The ports cannot tell a frame overrun, which takes
  // the 25th, from an output-read overrun whose k + 300 ends a frame. The stream is armed for the 25th edge, so the
  // 26th gives the case's outputs from its second sample. The band's own sample j is then the stream's j + offset,
  // and the offset carries into the next round.
  task automatic overrun_restart(int b, int c, int round, int lead, longint adjust_ps, inout int offset);
    logic [15:0] value;
    logic [16:0] expected;
    longint last_valid;
    longint old_edge;
    longint since;
    bit seen;
    bit ok;
    bit match [OVERRUN_SHIFTS];
    int first_wrong [OVERRUN_SHIFTS];
    int j;
    int k;
    int shift;
    int matched;
    int latency_wrong_here;
    longint write_ps;
    longint pop_early;
    longint pop_late;
    longint request_first_ps;
    longint request_last_ps;
    bit allowed [OVERRUN_SHIFTS];
    string allowed_edges;

    // run fast from a chosen sample of the hop until the outputs stop
    wait_samples(b, lead);
    monitor_mode[b] = MODE_FREE;
    delay_enabled[b] = 1'b0;
    collecting[b] = 1'b0;
    flag_content[b] = 1'b0;
    flag_unknown_edge[b] = band_edges[b];
    band_rate(b, -adjust_ps);
    wait_overrun_gap(b, 40000, last_valid, seen);
    band_rate(b, 0);
    if (!seen) begin
      fail($sformatf("%s did not overrun in round %0d", band_names[b], round));
      return;
    end
    k = segment_outputs[b];
    if (k + DELAY_SAMPLES + offset >= captured_count[b]) begin
      fail($sformatf("%s overrun after output %0d, but input %0d was never taken", band_names[b], k - 1,
                     k + DELAY_SAMPLES));
      return;
    end
    old_edge = capture_edge[b][k + DELAY_SAMPLES + offset];
    if (band_edges[b] >= old_edge + OVERRUN_SAMPLE_ZERO_EDGE - 1) begin
      fail($sformatf("%s overrun seen %0d edges after old input %0d, too late to present the new sample 0",
                     band_names[b], band_edges[b] - old_edge, k + DELAY_SAMPLES));
      return;
    end

    // present the case from the 25th edge, and collect the new outputs
    arm_stream(b, c);
    arm_edge[b] = old_edge + OVERRUN_SAMPLE_ZERO_EDGE - SAMPLE_ZERO_EDGE;
    flag_content[b] = 1'b0;
    segment_outputs[b] = 0;
    segment_indexed[b] = 1'b1;
    collected[b] = 0;
    collecting[b] = 1'b1;
    note($sformatf("%s overrun round %0d: outputs stopped at old output %0d, old input %0d (%0d in its hop)",
                   band_names[b], round, k, k + DELAY_SAMPLES, (k + DELAY_SAMPLES) % HOP));

    // Bound the rise of the restart request by the pop of old input k + 300 and the last output, and list the
    // edges that can then take the new sample 0: the 24th after the first edge that follows the rise.
    wait_band_edges(b, old_edge + OVERRUN_SHIFTS + 2 - band_edges[b]);
    write_ps = recent_edge_ps[b][(old_edge + 1) % EDGE_RING];
    pop_early = (write_ps - EDGE_MARGIN_PS - core_first_rise_ps) / core_period_ps + 1 + WRITE_TO_POP_CYCLES;
    pop_late = (write_ps + EDGE_MARGIN_PS - core_first_rise_ps) / core_period_ps + 1 + WRITE_TO_POP_CYCLES;
    request_first_ps = cycle_ps(pop_early + OVERRUN_EARLIEST + 1);
    if (cycle_ps(last_valid) > request_first_ps) begin
      request_first_ps = cycle_ps(last_valid);
    end
    request_last_ps = cycle_ps(pop_late + OVERRUN_LATEST + 1);
    allowed_edges = "";
    for (int a = 0; a < OVERRUN_SHIFTS; a++) begin
      allowed[a] = recent_edge_ps[b][(old_edge + 2 + a) % EDGE_RING] > request_first_ps - EDGE_MARGIN_PS
                   && recent_edge_ps[b][(old_edge + 1 + a) % EDGE_RING] < request_last_ps + EDGE_MARGIN_PS;
      if (allowed[a]) begin
        allowed_edges = {allowed_edges, allowed_edges == "" ? "" : " or ", $sformatf("%0d", OVERRUN_SAMPLE_ZERO_EDGE + a)};
      end
    end
    if (request_first_ps > request_last_ps) begin
      fail($sformatf("%s overrun round %0d: output %0d came in cycle %0d, after the latest overrun that the bound allows",
                     band_names[b], round, k - 1, last_valid));
    end

    // The band is not running from the overrun until its new sample 0, about 24 edges on. STATUS follows the core
    // within 1 us, so a read started 100 cycles after the last output sees it.
    wait_cycle(last_valid + 100);
    ring_read(REG_STATUS, value, ok);
    if (ok && value[2 + b] !== 1'b0) begin
      fail($sformatf("STATUS %04h: %s running between its overrun and its new sample 0 (round %0d)", value, band_names[b],
                     round));
    end

    since = core_cycle;
    while (collected[b] < OVERRUN_OUTPUTS && core_cycle < since + 8 * (DELAY_SAMPLES + OVERRUN_OUTPUTS + 64)) begin
      @(posedge clk_core);
    end
    collecting[b] = 1'b0;
    if (collected[b] < OVERRUN_OUTPUTS) begin
      fail($sformatf("%s overrun round %0d: %0d outputs of the new numbering, waited for %0d", band_names[b], round,
                     collected[b], OVERRUN_OUTPUTS));
      return;
    end

    // find the one alignment that the outputs follow, of the 25th to 28th edges, and hold it to the bound
    matched = 0;
    shift = -1;
    for (int a = 0; a < OVERRUN_SHIFTS; a++) begin
      first_wrong[a] = -1;
      for (j = OVERRUN_OUTPUTS - 1; j >= 0; j--) begin
        expected = a == 0 ? case_output[case_address(c, b, j)] : overrun_shifted[(a - 1) * MAX_SAMPLES + j];
        if (expected[16] || collected_word[b][j] !== expected[15:0]) begin
          first_wrong[a] = j;
        end
      end
      match[a] = first_wrong[a] < 0;
      if (match[a]) begin
        matched++;
        shift = a;
      end
    end
    if (matched == 1 && !allowed[shift]) begin
      fail($sformatf("%s overrun round %0d: new sample 0 at edge %0d after old input %0d, outside the bound, which allows edge %s",
                     band_names[b], round, OVERRUN_SAMPLE_ZERO_EDGE + shift, k + DELAY_SAMPLES, allowed_edges));
      note($sformatf("  the restart request rises from %0d to %0d ps, the pop of old input %0d is in cycle %0d",
                     request_first_ps, request_last_ps, k + DELAY_SAMPLES, pop_late));
      return;
    end
    if (matched != 1 || shift > 1) begin
      fail($sformatf("%s overrun round %0d: the new outputs follow %0d of the 25th to 28th edges", band_names[b], round,
                     matched));
      for (int a = 0; a < OVERRUN_SHIFTS; a++) begin
        if (match[a]) begin
          note($sformatf("  they follow a new sample 0 at edge %0d after old input %0d", OVERRUN_SAMPLE_ZERO_EDGE + a,
                         k + DELAY_SAMPLES));
        end else if (a < 2) begin
          j = first_wrong[a];
          expected = a == 0 ? case_output[case_address(c, b, j)] : overrun_shifted[j];
          note($sformatf("  from edge %0d, new output %0d is the first wrong: %04h, the case gives %04h",
                         OVERRUN_SAMPLE_ZERO_EDGE + a, j, collected_word[b][j], expected[15:0]));
        end
      end
      return;
    end
    offset = shift;
    if (shift == 1 && (k + DELAY_SAMPLES) % HOP == HOP - 1) begin
      note($sformatf("%s overrun round %0d: old input %0d ends a frame, yet the new sample 0 came at the 26th edge, so this was an output-read overrun",
                     band_names[b], round, k + DELAY_SAMPLES));
    end

    // check the group delay of every new output
    latency_wrong_here = 0;
    for (int j = 0; j < OVERRUN_OUTPUTS; j++) begin
      since = capture_ps[b][j + DELAY_SAMPLES + shift + 1] - core_first_rise_ps;
      if (collected_cycle[b][j] - (since / core_period_ps + 2) != CROSSING_LATENCY) begin
        latency_wrong_here++;
      end
    end
    if (latency_wrong_here != 0) begin
      fail($sformatf("%s overrun round %0d: %0d new outputs not %0d clk_core cycles after their input crossed",
                     band_names[b], round, latency_wrong_here, CROSSING_LATENCY));
    end
    outputs_checked[b] += OVERRUN_OUTPUTS;
    note($sformatf("%s overrun round %0d: new sample 0 at edge %0d after old input %0d, the bound allows edge %s, outputs 0 to %0d bit-exact",
                   band_names[b], round, OVERRUN_SAMPLE_ZERO_EDGE + shift, k + DELAY_SAMPLES, allowed_edges,
                   OVERRUN_OUTPUTS - 1));

    // read and clear the overrun flag
    ring_read(REG_STATUS, value, ok);
    if (ok && value[2 + b] !== 1'b1) begin
      fail($sformatf("STATUS %04h: %s not running after the overrun restart of round %0d", value, band_names[b], round));
    end
    if (ok && value[b] !== 1'b1) begin
      fail($sformatf("STATUS %04h after the %s overrun of round %0d", value, band_names[b], round));
    end
    ring_write(REG_STATUS_CLEAR, 16'(1 << b));
  endtask

  task automatic run_overrun();
    int overrun_leads [OVERRUN_ROUNDS];
    longint overrun_adjust_ps [OVERRUN_ROUNDS];
    int offset;
    overrun_leads = '{21, 42, 63, 20, 41, 62};
    overrun_adjust_ps = '{4000, 4000, 4000, 4000, 4000, 4000};
    load_case(CASE_RESTART_A);
    load_case(CASE_RESTART_B);
    load_case(CASE_OVERRUN);
    power_up(CASE_CLEAN, 400000, 200000, 1'b1, 1'b0);
    wait_samples(1, 200);
    overrun_band(1);
    overrun_band(0);
    wait_outputs(1, 400, 8 * 700);

    // restart L1's case, so that it lasts through the resets of L5
    pulse_band_reset(0, 200000, CASE_CLEAN);
    reset_in_flight(1);
    wait_outputs(0, 2 * HOP + 40, 8 * 700);
    expect_status(8'h0C, "no overrun after the resets with frames in flight");

    // Overrun L1 again and again with no band reset between, while L5 runs on. At 7.67 clk_core cycles per sample,
    // from these samples of the hop, the rounds end in output-read overruns as well as frame overruns.
    pulse_band_reset(0, 200000, CASE_OVERRUN);
    keep_running[1] = 1'b1;
    fork
      keep_case_running(1, CASE_RESTART_A);
    join_none
    wait_outputs(0, 2 * HOP, 8 * 700);
    offset = 0;
    for (int round = 0; round < OVERRUN_ROUNDS; round++) begin
      overrun_restart(0, CASE_OVERRUN, round, overrun_leads[round], overrun_adjust_ps[round], offset);
    end
    keep_running[1] = 1'b0;
    monitor_mode[0] = MODE_FREE;
    expect_status(8'h0C, "no overrun flag left after the overrun rounds");
  endtask

  task automatic run_resets();
    logic [15:0] value;
    logic [7:0] bytes [4];
    logic [8:0] seen [4];
    bit clean;
    bit ok;
    int c;
    c = CASE_CONFIG_ALT;

    // apply all four resets at their minimum length, with L5 requested before its clock has run since the reset
    power_up(c, 200000, 130000, 1'b0, 1'b1);
    wait_acknowledge(1, 1'b1, 64, "request before the L5 clock ran", ok);
    if (ok) begin
      note("L5 acknowledged a request made before its clock ran");
    end
    restart_band(1, c);
    check_config("after the minimum-length resets");
    wait_samples(0, 420);

    // reset the ring alone, with a read in the first ring cycle after it
    @(posedge clk_ring);
    delay_ps(random_range(0, 1000, 50000));
    rst_ring_n = 1'b0;
    delay_ps(130000);
    rst_ring_n = 1'b1;
    bytes = '{{1'b0, 1'b0, 2'b00, NODE}, REG_CONTROL, 8'h00, 8'h00};
    ring_packet(bytes, 4, seen, clean);
    if (seen[0][8] && !(seen[0][7:0] == bytes[0] && seen[2][7:0] == 8'h00 && seen[3][7:0] == 8'h00)
        && !(seen[0][7:0] == 8'h45 && {seen[2][7:0], seen[3][7:0]} == config_in_force[0])) begin
      fail($sformatf("read in the first cycle after the ring reset came back as %03h %03h %03h %03h", seen[0], seen[1],
                     seen[2], seen[3]));
    end
    check_config("after a ring reset");
    note("ring reset alone: configuration kept, bands unaffected");

    // reset the ring in each cycle of a write packet and the commit behind it
    for (int cycle = 0; cycle < 12; cycle++) begin
      logic [15:0] scratch_old;
      logic [15:0] scratch_new;
      bit scratch_case;
      int register;
      scratch_case = cycle % 2 == 0;
      register = scratch_case ? 4 : (cycle / 2) % 4;
      ring_read(REG_SCRATCH, scratch_old, ok);
      scratch_new = ~scratch_old;
      bytes = '{{1'b1, 1'b0, 2'b00, NODE}, REG_CONTROL + 8'(register), scratch_case ? scratch_new[15:8] : config_in_force[register][15:8],
                scratch_case ? scratch_new[7:0] : config_in_force[register][7:0]};
      fork
        ring_packet(bytes, 4, seen, clean);
        begin
          @(posedge clk_ring);
          repeat (cycle) @(posedge clk_ring);
          delay_ps(random_range(0, 2000, 55000));
          rst_ring_n = 1'b0;
          delay_ps(130000);
          rst_ring_n = 1'b1;
        end
      join
      wait_ring_cycles(4);
      if (scratch_case) begin
        ring_read(REG_SCRATCH, value, ok);
        if (ok && cycle >= 4 && value !== scratch_new) begin
          fail($sformatf("SCRATCH write lost although byte 3 arrived before the ring reset in cycle %0d", cycle));
        end else if (ok && value !== scratch_new && value !== scratch_old) begin
          fail($sformatf("SCRATCH reads %04h after a ring reset in cycle %0d of its write", value, cycle));
        end
      end
      check_config($sformatf("ring reset in cycle %0d of a write", cycle));
    end
    note("ring reset in each cycle of a write: configuration intact, completed writes kept");

    // reset each band alone, in each clk_core cycle of a sample transfer
    for (int b = 0; b < 2; b++) begin
      for (int offset = 0; offset < 8; offset++) begin
        wait_samples(b, random_range(0, 20, 50));
        @(posedge band_clock[b]);
        delay_ps(offset * core_period_ps + random_range(0, 1000, core_period_ps - 1000));
        pulse_band_reset(b, offset == 0 ? 200000 : random_range(0, 200000, 500000), c);
      end
      note($sformatf("%s reset alone eight times at each clk_core phase of a transfer", band_names[b]));
    end

    // request a stop in the first clk_core cycle after an L1 reset ends
    band_reset_n[0] = 1'b0;
    idle_band(0);
    delay_ps(200000);
    wait_clear_of_edges(1);
    @(negedge clk_core);
    band_reset_n[0] = 1'b1;
    @(posedge clk_core);
    delay_ps(1000);
    stop_request[0] = 1'b1;
    request_change_cycle[0] = core_cycle;
    wait_acknowledge(0, 1'b1, 64, "request in the first cycle after the L1 reset", ok);
    stop_clock(0);
    restart_band(0, c);
    if (ok) begin
      note("L1 acknowledged a request made in the first cycle after its reset");
    end
    wait_outputs(0, 2 * HOP + 40, 8 * 800);
    wait_outputs(1, 2 * HOP + 40, 8 * 800);
    note("both bands bit-exact after their resets");

    // reset the core alone, also in the cycles of a configuration transfer
    for (int cycle = 0; cycle < 4; cycle++) begin
      fork
        ring_write_across_reset(REG_CONTROL + 8'(cycle), config_in_force[cycle]);
        begin
          @(posedge clk_ring);
          repeat (cycle * 3) @(posedge clk_ring);
          delay_ps(random_range(0, 1000, 60000));
          pulse_core_reset(200000, c);
        end
      join
      wait_ring_cycles(4);
      write_config(c);
      wait_samples(0, random_range(0, 10, 40));
    end
    pulse_core_reset(200000, c);
    expect_unserved_read(REG_ID, "in the first ring cycle after the core reset");
    expect_register(REG_ID, ID_VALUE, "ID once the ring's copy of the core reset has released");
    wait_ring_cycles(2);
    for (int r = 0; r < 5; r++) begin
      expect_register(REG_CONTROL + r, config_defaults[r], "default after the core reset");
    end
    write_config(c);
    wait_outputs(0, 2 * HOP + 40, 8 * 800);
    wait_outputs(1, 2 * HOP + 40, 8 * 800);
    note("core reset alone: both bands bit-exact after it");

    // reset the core while L5 is stopped
    stop_band(1);
    stop_clock(1);
    rst_core_n = 1'b0;
    idle_band(0);
    delay_ps(100000);
    if (stop_acknowledge[1] !== 1'b0) begin
      fail("L5 acknowledge high while rst_core_n is asserted");
    end
    delay_ps(100000);
    wait_clear_of_edges(1);
    rst_core_n = 1'b1;
    core_reset_release_cycle = core_cycle;
    begin_band(0, c, 1'b0);
    wait_acknowledge(1, 1'b1, 64, "after a core reset with the request high", ok);
    wait_ring_cycles(4);
    write_config(c);
    if (ok) begin
      note("core reset with L5 stopped: L5 acknowledged without its clock");
    end
    restart_band(1, c);

    // request a stop while the band's reset is held
    band_reset_n[0] = 1'b0;
    idle_band(0);
    delay_ps(80000);
    wait_clear_of_edges(1);
    stop_request[0] = 1'b1;
    request_change_cycle[0] = core_cycle;
    delay_ps(120000);
    wait_clear_of_edges(1);
    band_reset_n[0] = 1'b1;
    wait_acknowledge(0, 1'b1, 64, "request during the L1 reset", ok);
    delay_ps(random_range(0, 0, 300) * 1000);
    stop_clock(0);
    delay_ps(500000);
    restart_band(0, c);
    wait_outputs(0, 2 * HOP + 40, 8 * 800);
    wait_outputs(1, 2 * HOP + 40, 8 * 800);
    note("request during the L1 reset acknowledged, L1 and L5 bit-exact after their restarts");

    // apply all four resets together at their minimum lengths in mid-traffic
    fork
      begin
        rst_ring_n = 1'b0;
        delay_ps(130000);
        rst_ring_n = 1'b1;
      end
      begin
        band_reset_n[0] = 1'b0;
        band_reset_n[1] = 1'b0;
        rst_core_n = 1'b0;
        idle_band(0);
        idle_band(1);
        delay_ps(200000);
        wait_clear_of_edges(3);
        band_reset_n[0] = 1'b1;
        band_reset_n[1] = 1'b1;
        rst_core_n = 1'b1;
        core_reset_release_cycle = core_cycle;
        begin_band(0, c, 1'b0);
        begin_band(1, c, 1'b0);
      end
    join
    wait_ring_cycles(4);
    write_config(c);
    wait_outputs(0, 2 * HOP + 40, 8 * 800);
    wait_outputs(1, 2 * HOP + 40, 8 * 800);
    check_config("at the end");
    expect_status(8'h0C, "no overrun at the end");
    note("all four resets together: both bands bit-exact after them");
  endtask

  // Stop at chosen points: before sample 0, across a hop boundary, both bands together.
  task automatic run_stop();
    int edges;
    load_case(CASE_RESTART_A);
    load_case(CASE_RESTART_B);
    power_up(CASE_WORKLOAD, 400000, 200000, 1'b1, 1'b0);
    wait_samples(0, 500);

    // stop a band that has no sample since its restart
    stop_band(1);
    expect_stopped_status(1);
    stop_clock(1);
    restart_band(1, CASE_RESTART_A);
    wait_band_edges(1, random_range(0, 1, 12));
    stop_band(1);
    if (acknowledge_output_count[1] != 0) begin
      fail("L5 sent output after a stop before its sample 0");
    end
    stop_clock(1);
    restart_band(1, CASE_WORKLOAD);
    note("L5 stopped before its first sample");

    // request stops whose synchronized edge meets a hop boundary, one edge apart
    for (int i = 0; i < 4; i++) begin
      edges = int'(band_edges[0] - arm_edge[0]) - SAMPLE_ZERO_EDGE;
      wait_band_edges(0, HOP - (edges % HOP) + HOP * (i == 0 ? 5 : 0) - 4 + i);
      stop_band(0);
      if (i == 0) begin
        expect_stopped_status(0);
      end
      delay_ps(random_range(0, 0, 200) * 1000);
      stop_clock(0);
      restart_band(0, i % 2 == 0 ? CASE_RESTART_A : CASE_RESTART_B);
      wait_samples(0, 330 + i * 40);
    end
    note("L1 stopped with requests around hop boundaries");

    // stop and restart both bands together
    wait_outputs(1, 2 * HOP + 40, 8 * 800);
    fork
      stop_band(0);
      stop_band(1);
    join
    fork
      begin
        stop_clock(0);
        restart_band(0, CASE_RESTART_B);
      end
      begin
        stop_clock(1);
        restart_band(1, CASE_RESTART_A);
      end
    join
    wait_outputs(0, 2 * HOP + 40, 8 * 800);
    wait_outputs(1, 2 * HOP + 40, 8 * 800);
    expect_status(8'h0C, "no overrun after the stops");
    note("both bands stopped and restarted together");
  endtask

  // excision flags and the clear rule

  task automatic wait_cycle(longint cycle);
    while (core_cycle < cycle) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_until_ps(longint time_ps);
    if (time_ps > now_ps()) begin
      delay_ps(time_ps - now_ps());
    end
  endtask

  task automatic wait_captured(int b, int count);
    int n;
    n = 0;
    while (captured_count[b] < count && n < count * 8 + 2000) begin
      @(posedge clk_core);
      n++;
    end
  endtask

  // Wait for the pop of a band's frame f, which output 64f - 173 of the segment shows, and give its inverse slot start.
  task automatic wait_frame_pop(int b, int f, output longint slot);
    int n;
    n = 0;
    while (segment_indexed[b] && segment_outputs[b] <= HOP * f - 173 && n < 40000) begin
      @(posedge clk_core);
      n++;
    end
    slot = -1;
    if (segment_outputs[b] <= HOP * f - 173 || frame_pop[b][f] < 0) begin
      fail($sformatf("%s frame %0d: its pop was not seen", band_names[b], f));
      return;
    end
    if (frame_take_lo[b][f] != frame_take_hi[b][f]) begin
      note($sformatf("%s frame %0d is ready at a forward slot start and may be taken in either slot", band_names[b], f));
    end
    slot = frame_take_hi[b][f] + 384;
  endtask

  // Restart a band's case before it runs out, so that its outputs stay checked through a long test.
  task automatic keep_case_running(int b, int c);
    while (keep_running[b]) begin
      @(posedge clk_core);
      if (monitor_mode[b] == MODE_RUN && segment_case[b] == c && output_count[b] >= case_output_length[c][b] - 2 * HOP) begin
        note($sformatf("%s reset to run case %s again", band_names[b], case_names[c]));
        pulse_band_reset(b, 200000, c);
      end
    end
  endtask

  // Give the first frame of a band's segment whose pop is still to come.
  function automatic int next_frame(int b);
    return (segment_outputs[b] + 173) / HOP + 1;
  endfunction

  // Wait for the pop of a band's next frame whose excision must come and whose pulse is still far enough ahead for a
  // STATUS read before it. The latest popped frame has its pulse at least 668 cycles ahead.
  task automatic wait_upcoming_frame(int b, output int f, output int e);
    int g;
    f = -1;
    e = -1;
    for (int n = 0; n < 60000 && e < 0; n++) begin
      for (int back = 3; back >= 1 && e < 0; back--) begin
        g = next_frame(b) - back;
        if (segment_indexed[b] && g >= 0 && g < MAX_FRAMES && frame_pop[b][g] >= 0 && frame_event[b][g] >= 0
            && event_state[frame_event[b][g]] == EVENT_CERTAIN
            && event_lo[frame_event[b][g]] > now_ps() + 25 * ring_period_ps) begin
          f = g;
          e = frame_event[b][g];
        end
      end
      if (e < 0) begin
        @(posedge clk_core);
      end
    end
    if (e < 0) begin
      fail($sformatf("%s has no frame whose excision must come", band_names[b]));
    end
  endtask

  // Wait until the flag of the band's next excision that must come is set.
  task automatic wait_next_set(int b, output int e);
    int f;
    wait_upcoming_frame(b, f, e);
    if (e >= 0) begin
      wait_until_ps(event_set_hi(e) + ring_period_ps);
    end
  endtask

  // Wait until the excision flag of a band's frame f must be set.
  task automatic wait_frame_set(int b, int f, output int e);
    longint slot;
    wait_frame_pop(b, f, slot);
    e = frame_event[b][f];
    if (slot < 0 || e < 0 || event_state[e] != EVENT_CERTAIN) begin
      fail($sformatf("%s frame %0d has no excision that must come", band_names[b], f));
      e = -1;
      return;
    end
    wait_until_ps(event_set_hi(e) + ring_period_ps);
  endtask

  // Expect a band's excision flag set by event e, unless a restart has since dropped the event. The flag model
  // checks the read either way.
  task automatic expect_excision(int b, int e, string what);
    logic [15:0] value;
    bit ok;
    if (e >= 0 && event_state[e] == EVENT_CERTAIN) begin
      expect_flags(6'(1 << (4 + b)), 6'(1 << (4 + b)), what);
    end else begin
      ring_read(REG_STATUS, value, ok);
      note($sformatf("STATUS %04h: %s, not judged since the band restarted", value, what));
    end
  endtask

  task automatic expect_flags(logic [5:0] mask, logic [5:0] expected, string what);
    logic [15:0] value;
    bit ok;
    ring_read(REG_STATUS, value, ok);
    if (ok && (value[5:0] & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS %04h: flags %02h under mask %02h, expected %02h (%s)", value, value[5:0] & mask, mask,
                     expected & mask, what));
    end else if (ok) begin
      note($sformatf("STATUS %04h: %s", value, what));
    end
  endtask

  task automatic pulse_ring_reset();
    @(posedge clk_ring);
    delay_ps(random_range(0, 1000, 50000));
    rst_ring_n = 1'b0;
    delay_ps(130000);
    rst_ring_n = 1'b1;
    wait_ring_cycles(4);
  endtask

  // Check that a frame whose results a band clear dropped never sets its flag, which must be clear before.
  task automatic expect_dropped(int b, int e, string cause);
    if (e < 0) begin
      fail($sformatf("%s: the frame had no excision event", cause));
      return;
    end
    if (event_state[e] != EVENT_DROPPED) begin
      fail($sformatf("%s: the clear did not fall between the mask and the frame's last result", cause));
      return;
    end
    wait_until_ps(event_set_hi(e) + 2 * SET_BOUND_PS);
    expect_flags(6'(1 << (4 + b)), 6'h00, cause);
  endtask

  task automatic drop_by_band_reset(int b, int f0);
    longint slot;
    int offset;
    int e;
    wait_frame_pop(b, f0, slot);
    e = frame_event[b][f0];
    offset = random_range(0, 135, 270);
    wait_cycle(slot + offset);
    @(negedge clk_core);
    note($sformatf("%s reset %0d cycles into the inverse slot of frame %0d, its first with a bin zeroed", band_names[b],
                   offset, f0));
    pulse_band_reset(b, 200000, CASE_EXCISION);
    expect_dropped(b, e, $sformatf("%s frame %0d dropped by a band reset", band_names[b], f0));
  endtask

  // Stop a band after frame f0, and withdraw the request during that frame's inverse slot, which restarts the band
  // from its drain.
  task automatic drop_by_withdrawn_stop(int b, int f0);
    longint slot;
    longint request_edge;
    int boundary;
    int offset;
    int e;
    boundary = HOP * (f0 + 2);
    wait_captured(b, boundary - 40);
    wait_clear_of_edges(1 << b);
    stop_request[b] = 1'b1;
    request_change_cycle[b] = core_cycle;
    delay_enabled[b] = 1'b0;
    request_edge = band_edges[b];
    stop_sample_low[b] = ceil_hop(int'(request_edge + 2 - arm_edge[b]) - SAMPLE_ZERO_EDGE);
    stop_sample_high[b] = ceil_hop(int'(request_edge + 5 - arm_edge[b]) - SAMPLE_ZERO_EDGE);
    stop_pending[b] = 1'b1;
    if (stop_sample_low[b] != boundary || stop_sample_high[b] != boundary) begin
      fail($sformatf("%s stop request missed the planned hop boundary %0d", band_names[b], boundary));
    end
    wait_frame_pop(b, f0, slot);
    e = frame_event[b][f0];
    offset = random_range(0, 135, 270);
    wait_cycle(slot + offset);
    if (stop_acknowledge[b] !== 1'b0) begin
      fail($sformatf("%s acknowledged before the inverse slot of its last frame", band_names[b]));
    end
    wait_clear_of_edges(1 << b);
    stop_request[b] = 1'b0;
    request_change_cycle[b] = core_cycle;
    flag_band_clear(b, now_ps(), now_ps() + 6 * core_period_ps);
    idle_band(b);
    arm_stream(b, CASE_EXCISION);
    note($sformatf("%s stop request withdrawn %0d cycles into the inverse slot of frame %0d, during the drain",
                   band_names[b], core_cycle - slot, f0));
    wait_core_cycles(GRACE_CYCLES + 1);
    start_segment(b, CASE_EXCISION, 1'b1);
    expect_dropped(b, e, $sformatf("%s frame %0d dropped by a withdrawn stop", band_names[b], f0));
  endtask

  // Wait for a band's outputs to flow and then stop for 64 cycles, which only a clear of the band does.
  task automatic wait_overrun_gap(int b, int timeout_cycles, output longint last_valid, output bit seen);
    longint start;
    start = core_cycle;
    seen = 1'b0;
    last_valid = -1;
    for (int n = 0; n < timeout_cycles && !seen; n++) begin
      @(posedge clk_core);
      if (last_valid_cycle[b] > start && core_cycle - last_valid_cycle[b] > 64) begin
        seen = 1'b1;
        last_valid = last_valid_cycle[b];
      end
    end
  endtask

  // Run a band seven cycles per sample until it overruns, seen as its outputs stopping, then at the sample rate again.
  // The overrun's clear falls within a few cycles of the last output.
  task automatic make_overrun(int b, output longint last_valid);
    longint lo;
    longint hi;
    bit seen;
    monitor_mode[b] = MODE_FREE;
    delay_enabled[b] = 1'b0;
    band_period_adjust_ps[b] = -core_period_ps;
    wait_overrun_gap(b, 30000, last_valid, seen);
    band_period_adjust_ps[b] = 0;
    if (!seen) begin
      fail($sformatf("%s did not overrun at seven cycles per sample", band_names[b]));
      return;
    end
    lo = cycle_ps(last_valid - 10);
    hi = cycle_ps(last_valid + 20);
    void'(add_event(b, lo, hi, EVENT_CERTAIN));
    flag_band_clear(b, lo, hi);

    // The band restarts itself off the bench's sample count, and no frame before its 17th can have a bin zeroed.
    segment_indexed[b] = 1'b0;
    flag_content[b] = 1'b0;
    flag_unknown_edge[b] = band_edges[b] + RESTART_EDGES + HOP * FIRST_NOTCH_FRAME + 127 - 16;
    note($sformatf("%s overrun, last output in cycle %0d", band_names[b], last_valid));
  endtask

  // Reset a band and release it on the band edge that makes the last sample of frame f reach the band's forward slot
  // schedule at a chosen cycle of the period (0 at a forward slot start). Sample 0 is taken at the 19th rising edge
  // after the release, and each later edge moves the frame by eight cycles.
  task automatic phased_band_reset(int b, int c, int f, int period_cycle);
    longint edge_ps;
    longint offset;
    band_reset_n[b] = 1'b0;
    idle_band(b);
    delay_ps(200000);
    for (int n = 0; n < 80; n++) begin
      @(posedge band_clock[b]);
      edge_ps = now_ps() + band_period_ps + (RESTART_EDGES - 1 + HOP * f + 127) * band_period_ps;
      offset = ((edge_ps - cycle_ps(slot_at_or_after(b, 0))) / core_period_ps - period_cycle) % 512;
      if (offset < 0) begin
        offset += 512;
      end
      if (offset < 8) begin
        break;
      end
    end
    delay_ps(band_period_ps / 2);
    band_reset_n[b] = 1'b1;
    begin_band(b, c, 1'b1);
  endtask

  // Overrun a band during the inverse slot of frame f0, with the frame ready in the middle of the period before its
  // forward slot. At seven cycles per sample a queue overrun comes with a frame completed shortly before a forward
  // slot start, 70 to 130 cycles into an inverse slot, and a fast clock from the middle of hop f0 - 8 puts it into
  // frame f0's. A start 16 samples into hop f0 - 7 can instead overrun about 260 cycles into the slot, after the
  // mask, on some phases of the band clock, so that start is tried first. The trials go on until one has hit.
  task automatic drop_by_overrun(int b, int f0);
    longint slot;
    longint last_valid;
    longint centre;
    int starts [6];
    int hits;
    int e;
    bit hit;
    logic [15:0] value;
    bit ok;
    starts = '{HOP * (f0 - 7) + 16, HOP * (f0 - 8) + 32, HOP * (f0 - 8) + 24, HOP * (f0 - 8) + 40,
               HOP * (f0 - 8) + 16, HOP * (f0 - 8) + 48};
    hits = 0;
    for (int trial = 0; trial < 6 && (hits == 0 || trial < 2); trial++) begin
      phased_band_reset(b, CASE_EXCISION, f0, 244);
      wait_captured(b, starts[trial]);
      make_overrun(b, last_valid);
      e = frame_event[b][f0];
      slot = frame_pop[b][f0] >= 0 ? frame_take_hi[b][f0] + 384 : -1;
      hit = e >= 0 && event_state[e] == EVENT_DROPPED && slot >= 0 && last_valid - 10 >= slot;
      centre = last_valid + 5 - slot;
      if (slot < 0) begin
        note($sformatf("overrun trial %0d: fast from sample %0d, overrun before frame %0d was popped", trial,
                       starts[trial], f0));
      end else begin
        note($sformatf("overrun trial %0d: fast from sample %0d, overrun %0d cycles into the inverse slot of frame %0d%s",
                       trial, starts[trial], centre, f0, hit ? ", before its last result" : ""));
      end
      if (hit) begin
        hits++;
        expect_dropped(b, e, $sformatf("%s frame %0d dropped by an overrun", band_names[b], f0));
      end else begin
        wait_until_ps(e >= 0 ? event_set_hi(e) + SET_BOUND_PS : now_ps() + 2 * SET_BOUND_PS);
        ring_read(REG_STATUS, value, ok);
        if (ok && value[4 + b]) begin
          ring_write(REG_STATUS_CLEAR, 16'(1 << (4 + b)));
        end
      end
    end
    if (hits == 0) begin
      fail($sformatf("no %s overrun fell inside the inverse slot of frame %0d", band_names[b], f0));
    end
  endtask

  // Poll STATUS across the window in which the first frame with a bin zeroed must set the band's flag.
  task automatic check_first_flag(int b, int f0);
    logic [15:0] value;
    bit ok;
    longint capture;
    longint sampled;
    longint first_set;
    longint last_clear;
    int e;
    int reads;
    wait_captured(b, HOP * f0 + 128);
    capture = capture_ps[b][HOP * f0 + 127];
    e = frame_event[b][f0];
    first_set = -1;
    last_clear = -1;
    reads = 0;
    wait_until_ps(capture + READABLE_MIN_PS - 1500000);
    while (now_ps() < capture + READABLE_MAX_PS + 1000000) begin
      ring_read(REG_STATUS, value, ok);
      sampled = packet_first_ps + 3 * ring_period_ps;
      reads++;
      if (ok && value[4 + b] && first_set < 0) begin
        first_set = sampled;
      end
      if (ok && !value[4 + b]) begin
        last_clear = sampled;
      end
      if (ok && value[5 - b]) begin
        fail($sformatf("STATUS %04h: %s excised with a jammer on %s only", value, band_names[1 - b], band_names[b]));
      end
    end
    if (first_set < 0) begin
      fail($sformatf("%s flag not set by frame %0d within %0d reads", band_names[b], f0, reads));
      return;
    end
    note($sformatf("%s flag of frame %0d first read %.3f us after the edge that took its last sample, last read clear at %.3f us (bound %.1f to %.1f us)",
                   band_names[b], f0, real'(first_set - capture) / 1.0e6, real'(last_clear - capture) / 1.0e6,
                   real'(READABLE_MIN_PS) / 1.0e6, real'(READABLE_MAX_PS) / 1.0e6));
    if (e >= 0) begin
      note($sformatf("%s flag of frame %0d first read %.3f to %.3f us after its last inverse result", band_names[b], f0,
                     real'(first_set - event_hi[e]) / 1.0e6, real'(first_set - event_lo[e]) / 1.0e6));
    end
    if (first_set < capture + READABLE_MIN_PS || last_clear > capture + READABLE_MAX_PS) begin
      fail($sformatf("%s flag of frame %0d outside %.1f to %.1f us after the frame's last sample", band_names[b], f0,
                     real'(READABLE_MIN_PS) / 1.0e6, real'(READABLE_MAX_PS) / 1.0e6));
    end
  endtask

  // Stop a band with live notches and clear its flag after its last frame. The drain's inverse slots carry no frame,
  // and the flag must stay clear through them.
  task automatic check_idle_slots(int b, int last);
    logic [5:0] mask;
    longint slot;
    longint clear_cycle;
    int boundary;
    int idle;
    int e;
    mask = 6'(1 << (4 + b));
    boundary = HOP * (last + 2);
    clear_cycle = 0;
    wait_captured(b, boundary - 40);
    fork
      stop_band(b);
      begin
        wait_frame_set(b, last, e);
        expect_flags(mask, mask, $sformatf("set by frame %0d, the last before the stop", last));
        ring_write(REG_STATUS_CLEAR, 16'(mask));
        clear_cycle = core_cycle;
        expect_flags(mask, 6'h00, "cleared during the drain");
      end
    join
    if (stop_sample_low[b] != boundary || stop_sample_high[b] != boundary) begin
      fail($sformatf("%s stop request missed the planned hop boundary %0d", band_names[b], boundary));
    end
    slot = frame_take_hi[b][last] + 384;
    idle = 0;
    for (int j = 1; j < 8; j++) begin
      if (slot + 512 * j > clear_cycle && slot + 512 * j + 282 < acknowledge_rise_cycle[b]) begin
        idle++;
      end
    end
    note($sformatf("%s inverse slots without a frame between the clear and the acknowledge: %0d", band_names[b], idle));
    if (idle == 0) begin
      fail($sformatf("no %s inverse slot without a frame fell between the clear and the acknowledge", band_names[b]));
    end
    expect_flags(mask, 6'h00, "after inverse slots without a frame, notches live");
  endtask

  // Run the first frames of a band with a chirp: a band reset, a withdrawn stop and an overrun each drop the first
  // frame with a bin zeroed, then an undisturbed run sets the flag within its bound. The flags then survive a drain, a
  // stop and restart and a ring reset, and the core reset clears them. L5 carries tones only.
  task automatic run_excision();
    logic [15:0] value;
    bit ok;
    int f0;
    int e;
    power_up(CASE_EXCISION, 400000, 200000, 1'b1, 1'b0);
    f0 = first_excised(CASE_EXCISION, 0);
    if (f0 < 0 || first_excised(CASE_EXCISION, 1) >= 0) begin
      fail("case excision must have bins zeroed on L1 alone");
      return;
    end
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_flags(6'h33, 6'h00, "no flag after the reset");
    keep_running[1] = 1'b1;
    fork
      keep_case_running(1, CASE_EXCISION);
    join_none

    drop_by_band_reset(0, f0);
    drop_by_withdrawn_stop(0, f0);
    drop_by_overrun(0, f0);

    // realign L1 and check the bound on its first excision
    pulse_band_reset(0, 200000, CASE_EXCISION);
    ring_read(REG_STATUS, value, ok);
    if (ok && value[4]) begin
      ring_write(REG_STATUS_CLEAR, 16'h0010);
    end
    check_first_flag(0, f0);
    check_idle_slots(0, f0 + 4);
    stop_clock(0);
    restart_band(0, CASE_EXCISION);

    // keep the flags through a stop and restart of their band and a ring reset
    wait_frame_set(0, f0, e);
    expect_flags(6'h31, 6'h11, "L1 excised again, L1 overrun kept");
    stop_band(0);
    expect_flags(6'h31, 6'h11, "kept through the L1 stop");
    stop_clock(0);
    restart_band(0, CASE_EXCISION);
    expect_flags(6'h31, 6'h11, "kept through the L1 restart");
    pulse_ring_reset();
    expect_flags(6'h33, 6'h11, "kept through a ring reset");

    // clear them with the core reset
    pulse_core_reset(200000, CASE_EXCISION);
    wait_ring_cycles(4);
    expect_register(REG_ID, ID_VALUE, "ID after the core reset");
    write_config(CASE_EXCISION);
    expect_flags(6'h33, 6'h00, "cleared by the core reset");
    wait_outputs(0, 2 * HOP + 40, 8 * 800);
    wait_outputs(1, 2 * HOP + 40, 8 * 800);
  endtask

  // Clear a flag at a set distance from its frame's pulse. The read before it is clear of the pulse, so the flag
  // must be set afterwards wherever the clear commits.
  task automatic commit_trial(int b, int offset, inout int near);
    logic [15:0] value;
    logic [5:0] mask;
    bit ok;
    longint byte3;
    int f;
    int e;
    mask = 6'(1 << (4 + b));
    wait_upcoming_frame(b, f, e);
    if (e < 0) begin
      return;
    end
    wait_until_ps(event_lo[e] - 20 * ring_period_ps);
    ring_read(REG_STATUS, value, ok);
    wait_until_ps(event_lo[e] + (offset - 5) * ring_period_ps);
    ring_write(REG_STATUS_CLEAR, 16'(mask));
    byte3 = packet_first_ps + 4 * ring_period_ps;
    if (byte3 <= event_set_hi(e) && byte3 + 4 * ring_period_ps >= event_lo[e]) begin
      near++;
    end
    wait_until_ps(event_set_hi(e) + ring_period_ps);
    expect_excision(b, e, $sformatf("%s clear %0d clk_ring cycles from the pulse window of frame %0d", band_names[b],
                                    offset, f));
  endtask

  // Work the clear rule through its cases on L1 (chirp) and L5 (workload): a clear with no read since the core reset,
  // read and clear, an excision and an overrun between a read and its clear, two clears after one read, the bits
  // without a flag, a ring reset between a read and its clear, and a sweep of the clear across the pulse.
  task automatic run_flags();
    logic [15:0] earlier;
    logic [15:0] value;
    bit ok;
    int e;
    int near;
    longint last_valid;
    power_up_cases(CASE_EXCISION, CASE_WORKLOAD, 400000, 200000, 1'b1, 1'b0);
    keep_running[0] = 1'b1;
    keep_running[1] = 1'b1;
    fork
      keep_case_running(0, CASE_EXCISION);
      keep_case_running(1, CASE_WORKLOAD);
    join_none

    // clear with no STATUS read since the core reset
    wait_frame_set(0, first_excised(CASE_EXCISION, 0), e);
    ring_write(REG_STATUS_CLEAR, 16'h0033);
    expect_flags(6'h10, 6'h10, "a clear with no STATUS read since the core reset keeps the flag");
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    expect_flags(6'h10, 6'h00, "a clear after the read that reported the flag");

    // clear with an excision between the read and the clear
    wait_next_set(0, e);
    ring_read(REG_STATUS, value, ok);
    wait_next_set(0, e);
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    expect_excision(0, e, "an excision between the read and its clear is kept");
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    expect_flags(6'h10, 6'h00, "cleared after a read with no excision since");

    // clear twice after one read
    wait_next_set(0, e);
    ring_read(REG_STATUS, value, ok);
    wait_next_set(0, e);
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    expect_excision(0, e, "a second clear after the same read keeps the later excision");
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    expect_flags(6'h10, 6'h00, "cleared after a fresh read");

    // write the bits that hold no sticky flag
    ring_read(REG_STATUS, earlier, ok);
    ring_write(REG_STATUS_CLEAR, 16'hFFCC);
    ring_read(REG_STATUS, value, ok);
    if (ok && (earlier[5:0] & 6'h33 & ~value[5:0]) != 0) begin
      fail($sformatf("a STATUS_CLEAR write of FFCC changed STATUS from %04h to %04h", earlier, value));
    end
    expect_register(REG_STATUS_CLEAR, 16'h0000, "STATUS_CLEAR");

    // reset the ring between a read and its clear
    wait_next_set(0, e);
    ring_read(REG_STATUS, value, ok);
    pulse_ring_reset();
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    expect_flags(6'h10, 6'h00, "a ring reset between the read and its clear keeps the read");

    // cut a STATUS read after byte 2, after an excision that came since the read before
    wait_next_set(0, e);
    ring_read(REG_STATUS, value, ok);
    wait_next_set(0, e);
    status_read_cut(3, ~value[15:8]);
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    expect_flags(6'h10, 6'h00, "a STATUS read cut after byte 2 counts as served, so the clear removes the excision before it");

    // cut a STATUS read after byte 1, which is not served
    wait_next_set(0, e);
    ring_read(REG_STATUS, value, ok);
    wait_next_set(0, e);
    status_read_cut(2, ~value[15:8]);
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    expect_excision(0, e, "a STATUS read cut after byte 1 is not served, so the clear keeps the excision");
    ring_write(REG_STATUS_CLEAR, 16'h0010);
    expect_flags(6'h10, 6'h00, "cleared after a read with no excision since");

    // L5 excision between a read and its clear
    wait_next_set(1, e);
    ring_read(REG_STATUS, value, ok);
    wait_next_set(1, e);
    ring_write(REG_STATUS_CLEAR, 16'h0020);
    expect_excision(1, e, "an L5 excision between the read and its clear is kept");
    ring_write(REG_STATUS_CLEAR, 16'h0020);
    expect_flags(6'h20, 6'h00, "L5 cleared after a read with no excision since");

    // sweep the clear across the pulse, one clk_ring cycle a frame
    near = 0;
    for (int i = 0; i < 24; i++) begin
      commit_trial(0, i - 4, near);
    end
    for (int i = 0; i < 8; i++) begin
      commit_trial(1, 3 * i - 2, near);
    end
    note($sformatf("clear sweep: %0d of 32 clears committed inside the window in which their frame's flag is set", near));
    if (near == 0) begin
      fail("no clear of the sweep fell inside a pulse window");
    end

    // overrun L5 between a read and its clear
    make_overrun(1, last_valid);
    wait_until_ps(now_ps() + 2 * SET_BOUND_PS);
    expect_flags(6'h02, 6'h02, "L5 overrun");
    make_overrun(1, last_valid);
    wait_until_ps(now_ps() + 2 * SET_BOUND_PS);
    ring_write(REG_STATUS_CLEAR, 16'h0002);
    expect_flags(6'h02, 6'h02, "an overrun between the read and its clear is kept");
    ring_write(REG_STATUS_CLEAR, 16'h0002);
    expect_flags(6'h02, 6'h00, "cleared after a read with no overrun since");
    pulse_band_reset(1, 200000, CASE_WORKLOAD);

    // clear everything with the core reset
    pulse_core_reset(200000, CASE_EXCISION);
    wait_ring_cycles(4);
    write_config(CASE_EXCISION);
    expect_flags(6'h33, 6'h00, "cleared by the core reset");
    wait_outputs(0, 2 * HOP + 40, 8 * 800);
    wait_outputs(1, 2 * HOP + 40, 8 * 800);
  endtask

  // main sequence

  initial begin
    // read the run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.218;
    end

    // Take each band's crossing window from the layout's timing. Without delays the band edge may meet the clk_core
    // edge only at the same instant, and 2 ps on either side covers the rounding of the bench's times.
    window_low_ps = '{-2, -2};
    window_high_ps = '{2, 2};
    if ($value$plusargs("l1_window_ns=%s", window_text)) begin
      read_window(0, window_text);
    end
    if ($value$plusargs("l5_window_ns=%s", window_text)) begin
      read_window(1, window_text);
    end
    schedule_probe_wanted = $test$plusargs("schedule_probe");
    memory_probe_wanted = $test$plusargs("memory_probe");
    // Give the excision test room for its whole overrun search, up to six trials of about 150 us each, the config
    // test room for its four cases, and the overrun test room for its rounds of overrun restarts.
    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = test_name == "excision" || test_name == "config" ? 3000 : (test_name == "overrun" ? 4000 : 1500);
    end
    core_period_ps = longint'(period_ns * 1000.0);
    band_period_ps = 8 * core_period_ps;
    ring_period_ps = 61094;

    // seed the random streams
    for (int s = 0; s < 6; s++) begin
      random_state[s] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + s + 1);
      void'(random_next(s));
    end

    // mark every case word empty
    for (int i = 0; i < CASES * 2 * MAX_SAMPLES; i++) begin
      case_input[i] = 17'h1_0000;
      case_output[i] = 17'h1_0000;
    end
    for (int i = 0; i < CASES * 8; i++) begin
      case_config[i] = 17'h1_0000;
    end
    for (int i = 0; i < CASES * 1024; i++) begin
      case_history[i] = 9'h100;
    end
    for (int i = 0; i < CASES * MAX_FRAMES; i++) begin
      case_excised[i] = 9'h100;
    end
    for (int i = 0; i < (OVERRUN_SHIFTS - 1) * MAX_SAMPLES; i++) begin
      overrun_shifted[i] = 17'h1_0000;
    end
    for (int c = 0; c < CASES; c++) begin
      case_loaded[c] = 1'b0;
      case_input_length[c] = '{0, 0};
      case_output_length[c] = '{0, 0};
    end

    // start with every reset asserted and nothing running
    for (int b = 0; b < 2; b++) begin
      band_clock_run[b] = 1'b0;
      band_period_adjust_ps[b] = 0;
      band_edges[b] = 0;
      band_last_rise_ps[b] = 0;
      stream_armed[b] = 1'b0;
      arm_edge[b] = 0;
      stream_case[b] = 0;
      presented_index[b] = -1;
      captured_count[b] = 0;
      inputs_taken[b] = 0;
      monitor_mode[b] = MODE_IDLE;
      segment_case[b] = -1;
      output_count[b] = 0;
      grace_until_cycle[b] = -1;
      delay_min_ps[b] = 64'h7FFF_FFFF_FFFF_FFFF;
      delay_max_ps[b] = 0;
      delay_sum_ps[b] = 0.0;
      delay_count[b] = 0;
      acknowledge_previous[b] = 1'bx;
      hold_known[b] = 1'b0;
      held_word[b] = 16'h0000;
      request_change_cycle[b] = 0;
      band_phase_ps[b] = 0;
      band_next_rise_ps[b] = 64'h7FFF_FFFF_FFFF_FFFF;
      segment_restart[b] = 1'b0;
      delay_enabled[b] = 1'b0;
      grace_case[b] = -1;
      grace_index[b] = 0;
      outputs_checked[b] = 0;
      outputs_unchecked[b] = 0;
      outputs_free[b] = 0;
      mismatches[b] = 0;
      grace_outputs[b] = 0;
      unexpected_outputs[b] = 0;
      rate_first_ps[b] = 0;
      rate_last_ps[b] = 0;
      rate_count[b] = 0;
      acknowledge_fall_cycle[b] = 0;
      acknowledge_output_count[b] = 0;
      acknowledge_rise_cycle[b] = 0;
      last_output_cycle[b] = 0;
      band_reset_n[b] = 1'b0;
      stop_request[b] = 1'b0;
      band_i[b] = 8'h00;
      band_q[b] = 8'h00;
      flag_case[b] = -1;
      flag_content[b] = 1'b0;
      flag_unknown_edge[b] = 0;
      segment_outputs[b] = 0;
      segment_indexed[b] = 1'b0;
      last_valid_cycle[b] = 0;
      stop_pending[b] = 1'b0;
      stop_sample_low[b] = 0;
      stop_sample_high[b] = 0;
      overrun_window[b] = -1;
      keep_running[b] = 1'b0;
      collecting[b] = 1'b0;
      collected[b] = 0;
      latency_checked[b] = 0;
      latency_open[b] = 0;
      latency_wrong[b] = 0;
      // The workload run puts both bands' pops through their jitter extremes.
      jitter_sweep[b] = test_name == "workload";
      sweep_first_edge[b] = 0;
      for (int i = 0; i < PAIR_DISTANCE; i++) begin
        pair_index[b][i] = -1;
        pair_cycle[b][i] = 0;
      end
      for (int p = 0; p < PERIOD_CYCLES; p++) begin
        pair_seen[b][p] = 1'b0;
      end
      notch_off_since_ps[b] = NEVER_PS;
      for (int f = 0; f < MAX_FRAMES; f++) begin
        frame_event[b][f] = -1;
        frame_pop[b][f] = -1;
        frame_take_lo[b][f] = 0;
        frame_take_hi[b][f] = 0;
      end
    end
    event_count = 0;
    latency_cycles = -1;
    status_read_valid = 1'b0;
    status_read_lo = 0;
    status_read_hi = 0;
    packet_first_ps = 0;
    core_first_rise_ps = 0;
    for (int i = 0; i < FLAGS; i++) begin
      flag_since_lo[i] = 0;
      flag_since_hi[i] = 0;
      flag_reads_checked[i] = 0;
      flag_reads_open[i] = 0;
    end
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 11'h000;
    error_count = 0;
    for (int r = 0; r < 5; r++) begin
      config_in_force[r] = config_defaults[r];
    end
    x_checks = 1'b0;
    outputs_judged = 1'b0;
    core_reset_release_cycle = 0;
    for (int i = 0; i < 256; i++) begin
      ring_log[i] = 9'h000;
      ring_in_log[i] = 1'b0;
    end
    ring_reset_cycle = 0;
    ring_last_rise_ps = 0;
    note($sformatf("test %s, seed %0d, clk_core %.3f ns, band clocks %.3f ns, clk_ring %.3f ns", test_name, seed,
                   real'(core_period_ps) / 1000.0, real'(band_period_ps) / 1000.0, real'(ring_period_ps) / 1000.0));
    for (int b = 0; b < 2; b++) begin
      note($sformatf("%s crossing window %0d to %0d ps after a clk_core edge", band_names[b], window_low_ps[b],
                     window_high_ps[b]));
      // The sweep's early and late edges must both lie outside the window.
      if (window_high_ps[b] - window_low_ps[b] > 2 * (JITTER_PS - JITTER_MARGIN_PS)) begin
        fail($sformatf("%s crossing window of %0d ps is too wide for the pop jitter of %0d ps", band_names[b],
                       window_high_ps[b] - window_low_ps[b], JITTER_PS));
      end
    end
    setup_done = 1'b1;

    // run the test
    case (test_name)
      "workload": run_stream(CASE_WORKLOAD);
      "clean": run_stream(CASE_CLEAN);
      "fullscale": run_stream(CASE_FULLSCALE);
      "config": run_config();
      "restart": run_restart();
      "resets": run_resets();
      "slot_edge": run_slot_edge();
      "config_edge": run_config_edge();
      "ring": run_ring();
      "overrun": run_overrun();
      "stop": run_stop();
      "excision": run_excision();
      "flags": run_flags();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
