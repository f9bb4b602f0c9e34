// Scheduler probe
module schedule_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [8:0] cycle,
  input logic [1:0] frame_done,
  input logic [1:0] clear,
  input logic [1:0] pending_l1,
  input logic [1:0] pending_l5,
  input logic [7:0] oldest_l1,
  input logic [7:0] oldest_l5
);

  logic [1:0] pending [2];
  logic [7:0] oldest [2];

  assign pending[0] = pending_l1;
  assign pending[1] = pending_l5;
  assign oldest[0] = oldest_l1;
  assign oldest[1] = oldest_l5;

  initial begin
    orkney_aj_tb.schedule_probe_present = 1'b1;
  end

  // Sample on the clock edge, so each value is the one of the cycle that ends there.
  always @(posedge clk) begin
    logic [8:0] offset;
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        offset = cycle - 9'(b * 256);

        // count frames ready one cycle before, at and one cycle after the band's forward slot start
        if (frame_done[b] && !clear[b] && (offset == 9'd511 || offset <= 9'd1)) begin
          orkney_aj_tb.slot_edge_ready[b][offset == 9'd511 ? 0 : int'(offset) + 1]++;
        end

        // count forward slot starts with two complete frames waiting
        if (offset == 9'd0 && !clear[b] && pending[b] == 2'd2) begin
          orkney_aj_tb.slot_edge_pairs[b]++;
          $display("[%10.3f us] probe: %s frames %0d and %0d wait together at a forward slot start",
                   $realtime / 1000.0, b == 0 ? "L1" : "L5", oldest[b], 8'(oldest[b] + 8'd1));
        end
      end
    end
  end

endmodule

bind transform_sched schedule_probe u_schedule_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .cycle      (cycle),
  .frame_done (frame_done),
  .clear      (clear),
  .pending_l1 (pending[0]),
  .pending_l5 (pending[1]),
  .oldest_l1  (oldest_frame[0]),
  .oldest_l5  (oldest_frame[1])
);
