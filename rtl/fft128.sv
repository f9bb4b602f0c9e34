// 128-point streaming FFT
module fft128 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               in_dir,
  input  logic        [6:0]  in_pos,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic        [6:0]  out_pos,
  output logic               out_dir
);

  // Offset each stage from the input ports
  localparam int S1_OFFSET = 1;
  localparam int S2_OFFSET = S1_OFFSET + 64 + 1;
  localparam int M1_OFFSET = S2_OFFSET + 32 + 2;
  localparam int S3_OFFSET = M1_OFFSET + 4;
  localparam int S4_OFFSET = S3_OFFSET + 16 + 1;
  localparam int M2_OFFSET = S4_OFFSET + 8 + 2;
  localparam int S5_OFFSET = M2_OFFSET + 4;
  localparam int S6_OFFSET = S5_OFFSET + 4 + 1;
  localparam int M3_OFFSET = S6_OFFSET + 2 + 2;
  localparam int S7_OFFSET = M3_OFFSET + 4;
  localparam int OUT_OFFSET = S7_OFFSET + 1 + 1;

  // Split the delay lines of stages 1 to 4 into lines that shift at one phase in eight
  localparam int LINES = 8;

  // Keep one direction per frame in flight
  localparam int FRAMES = (OUT_OFFSET + 126) / 128 + 1;

  logic [FRAMES-1:0]  frame_inverse;
  logic [FRAMES-1:0]  frame_inverse_next;
  logic               s1_phase;
  logic               s1_inverse;
  logic               s2_rotate;
  logic               s2_phase;
  logic               s2_inverse;
  logic [6:0]         m1_exponent;
  logic               s3_phase;
  logic               s3_inverse;
  logic               s4_rotate;
  logic               s4_phase;
  logic               s4_inverse;
  logic [6:0]         m2_exponent;
  logic               s5_phase;
  logic               s5_inverse;
  logic               s6_rotate;
  logic               s6_phase;
  logic               s6_inverse;
  logic [6:0]         m3_exponent;
  logic               s7_phase;
  logic               s7_inverse;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic signed [15:0] s1_re;
  logic signed [15:0] s1_im;
  logic signed [15:0] s2_re;
  logic signed [15:0] s2_im;
  logic signed [15:0] m1_re;
  logic signed [15:0] m1_im;
  logic signed [15:0] s3_re;
  logic signed [15:0] s3_im;
  logic signed [15:0] s4_re;
  logic signed [15:0] s4_im;
  logic signed [15:0] m2_re;
  logic signed [15:0] m2_im;
  logic signed [15:0] s5_re;
  logic signed [15:0] s5_im;
  logic signed [15:0] s6_re;
  logic signed [15:0] s6_im;
  logic signed [15:0] m3_re;
  logic signed [15:0] m3_im;

  // Find the position that reaches a stage in the next cycle. The controls rely on in_pos advancing by one
  // every cycle, which holds because the schedule never idles.
  function automatic logic [6:0] position_at(input logic [6:0] position, input int offset);
    return position - 7'((offset - 1) % 128);
  endfunction

  // Find the direction of that point's frame
  function automatic logic inverse_at(input logic [6:0] position, input logic [FRAMES-1:0] history,
                                      input int offset);
    logic [6:0] point;
    int frames_back;
    point = position_at(position, offset);
    frames_back = (offset - 1 + int'(point)) / 128;
    inverse_at = history[FRAMES-1];
    for (int i = 0; i < FRAMES - 1; i++) begin
      if (frames_back == i) begin
        inverse_at = history[i];
      end
    end
  endfunction

  // Map a position in a group of G points to its twiddle exponent
  function automatic logic [6:0] exponent_at(input logic [6:0] position, input int group);
    int quarter;
    int point;
    int n3;
    int multiple;
    quarter = group / 4;
    point = int'(position) % group;
    n3 = point % quarter;
    multiple = point / (2 * quarter) + 2 * ((point / quarter) % 2);
    return 7'((128 / group) * n3 * multiple);
  endfunction

  // Record each frame's direction at its position 0
  always_comb begin
    if (in_pos == 7'd0) begin
      frame_inverse_next = {frame_inverse[FRAMES-2:0], in_dir};
    end else begin
      frame_inverse_next = frame_inverse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_inverse <= '0;
    end else begin
      frame_inverse <= frame_inverse_next;
    end
  end

  // Register the stage controls one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_phase <= 1'b0;
      s1_inverse <= 1'b0;
      s2_rotate <= 1'b0;
      s2_phase <= 1'b0;
      s2_inverse <= 1'b0;
      m1_exponent <= '0;
      s3_phase <= 1'b0;
      s3_inverse <= 1'b0;
      s4_rotate <= 1'b0;
      s4_phase <= 1'b0;
      s4_inverse <= 1'b0;
      m2_exponent <= '0;
      s5_phase <= 1'b0;
      s5_inverse <= 1'b0;
      s6_rotate <= 1'b0;
      s6_phase <= 1'b0;
      s6_inverse <= 1'b0;
      m3_exponent <= '0;
      s7_phase <= 1'b0;
      s7_inverse <= 1'b0;
      out_pos <= '0;
      out_dir <= 1'b0;
    end else begin
      s1_phase <= position_at(in_pos, S1_OFFSET) >= 7'd64;
      s1_inverse <= inverse_at(in_pos, frame_inverse_next, S1_OFFSET);
      s2_rotate <= position_at(in_pos, S2_OFFSET) >= 7'd96;
      s2_phase <= position_at(in_pos, S2_OFFSET) % 64 >= 32;
      s2_inverse <= inverse_at(in_pos, frame_inverse_next, S2_OFFSET);
      m1_exponent <= exponent_at(position_at(in_pos, M1_OFFSET), 128);
      s3_phase <= position_at(in_pos, S3_OFFSET) % 32 >= 16;
      s3_inverse <= inverse_at(in_pos, frame_inverse_next, S3_OFFSET);
      s4_rotate <= position_at(in_pos, S4_OFFSET) % 32 >= 24;
      s4_phase <= position_at(in_pos, S4_OFFSET) % 16 >= 8;
      s4_inverse <= inverse_at(in_pos, frame_inverse_next, S4_OFFSET);
      m2_exponent <= exponent_at(position_at(in_pos, M2_OFFSET), 32);
      s5_phase <= position_at(in_pos, S5_OFFSET) % 8 >= 4;
      s5_inverse <= inverse_at(in_pos, frame_inverse_next, S5_OFFSET);
      s6_rotate <= position_at(in_pos, S6_OFFSET) % 8 >= 6;
      s6_phase <= position_at(in_pos, S6_OFFSET) % 4 >= 2;
      s6_inverse <= inverse_at(in_pos, frame_inverse_next, S6_OFFSET);
      m3_exponent <= exponent_at(position_at(in_pos, M3_OFFSET), 8);
      s7_phase <= position_at(in_pos, S7_OFFSET) % 2 >= 1;
      s7_inverse <= inverse_at(in_pos, frame_inverse_next, S7_OFFSET);
      out_pos <= position_at(in_pos, OUT_OFFSET);
      out_dir <= inverse_at(in_pos, frame_inverse_next, OUT_OFFSET);
    end
  end

  // Register the input point
  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // Transform groups of 128
  fft_bf2i #(
    .DELAY(64),
    .LINES(LINES)
  ) u_s1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_re(input_re),
    .in_im(input_im),
    .phase(s1_phase),
    .inverse(s1_inverse),
    .out_re(s1_re),
    .out_im(s1_im)
  );

  fft_bf2ii #(
    .DELAY(32),
    .LINES(LINES)
  ) u_s2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_re(s1_re),
    .in_im(s1_im),
    .rotate(s2_rotate),
    .phase(s2_phase),
    .inverse(s2_inverse),
    .out_re(s2_re),
    .out_im(s2_im)
  );

  fft_cmult u_m1 (
    .clk(clk),
    .in_re(s2_re),
    .in_im(s2_im),
    .exponent(m1_exponent),
    .out_re(m1_re),
    .out_im(m1_im)
  );

  // Transform groups of 32
  fft_bf2i #(
    .DELAY(16),
    .LINES(LINES)
  ) u_s3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_re(m1_re),
    .in_im(m1_im),
    .phase(s3_phase),
    .inverse(s3_inverse),
    .out_re(s3_re),
    .out_im(s3_im)
  );

  fft_bf2ii #(
    .DELAY(8),
    .LINES(LINES)
  ) u_s4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_re(s3_re),
    .in_im(s3_im),
    .rotate(s4_rotate),
    .phase(s4_phase),
    .inverse(s4_inverse),
    .out_re(s4_re),
    .out_im(s4_im)
  );

  fft_cmult u_m2 (
    .clk(clk),
    .in_re(s4_re),
    .in_im(s4_im),
    .exponent(m2_exponent),
    .out_re(m2_re),
    .out_im(m2_im)
  );

  // Transform groups of 8
  fft_bf2i #(
    .DELAY(4)
  ) u_s5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_re(m2_re),
    .in_im(m2_im),
    .phase(s5_phase),
    .inverse(s5_inverse),
    .out_re(s5_re),
    .out_im(s5_im)
  );

  fft_bf2ii #(
    .DELAY(2)
  ) u_s6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_re(s5_re),
    .in_im(s5_im),
    .rotate(s6_rotate),
    .phase(s6_phase),
    .inverse(s6_inverse),
    .out_re(s6_re),
    .out_im(s6_im)
  );

  fft_cmult8 u_m3 (
    .clk(clk),
    .in_re(s6_re),
    .in_im(s6_im),
    .exponent(m3_exponent),
    .out_re(m3_re),
    .out_im(m3_im)
  );

  // Finish with a radix-2 stage
  fft_bf2i #(
    .DELAY(1)
  ) u_s7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_re(m3_re),
    .in_im(m3_im),
    .phase(s7_phase),
    .inverse(s7_inverse),
    .out_re(out_re),
    .out_im(out_im)
  );

endmodule
