// Bin power detector

module detector
  import orkney_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FFT output and slot tags
  input  logic [15:0] fft_re,
  input  logic [15:0] fft_im,
  input  logic        tag_valid,
  input  logic        tag_band,
  input  logic        tag_dir,
  input  logic [6:0]  tag_pos,
  input  logic [6:0]  tag_bin,
  input  logic [7:0]  tag_frame,
  input  logic        tag_first_frame,

  // Band configuration and clears
  input  config_t     config_l1,
  input  config_t     config_l5,
  input  logic        clear_l1,
  input  logic        clear_l5,

  // Noise table
  output logic        noise_re,
  output logic [7:0]  noise_raddr,
  input  logic [31:0] noise_rdata,
  output logic        noise_we,
  output logic [7:0]  noise_waddr,
  output logic [31:0] noise_wdata,

  // Bin stream to the tracker banks
  output logic        det_valid,
  output logic        det_band,
  output logic [6:0]  det_bin,
  output logic [15:0] det_pn,
  output logic        det_hot,
  output logic        det_first,
  output logic        det_last,
  output logic [7:0]  det_frame,
  output logic        det_first_frame
);

  // Stage n holds the bin that left the FFT n cycles earlier. The arrays are
  // declared descending with element 0 unused, because tools name the
  // elements of an ascending array differently, and the register names
  // must match between the RTL and the netlist.
  localparam int LAST = 7;

  logic       valid       [LAST:0];
  logic       band        [LAST:0];
  logic [6:0] bin         [LAST:0];
  logic       first       [5:0];
  logic       last        [5:0];
  logic [7:0] frame       [5:0];
  logic       first_frame [5:0];

  // Band clears, indexed by band
  logic [1:0] band_clear;

  assign band_clear = {clear_l5, clear_l1};

  // Accept forward results only
  logic accept;

  assign accept = tag_valid && !tag_dir && !band_clear[tag_band];

  // Advance the stage tags and drop bins of a band being cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= LAST; n++) begin
        valid[n] <= 1'b0;
        band[n]  <= 1'b0;
        bin[n]   <= 7'd0;
      end
      for (int n = 1; n <= 5; n++) begin
        first[n]       <= 1'b0;
        last[n]        <= 1'b0;
        frame[n]       <= 8'd0;
        first_frame[n] <= 1'b0;
      end
    end else begin
      valid[1]       <= accept;
      band[1]        <= tag_band;
      bin[1]         <= tag_bin;
      first[1]       <= tag_pos == 7'd0;
      last[1]        <= tag_pos == 7'd127;
      frame[1]       <= tag_frame;
      first_frame[1] <= tag_first_frame;
      for (int n = 2; n <= LAST; n++) begin
        valid[n] <= valid[n-1] && !band_clear[band[n-1]];
        band[n]  <= band[n-1];
        bin[n]   <= bin[n-1];
      end
      for (int n = 2; n <= 5; n++) begin
        first[n]       <= first[n-1];
        last[n]        <= last[n-1];
        frame[n]       <= frame[n-1];
        first_frame[n] <= first_frame[n-1];
      end
    end
  end

  // Stage 1: capture the bin
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  always_ff @(posedge clk) begin
    sample_re <= fft_re;
    sample_im <= fft_im;
  end

  // Stage 2: square both parts
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic [30:0]        square_re;
  logic [30:0]        square_im;

  assign product_re = sample_re * sample_re;
  assign product_im = sample_im * sample_im;

  always_ff @(posedge clk) begin
    square_re <= product_re[30:0];
    square_im <= product_im[30:0];
  end

  // Read the old noise word as the bin arrives, so that it is captured for stage 4
  assign noise_re    = accept;
  assign noise_raddr = {tag_band, tag_bin};

  // Stage 3: bin power
  logic [31:0] power;

  always_ff @(posedge clk) begin
    power <= square_re + square_im;
  end

  // Stage 4: narrow the power
  logic [3:0]  power_shift;
  logic [31:0] shifted;
  logic [15:0] narrowed;

  assign power_shift = band[3] ? config_l5.power_shift : config_l1.power_shift;
  assign shifted     = power >> power_shift;

  always_ff @(posedge clk) begin
    narrowed <= (|shifted[31:16]) ? 16'hffff : shifted[15:0];
  end

  // Per-band state: the band has left its warm-up frames since its restart
  logic settled_l1;
  logic settled_l5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_l1 <= 1'b0;
    end else if (clear_l1) begin
      settled_l1 <= 1'b0;
    end else if (valid[4] && !band[4] && |frame[4][7:4]) begin
      settled_l1 <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_l5 <= 1'b0;
    end else if (clear_l5) begin
      settled_l5 <= 1'b0;
    end else if (valid[4] && band[4] && |frame[4][7:4]) begin
      settled_l5 <= 1'b1;
    end
  end

  // Frames 0 to 15 since the restart call no bin hot, so the floor follows pn uncapped
  logic warm_up;

  assign warm_up = !(band[4] ? settled_l5 : settled_l1) && !(|frame[4][7:4]);

  // Compare with the old threshold, mask the table on a band's first frame
  logic [15:0] old_threshold;
  logic [15:0] old_floor;
  logic [15:0] capped;
  logic        hot;

  assign old_threshold = noise_rdata[31:16];
  assign old_floor     = noise_rdata[15:0];
  assign hot           = !warm_up && narrowed > old_threshold;
  assign capped        = hot ? old_threshold : narrowed;

  // Stage 5: bin stream out, floor step
  logic [15:0]        floor_base;
  logic signed [16:0] floor_step;

  always_ff @(posedge clk) begin
    det_pn <= narrowed;
    if (first_frame[4]) begin
      floor_base <= narrowed;
      floor_step <= 17'sd0;
    end else begin
      floor_base <= old_floor;
      floor_step <= $signed({1'b0, capped}) - $signed({1'b0, old_floor});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_hot <= 1'b0;
    end else begin
      det_hot <= hot;
    end
  end

  assign det_valid       = valid[5];
  assign det_band        = band[5];
  assign det_bin         = bin[5];
  assign det_first       = first[5];
  assign det_last        = last[5];
  assign det_frame       = frame[5];
  assign det_first_frame = first_frame[5];

  // Stage 6: new floor
  logic [2:0]         nf_shift;
  logic signed [16:0] floor_sum;
  logic [15:0]        floor_new;

  assign nf_shift  = band[5] ? config_l5.nf_shift : config_l1.nf_shift;
  assign floor_sum = $signed({1'b0, floor_base}) + (floor_step >>> nf_shift);

  always_ff @(posedge clk) begin
    floor_new <= floor_sum[15:0];
  end

  // Stage 7: threshold product
  logic [7:0]  thr_mult;
  logic [23:0] threshold_product;
  logic [15:0] floor_hold;

  assign thr_mult = band[6] ? config_l5.thr_mult : config_l1.thr_mult;

  always_ff @(posedge clk) begin
    threshold_product <= floor_new * thr_mult;
    floor_hold        <= floor_new;
  end

  // Write the new word back
  logic [15:0] threshold_new;

  assign threshold_new = (|threshold_product[23:19]) ? 16'hffff : threshold_product[18:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_we <= 1'b0;
    end else begin
      noise_we <= valid[LAST] && !band_clear[band[LAST]];
    end
  end

  always_ff @(posedge clk) begin
    noise_waddr <= {band[LAST], bin[LAST]};
    noise_wdata <= {threshold_new, floor_hold};
  end

endmodule
