// Two-bank 512 x 32 memory
module sram_banked_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        we,
  input  logic        wbank,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic [3:0]  wmask,
  input  logic        re,
  input  logic        rbank,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  logic [31:0] bank0_rdata;
  logic [31:0] bank1_rdata;
  logic [3:0]  read_bank;

  sram_256x32 u_bank0 (
    .clk   (clk),
    .rst_n (rst_n),
    .we    (we && !wbank),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask),
    .re    (re && !rbank),
    .raddr (raddr),
    .rdata (bank0_rdata)
  );

  sram_256x32 u_bank1 (
    .clk   (clk),
    .rst_n (rst_n),
    .we    (we && wbank),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask),
    .re    (re && rbank),
    .raddr (raddr),
    .rdata (bank1_rdata)
  );

  // follow each read's bank to its captured word
  always_ff @(posedge clk) begin
    read_bank <= {read_bank[2:0], rbank};
  end

  assign rdata = read_bank[3] ? bank1_rdata : bank0_rdata;

endmodule
