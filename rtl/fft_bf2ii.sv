// FFT radix-2 feedback butterfly with -j rotation
module fft_bf2ii #(
  parameter int DELAY = 32,
  parameter int LINES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               rotate,
  input  logic               phase,
  input  logic               inverse,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;
  logic               rotated_phase;
  logic               rotated_inverse;

  // Multiply by -j with a saturating negate, one stage ahead of the butterfly
  always_ff @(posedge clk) begin
    if (rotate) begin
      rotated_re <= in_im;
      rotated_im <= (in_re == -16'sd32768) ? 16'sd32767 : -in_re;
    end else begin
      rotated_re <= in_re;
      rotated_im <= in_im;
    end
    rotated_phase <= phase;
    rotated_inverse <= inverse;
  end

  // Combine the quarters
  fft_bf2i #(
    .DELAY(DELAY),
    .LINES(LINES)
  ) u_butterfly (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_re(rotated_re),
    .in_im(rotated_im),
    .phase(rotated_phase),
    .inverse(rotated_inverse),
    .out_re(out_re),
    .out_im(out_im)
  );

endmodule
