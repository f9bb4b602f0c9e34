// FFT radix-2 feedback butterfly
module fft_bf2i #(
  parameter int DELAY = 64,
  parameter int LINES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               phase,
  input  logic               inverse,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic signed [15:0] delayed_re;
  logic signed [15:0] delayed_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [15:0] push_re;
  logic signed [15:0] push_im;

  // Halve a forward sum, saturate an inverse one
  function automatic logic signed [15:0] narrow(input logic signed [16:0] value, input logic saturating);
    if (!saturating) begin
      return value[16:1];
    end
    if (value[16] != value[15]) begin
      return value[16] ? -16'sd32768 : 16'sd32767;
    end
    return value[15:0];
  endfunction

  // Combine the delayed and the incoming point
  always_comb begin
    sum_re = delayed_re + in_re;
    sum_im = delayed_im + in_im;
    difference_re = delayed_re - in_re;
    difference_im = delayed_im - in_im;
  end

  // Store the incoming point in the first half, the difference in the second
  always_comb begin
    if (phase) begin
      push_re = narrow(difference_re, inverse);
      push_im = narrow(difference_im, inverse);
    end else begin
      push_re = in_re;
      push_im = in_im;
    end
  end

  // Delay through interleaved lines, or through one line that shifts at every edge
  if (LINES > 1) begin : g_interleaved
    fft_delay_lines #(
      .DELAY(DELAY),
      .LINES(LINES)
    ) u_lines (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push_re(push_re),
      .push_im(push_im),
      .last_re(delayed_re),
      .last_im(delayed_im)
    );
  end else begin : g_single
    logic signed [15:0] delay_re [DELAY];
    logic signed [15:0] delay_im [DELAY];

    always_ff @(posedge clk) begin
      delay_re[0] <= push_re;
      delay_im[0] <= push_im;
      for (int i = 1; i < DELAY; i++) begin
        delay_re[i] <= delay_re[i-1];
        delay_im[i] <= delay_im[i-1];
      end
    end

    assign delayed_re = delay_re[DELAY-1];
    assign delayed_im = delay_im[DELAY-1];
  end

  // Send the sum in the second half, the stored difference in the first
  always_ff @(posedge clk) begin
    if (phase) begin
      out_re <= narrow(sum_re, inverse);
      out_im <= narrow(sum_im, inverse);
    end else begin
      out_re <= delayed_re;
      out_im <= delayed_im;
    end
  end

endmodule
