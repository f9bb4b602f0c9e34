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

  // synthesis buffer
  input  logic        output_read_slot,
  output logic        synthesis_re,
  output logic [8:0]  synthesis_raddr,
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

  logic        accept;
  logic        add_valid [4];
  logic        add_fresh [3];
  logic [7:0]  add_address [4];
  logic [15:0] result_i [3];
  logic [15:0] result_q [3];
  logic [31:0] old_word;
  logic [16:0] sum_i;
  logic [16:0] sum_q;

  logic [8:0]  backlog;
  logic [8:0]  unsent;
  logic        paced_input;
  logic        emit;
  logic [7:0]  output_address;
  logic        request_pending;
  logic [7:0]  request_address;
  logic        output_read;
  logic [1:0]  output_read_due;
  logic [6:0]  emit_stage;
  logic [7:0]  round_i;
  logic [7:0]  round_q;
  logic [7:0]  hold_i;
  logic [7:0]  hold_q;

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

  // take this band's inverse results, real and imaginary parts swapped back
  assign accept = tag_valid && tag_dir && tag_band == BAND;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        add_valid[i] <= 1'b0;
      end
    end else if (clear) begin
      for (int i = 0; i < 4; i++) begin
        add_valid[i] <= 1'b0;
      end
    end else begin
      add_valid[0] <= accept;
      for (int i = 1; i < 4; i++) begin
        add_valid[i] <= add_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_i[0] <= fft_out_im;
    result_q[0] <= fft_out_re;
    add_address[0] <= {tag_frame[1:0] + {1'b0, tag_bin[6]}, tag_bin[5:0]};
    add_fresh[0] <= tag_bin[6] || tag_first_frame;
    for (int i = 1; i < 3; i++) begin
      result_i[i] <= result_i[i - 1];
      result_q[i] <= result_q[i - 1];
      add_fresh[i] <= add_fresh[i - 1];
    end
    for (int i = 1; i < 4; i++) begin
      add_address[i] <= add_address[i - 1];
    end
  end

  // Add the first half of a frame to what the previous frame left, and saturate after the
  // register so that the adder has the whole cycle. A fresh word adds zero.
  assign old_word = add_fresh[2] ? 32'd0 : synthesis_rdata;

  always_ff @(posedge clk) begin
    sum_i <= {old_word[31], old_word[31:16]} + {result_i[2][15], result_i[2]};
    sum_q <= {old_word[15], old_word[15:0]} + {result_q[2][15], result_q[2]};
  end

  assign synthesis_we = add_valid[3];
  assign synthesis_waddr = {BAND, add_address[3]};
  assign synthesis_wdata = {sat16(sum_i), sat16(sum_q)};

  // Pace the output by the input. A drain tick counts as the next input sample, and the drain
  // sends only samples whose frames have been popped whole (all but the last 64).
  assign paced_input = pop || (draining && drain_tick);
  assign emit = paced_input && backlog == DELAY_SAMPLES && (pop || unsent >= DRAIN_KEEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= 9'd0;
      unsent <= 9'd0;
      output_address <= 8'd0;
    end else if (clear) begin
      backlog <= 9'd0;
      unsent <= 9'd0;
      output_address <= 8'd0;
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
    end
  end

  // read the finished sample in this band's output slot
  assign output_read = request_pending && output_read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_address <= 8'd0;
      output_read_due <= 2'd0;
      emit_stage <= 7'd0;
    end else if (clear) begin
      request_pending <= 1'b0;
      output_read_due <= 2'd0;
      emit_stage <= 7'd0;
    end else begin
      if (emit) begin
        request_pending <= 1'b1;
        request_address <= output_address;
      end else if (output_read) begin
        request_pending <= 1'b0;
      end
      output_read_due <= {output_read_due[0], output_read};
      emit_stage <= {emit_stage[5:0], emit};
    end
  end

  // share the read port between the sum and the output reads
  assign synthesis_re = (add_valid[0] && !add_fresh[0]) || output_read;
  assign synthesis_raddr = {BAND, output_read ? request_address : add_address[0]};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(output_read && add_valid[0] && !add_fresh[0]));
      assert (!(emit && request_pending && !output_read));
    end
  end

  // hold the rounded sample until its fixed output cycle
  assign round_i = round8(synthesis_rdata[31:16]);
  assign round_q = round8(synthesis_rdata[15:0]);

  always_ff @(posedge clk) begin
    if (output_read_due[1]) begin
      hold_i <= round_i;
      hold_q <= round_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_i <= 8'd0;
      cor_q <= 8'd0;
      cor_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      cor_valid <= emit_stage[6] && !clear;
      if (emit_stage[6]) begin
        cor_i <= hold_i;
        cor_q <= hold_q;
      end
      drain_done <= draining && unsent < DRAIN_KEEP && !request_pending && emit_stage == 7'd0;
    end
  end

endmodule
