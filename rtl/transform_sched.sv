// Transform scheduler
module transform_sched
  import orkney_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // band state, index 0 is L1 and 1 is L5
  input  logic [1:0]  frame_done,
  input  logic [7:0]  frame_number_l1,
  input  logic [7:0]  frame_number_l5,
  input  logic [1:0]  clear,
  input  logic [1:0]  restart_count_l1,
  input  logic [1:0]  restart_count_l5,
  input  logic [1:0]  notch_enable,
  output logic [1:0]  fwd_start,
  output logic [1:0]  overrun,

  // notches from the tracker banks
  input  logic [TRACKERS_PER_BAND-1:0]      notch_active_l1,
  input  logic [TRACKERS_PER_BAND-1:0][6:0] notch_centre_l1,
  input  logic [TRACKERS_PER_BAND-1:0][7:0] notch_halfwidth_l1,
  input  logic [TRACKERS_PER_BAND-1:0]      notch_active_l5,
  input  logic [TRACKERS_PER_BAND-1:0][6:0] notch_centre_l5,
  input  logic [TRACKERS_PER_BAND-1:0][7:0] notch_halfwidth_l5,

  // schedule
  output logic [8:0]  cycle,

  // frame buffer reads
  output logic        fb_l1_re,
  output logic        fb_l5_re,
  output logic [7:0]  fb_raddr,
  input  logic [31:0] fb_l1_rdata,
  input  logic [31:0] fb_l5_rdata,

  // spectrum buffer
  output logic        spectrum_re,
  output logic [8:0]  spectrum_raddr,
  input  logic [31:0] spectrum_rdata,
  output logic        spectrum_we,
  output logic [8:0]  spectrum_waddr,
  output logic [31:0] spectrum_wdata,

  // FFT input
  output logic [15:0] fft_in_re,
  output logic [15:0] fft_in_im,
  output logic        fft_in_dir,
  output logic [6:0]  fft_in_pos,

  // FFT output and its tags
  input  logic [15:0] fft_out_re,
  input  logic [15:0] fft_out_im,
  output logic        tag_valid,
  output logic        tag_band,
  output logic        tag_dir,
  output logic [6:0]  tag_pos,
  output logic [6:0]  tag_bin,
  output logic [7:0]  tag_frame,
  output logic        tag_first_frame,
  output logic        tag_parity,

  // excision pulses, index 0 is L1
  output logic [1:0]  excised
);

  localparam int RESULT_DELAY = SCHED_DELAY + FFT_LATENCY;
  localparam logic [8:0] TAG_OFFSET = 9'(RESULT_DELAY - 1);

  typedef struct packed {
    logic       band;
    logic       dir;
    logic [7:0] frame;
    logic       first_frame;
    logic [1:0] restart_count;
  } slot_t;

  logic        slot_start;
  logic [1:0]  slot;
  logic        slot_band;
  logic        slot_dir;
  logic [1:0]  restart_count [2];
  logic [7:0]  frame_number [2];

  logic [1:0]  pending [2];
  logic [7:0]  oldest_frame [2];
  logic [1:0]  first_pending;
  logic [1:0]  take;

  slot_t       forward_slot [2];
  slot_t       next_slot;
  slot_t       slot_table [4];
  slot_t       current_slot;
  logic [1:0]  forward_valid;
  logic        next_valid;
  logic [3:0]  slot_valid;
  logic        current_valid;

  logic [6:0]  read_pos;
  logic [6:0]  window_index;
  logic [15:0] window_weight;

  logic        valid_b;
  logic        band_b;
  logic        dir_b;
  logic [15:0] weight_b;
  logic [TRACKERS_PER_BAND-1:0][6:0] offset_b;
  logic [TRACKERS_PER_BAND-1:0]      notch_hit;

  logic        valid_c;
  logic        band_c;
  logic        dir_c;
  logic [15:0] weight_c;
  logic        mask_c;
  logic [6:0]  pos_b;
  logic [6:0]  pos_c;

  logic        valid_d;
  logic        band_d;
  logic        dir_d;
  logic [15:0] weight_d;
  logic        mask_d;
  logic [6:0]  pos_d;

  logic        valid_e;
  logic        band_e;
  logic        dir_e;
  logic [15:0] weight_e;
  logic        mask_e;
  logic [6:0]  pos_e;

  logic        early_read;
  logic        late_read;
  logic [31:0] spectrum_early;
  logic [31:0] spectrum_word;
  logic [31:0] frame_word;
  logic [15:0] frame_second;
  logic [15:0] sample_word;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;

  logic        dir_f;
  logic signed [3:0]  high_i;
  logic signed [3:0]  high_q;
  logic signed [16:0] weight_signed;
  logic signed [19:0] high_product_i;
  logic signed [19:0] high_product_q;
  logic [19:0] low_product_i;
  logic [19:0] low_product_q;
  logic [31:0] inverse_word;
  logic signed [23:0] windowed_i;
  logic signed [23:0] windowed_q;

  logic [8:0]  tag_cycle;
  slot_t       tag_slot;
  logic        tag_slot_valid;

  logic [1:0]  inverse_notched;
  logic        tag_notched;

  logic        write_late;
  logic [8:0]  write_late_address;
  logic [31:0] write_late_data;

  assign restart_count[0] = restart_count_l1;
  assign restart_count[1] = restart_count_l5;
  assign frame_number[0] = frame_number_l1;
  assign frame_number[1] = frame_number_l5;

  // decode the slots: 0 L1 forward, 1 L5 inverse, 2 L5 forward, 3 L1 inverse
  assign slot = cycle[8:7];
  assign slot_start = cycle[6:0] == 7'd0;
  assign slot_band = slot[1] ^ slot[0];
  assign slot_dir = slot[0];

  // count the schedule period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 9'd0;
    end else begin
      cycle <= cycle + 9'd1;
    end
  end

  // queue complete frames per band
  for (genvar b = 0; b < 2; b++) begin : g_queue
    logic [1:0] remaining;

    assign take[b] = slot_start && !slot_dir && slot_band == 1'(b) && pending[b] != 2'd0 && !clear[b];
    assign remaining = pending[b] - 2'(take[b]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[b] <= 2'd0;
        oldest_frame[b] <= 8'd0;
        first_pending[b] <= 1'b1;
        overrun[b] <= 1'b0;
        fwd_start[b] <= 1'b0;
      end else begin
        overrun[b] <= 1'b0;
        fwd_start[b] <= take[b];
        if (clear[b]) begin
          pending[b] <= 2'd0;
          oldest_frame[b] <= 8'd0;
          first_pending[b] <= 1'b1;
        end else begin
          if (take[b]) begin
            first_pending[b] <= 1'b0;
            oldest_frame[b] <= oldest_frame[b] + 8'd1;
          end

          // flag a third complete frame, which would overwrite the oldest in the frame buffer
          if (frame_done[b] && remaining == 2'd2) begin
            overrun[b] <= 1'b1;
            pending[b] <= remaining;
          end else if (frame_done[b]) begin
            pending[b] <= remaining + 2'd1;
          end else begin
            pending[b] <= remaining;
          end

          if (frame_done[b] && remaining == 2'd0) begin
            oldest_frame[b] <= frame_number[b];
          end
        end
      end
    end
  end

  // describe the slot that starts
  always_comb begin
    if (slot_dir) begin
      next_slot = forward_slot[slot_band];
      next_slot.dir = 1'b1;
      next_valid = forward_valid[slot_band] && !clear[slot_band] &&
                   forward_slot[slot_band].restart_count == restart_count[slot_band];
    end else begin
      next_valid = take[slot_band];
      next_slot.band = slot_band;
      next_slot.dir = 1'b0;
      next_slot.frame = oldest_frame[slot_band];
      next_slot.first_frame = first_pending[slot_band];
      next_slot.restart_count = restart_count[slot_band];
    end
  end

  // keep slot descriptors until their results leave the FFT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 2'b00;
      slot_valid <= 4'b0000;
      current_valid <= 1'b0;
    end else if (slot_start) begin
      slot_valid[slot] <= next_valid;
      current_valid <= next_valid;
      if (!slot_dir) begin
        forward_valid[slot_band] <= next_valid;
      end
    end
  end

  // Leave the descriptor fields and the tags without reset, to keep the reset fan-out short.
  // The valid bits qualify every use of them.
  always_ff @(posedge clk) begin
    read_pos <= cycle[6:0];
    if (slot_start) begin
      slot_table[slot] <= next_slot;
      current_slot <= next_slot;
      if (!slot_dir) begin
        forward_slot[slot_band] <= next_slot;
      end
    end
  end

  // Read the frame two samples a word, so the frame buffer sees a read every other cycle
  assign fb_raddr = {1'b0, current_slot.frame[1:0] + {1'b0, read_pos[6]}, read_pos[5:1]};
  assign fb_l1_re = current_valid && !current_slot.dir && !current_slot.band && !read_pos[0];
  assign fb_l5_re = current_valid && !current_slot.dir && current_slot.band && !read_pos[0];

  // Read bins 0 to 63 of the spectrum one cycle early, from the slot's own descriptor as it starts.
  // The banks alternate along the bins except between 63 and 64, which then lie two cycles apart.
  assign early_read = slot_dir && !cycle[6] && forward_valid[slot_band];
  assign late_read = current_valid && current_slot.dir && read_pos[6];
  assign spectrum_re = early_read || late_read;

  always_comb begin
    if (early_read) begin
      spectrum_raddr = {slot_band, forward_slot[slot_band].frame[0], cycle[6:0]};
    end else begin
      spectrum_raddr = {current_slot.band, current_slot.frame[0], read_pos};
    end
  end

  // mirror the window for the second half
  assign window_index = read_pos > 7'd64 ? 7'd0 - read_pos : read_pos;

  window_rom u_window (
    .index  (window_index),
    .weight (window_weight)
  );

  // look up the weight and the notch offsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      band_b <= 1'b0;
      dir_b <= 1'b0;
    end else begin
      valid_b <= current_valid;
      band_b <= current_slot.band;
      dir_b <= current_slot.dir;
    end
  end

  always_ff @(posedge clk) begin
    weight_b <= window_weight;
    pos_b <= read_pos;
    for (int t = 0; t < TRACKERS_PER_BAND; t++) begin
      offset_b[t] <= read_pos - (current_slot.band ? notch_centre_l5[t] : notch_centre_l1[t]);
    end
  end

  // test each tracker's notch on the bin distance
  always_comb begin
    for (int t = 0; t < TRACKERS_PER_BAND; t++) begin
      logic [6:0] distance;
      distance = offset_b[t][6] ? 7'd0 - offset_b[t] : offset_b[t];
      if (band_b) begin
        notch_hit[t] = notch_active_l5[t] && {1'b0, distance} <= notch_halfwidth_l5[t];
      end else begin
        notch_hit[t] = notch_active_l1[t] && {1'b0, distance} <= notch_halfwidth_l1[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      band_c <= 1'b0;
      dir_c <= 1'b0;
      mask_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
      band_c <= band_b;
      dir_c <= dir_b;
      mask_c <= notch_enable[band_b] && |notch_hit;
    end
  end

  always_ff @(posedge clk) begin
    weight_c <= weight_b;
    pos_c <= pos_b;
  end

  // wait two cycles more for the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= 1'b0;
      band_d <= 1'b0;
      dir_d <= 1'b0;
      mask_d <= 1'b0;
      valid_e <= 1'b0;
      band_e <= 1'b0;
      dir_e <= 1'b0;
      mask_e <= 1'b0;
    end else begin
      valid_d <= valid_c;
      band_d <= band_c;
      dir_d <= dir_c;
      mask_d <= mask_c;
      valid_e <= valid_d;
      band_e <= band_d;
      dir_e <= dir_d;
      mask_e <= mask_d;
    end
  end

  always_ff @(posedge clk) begin
    weight_d <= weight_c;
    pos_d <= pos_c;
    weight_e <= weight_d;
    pos_e <= pos_d;
  end

  // Mark each band's inverse slot whose frame had a bin zeroed. The bit belongs to the slot's
  // descriptor and is read with the slot's results, long after the mask stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_notched <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (slot_start && slot_dir && slot_band == 1'(b)) begin
          inverse_notched[b] <= 1'b0;
        end else if (valid_c && dir_c && mask_c && band_c == 1'(b)) begin
          inverse_notched[b] <= 1'b1;
        end
      end
    end
  end

  // Take even positions from the frame word as it arrives and keep the odd one for the next cycle
  assign frame_word = band_e ? fb_l5_rdata : fb_l1_rdata;
  assign sample_word = pos_e[0] ? frame_second : frame_word[15:0];

  always_ff @(posedge clk) begin
    frame_second <= frame_word[31:16];
  end

  // realign the bins read one cycle early
  always_ff @(posedge clk) begin
    spectrum_early <= spectrum_rdata;
  end

  assign spectrum_word = pos_e[6] ? spectrum_rdata : spectrum_early;

  // split the window product into two short partial products
  assign sample_i = valid_e ? sample_word[15:8] : 8'd0;
  assign sample_q = valid_e ? sample_word[7:0] : 8'd0;
  assign high_i = sample_i[7:4];
  assign high_q = sample_q[7:4];
  assign weight_signed = {1'b0, weight_e};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_f <= 1'b0;
    end else begin
      dir_f <= dir_e;
    end
  end

  always_ff @(posedge clk) begin
    high_product_i <= high_i * weight_signed;
    high_product_q <= high_q * weight_signed;
    low_product_i <= sample_i[3:0] * weight_e;
    low_product_q <= sample_q[3:0] * weight_e;

    // swap real and imaginary parts and apply the notch mask
    if (valid_e && !mask_e) begin
      inverse_word <= {spectrum_word[15:0], spectrum_word[31:16]};
    end else begin
      inverse_word <= 32'd0;
    end
  end

  // add the partial products and scale by 1/256
  assign windowed_i = {high_product_i, 4'd0} + {4'd0, low_product_i};
  assign windowed_q = {high_product_q, 4'd0} + {4'd0, low_product_q};

  always_ff @(posedge clk) begin
    if (dir_f) begin
      fft_in_re <= inverse_word[31:16];
      fft_in_im <= inverse_word[15:0];
    end else begin
      fft_in_re <= windowed_i[23:8];
      fft_in_im <= windowed_q[23:8];
    end
  end

  // derive the input position and direction from the schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_in_pos <= 7'd0;
      fft_in_dir <= 1'b0;
    end else begin
      {fft_in_dir, fft_in_pos} <= 8'(cycle - 9'(SCHED_DELAY - 1));
    end
  end

  // tag each FFT result with its slot
  assign tag_cycle = cycle - TAG_OFFSET;
  assign tag_slot = slot_table[tag_cycle[8:7]];
  assign tag_slot_valid = slot_valid[tag_cycle[8:7]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= tag_slot_valid && !clear[tag_slot.band] &&
                   tag_slot.restart_count == restart_count[tag_slot.band];
    end
  end

  always_ff @(posedge clk) begin
    tag_band <= tag_slot.band;
    tag_dir <= tag_slot.dir;
    tag_pos <= tag_cycle[6:0];
    tag_bin <= bitrev7(tag_cycle[6:0]);
    tag_frame <= tag_slot.frame;
    tag_first_frame <= tag_slot.first_frame;
    tag_parity <= tag_slot.frame[0];
    tag_notched <= inverse_notched[tag_slot.band];
  end

  // Pulse with an admitted inverse frame's last result, so that a frame dropped by a clear or a
  // restart on its way through the FFT sets no flag
  for (genvar b = 0; b < 2; b++) begin : g_excised
    assign excised[b] = tag_valid && tag_dir && tag_notched && tag_band == 1'(b) && tag_pos == 7'd127;
  end

  // Store forward results in the spectrum buffer, from position 64 on one cycle late. Positions 63
  // and 64 (bins 126 and 1) fall in one bank, and the delay keeps the stream's banks alternating.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_late <= 1'b0;
    end else begin
      write_late <= tag_valid && !tag_dir && tag_pos[6];
    end
  end

  always_ff @(posedge clk) begin
    write_late_address <= {tag_band, tag_parity, tag_bin};
    write_late_data <= {fft_out_re, fft_out_im};
  end

  assign spectrum_we = (tag_valid && !tag_dir && !tag_pos[6]) || write_late;
  assign spectrum_waddr = write_late ? write_late_address : {tag_band, tag_parity, tag_bin};
  assign spectrum_wdata = write_late ? write_late_data : {fft_out_re, fft_out_im};

endmodule
