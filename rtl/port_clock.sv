// Macro port clock
module port_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic access,
  output logic port_clk
);

  logic pulse;

  // Rise after a cycle of access and fall one cycle later. The pulse register reads its own output,
  // so it can never rise on two edges in a row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse <= 1'b0;
    end else begin
      pulse <= access && !pulse;
    end
  end

  // drive the macro pin through a clock buffer, the root of the port's generated clock
  sky130_fd_sc_hd__clkbuf_2 u_buffer (
    .A (pulse),
    .X (port_clk)
  );

endmodule
