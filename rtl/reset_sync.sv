// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;
  logic       clear_n;

  // Hold the clear off in scan mode as well as the output. The stage flops are on the chains, and
  // a clear from a low reset port would win over their scan input.
  assign clear_n = rst_n_in | scan_mode;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // hold released in scan mode
  assign rst_n_out = stage[1] | scan_mode;

endmodule
