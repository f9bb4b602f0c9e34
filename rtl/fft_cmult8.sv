// FFT twiddle multiplier for groups of 8
module fft_cmult8 (
  input  logic               clk,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic        [6:0]  exponent,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Only exponents 0, 16, 32 and 48 reach this stage. Twiddles 16 and 48 are 11585 * (1 - j) and
  // 11585 * (-1 - j), so each product is 11585 times a sum or a difference of the operands.
  localparam logic signed [31:0] DIAGONAL = 32'sd11585;

  logic        [1:0]  operand_select;
  logic signed [16:0] operand_sum;
  logic signed [16:0] operand_difference;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic               product_negate;
  logic signed [31:0] round_im;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  // Register the operands with their sum and difference
  always_ff @(posedge clk) begin
    operand_select <= exponent[5:4];
    operand_sum <= in_re + in_im;
    operand_difference <= in_im - in_re;
    operand_re <= in_re;
    operand_im <= in_im;
  end

  // Scale by the twiddle, leaving the negate of the imaginary part to the next stage
  always_ff @(posedge clk) begin
    case (operand_select)
      2'd0: begin
        product_re <= operand_re * 32'sd16384;
        product_im <= operand_im * 32'sd16384;
      end
      2'd1: begin
        product_re <= operand_sum * DIAGONAL;
        product_im <= operand_difference * DIAGONAL;
      end
      2'd2: begin
        product_re <= operand_im * 32'sd16384;
        product_im <= operand_re * 32'sd16384;
      end
      default: begin
        product_re <= operand_difference * DIAGONAL;
        product_im <= operand_sum * DIAGONAL;
      end
    endcase
    product_negate <= operand_select[1];
  end

  // Round and drop the 14 fraction bits
  always_comb begin
    if (product_negate) begin
      round_im = 32'sd8192 - product_im;
    end else begin
      round_im = 32'sd8192 + product_im;
    end
  end

  always_ff @(posedge clk) begin
    rounded_re <= 18'((product_re + 32'sd8192) >>> 14);
    rounded_im <= 18'(round_im >>> 14);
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
