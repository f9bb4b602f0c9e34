// FFT twiddle multiplier
module fft_cmult (
  input  logic               clk,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic        [6:0]  exponent,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;
  logic signed [23:0] re_cosine_high;
  logic signed [23:0] re_cosine_low;
  logic signed [23:0] im_sine_high;
  logic signed [23:0] im_sine_low;
  logic signed [23:0] re_sine_high;
  logic signed [23:0] re_sine_low;
  logic signed [23:0] im_cosine_high;
  logic signed [23:0] im_cosine_low;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  // Look up the twiddle
  fft_twiddle_rom u_rom (
    .exponent(exponent),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im)
  );

  // Register the operands
  always_ff @(posedge clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
    cosine_high <= twiddle_re[15:8];
    cosine_low <= {1'b0, twiddle_re[7:0]};
    sine_high <= twiddle_im[15:8];
    sine_low <= {1'b0, twiddle_im[7:0]};
  end

  // Split each product into a high and a low 16x8 partial product
  always_ff @(posedge clk) begin
    re_cosine_high <= operand_re * cosine_high;
    re_cosine_low <= operand_re * cosine_low;
    im_sine_high <= operand_im * sine_high;
    im_sine_low <= operand_im * sine_low;
    re_sine_high <= operand_re * sine_high;
    re_sine_low <= operand_re * sine_low;
    im_cosine_high <= operand_im * cosine_high;
    im_cosine_low <= operand_im * cosine_low;
  end

  // Add the partial products with the rounding constant
  always_comb begin
    product_re = re_cosine_high * 32'sd256 + re_cosine_low - im_sine_high * 32'sd256 - im_sine_low + 32'sd8192;
    product_im = re_sine_high * 32'sd256 + re_sine_low + im_cosine_high * 32'sd256 + im_cosine_low + 32'sd8192;
  end

  // Drop the 14 fraction bits
  always_ff @(posedge clk) begin
    rounded_re <= product_re[31:14];
    rounded_im <= product_im[31:14];
  end

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= saturate(rounded_re);
    out_im <= saturate(rounded_im);
  end

endmodule
