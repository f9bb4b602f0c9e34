// Orkney-AJ top-level testbench
module orkney_aj_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // stream and schedule constants
  localparam int MAX_SAMPLES = 8192;
  localparam int CASES = 9;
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
  localparam logic [15:0] ID_VALUE = 16'h0A15;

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

  // L1 frame of the case config_edge that runs with its notch disabled
  localparam int EDGE_FRAME = 41;

  // monitor modes
  localparam int MODE_IDLE = 0;
  localparam int MODE_RUN = 1;
  localparam int MODE_FREE = 2;

  string case_names [CASES] = '{"workload", "clean", "fullscale", "restart_a", "restart_b", "config_alt",
                                 "crowded", "config_edge", "trackers"};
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
  int case_input_length [CASES][2];
  int case_output_length [CASES][2];
  bit case_loaded [CASES];

  // band clocks and front ends
  bit band_clock_run [2];
  longint band_phase_ps [2];
  longint band_period_adjust_ps [2];
  longint band_edges [2];
  longint band_last_rise_ps [2];
  longint band_next_rise_ps [2];
  bit stream_armed [2];
  longint arm_edge [2];
  int stream_case [2];
  int presented_index [2];
  longint capture_ps [2][MAX_SAMPLES];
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

  // Slot-edge counts. Only tb/schedule_probe.sv fills them, bound into the scheduler, since the bench itself sees
  // the pins alone.
  bit schedule_probe_present = 1'b0;
  bit schedule_probe_wanted = 1'b0;
  int slot_edge_ready [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int slot_edge_pairs [2] = '{0, 0};

  // ring monitor
  logic [8:0] ring_log [256];
  logic ring_in_log [256];
  longint ring_reset_cycle;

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
        band_next_rise_ps[b] = next_rise;
        delay_ps(next_rise - now_ps());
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
        band_last_rise_ps[b] = edge_time;
        if (presented_index[b] >= 0 && presented_index[b] < MAX_SAMPLES) begin
          capture_ps[b][presented_index[b]] = edge_time;
          captured_count[b] = presented_index[b] + 1;
          inputs_taken[b]++;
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
    monitor_mode[b] = c < 0 ? MODE_FREE : MODE_RUN;
    segment_case[b] = c;
    segment_restart[b] = restart;
    output_count[b] = 0;
    delay_enabled[b] = 1'b1;
    rate_count[b] = 0;
    grace_until_cycle[b] = -1;
  endtask

  task automatic idle_band(int b);
    hold_known[b] = 1'b0;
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

  task automatic start_clock(int b);
    band_phase_ps[b] = pick_phase(4 + b);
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

  task automatic ring_packet(input logic [7:0] bytes [4], input int length, output logic [8:0] seen [4],
                             output bit clean);
    longint first;
    logic [8:0] preceding;
    logic [8:0] following;
    first = 0;
    @(posedge clk_ring);
    for (int i = 0; i < length; i++) begin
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
    while (ring_cycle < first + length + RING_LATENCY + 1) begin
      @(posedge clk_ring);
    end
    delay_ps(1000);
    for (int i = 0; i < 4; i++) begin
      seen[i] = i < length ? ring_log[(first + i + RING_LATENCY) % 256] : 9'h000;
    end
    preceding = ring_log[(first + RING_LATENCY - 1) % 256];
    following = ring_log[(first + length + RING_LATENCY) % 256];
    clean = !preceding[8] && !following[8];
    for (int i = 0; i < length; i++) begin
      clean &= seen[i][8];
    end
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

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    bit ok;
    ring_read(address, value, ok);
    if (ok && value !== expected) begin
      fail($sformatf("register 0x%02h (%s) reads %04h, expected %04h", address, what, value, expected));
    end
  endtask

  task automatic expect_status(logic [7:0] expected, string what);
    logic [15:0] value;
    bit ok;
    ring_read(REG_STATUS, value, ok);
    if (ok && value[7:0] !== expected) begin
      fail($sformatf("STATUS reads %04h, expected %02h in bits 7 to 0 (%s)", value, expected, what));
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
    load_case(c);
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
          begin_band(1, c, 1'b0);
        end
      end
    join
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

  task automatic run_stream(int c);
    int frames;
    power_up(c, 400000, 200000, 1'b1, 1'b0);
    check_config("after the configuration write");
    wait_case_outputs(c);
    check_delay(c == CASE_WORKLOAD);

    // Read back the history of trackers 1 to 3, since all four of each band become active in the full-scale case.
    // Start at frame 40, which is read well before the band writes frame 168 over it.
    if (c == CASE_FULLSCALE) begin
      for (int b = 0; b < 2; b++) begin
        frames = (captured_count[b] - 128) / HOP - 3;
        if (frames > (case_input_length[c][b] - 128) / HOP + 1) begin
          frames = (case_input_length[c][b] - 128) / HOP + 1;
        end
        for (int t = 1; t < orkney_pkg::TRACKERS_PER_BAND; t++) begin
          check_tracker_history(c, b, t, 40, frames);
        end
      end
    end
  endtask

  // Run the alternative configuration, then reset the core and run the crowded case and the tracker case, each under
  // its own configuration. The tracker case sets an odd gate.
  task automatic run_config();
    load_case(CASE_CROWDED);
    load_case(CASE_TRACKERS);
    power_up(CASE_CONFIG_ALT, 400000, 200000, 1'b1, 1'b0);
    check_config("after the configuration write");
    wait_case_outputs(CASE_CONFIG_ALT);
    pulse_core_reset(200000, CASE_CROWDED);
    wait_ring_cycles(4);
    write_config(CASE_CROWDED);
    check_config("after the core reset and the second configuration write");
    wait_case_outputs(CASE_CROWDED);
    pulse_core_reset(200000, CASE_TRACKERS);
    wait_ring_cycles(4);
    write_config(CASE_TRACKERS);
    check_config("after the core reset and the third configuration write");
    wait_case_outputs(CASE_TRACKERS);
    check_delay(1'b0);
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

  // Compare one tracker's history words of frames first to last - 1 with the case.
  task automatic check_tracker_history(int c, int b, int t, int first, int last);
    logic [15:0] value;
    logic [8:0] expected;
    bit ok;
    int word;
    int compared;
    int wrong;
    compared = 0;
    wrong = 0;
    for (int f = first; f < last && f < orkney_pkg::HISTORY_SHARE; f++) begin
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
            fail($sformatf("%s history word %0d (tracker %0d, frame %0d) reads %02h, expected %02h", band_names[b], word,
                           t, f, value[7:0], expected[7:0]));
          end else begin
            error_count++;
          end
        end
      end
    end
    note($sformatf("%s tracker %0d history: %0d words of frames %0d to %0d read back, %0d differ from the case",
                   band_names[b], t, compared, first, last - 1, wrong));
    if (compared == 0) begin
      fail($sformatf("%s tracker %0d history: no word read back", band_names[b], t));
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
    if (ok && value[7:0] !== 8'h0C) begin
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
    if (ok && value[7:0] !== 8'h0C) begin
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
    band_period_adjust_ps[b] = -core_period_ps;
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
    band_period_adjust_ps[b] = 0;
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

  task automatic run_overrun();
    load_case(CASE_RESTART_A);
    load_case(CASE_RESTART_B);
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
    schedule_probe_wanted = $test$plusargs("schedule_probe");
    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = 1500;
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
