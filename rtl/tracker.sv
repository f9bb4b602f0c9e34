// Swept-jammer tracker

module tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Band configuration
  input  logic [3:0]  gate,
  input  logic [2:0]  alpha_shift,
  input  logic [2:0]  beta_shift,
  input  logic [2:0]  miss_limit,
  input  logic [3:0]  notch_guard,

  // Incoming bin, one cycle ahead of the search stage
  input  logic        bin_accept,
  input  logic [6:0]  bin_number,

  // Search stage
  input  logic        search_first,
  input  logic        search_hot,
  input  logic [6:0]  search_bin,
  input  logic [15:0] search_pn,
  output logic        claim,

  // End-of-frame update
  input  logic        update,
  input  logic        acquire,
  input  logic        acquire_found,
  input  logic [6:0]  acquire_bin,
  input  logic        previous_valid,
  input  logic [6:0]  previous_bin,
  output logic [7:0]  history_byte,

  // State and notch
  output logic        active,
  output logic [6:0]  notch_centre,
  output logic [7:0]  notch_halfwidth
);

  logic [14:0] frequency;
  logic [15:0] rate;
  logic [2:0]  miss_count;
  logic [14:0] prediction;
  logic [6:0]  predicted_bin;

  // Predict the next frame's frequency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prediction    <= 15'd0;
      predicted_bin <= 7'd0;
    end else if (clear) begin
      prediction    <= 15'd0;
      predicted_bin <= 7'd0;
    end else begin
      prediction    <= frequency + rate[14:0];
      predicted_bin <= prediction[14:8] + {6'd0, prediction[7]};
    end
  end

  // Gate the incoming bin, and claim twice the gate against sidelobe tracks
  logic [6:0] distance_up;
  logic [6:0] distance_down;
  logic       in_gate;
  logic       in_claim;
  logic       gated;

  assign distance_up   = bin_number - predicted_bin;
  assign distance_down = predicted_bin - bin_number;
  assign in_gate       = distance_up <= {3'd0, gate} || distance_down <= {3'd0, gate};
  assign in_claim      = distance_up <= {2'd0, gate, 1'b0} || distance_down <= {2'd0, gate, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gated <= 1'b0;
      claim <= 1'b0;
    end else begin
      gated <= bin_accept && active && in_gate;
      claim <= bin_accept && active && in_claim;
    end
  end

  // Compare and hold the peak of the gate
  logic        found;
  logic [15:0] peak_pn;
  logic [6:0]  peak_bin;
  logic        replace;

  assign replace = gated && search_hot && (search_first || search_pn > peak_pn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found    <= 1'b0;
      peak_pn  <= 16'd0;
      peak_bin <= 7'd0;
    end else if (clear) begin
      found    <= 1'b0;
      peak_pn  <= 16'd0;
      peak_bin <= 7'd0;
    end else if (search_first || replace) begin
      found    <= replace;
      peak_pn  <= replace ? search_pn : 16'd0;
      peak_bin <= replace ? search_bin : 7'd0;
    end
  end

  // Record the peak, or the acquisition candidate
  always_comb begin
    if (active) begin
      history_byte = {found, peak_bin};
    end else if (acquire) begin
      history_byte = {acquire_found, acquire_bin};
    end else begin
      history_byte = 8'd0;
    end
  end

  // Update step 1: prediction error
  logic        step;
  logic [14:0] error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step  <= 1'b0;
      error <= 15'd0;
    end else if (clear) begin
      step  <= 1'b0;
      error <= 15'd0;
    end else begin
      step <= update;
      if (update) begin
        error <= {peak_bin, 8'd0} - prediction;
      end
    end
  end

  // Update step 2: alpha-beta filter and miss count
  logic signed [14:0] error_alpha;
  logic signed [14:0] error_beta;
  logic signed [16:0] rate_sum;
  logic [15:0]        rate_tracked;
  logic [2:0]         miss_next;
  logic [6:0]         acquire_step;

  assign error_alpha  = $signed(error) >>> alpha_shift;
  assign error_beta   = $signed(error) >>> beta_shift;
  assign rate_sum     = $signed(rate) + error_beta;
  assign miss_next    = miss_count + 3'd1;
  assign acquire_step = acquire_bin - previous_bin;

  // Acquire only a candidate that moved at most the gate since the previous frame
  logic [6:0] acquire_back;
  logic       acquire_near;

  assign acquire_back = previous_bin - acquire_bin;
  assign acquire_near = acquire_step <= {3'd0, gate} || acquire_back <= {3'd0, gate};

  always_comb begin
    if (rate_sum > 17'sd32767) begin
      rate_tracked = 16'h7fff;
    end else if (rate_sum < -17'sd32768) begin
      rate_tracked = 16'h8000;
    end else begin
      rate_tracked = rate_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      frequency  <= 15'd0;
      rate       <= 16'd0;
      miss_count <= 3'd0;
    end else if (clear) begin
      active     <= 1'b0;
      frequency  <= 15'd0;
      rate       <= 16'd0;
      miss_count <= 3'd0;
    end else if (step) begin
      if (active && found) begin
        frequency  <= prediction + error_alpha;
        rate       <= rate_tracked;
        miss_count <= 3'd0;
      end else if (active && miss_next >= miss_limit) begin
        active     <= 1'b0;
        frequency  <= 15'd0;
        rate       <= 16'd0;
        miss_count <= 3'd0;
      end else if (active) begin
        frequency  <= prediction;
        miss_count <= miss_next;
      end else if (acquire && acquire_found && previous_valid && acquire_near) begin
        active     <= 1'b1;
        frequency  <= {acquire_bin, 8'd0};
        rate       <= {acquire_step[6], acquire_step, 8'd0};
        miss_count <= 3'd0;
      end
    end
  end

  // Update step 3: notch from the new state
  logic        notch_step;
  logic [15:0] rate_negated;
  logic [16:0] rate_rounded;

  assign rate_negated = ~rate;
  assign rate_rounded = rate[15] ? {1'b0, rate_negated} + 17'd129 : {1'b0, rate} + 17'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_step <= 1'b0;
    end else begin
      notch_step <= step && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_centre    <= 7'd0;
      notch_halfwidth <= 8'd0;
    end else if (clear) begin
      notch_centre    <= 7'd0;
      notch_halfwidth <= 8'd0;
    end else if (notch_step) begin
      notch_centre    <= frequency[14:8] + {6'd0, frequency[7]};
      notch_halfwidth <= rate_rounded[15:8] + {4'd0, notch_guard};
    end
  end

endmodule
