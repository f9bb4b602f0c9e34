// Fast band clock testbench
module fast_band_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SAMPLES = 16384;
  localparam int DELAY_SAMPLES = 300;
  localparam int SAMPLE_ZERO_EDGE = 19;
  localparam int GAP_CYCLES = 64;
  localparam int MAX_ERRORS_SHOWN = 30;
  localparam int PROGRESS_US = 100;
  localparam int SCHEDULE_CYCLES = 512;

  // A sample is written into the FIFO by the band rise after the one that takes it, and its write pointer crosses at
  // the first clk_core rise after that. The pop comes two cycles after the crossing and the output eight after the
  // pop.
  localparam int CROSSING_TO_OUTPUT_CYCLES = 10;

  // Keep request and reset changes 10 ns from a band clock rise and 1 ns from a clk_core rise, so that no count
  // rests on the simulator's order of events.
  localparam longint BAND_CLEARANCE_PS = 10000;
  localparam longint CORE_CLEARANCE_PS = 1000;
  localparam longint RESET_LENGTH_PS = 200000;
  localparam longint RING_PERIOD_PS = 61094;
  localparam longint RING_INPUT_DELAY_PS = 5000;

  localparam logic [7:0] STATUS_READ = 8'h05;
  localparam logic [7:0] STATUS_CLEAR_WRITE = 8'h85;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h09;

  // A stop may take a whole drain, and the acknowledge falls within a few cycles of the request
  localparam int DRAIN_TIMEOUT_CYCLES = 40000;
  localparam int ACKNOWLEDGE_TIMEOUT_CYCLES = 64;
  localparam longint CLOCK_HOLD_PS = 2000000;

  // Let each new run of an event round take its first outputs before the next round: 32 outputs, or 420 samples
  // when it overruns before its output begins.
  localparam int ROUND_OUTPUTS = 32;
  localparam int ROUND_SAMPLES = 420;

  string band_names [2] = '{"L1", "L5"};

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
  string run_name;
  string case_root;
  string case_name;
  string expect_name;
  string event_name;
  int seed;
  real l5_ratio;
  int fast_from;
  int event_after;
  int events;
  int phase_first;
  int phase_step;
  int min_overruns;
  int run_outputs;
  longint core_period_ps;
  longint nominal_period_ps;
  longint fast_period_ps;
  longint band_phase_ps [2];
  longint timeout_us;
  bit setup_done = 1'b0;
  bit judging = 1'b0;
  bit run_done = 1'b0;
  int error_count = 0;

  // case words, bit 16 marking an empty word
  logic [16:0] input_words [2][MAX_SAMPLES];
  logic [16:0] expected_words [2][MAX_SAMPLES];
  logic [16:0] file_words [MAX_SAMPLES];
  int input_length [2];
  int expected_length [2];

  // clocks
  longint core_cycle = 0;
  longint core_last_rise_ps = 0;
  bit band_running [2];
  longint band_period_ps [2];
  longint band_last_rise_ps [2];
  longint band_next_rise_ps [2];
  longint band_edges [2];
  bit l5_fast = 1'b0;
  longint fast_edge = 0;

  // front ends
  bit armed [2];
  longint release_edge [2];
  int samples_taken [2];
  longint samples_total [2];
  longint capture_ps [2][MAX_SAMPLES];

  // output monitors
  bit band_checked [2];
  longint outputs_seen [2];
  longint outputs_exact [2];
  longint outputs_beyond [2];
  longint mismatches [2];
  longint latency_ps [2];
  longint latency_wrong [2];
  longint last_valid_cycle [2];
  longint output_gaps [2];
  logic [15:0] held_word [2];
  bit hold_known [2];

  // STATUS watch
  bit ring_ready = 1'b0;
  longint status_reads = 0;
  bit l5_running_before = 1'b0;
  longint l5_overrun_restarts = 0;
  longint l5_bench_restarts = 0;
  longint l5_overrun_flags = 0;
  bit l1_flag_reported = 1'b0;
  bit l1_stopped_reported = 1'b0;
  bit bench_event_active = 1'b0;
  longint event_cycle = -1;
  longint event_outputs = 0;
  int rounds_done = 0;
  longint core_release_cycle = 0;

  // ring bytes that come back, in order
  logic [7:0] ring_returned [256];
  int ring_returned_count = 0;

  // utilities

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, run_name, message);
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

  task automatic wait_band_edges(int b, longint count);
    longint target;
    target = band_edges[b] + count;
    while (band_edges[b] < target) begin
      @(posedge band_clock[b]);
    end
  endtask

  function automatic longint positive_modulo(longint value, longint divisor);
    longint r;
    r = value % divisor;
    return r < 0 ? r + divisor : r;
  endfunction

  // Tell whether a change at time t keeps its distance from every clock rise that could take it. The band clock is
  // taken to keep its present period.
  function automatic bit clear_at(int b, longint t);
    longint band_offset;
    longint core_offset;
    core_offset = positive_modulo(t - core_period_ps / 2, core_period_ps);
    if (core_offset < CORE_CLEARANCE_PS || core_period_ps - core_offset < CORE_CLEARANCE_PS) begin
      return 1'b0;
    end
    if (!band_running[b]) begin
      return 1'b1;
    end
    band_offset = positive_modulo(t - band_last_rise_ps[b], band_period_ps[b]);
    return band_offset >= BAND_CLEARANCE_PS && band_period_ps[b] - band_offset >= BAND_CLEARANCE_PS;
  endfunction

  task automatic wait_clear_of_edges(int b, longint later_ps);
    while (!clear_at(b, now_ps()) || !clear_at(b, now_ps() + later_ps)) begin
      delay_ps(500);
    end
  endtask

  // Number the samples of a band from the 19th rise after now, as after a reset or a request that falls now.
  task automatic arm_band(int b);
    armed[b] = 1'b1;
    release_edge[b] = band_edges[b];
    samples_taken[b] = 0;
  endtask

  // case loading

  task automatic load_words(string path, int b, bit expected, output int length);
    int fd;
    fd = $fopen(path, "r");
    length = 0;
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      file_words[i] = 17'h1_0000;
    end
    $readmemh(path, file_words);
    while (length < MAX_SAMPLES && !file_words[length][16]) begin
      length++;
    end
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      if (expected) begin
        expected_words[b][i] = file_words[i];
      end else begin
        input_words[b][i] = file_words[i];
      end
    end
  endtask

  // clk_core, with rises at half a period and every period after it
  initial begin
    clk_core = 1'b0;
    wait (setup_done);
    forever begin
      delay_ps(core_period_ps / 2);
      clk_core = 1'b1;
      core_cycle++;
      core_last_rise_ps = now_ps();
      delay_ps(core_period_ps - core_period_ps / 2);
      clk_core = 1'b0;
    end
  end

  // clk_ring
  initial begin
    clk_ring = 1'b0;
    wait (setup_done);
    delay_ps(7000);
    forever begin
      clk_ring = 1'b1;
      delay_ps(RING_PERIOD_PS / 2);
      clk_ring = 1'b0;
      delay_ps(RING_PERIOD_PS - RING_PERIOD_PS / 2);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_band

    // Run the band clock. The next rise is fixed at the fall, so that a period changed at a rise applies from the
    // next one.
    initial begin
      longint next_rise;
      band_clock[b] = 1'b0;
      band_next_rise_ps[b] = 64'h7FFF_FFFF_FFFF_FFFF;
      wait (setup_done);
      next_rise = core_period_ps / 2 + band_phase_ps[b];
      forever begin
        if (!band_running[b]) begin
          band_next_rise_ps[b] = 64'h7FFF_FFFF_FFFF_FFFF;
          wait (band_running[b]);
          next_rise = now_ps() + band_period_ps[b] / 2;
        end
        band_next_rise_ps[b] = next_rise;
        delay_ps(next_rise - now_ps());
        band_last_rise_ps[b] = now_ps();
        band_clock[b] = 1'b1;
        delay_ps(band_period_ps[b] / 2);
        band_clock[b] = 1'b0;
        next_rise = band_last_rise_ps[b] + band_period_ps[b];
        band_next_rise_ps[b] = next_rise;
      end
    end

    // Drive the front end. The sample presented before a rise is the one that the rise takes.
    initial begin
      longint since;
      int index;
      logic [16:0] word;
      band_i[b] = 8'h00;
      band_q[b] = 8'h00;
      wait (setup_done);
      forever begin
        @(posedge band_clock[b]);
        band_edges[b]++;
        since = band_edges[b] - release_edge[b];
        if (armed[b] && since >= SAMPLE_ZERO_EDGE) begin
          index = int'(since - SAMPLE_ZERO_EDGE);
          if (index < MAX_SAMPLES) begin
            capture_ps[b][index] = band_last_rise_ps[b];
          end
          samples_taken[b] = index + 1;
          samples_total[b]++;
        end

        // switch L5 to its fast period once it has taken its first samples at the rate
        if (b == 1 && !l5_fast && armed[1] && samples_taken[1] >= fast_from && fast_period_ps != nominal_period_ps) begin
          l5_fast = 1'b1;
          fast_edge = band_edges[1];
          band_period_ps[1] = fast_period_ps;
          note($sformatf("L5 clock switched to %.3f ns (%.2f clk_core periods) after sample %0d",
                         real'(fast_period_ps) / 1000.0, l5_ratio, samples_taken[1] - 1));
        end

        delay_ps(longint'($urandom_range(b == 0 ? 39000 : 49000, 6000)));
        index = int'(since + 1 - SAMPLE_ZERO_EDGE);
        word = {1'b0, 16'($urandom())};
        if (armed[b] && index >= 0 && index < input_length[b]) begin
          word = input_words[b][index];
        end
        band_i[b] = word[15:8];
        band_q[b] = word[7:0];
      end
    end

    // Judge the outputs in the middle of each clk_core cycle, once the test's reset has acted.
    always @(negedge clk_core) begin
      if (judging) begin
        if (!rst_core_n || !band_reset_n[b]) begin
          hold_known[b] = 1'b0;
        end
        if ($isunknown(output_valid[b])) begin
          fail($sformatf("cor_%s_valid is unknown", b == 0 ? "l1" : "l5"));
        end else if (output_valid[b]) begin
          record_output(b, output_word[b]);
        end else if (hold_known[b] && output_word[b] !== held_word[b]) begin
          fail($sformatf("%s output data changed from %04h to %04h between samples", band_names[b], held_word[b],
                         output_word[b]));
          hold_known[b] = 1'b0;
        end
      end
    end
  end

  // Give the clk_core rise at which output k is due, from the capture of input k + 300 on a band at its rate
  function automatic longint output_due_ps(int b, longint k);
    longint write_ps;
    longint crossing_ps;
    write_ps = capture_ps[b][k + DELAY_SAMPLES] + nominal_period_ps;
    crossing_ps = write_ps - positive_modulo(write_ps - core_period_ps / 2, core_period_ps) + core_period_ps;
    return crossing_ps + CROSSING_TO_OUTPUT_CYCLES * core_period_ps;
  endfunction

  // Count an output, and on a checked band compare it with the case and time it against input k + 300. The bands
  // keep a fixed phase to clk_core, away from its rises, so every output is due at one exact clk_core rise.
  task automatic record_output(int b, logic [15:0] word);
    longint k;
    longint delay;
    longint due;
    if (outputs_seen[b] > 0 && core_cycle - last_valid_cycle[b] > GAP_CYCLES) begin
      output_gaps[b]++;
      note($sformatf("%s outputs resumed after a gap of %0d cycles (gap %0d), %0d outputs so far", band_names[b],
                     core_cycle - last_valid_cycle[b], output_gaps[b], outputs_seen[b]));
    end
    last_valid_cycle[b] = core_cycle;
    held_word[b] = word;
    hold_known[b] = 1'b1;
    k = outputs_seen[b];
    outputs_seen[b]++;
    if (b == 1 && event_cycle >= 0) begin
      event_outputs++;
    end
    if (!band_checked[b]) begin
      return;
    end
    if (k >= expected_length[b]) begin
      outputs_beyond[b]++;
    end else if ($isunknown(word) || word !== expected_words[b][k][15:0]) begin
      mismatches[b]++;
      if (mismatches[b] <= 6) begin
        fail($sformatf("%s output %0d is %04h, expected %04h (case %s)", band_names[b], k, word,
                       expected_words[b][k][15:0], expect_name));
      end else begin
        error_count++;
      end
    end else begin
      outputs_exact[b]++;
    end
    if (k + DELAY_SAMPLES >= samples_taken[b] || k + DELAY_SAMPLES >= MAX_SAMPLES) begin
      fail($sformatf("%s output %0d came before input %0d was taken", band_names[b], k, k + DELAY_SAMPLES));
      return;
    end
    delay = core_last_rise_ps - capture_ps[b][k + DELAY_SAMPLES];
    due = output_due_ps(b, k);
    if (latency_ps[b] < 0) begin
      latency_ps[b] = delay;
      note($sformatf("%s output 0 left 300 samples and %.3f ns after its input 300 was taken", band_names[b],
                     real'(delay) / 1000.0));
      if (delay <= 0 || delay > (384 - DELAY_SAMPLES) * nominal_period_ps) begin
        fail($sformatf("%s group delay of 300 samples and %0d ps is outside the bound", band_names[b], delay));
      end
    end
    if (core_last_rise_ps != due) begin
      latency_wrong[b]++;
      if (latency_wrong[b] <= 6) begin
        fail($sformatf("%s output %0d came %0d clk_core cycles after input %0d crossed, expected %0d", band_names[b], k,
                       (core_last_rise_ps - due) / core_period_ps + CROSSING_TO_OUTPUT_CYCLES, k + DELAY_SAMPLES,
                       CROSSING_TO_OUTPUT_CYCLES));
      end else begin
        error_count++;
      end
    end
  endtask

  // ring master

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_returned[ring_returned_count % 256] = ring_out_data;
      ring_returned_count++;
    end
  end

  // Send one four-byte packet and collect the four bytes that come back two cycles later. The bench is the only
  // source on the ring, so every valid byte on its output belongs to the packet.
  task automatic ring_packet(input logic [7:0] bytes [4], output logic [7:0] returned [4], output bit ok);
    int first;
    int waited;
    first = ring_returned_count;
    @(posedge clk_ring);
    for (int i = 0; i < 4; i++) begin
      delay_ps(RING_INPUT_DELAY_PS);
      ring_in_data = bytes[i];
      ring_in_valid = 1'b1;
      @(posedge clk_ring);
    end
    delay_ps(RING_INPUT_DELAY_PS);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    waited = 0;
    while (ring_returned_count < first + 4 && waited < 8) begin
      @(negedge clk_ring);
      waited++;
    end
    ok = ring_returned_count == first + 4;
    for (int i = 0; i < 4; i++) begin
      returned[i] = ring_returned[(first + i) % 256];
    end
  endtask

  task automatic read_status(output logic [15:0] value, output bit ok);
    logic [7:0] bytes [4];
    logic [7:0] returned [4];
    bytes = '{STATUS_READ, REG_STATUS, 8'h00, 8'h00};
    ring_packet(bytes, returned, ok);
    ok = ok && returned[0] == (STATUS_READ | 8'h40) && returned[1] == REG_STATUS;
    value = {returned[2], returned[3]};
    if (!ok) begin
      fail($sformatf("STATUS read came back as %02h %02h %02h %02h", returned[0], returned[1], returned[2],
                     returned[3]));
    end
  endtask

  task automatic clear_status(logic [15:0] bits);
    logic [7:0] bytes [4];
    logic [7:0] returned [4];
    bit ok;
    bytes = '{STATUS_CLEAR_WRITE, REG_STATUS_CLEAR, bits[15:8], bits[7:0]};
    ring_packet(bytes, returned, ok);
    if (!ok || returned[0] != (STATUS_CLEAR_WRITE | 8'h40)) begin
      fail($sformatf("STATUS_CLEAR write came back as %02h %02h %02h %02h", returned[0], returned[1], returned[2],
                     returned[3]));
    end
  endtask

  // Read STATUS back to back for the whole run. L1 must show no overrun and keep running once its outputs flow. A
  // fall of the L5 running bit is a restart of L5, the bench's own during a reset or stop and an overrun restart
  // otherwise. The L5 overrun flag is cleared each time it is seen, so that the next overrun sets it again.
  initial begin
    logic [15:0] value;
    bit ok;
    wait (ring_ready);
    while (!run_done) begin
      read_status(value, ok);
      if (ok) begin
        status_reads++;
        if (value[0] && !l1_flag_reported) begin
          fail($sformatf("STATUS %04h: L1 overrun flag set", value));
          l1_flag_reported = 1'b1;
        end
        if (!value[2] && outputs_seen[0] > 0 && !l1_stopped_reported) begin
          fail($sformatf("STATUS %04h: L1 not running after its outputs began", value));
          l1_stopped_reported = 1'b1;
        end
        if (l5_running_before && !value[3]) begin
          if (bench_event_active) begin
            l5_bench_restarts++;
            note($sformatf("L5 running bit fell during the bench's %s (STATUS %04h)", event_name, value));
          end else begin
            l5_overrun_restarts++;
            note($sformatf("L5 overrun restart %0d seen: running bit fell, STATUS %04h, %0d L5 samples, %0d L5 outputs",
                           l5_overrun_restarts, value, samples_total[1], outputs_seen[1]));
          end
        end
        l5_running_before = value[3];
        if (value[1]) begin
          l5_overrun_flags++;
          if (band_checked[1]) begin
            fail($sformatf("STATUS %04h: L5 overrun flag set with L5 at its rate", value));
          end
          clear_status(16'h0002);
        end
      end
    end
  end

  // L5 events while fast

  // The transform schedule repeats every 512 cycles from the core reset's release. Each event round puts the
  // restart of L5 at its own phase of it, since where the new run's first outputs fall against the overlap-add
  // windows decides how far its reads are ahead.
  function automatic int schedule_phase();
    return int'(positive_modulo(core_cycle - core_release_cycle, SCHEDULE_CYCLES));
  endfunction

  task automatic wait_schedule_phase(int phase);
    while (schedule_phase() != positive_modulo(phase, SCHEDULE_CYCLES)) begin
      @(posedge clk_core);
    end
  endtask

  // Pulse rst_l5_n for the minimum length, released at the given schedule phase and clear of the band clock's rises.
  task automatic pulse_l5_reset(int round, int phase);
    wait_schedule_phase(phase - int'(RESET_LENGTH_PS / core_period_ps));
    wait_clear_of_edges(1, RESET_LENGTH_PS);
    band_reset_n[1] = 1'b0;
    armed[1] = 1'b0;
    event_cycle = core_cycle;
    delay_ps(RESET_LENGTH_PS);
    band_reset_n[1] = 1'b1;
    arm_band(1);
    note($sformatf("round %0d: rst_l5_n low for %0d ns, released at schedule phase %0d, %0d L5 samples after the switch",
                   round, RESET_LENGTH_PS / 1000, schedule_phase(), band_edges[1] - fast_edge));
  endtask

  // Stop L5 through the four-phase handshake, hold its clock, then restart it fast and lower the request at the given
  // schedule phase.
  task automatic stop_and_restart_l5(int round, int phase);
    longint start;
    longint request_cycle;
    longint outputs_before;
    int waited;
    wait_clear_of_edges(1, 0);
    stop_request[1] = 1'b1;
    event_cycle = core_cycle;
    start = core_cycle;
    outputs_before = outputs_seen[1];
    note($sformatf("round %0d: l5_stop_req raised, %0d L5 samples after the switch", round, band_edges[1] - fast_edge));
    waited = 0;
    while (stop_acknowledge[1] !== 1'b1 && waited < DRAIN_TIMEOUT_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (stop_acknowledge[1] !== 1'b1) begin
      fail($sformatf("l5_stop_ack not high %0d cycles after the request", DRAIN_TIMEOUT_CYCLES));
      return;
    end
    note($sformatf("round %0d: l5_stop_ack high %0d cycles after the request, %0d L5 outputs in the drain", round,
                   core_cycle - start, outputs_seen[1] - outputs_before));
    armed[1] = 1'b0;

    // stop the clock, as the acknowledge allows, and start it again fast
    band_running[1] = 1'b0;
    delay_ps(CLOCK_HOLD_PS);
    band_running[1] = 1'b1;
    wait_band_edges(1, 4);

    wait_schedule_phase(phase);
    wait_clear_of_edges(1, 0);
    stop_request[1] = 1'b0;
    request_cycle = core_cycle;
    arm_band(1);
    waited = 0;
    while (stop_acknowledge[1] !== 1'b0 && waited < ACKNOWLEDGE_TIMEOUT_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (stop_acknowledge[1] !== 1'b0) begin
      fail($sformatf("l5_stop_ack still high %0d cycles after the request fell", ACKNOWLEDGE_TIMEOUT_CYCLES));
    end else if (core_cycle - request_cycle < 2 || core_cycle - request_cycle > 3) begin
      fail($sformatf("l5_stop_ack fell %0d clk_core cycles after the request, expected two or three",
                     core_cycle - request_cycle));
    end else begin
      note($sformatf("round %0d: l5_stop_req lowered at schedule phase %0d with the clock fast, l5_stop_ack fell %0d cycles later",
                     round, int'(positive_modulo(request_cycle - core_release_cycle, SCHEDULE_CYCLES)),
                     core_cycle - request_cycle));
    end
  endtask

  task automatic run_events();
    longint outputs_at_release;
    int phase;
    if (event_name == "none") begin
      return;
    end
    wait (l5_fast);
    wait_band_edges(1, event_after);
    for (int round = 0; round < events; round++) begin
      phase = phase_first + round * phase_step;
      bench_event_active = 1'b1;
      if (event_name == "reset") begin
        pulse_l5_reset(round, phase);
      end else if (event_name == "stop") begin
        stop_and_restart_l5(round, phase);
      end else begin
        fail($sformatf("unknown event %s", event_name));
        return;
      end
      outputs_at_release = outputs_seen[1];

      // Count the running bit as the bench's until the new run has taken its sample 0 and STATUS has caught up.
      wait_band_edges(1, SAMPLE_ZERO_EDGE + 16);
      bench_event_active = 1'b0;
      while (outputs_seen[1] - outputs_at_release < ROUND_OUTPUTS
             && band_edges[1] - release_edge[1] < SAMPLE_ZERO_EDGE + ROUND_SAMPLES) begin
        @(posedge band_clock[1]);
      end
      rounds_done++;
      note($sformatf("round %0d: the new run gave %0d outputs in its first %0d samples", round,
                     outputs_seen[1] - outputs_at_release, samples_taken[1]));
    end
  endtask

  // power-up and run

  // Reset once from the first instant, let every synchronized reset release, then assert all resets again, so that
  // each synchronized reset has a falling edge.
  task automatic power_up();
    band_running[0] = 1'b1;
    band_running[1] = 1'b1;
    delay_ps(300000);
    wait_clear_of_edges(0, 0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    band_reset_n[0] = 1'b1;
    band_reset_n[1] = 1'b1;
    delay_ps(3 * nominal_period_ps + 50000);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    band_reset_n[0] = 1'b0;
    band_reset_n[1] = 1'b0;
    judging = 1'b1;
    delay_ps(2 * RESET_LENGTH_PS);
    wait_clear_of_edges(0, 0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    core_release_cycle = core_cycle;
    delay_ps(nominal_period_ps);
    for (int b = 0; b < 2; b++) begin
      wait_clear_of_edges(b, 0);
      band_reset_n[b] = 1'b1;
      arm_band(b);
    end
    repeat (10) @(posedge clk_ring);
    ring_ready = 1'b1;
    note("resets released with the reset configuration");
  endtask

  task automatic report_progress();
    note($sformatf("L1 %0d samples, %0d outputs (%0d exact); L5 %0d samples%s, %0d outputs, %0d output gaps, %0d overrun restarts, %0d overrun flags, %0d STATUS reads",
                   samples_total[0], outputs_seen[0], outputs_exact[0], samples_total[1],
                   l5_fast ? $sformatf(" (%0d since the switch)", band_edges[1] - fast_edge) : "", outputs_seen[1],
                   output_gaps[1], l5_overrun_restarts, l5_overrun_flags, status_reads));
    if (event_name != "none") begin
      note($sformatf("%0d of %0d %s rounds made", rounds_done, events, event_name));
    end
  endtask

  initial begin
    longint next_report_ps;
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "fast_band";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("expect=%s", expect_name)) begin
      expect_name = case_name;
    end
    if (!$value$plusargs("event=%s", event_name)) begin
      event_name = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("core_ps=%d", core_period_ps)) begin
      core_period_ps = 12218;
    end
    if (!$value$plusargs("l5_period=%f", l5_ratio)) begin
      l5_ratio = 8.0;
    end
    if (!$value$plusargs("fast_from=%d", fast_from)) begin
      fast_from = DELAY_SAMPLES;
    end
    if (!$value$plusargs("event_after=%d", event_after)) begin
      event_after = 200;
    end
    if (!$value$plusargs("events=%d", events)) begin
      events = 1;
    end
    if (!$value$plusargs("phase_first=%d", phase_first)) begin
      phase_first = 0;
    end
    if (!$value$plusargs("phase_step=%d", phase_step)) begin
      phase_step = SCHEDULE_CYCLES / (events > 0 ? events : 1);
    end
    if (!$value$plusargs("min_overruns=%d", min_overruns)) begin
      min_overruns = 0;
    end
    if (!$value$plusargs("outputs=%d", run_outputs)) begin
      run_outputs = -1;
    end
    nominal_period_ps = 8 * core_period_ps;
    fast_period_ps = longint'(l5_ratio * real'(core_period_ps));
    band_phase_ps[0] = 3000;
    if (!$value$plusargs("l5_phase_ps=%d", band_phase_ps[1])) begin
      band_phase_ps[1] = 7000;
    end
    void'($urandom(seed));

    // load the case
    for (int b = 0; b < 2; b++) begin
      load_words($sformatf("%s/%s/l%0d_in.hex", case_root, case_name, b == 0 ? 1 : 5), b, 1'b0, input_length[b]);
      load_words($sformatf("%s/%s/l%0d_out.hex", case_root, expect_name, b == 0 ? 1 : 5), b, 1'b1,
                 expected_length[b]);
    end
    if (run_outputs < 0 || run_outputs > expected_length[0]) begin
      run_outputs = expected_length[0];
    end

    // L5 is checked like L1 only when its clock keeps its rate and nothing restarts it
    band_checked[0] = 1'b1;
    band_checked[1] = fast_period_ps == nominal_period_ps && event_name == "none";

    for (int b = 0; b < 2; b++) begin
      band_running[b] = 1'b0;
      band_period_ps[b] = nominal_period_ps;
      band_last_rise_ps[b] = 0;
      band_edges[b] = 0;
      armed[b] = 1'b0;
      release_edge[b] = 0;
      samples_taken[b] = 0;
      samples_total[b] = 0;
      outputs_seen[b] = 0;
      outputs_exact[b] = 0;
      outputs_beyond[b] = 0;
      mismatches[b] = 0;
      latency_ps[b] = -1;
      latency_wrong[b] = 0;
      last_valid_cycle[b] = 0;
      output_gaps[b] = 0;
      held_word[b] = 16'h0000;
      hold_known[b] = 1'b0;
      band_reset_n[b] = 1'b0;
      stop_request[b] = 1'b0;
    end
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 11'h000;
    timeout_us = (longint'(run_outputs + DELAY_SAMPLES + 200) * nominal_period_ps) / 1000000 + 200;
    if (event_name != "none" && timeout_us < 100 * events + 400) begin
      timeout_us = 100 * events + 400;
    end
    note($sformatf("case %s (%0d L1 samples), L1 compared with %s, clk_core %.3f ns, band clocks %.3f ns",
                   case_name, input_length[0], expect_name, real'(core_period_ps) / 1000.0,
                   real'(nominal_period_ps) / 1000.0));
    note($sformatf("L5 at %.3f ns (%.2f clk_core periods) from sample %0d, L5 phase %0d ps, event %s, %0d L1 outputs",
                   real'(fast_period_ps) / 1000.0, l5_ratio, fast_from, band_phase_ps[1], event_name, run_outputs));
    if (event_name != "none") begin
      note($sformatf("%0d %s rounds from %0d samples after the switch, at schedule phases %0d and every %0d cycles on",
                     events, event_name, event_after, phase_first, phase_step));
    end
    if (fast_period_ps < 7 * core_period_ps || fast_period_ps > nominal_period_ps) begin
      fail("the L5 period is outside the seven to eight clk_core periods that the overrun rules allow");
    end
    setup_done = 1'b1;

    power_up();
    fork
      run_events();
      begin
        next_report_ps = now_ps() + PROGRESS_US * 1000000;
        forever begin
          @(posedge clk_core);
          if (now_ps() >= next_report_ps) begin
            report_progress();
            next_report_ps += PROGRESS_US * 1000000;
          end
        end
      end
    join_none
    while ((outputs_seen[0] < run_outputs || (event_name != "none" && rounds_done < events))
           && now_ps() < timeout_us * 1000000) begin
      @(posedge clk_core);
    end
    run_done = 1'b1;
    disable fork;
    report_progress();
    finish_run();
  end

  task automatic finish_run();
    if (outputs_seen[0] < run_outputs) begin
      fail($sformatf("L1 gave %0d outputs in %0d us, expected %0d", outputs_seen[0], timeout_us, run_outputs));
    end
    for (int b = 0; b < 2; b++) begin
      if (band_checked[b]) begin
        note($sformatf("%s: %0d outputs bit-exact against case %s, %0d mismatched, %0d late or early, %0d after the case timed only",
                       band_names[b], outputs_exact[b], expect_name, mismatches[b], latency_wrong[b],
                       outputs_beyond[b]));
        if (outputs_exact[b] == 0) begin
          fail($sformatf("%s: no output was compared", band_names[b]));
        end
      end
    end
    if (!l5_fast && fast_period_ps != nominal_period_ps) begin
      fail("L5 never reached its fast period");
    end
    if (event_name != "none") begin
      note($sformatf("L5: %0d of %0d %s rounds made, %0d outputs after the first, %0d running-bit falls during them",
                     rounds_done, events, event_name, event_outputs, l5_bench_restarts));
      if (rounds_done < events) begin
        fail($sformatf("only %0d of %0d %s rounds were made", rounds_done, events, event_name));
      end
    end
    note($sformatf("L5: %0d overrun restarts seen at STATUS, %0d overrun flags, %0d output gaps", l5_overrun_restarts,
                   l5_overrun_flags, output_gaps[1]));
    if (l5_overrun_restarts < min_overruns) begin
      fail($sformatf("L5 made %0d overrun restarts, the run needs %0d in a row", l5_overrun_restarts, min_overruns));
    end
    if (l5_overrun_restarts > 0 && l5_overrun_flags == 0) begin
      fail("L5 restarted by itself without setting its overrun flag");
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

endmodule
