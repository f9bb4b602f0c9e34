// History read comparison
module sram_1024x8_reads (
  input logic       clk,
  input logic       we,
  input logic [9:0] waddr,
  input logic [7:0] wdata,
  input logic       re,
  input logic [9:0] raddr
);

  logic [7:0] rdata [2];
  logic [1:0] read_due;

  sram_1024x8 u_original (
    .clk (clk), .we (we), .waddr (waddr), .wdata (wdata), .re (re), .raddr (raddr), .rdata (rdata[0])
  );

  sram_1024x8_mutated u_mutated (
    .clk (clk), .we (we), .waddr (waddr), .wdata (wdata), .re (re), .raddr (raddr), .rdata (rdata[1])
  );

  // follow each read to the cycle in which its data is taken
  always_ff @(posedge clk) begin
    read_due <= {read_due[0], re};
  end

  // Both readers take the history word only two cycles after their read: the tracker banks with read_wait[1],
  // inside the open window of their clock, and the ring with ring_read_due[1]. So the read data is compared in
  // that cycle alone.
  always_comb begin
    if (read_due[1]) begin
      assert (rdata[0] == rdata[1]);
    end
  end

endmodule
