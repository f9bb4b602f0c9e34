// Synchronizer reset comparison
module sync_bits_reset (
  input logic clk,
  input logic rst_n,
  input logic d
);

  logic       q [2];
  logic       reset_before;
  logic       started;
  logic [1:0] reset_edges;

  sync_bits u_original (.clk (clk), .rst_n (rst_n), .d (d), .q (q[0]));
  sync_bits_mutated u_mutated (.clk (clk), .rst_n (rst_n), .d (d), .q (q[1]));

  // count clock edges in reset, up to 3
  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // The history request is driven from a register that the core reset also clears at once, so it is low
  // throughout a core reset, which lasts at least 16 clk_core cycles. The reader of q shares the synchronizer's
  // reset, so q is compared only outside reset. The mutated stages start unknown, so the run starts in reset.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!d);
    end
    if (rst_n && reset_before) begin
      assume (reset_edges >= 2'd2);
    end
    if (rst_n) begin
      assert (q[0] == q[1]);
    end
  end

endmodule
