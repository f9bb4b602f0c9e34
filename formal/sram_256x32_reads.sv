// Frame buffer read comparison
module sram_256x32_reads (
  input logic        clk,
  input logic        we,
  input logic [7:0]  waddr,
  input logic [31:0] wdata,
  input logic [3:0]  wmask,
  input logic        re,
  input logic [7:0]  raddr
);

  logic [31:0] rdata [2];
  logic [1:0]  read_due;

  sram_256x32 u_original (
    .clk (clk), .we (we), .waddr (waddr), .wdata (wdata), .wmask (wmask), .re (re), .raddr (raddr),
    .rdata (rdata[0])
  );

  sram_256x32_mutated u_mutated (
    .clk (clk), .we (we), .waddr (waddr), .wdata (wdata), .wmask (wmask), .re (re), .raddr (raddr),
    .rdata (rdata[1])
  );

  // follow each read to the cycle in which its data is taken
  always_ff @(posedge clk) begin
    read_due <= {read_due[0], re};
  end

  // The scheduler takes a frame buffer word only two cycles after its read, through valid_c and band_c, and
  // ignores rdata in every other cycle, so the read data is compared in that cycle alone.
  always_comb begin
    if (read_due[1]) begin
      assert (rdata[0] == rdata[1]);
    end
  end

endmodule
