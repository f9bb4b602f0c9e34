// FFT interleaved delay lines
module fft_delay_lines #(
  parameter int DELAY = 64,
  parameter int LINES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [15:0] push_re,
  input  logic signed [15:0] push_im,
  output logic signed [15:0] last_re,
  output logic signed [15:0] last_im
);

  localparam int LENGTH = DELAY / LINES;

  logic [LINES-1:0]   phase;
  logic signed [15:0] tail_re [LINES];
  logic signed [15:0] tail_im [LINES];
  logic signed [15:0] select_re;
  logic signed [15:0] select_im;
  logic [$clog2(DELAY+1)-1:0] filled;

  // Step the phase one-hot, so that every gate enable comes straight from a register. The core
  // reset clears it, since an unknown phase would leave every gate unknown in four states.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= LINES'(1);
    end else begin
      phase <= {phase[LINES-2:0], phase[LINES-1]};
    end
  end

  // Shift line p only at phase p
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic               line_clk;
    logic signed [15:0] word_re [LENGTH];
    logic signed [15:0] word_im [LENGTH];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (phase[line]),
      .test_enable (scan_en),
      .gclk        (line_clk)
    );

    always_ff @(posedge line_clk) begin
      word_re[0] <= push_re;
      word_im[0] <= push_im;
      for (int i = 1; i < LENGTH; i++) begin
        word_re[i] <= word_re[i-1];
        word_im[i] <= word_im[i-1];
      end
    end

    assign tail_re[line] = word_re[LENGTH-1];
    assign tail_im[line] = word_im[LENGTH-1];
  end

  // Select the line that shifts at the next edge. Its last word has not moved since that line last
  // shifted, seven edges ago, so the select stays out of the butterfly's loop.
  always_comb begin
    select_re = '0;
    select_im = '0;
    for (int line = 0; line < LINES; line++) begin
      if (phase[(line + LINES - 1) % LINES]) begin
        select_re = select_re | tail_re[line];
        select_im = select_im | tail_im[line];
      end
    end
  end

  // Read one cycle before the butterfly needs the word
  always_ff @(posedge clk) begin
    last_re <= select_re;
    last_im <= select_im;
  end

  // Count the edges since the core reset or scan shift, for the check alone. Scan shift opens every
  // line gate, so the lines move at every edge and the delay holds again only DELAY edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (scan_en) begin
      filled <= '0;
    end else if (filled != DELAY) begin
      filled <= filled + 1'b1;
    end
  end

  // Check that every point leaves exactly DELAY edges after it entered. The lines have no reset, so
  // the check waits until the first point pushed after the core reset comes out. The pipeline still
  // carries unknown points for a while after the reset, so the words compare with ===.
  always_ff @(posedge clk) begin
    if (rst_n && filled == DELAY) begin
      delay_exact: assert ({last_re, last_im} === $past({push_re, push_im}, DELAY))
        else $error("fft_delay_lines: word read is not the point pushed %0d edges before", DELAY);
    end
  end

endmodule
