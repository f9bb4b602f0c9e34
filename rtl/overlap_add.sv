// Overlap-add and output pacing
module overlap_add
  import orkney_pkg::*;
#(
  parameter logic BAND = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // inverse results with their tags
  input  logic [15:0] fft_out_re,
  input  logic [15:0] fft_out_im,
  input  logic        tag_valid,
  input  logic        tag_band,
  input  logic        tag_dir,
  input  logic [6:0]  tag_bin,
  input  logic [7:0]  tag_frame,
  input  logic        tag_first_frame,

  // input pacing and drain
  input  logic        pop,
  input  logic        draining,
  input  logic        drain_tick,
  output logic        drain_done,

  // synthesis buffer: the sums' reads and writes, and the output stage's reads ahead
  output logic        sum_re,
  output logic [8:0]  sum_raddr,
  output logic        output_request,
  output logic [8:0]  output_raddr,
  input  logic        output_grant,
  input  logic [31:0] synthesis_rdata,
  output logic        synthesis_we,
  output logic [8:0]  synthesis_waddr,
  output logic [31:0] synthesis_wdata,

  // corrected samples
  output logic [7:0]  cor_i,
  output logic [7:0]  cor_q,
  output logic        cor_valid
);

  localparam logic [8:0] DELAY_SAMPLES = 9'(GROUP_DELAY);
  localparam logic [8:0] DRAIN_KEEP = 9'(HOP + 1);
  localparam int QUEUE_WORDS = 20;
  localparam int FAST_SAMPLES = 18;
  localparam logic [8:0] AHEAD_START = 9'(GROUP_DELAY - QUEUE_WORDS);
  localparam int SUM_STAGE = READ_LATENCY;
  localparam int WRITE_STAGE = READ_LATENCY + 1;

  logic        accept;
  logic        add_valid [WRITE_STAGE + 1];
  logic        add_late [WRITE_STAGE + 1];
  logic [7:0]  add_address [WRITE_STAGE + 1];
  logic        add_fresh [SUM_STAGE + 1];
  logic [15:0] result_i [SUM_STAGE + 1];
  logic [15:0] result_q [SUM_STAGE + 1];
  logic [31:0] old_word;
  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic        write_now;
  logic        late_valid;
  logic [7:0]  late_address;
  logic [31:0] late_data;

  logic [8:0]  backlog;
  logic [8:0]  unsent;
  logic        paced_input;
  logic        emit;
  logic [7:0]  output_address;
  logic [6:0]  emit_stage;

  logic [7:0]  read_address;
  logic [4:0]  read_slot;
  logic [4:0]  take_slot;
  logic [4:0]  ahead;
  logic        take;
  logic        skip;
  logic        present;
  logic [READ_LATENCY-1:0] read_due;
  logic [4:0]  due_slot [READ_LATENCY];
  logic [15:0] queue [QUEUE_WORDS];
  logic [15:0] queue_head;

  // saturate a sum to 16 bits
  function automatic logic [15:0] sat16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      sat16 = value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // round an accumulator to eight bits
  function automatic logic [7:0] round8(input logic [15:0] value);
    logic [16:0] biased;
    logic [9:0]  scaled;
    biased = {value[15], value} + 17'd64;
    scaled = biased[16:7];
    if (scaled[9] && scaled[8:7] != 2'b11) begin
      round8 = 8'h80;
    end else if (!scaled[9] && scaled[8:7] != 2'b00) begin
      round8 = 8'h7f;
    end else begin
      round8 = scaled[7:0];
    end
  endfunction

  // step a queue slot number
  function automatic logic [4:0] next_slot(input logic [4:0] slot);
    next_slot = slot == 5'(QUEUE_WORDS - 1) ? 5'd0 : slot + 5'd1;
  endfunction

  // take this band's inverse results, real and imaginary parts swapped back
  assign accept = tag_valid && tag_dir && tag_band == BAND;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= WRITE_STAGE; i++) begin
        add_valid[i] <= 1'b0;
      end
    end else if (clear) begin
      for (int i = 0; i <= WRITE_STAGE; i++) begin
        add_valid[i] <= 1'b0;
      end
    end else begin
      add_valid[0] <= accept;
      for (int i = 1; i <= WRITE_STAGE; i++) begin
        add_valid[i] <= add_valid[i - 1];
      end
    end
  end

  // Stream position 64 and later (bin bit 0 set) is written one cycle late
  always_ff @(posedge clk) begin
    result_i[0] <= fft_out_im;
    result_q[0] <= fft_out_re;
    add_address[0] <= {tag_frame[1:0] + {1'b0, tag_bin[6]}, tag_bin[5:0]};
    add_fresh[0] <= tag_bin[6] || tag_first_frame;
    add_late[0] <= tag_bin[0];
    for (int i = 1; i <= SUM_STAGE; i++) begin
      result_i[i] <= result_i[i - 1];
      result_q[i] <= result_q[i - 1];
      add_fresh[i] <= add_fresh[i - 1];
    end
    for (int i = 1; i <= WRITE_STAGE; i++) begin
      add_address[i] <= add_address[i - 1];
      add_late[i] <= add_late[i - 1];
    end
  end

  // read the old word of a first-half sample
  assign sum_re = add_valid[0] && !add_fresh[0];
  assign sum_raddr = {BAND, add_address[0]};

  // Add the first half of a frame to what the previous frame left, and saturate after the
  // register so that the adder has the whole cycle. A fresh word adds zero.
  assign old_word = add_fresh[SUM_STAGE] ? 32'd0 : synthesis_rdata;

  always_ff @(posedge clk) begin
    sum_i <= {old_word[31], old_word[31:16]} + {result_i[SUM_STAGE][15], result_i[SUM_STAGE]};
    sum_q <= {old_word[15], old_word[15:0]} + {result_q[SUM_STAGE][15], result_q[SUM_STAGE]};
  end

  // write the sum, or hold it a cycle in the second half of the stream
  assign write_now = add_valid[WRITE_STAGE] && !add_late[WRITE_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= add_valid[WRITE_STAGE] && add_late[WRITE_STAGE] && !clear;
    end
  end

  always_ff @(posedge clk) begin
    late_address <= add_address[WRITE_STAGE];
    late_data <= {sat16(sum_i), sat16(sum_q)};
  end

  assign synthesis_we = write_now || late_valid;
  assign synthesis_waddr = {BAND, late_valid ? late_address : add_address[WRITE_STAGE]};
  assign synthesis_wdata = late_valid ? late_data : {sat16(sum_i), sat16(sum_q)};

  // Pace the output by the input. A drain tick counts as the next input sample, and the drain
  // sends only samples whose frames have been popped whole (all but the last 64).
  assign paced_input = pop || (draining && drain_tick);
  assign emit = paced_input && backlog == DELAY_SAMPLES && (pop || unsent >= DRAIN_KEEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= 9'd0;
      unsent <= 9'd0;
      output_address <= 8'd0;
      emit_stage <= 7'd0;
    end else if (clear) begin
      backlog <= 9'd0;
      unsent <= 9'd0;
      output_address <= 8'd0;
      emit_stage <= 7'd0;
    end else begin
      if (paced_input && backlog != DELAY_SAMPLES) begin
        backlog <= backlog + 9'd1;
      end
      if (pop && !emit) begin
        unsent <= unsent + 9'd1;
      end else if (emit && !pop) begin
        unsent <= unsent - 9'd1;
      end
      if (emit) begin
        output_address <= output_address + 8'd1;
      end
      emit_stage <= {emit_stage[5:0], emit};
    end
  end

  // Read samples ahead of their output, at most QUEUE_WORDS of them and none before the input
  // QUEUE_WORDS samples short of its delay has arrived, so that every word read is final.
  assign take = emit_stage[6];
  assign skip = take && ahead == 5'd0 && !output_grant;
  assign output_request = !clear && backlog > AHEAD_START && ahead < 5'(backlog - AHEAD_START);
  assign output_raddr = {BAND, read_address};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      read_slot <= 5'd0;
      take_slot <= 5'd0;
      ahead <= 5'd0;
      read_due <= '0;
    end else if (clear) begin
      read_address <= 8'd0;
      read_slot <= 5'd0;
      take_slot <= 5'd0;
      ahead <= 5'd0;
      read_due <= '0;
    end else begin
      read_due <= {read_due[READ_LATENCY-2:0], output_grant};

      // A sample taken before its read arrived (a band running fast) is skipped, to keep the
      // slots in step
      if (output_grant || skip) begin
        read_address <= read_address + 8'd1;
        read_slot <= next_slot(read_slot);
      end
      if (take) begin
        take_slot <= next_slot(take_slot);
      end
      if (!skip) begin
        ahead <= ahead + 5'(output_grant) - 5'(take);
      end
    end
  end

  // queue the rounded samples as they arrive
  always_ff @(posedge clk) begin
    due_slot[0] <= read_slot;
    for (int i = 1; i < READ_LATENCY; i++) begin
      due_slot[i] <= due_slot[i - 1];
    end
    if (read_due[READ_LATENCY-1]) begin
      queue[due_slot[READ_LATENCY-1]] <= {round8(synthesis_rdata[31:16]), round8(synthesis_rdata[15:0])};
    end
  end

  // Count the input samples of the last 128 cycles for the checks below, which alone read the count.
  // A band that takes 18 samples within 129 cycles runs faster than the schedule until its next clear.
  // The count starts at the clear, so that a new run that is fast shows it from its 18th sample.
  logic [127:0] recent_pops;
  logic         fast_band;
  logic         fast_now;

  assign fast_now = fast_band || (pop && $countones(recent_pops) >= FAST_SAMPLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_pops <= '0;
      fast_band <= 1'b0;
    end else if (clear) begin
      recent_pops <= '0;
      fast_band <= 1'b0;
    end else begin
      recent_pops <= {recent_pops[126:0], pop};
      fast_band <= fast_now;
    end
  end

  // Check the queue: no overflow, no more reads in flight than reads counted, and no sample presented
  // before its read has arrived unless the band runs fast
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_bound: assert (ahead <= 5'(QUEUE_WORDS))
        else $error("overlap_add: read-ahead queue overflow");
      reads_in_flight: assert (fast_now || 5'($countones(read_due)) <= ahead)
        else $error("overlap_add: %0d reads in flight against %0d counted", $countones(read_due), ahead);
      read_arrival: assert (fast_now || !present || ahead > 5'($countones(read_due)))
        else $error("overlap_add: sample presented before its read arrived");
    end
  end

  // select the oldest sample by comparison, since the slot count is not a power of two
  always_comb begin
    queue_head = 16'd0;
    for (int i = 0; i < QUEUE_WORDS; i++) begin
      if (take_slot == 5'(i)) begin
        queue_head = queue[i];
      end
    end
  end

  // An output-read overrun can clear the band in the cycle of a take, since its read runs ahead
  // of the output. Load the data only with a presented sample, so that it holds between pulses.
  assign present = take && !clear;

  // present each sample in its fixed output cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_i <= 8'd0;
      cor_q <= 8'd0;
      cor_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      cor_valid <= present;
      if (present) begin
        cor_i <= queue_head[15:8];
        cor_q <= queue_head[7:0];
      end
      drain_done <= draining && unsent < DRAIN_KEEP && emit_stage == 7'd0;
    end
  end

endmodule
