// Sample framer
module framer (
  input  logic        clk_lx,
  input  logic        lx_rst_n,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        write_enable_lx,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  output logic        pop,
  output logic [15:0] sample_number,
  output logic        fifo_empty,
  output logic        frame_done,
  output logic [7:0]  frame_number,
  output logic        fb_we,
  output logic [7:0]  fb_waddr,
  output logic [31:0] fb_wdata,
  output logic [3:0]  fb_wmask
);

  logic [7:0]  capture_i;
  logic [7:0]  capture_q;
  logic        capture_valid;
  logic [15:0] fifo_data;
  logic        take;
  logic [15:0] sample_data;
  logic        counting;
  logic        second_hop;

  // capture at the pins
  always_ff @(posedge clk_lx) begin
    capture_i <= sample_i;
    capture_q <= sample_q;
  end

  always_ff @(posedge clk_lx or negedge lx_rst_n) begin
    if (!lx_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= write_enable_lx;
    end
  end

  // cross into clk_core
  async_fifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .write_clk    (clk_lx),
    .write_rst_n  (lx_rst_n),
    .write_enable (capture_valid),
    .write_data   ({capture_i, capture_q}),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_flush   (clear),
    .read_enable  (take),
    .read_data    (fifo_data),
    .empty        (fifo_empty)
  );

  // Space the pops at least four cycles apart. A band reset moves the write
  // pointer at once, so the read side can see stale words in the cycles
  // before its clear arrives; the spacing keeps the output pacing intact.
  logic [1:0] take_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_gap <= 2'd3;
    end else if (take) begin
      take_gap <= 2'd0;
    end else if (take_gap != 2'd3) begin
      take_gap <= take_gap + 2'd1;
    end
  end

  assign take = !fifo_empty && !clear && take_gap == 2'd3;

  // number the popped samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= 1'b0;
      counting <= 1'b0;
      sample_number <= '0;
    end else if (clear) begin
      pop <= 1'b0;
      counting <= 1'b0;
      sample_number <= '0;
    end else begin
      pop <= take;
      if (take) begin
        counting <= 1'b1;
        sample_number <= counting ? sample_number + 1'b1 : 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sample_data <= fifo_data;
    end
  end

  // write the frame buffer two samples a word, even samples in the lower half
  assign fb_we = pop;
  assign fb_waddr = {1'b0, sample_number[7:1]};
  assign fb_wdata = {sample_data, sample_data};
  assign fb_wmask = sample_number[0] ? 4'b1100 : 4'b0011;

  // flag each completed frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_hop <= 1'b0;
      frame_done <= 1'b0;
      frame_number <= '0;
    end else if (clear) begin
      second_hop <= 1'b0;
      frame_done <= 1'b0;
      frame_number <= '0;
    end else begin
      frame_done <= pop && second_hop && sample_number[5:0] == 6'd63;
      if (pop && sample_number[5:0] == 6'd63) begin
        second_hop <= 1'b1;
        frame_number <= sample_number[13:6] - 1'b1;
      end
    end
  end

endmodule
