// Scan shift testbench
module scan_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam int  CHAINS = 11;
  localparam int  PATTERN_BITS = 256;
  localparam string CLOCK_NAMES [4] = '{"clk_core", "clk_l1", "clk_l5", "clk_ring"};
  localparam string RESET_NAMES [4] = '{"rst_core_n", "rst_l1_n", "rst_l5_n", "rst_ring_n"};

  // ports
  logic        clk_core = 1'b0;
  logic        clk_l1 = 1'b0;
  logic        clk_l5 = 1'b0;
  logic        clk_ring = 1'b0;
  logic [7:0]  l1_i = '0;
  logic [7:0]  l1_q = '0;
  logic [7:0]  l5_i = '0;
  logic [7:0]  l5_q = '0;
  logic        l1_stop_req = 1'b0;
  logic        l5_stop_req = 1'b0;
  logic        l1_stop_ack;
  logic        l5_stop_ack;
  logic [7:0]  cor_l1_i;
  logic [7:0]  cor_l1_q;
  logic [7:0]  cor_l5_i;
  logic [7:0]  cor_l5_q;
  logic        cor_l1_valid;
  logic        cor_l5_valid;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        rst_core_n = 1'b1;
  logic        rst_l1_n = 1'b1;
  logic        rst_l5_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  // run state
  logic [10:0] chain_mask = 11'h7FF;
  int          max_length = 4096;
  int          scan_flops = -1;
  int          lengths [CHAINS];
  int          errors = 0;
  logic [10:0] sent [];
  logic [10:0] seen [];
  logic [31:0] random_state = 32'hACE1_2468;

  orkney_aj dut (.*);

  // Chains 0 to 7 shift on clk_core, 8 on clk_l1, 9 on clk_l5 and 10 on clk_ring.
  function automatic int clock_of(int chain);
    return chain < 8 ? 0 : chain - 7;
  endfunction

  function automatic logic next_bit();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state[31];
  endfunction

  // Pulse one clock for a shift cycle, at 20 MHz with the inputs changed on the falling edge.
  task automatic shift_edge(int clock);
    #(SHIFT_PERIOD / 2.0);
    case (clock)
      0: clk_core = 1'b1;
      1: clk_l1 = 1'b1;
      2: clk_l5 = 1'b1;
      default: clk_ring = 1'b1;
    endcase
    #(SHIFT_PERIOD / 2.0);
    clk_core = 1'b0;
    clk_l1 = 1'b0;
    clk_l5 = 1'b0;
    clk_ring = 1'b0;
  endtask

  // Find the delay at which the output repeats the input from then on. The bits before it are
  // the chain's old contents and may be unknown.
  function automatic int measure(int chain, int total);
    for (int length = 1; length <= max_length; length++) begin
      bit match = 1'b1;
      for (int t = length; t < total && match; t++) begin
        if (seen[t][chain] !== sent[t - length][chain]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return length;
      end
    end
    return -1;
  endfunction

  // Check that the output of a chain repeats its input at the length measured before.
  function automatic bit repeats(int chain, int total, int length);
    for (int t = length; t < total; t++) begin
      if (seen[t][chain] !== sent[t - length][chain]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Report how the output of a chain that matched at no length departs from its input.
  task automatic describe(int chain, int total, int start);
    int unknown = 0;
    int ones = 0;
    for (int t = start; t < total; t++) begin
      if ($isunknown(seen[t][chain])) unknown++;
      if (seen[t][chain] === 1'b1) ones++;
    end
    $display("scan: chain %0d: over the last %0d cycles scan_out was unknown %0d times and high %0d times",
             chain, total - start, unknown, ones);
  endtask

  // Shift every selected chain of one clock and measure it.
  task automatic shift_clock(int clock);
    int total;
    logic [10:0] chains;
    for (int c = 0; c < CHAINS; c++) begin
      chains[c] = chain_mask[c] && clock_of(c) == clock;
    end
    if (chains == '0) begin
      return;
    end
    total = max_length + PATTERN_BITS;
    sent = new[total];
    seen = new[total];
    $display("scan: shifting %0d bits on %s", total, CLOCK_NAMES[clock]);
    for (int t = 0; t < total; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[t][c] = chains[c] ? next_bit() : 1'b0;
      end
      seen[t] = scan_out;
      scan_in = sent[t];
      shift_edge(clock);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (chains[c]) begin
        lengths[c] = measure(c, total);
        if (lengths[c] < 0) begin
          errors++;
          $error("scan: chain %0d on %s: the pattern was lost or changed", c, CLOCK_NAMES[clock]);
          describe(c, total, max_length);
        end else begin
          $display("scan: chain %0d on %s: length %0d", c, CLOCK_NAMES[clock], lengths[c]);
        end
      end
    end
  endtask

  // Shift the chains of one clock again with one reset port held low. Scan mode holds every reset
  // off, so each chain must repeat its pattern at the length measured with the resets high.
  task automatic shift_in_reset(int clock, int reset);
    int total;
    int longest = 0;
    logic [10:0] chains;
    for (int c = 0; c < CHAINS; c++) begin
      chains[c] = chain_mask[c] && clock_of(c) == clock && lengths[c] > 0;
      if (chains[c] && lengths[c] > longest) begin
        longest = lengths[c];
      end
    end
    if (chains == '0) begin
      return;
    end
    total = longest + PATTERN_BITS;
    sent = new[total];
    seen = new[total];
    $display("scan: shifting %0d bits on %s with %s low", total, CLOCK_NAMES[clock], RESET_NAMES[reset]);
    for (int t = 0; t < total; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[t][c] = chains[c] ? next_bit() : 1'b0;
      end
      seen[t] = scan_out;
      scan_in = sent[t];
      shift_edge(clock);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (chains[c]) begin
        if (repeats(c, total, lengths[c])) begin
          $display("scan: chain %0d on %s with %s low: length %0d", c, CLOCK_NAMES[clock], RESET_NAMES[reset],
                   lengths[c]);
        end else begin
          errors++;
          $error("scan: chain %0d on %s with %s low: the pattern was lost or changed", c, CLOCK_NAMES[clock],
                 RESET_NAMES[reset]);
          describe(c, total, lengths[c]);
        end
      end
    end
  endtask

  // Drive one reset port.
  task automatic set_reset(int reset, logic value);
    case (reset)
      0: rst_core_n = value;
      1: rst_l1_n = value;
      2: rst_l5_n = value;
      default: rst_ring_n = value;
    endcase
  endtask

  initial begin
    int sum;
    int core_low;
    int core_high;
    void'($value$plusargs("chains=%h", chain_mask));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    $display("scan: chains %03h, lengths up to %0d", chain_mask, max_length);

    // Hold the shift mode for a while before the first edge.
    #(SHIFT_PERIOD * 4.0);
    for (int clock = 0; clock < 4; clock++) begin
      shift_clock(clock);
    end

    // Shift every chain once more with each reset port low in turn.
    for (int reset = 0; reset < 4; reset++) begin
      set_reset(reset, 1'b0);
      #(SHIFT_PERIOD);
      for (int clock = 0; clock < 4; clock++) begin
        shift_in_reset(clock, reset);
      end
      set_reset(reset, 1'b1);
      #(SHIFT_PERIOD);
    end

    // Every scan flop must lie on one of the chains.
    sum = 0;
    core_low = max_length;
    core_high = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_mask[c] && lengths[c] > 0) begin
        sum += lengths[c];
        if (c < 8) begin
          core_low = lengths[c] < core_low ? lengths[c] : core_low;
          core_high = lengths[c] > core_high ? lengths[c] : core_high;
        end
      end
    end
    $display("scan: %0d flops on the chains", sum);
    if (core_high > 0) begin
      $display("scan: clk_core chains from %0d to %0d flops", core_low, core_high);
    end
    if (scan_flops >= 0 && errors == 0 && sum != scan_flops) begin
      errors++;
      $error("scan: the netlist has %0d scan flops, the chains hold %0d", scan_flops, sum);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
