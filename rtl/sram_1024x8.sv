// 1024 x 8 memory
module sram_1024x8 (
  input  logic        clk,
  input  logic        we,
  input  logic [9:0]  waddr,
  input  logic [7:0]  wdata,
  input  logic        re,
  input  logic [9:0]  raddr,
  output logic [7:0]  rdata
);

  logic [7:0] read_word;

  // write on port 0, read on port 1
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~we),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (waddr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~re),
    .addr1  (raddr),
    .dout1  (read_word)
  );

  // capture read data beside the macro pins
  always_ff @(posedge clk) begin
    rdata <= read_word;
  end

endmodule
