// Memory word probe
module memory_probe (
  input logic clk
);

  localparam int FRAMES = 48;
  localparam int FRAME_WORDS = 384;
  localparam int MEMORIES = 3;
  localparam int SPECTRUM = 0;
  localparam int NOISE = 1;
  localparam int SYNTHESIS = 2;
  localparam int BANK_WORDS = 256;
  localparam int MAX_SHOWN = 12;

  // Compare a forward slot's spectrum and noise words 450 cycles after its start, and the synthesis words of its
  // inverse slot 784 cycles after it. Every write of the two slots has landed by then, and the next frame of the band
  // writes none of these words before it.
  localparam int FORWARD_CHECK = 450;
  localparam int INVERSE_CHECK = 784;

  string memory_names [MEMORIES] = '{"spectrum", "noise", "synthesis"};
  string band_names [2] = '{"L1", "L5"};

  logic [31:0] expected [2 * FRAMES * FRAME_WORDS];
  logic [31:0] snapshot [2][MEMORIES][2 * BANK_WORDS];
  logic [31:0] current [2 * BANK_WORDS];
  bit          snapshot_taken [2][MEMORIES];
  bit          plain_banks;
  int          next_frame [2][MEMORIES];
  int          frames_wrong [2][MEMORIES];
  int          idle_slots [2][MEMORIES];
  int          words_compared [2][MEMORIES];
  int          shown;
  bit          started;

  initial begin
    string path;
    int fd;
    orkney_aj_tb.memory_probe_present = 1'b1;
    wait (orkney_aj_tb.setup_done);

    // A wrong bank rule, with bank bit 0 of the address alone, must make the probe fail.
    plain_banks = $test$plusargs("memory_plain_banks");
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < FRAMES * FRAME_WORDS; i++) begin
        expected[b * FRAMES * FRAME_WORDS + i] = 32'hxxxx_xxxx;
      end
      path = $sformatf("%s/workload/memory_%s.hex", orkney_aj_tb.case_root, b == 0 ? "l1" : "l5");
      fd = $fopen(path, "r");
      if (fd == 0) begin
        orkney_aj_tb.fail($sformatf("memory probe: cannot read %s", path));
      end else begin
        $fclose(fd);
        $readmemh(path, expected, b * FRAMES * FRAME_WORDS);
      end
      if ($isunknown(expected[(b + 1) * FRAMES * FRAME_WORDS - 1])) begin
        orkney_aj_tb.fail($sformatf("memory probe: %s holds fewer than %0d words", path, FRAMES * FRAME_WORDS));
      end
      for (int m = 0; m < MEMORIES; m++) begin
        snapshot_taken[b][m] = 1'b0;
        next_frame[b][m] = 0;
        frames_wrong[b][m] = 0;
        idle_slots[b][m] = 0;
        words_compared[b][m] = 0;
      end
    end
    shown = 0;
    started = 1'b0;
  end

  // read one macro word by the plan's instance paths
  function automatic logic [31:0] macro_word(int memory, int bank, int word);
    case ({memory[1:0], bank[0]})
      3'b000: return orkney_aj_tb.dut.u_spectrum.u_bank0.u_macro.mem[word];
      3'b001: return orkney_aj_tb.dut.u_spectrum.u_bank1.u_macro.mem[word];
      3'b010: return orkney_aj_tb.dut.u_noise.u_bank0.u_macro.mem[word];
      3'b011: return orkney_aj_tb.dut.u_noise.u_bank1.u_macro.mem[word];
      3'b100: return orkney_aj_tb.dut.u_synthesis.u_bank0.u_macro.mem[word];
      default: return orkney_aj_tb.dut.u_synthesis.u_bank1.u_macro.mem[word];
    endcase
  endfunction

  // Give the place (bank * 256 + word) of logical word i of a band's frame f: bin i of the spectrum and the noise
  // table, sample 64f + i of the synthesis buffer.
  function automatic int place(int memory, int b, int f, int i);
    logic [6:0] k;
    logic [7:0] s;
    logic bank;
    logic [7:0] word;
    k = 7'(i);
    s = 8'(64 * f + i);
    case (memory)
      SPECTRUM: begin
        bank = plain_banks ? k[0] : k[0] ^ k[6];
        word = {1'(b), 1'(f), k[6:1]};
      end
      NOISE: begin
        bank = plain_banks ? k[0] : k[6];
        word = {1'b0, 1'(b), k[5:0]};
      end
      default: begin
        bank = plain_banks ? s[0] : s[0] ^ s[6];
        word = {1'(b), s[7:1]};
      end
    endcase
    return int'(bank) * BANK_WORDS + int'(word);
  endfunction

  // Tell whether a place belongs to a band's part of a memory. The noise table's words 128 to 255 belong to no band
  // and must never change, so they count for both.
  function automatic bit band_place(int memory, int b, int at);
    int word;
    word = at % BANK_WORDS;
    if (memory == NOISE) begin
      return word >= 128 || word / 64 == b;
    end
    return word / 128 == b;
  endfunction

  // Compare a band's part of one memory with the next frame's words. A slot that carried no frame leaves the part
  // as the last check found it. Anything else must be exactly the frame's words in their places, with every other
  // word of the part unchanged, or a word was lost or misplaced.
  task automatic check_memory(int memory, int b);
    int f;
    int at;
    int differ;
    int stray;
    int changed;
    bit target [2 * BANK_WORDS];
    logic [31:0] want;
    f = next_frame[b][memory];
    if (f >= FRAMES) begin
      return;
    end
    for (int i = 0; i < 2 * BANK_WORDS; i++) begin
      current[i] = macro_word(memory, i / BANK_WORDS, i % BANK_WORDS);
      target[i] = 1'b0;
    end

    // compare the frame's words and the rest of the band's part
    differ = 0;
    for (int i = 0; i < 128; i++) begin
      at = place(memory, b, f, i);
      target[at] = 1'b1;
      want = expected[(b * FRAMES + f) * FRAME_WORDS + memory * 128 + i];
      if (current[at] !== want) begin
        differ++;
      end
    end
    stray = 0;
    changed = 0;
    for (int i = 0; i < 2 * BANK_WORDS; i++) begin
      if (band_place(memory, b, i) && snapshot_taken[b][memory] && current[i] !== snapshot[b][memory][i]) begin
        changed++;
        stray += int'(!target[i]);
      end
    end

    if (differ == 0 && stray == 0) begin
      next_frame[b][memory]++;
      words_compared[b][memory] += 128;
    end else if (snapshot_taken[b][memory] && changed == 0) begin
      idle_slots[b][memory]++;
    end else begin
      frames_wrong[b][memory]++;
      next_frame[b][memory]++;
      words_compared[b][memory] += 128;
      orkney_aj_tb.fail($sformatf("memory probe: %s %s frame %0d has %0d words unlike the model and %0d changed outside it",
                                  band_names[b], memory_names[memory], f, differ, stray));
      for (int i = 0; i < 128 && shown < MAX_SHOWN; i++) begin
        at = place(memory, b, f, i);
        want = expected[(b * FRAMES + f) * FRAME_WORDS + memory * 128 + i];
        if (current[at] !== want) begin
          shown++;
          $display("memory probe:   %s word %0d (bank %0d, word %0d) holds %08h, the model %08h", memory_names[memory], i,
                   at / BANK_WORDS, at % BANK_WORDS, current[at], want);
        end
      end
      for (int i = 0; i < 2 * BANK_WORDS && shown < MAX_SHOWN; i++) begin
        if (band_place(memory, b, i) && snapshot_taken[b][memory] && !target[i] && current[i] !== snapshot[b][memory][i]) begin
          shown++;
          $display("memory probe:   %s bank %0d word %0d changed from %08h to %08h outside the frame", memory_names[memory],
                   i / BANK_WORDS, i % BANK_WORDS, snapshot[b][memory][i], current[i]);
        end
      end
    end
    for (int i = 0; i < 2 * BANK_WORDS; i++) begin
      snapshot[b][memory][i] = current[i];
    end
    snapshot_taken[b][memory] = 1'b1;
    if (next_frame[b][memory] % 16 == 0 && next_frame[b][memory] != f) begin
      $display("[%10.3f us] memory probe: %s %s frames 0 to %0d compared", $realtime / 1000.0, band_names[b],
               memory_names[memory], next_frame[b][memory] - 1);
    end
  endtask

  // Take the words as they stand once the reset has released, before any frame, so that the first idle slots are
  // known.
  task automatic take_snapshots();
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < MEMORIES; m++) begin
        for (int i = 0; i < 2 * BANK_WORDS; i++) begin
          snapshot[b][m][i] = macro_word(m, i / BANK_WORDS, i % BANK_WORDS);
        end
        snapshot_taken[b][m] = 1'b1;
      end
    end
  endtask

  // Step with the schedule in the middle of each cycle. Its counter is 0 three cycles after the core reset's release.
  always @(negedge clk) begin
    longint since;
    if (orkney_aj_tb.x_checks && orkney_aj_tb.rst_core_n) begin
      since = orkney_aj_tb.core_cycle - orkney_aj_tb.core_reset_release_cycle - 3;
      if (!started) begin
        take_snapshots();
        started = 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (since >= 256 * b + FORWARD_CHECK && (since - 256 * b) % 512 == FORWARD_CHECK) begin
          check_memory(SPECTRUM, b);
          check_memory(NOISE, b);
        end
        if (since >= 256 * b + INVERSE_CHECK && (since - 256 * b) % 512 == INVERSE_CHECK % 512) begin
          check_memory(SYNTHESIS, b);
        end
      end
      report();
    end
  end

  // Report once every frame has been compared, and let the bench know.
  task automatic report();
    bit done;
    if (orkney_aj_tb.memory_probe_done) begin
      return;
    end
    done = 1'b1;
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < MEMORIES; m++) begin
        done &= next_frame[b][m] >= FRAMES;
      end
    end
    if (!done) begin
      return;
    end
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < MEMORIES; m++) begin
        $display("[%10.3f us] memory probe: %s %s, %0d frames and %0d words compared, %0d frames wrong, %0d slots without a frame",
                 $realtime / 1000.0, band_names[b], memory_names[m], next_frame[b][m], words_compared[b][m],
                 frames_wrong[b][m], idle_slots[b][m]);
      end
    end
    orkney_aj_tb.memory_probe_done = 1'b1;
  endtask

endmodule

bind orkney_aj memory_probe u_memory_probe (
  .clk (clk_core)
);
