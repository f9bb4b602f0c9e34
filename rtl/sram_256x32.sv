// 256 x 32 memory
module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        we,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic [3:0]  wmask,
  input  logic        re,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  logic        write_access;
  logic        write_csb;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_mask;
  logic        read_access;
  logic        read_csb;
  logic [7:0]  read_address;
  logic        clk0;
  logic        clk1;
  logic [31:0] read_word;

  // register each request's inputs, held until the port's next request
  always_ff @(posedge clk) begin
    if (we) begin
      write_address <= waddr;
      write_data <= wdata;
      write_mask <= wmask;
    end
    if (re) begin
      read_address <= raddr;
    end
  end

  // The chip selects follow the requests but hold in the cycle after one, so that every macro input
  // stays still for a whole cycle on both sides of the port clock's rise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_access <= 1'b0;
      write_csb <= 1'b1;
      read_access <= 1'b0;
      read_csb <= 1'b1;
    end else begin
      write_access <= we;
      read_access <= re;
      if (!write_access) begin
        write_csb <= !we;
      end
      if (!read_access) begin
        read_csb <= !re;
      end
    end
  end

  // clock each port one cycle after its request
  port_clock u_clock0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .access   (write_access),
    .port_clk (clk0)
  );

  port_clock u_clock1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .access   (read_access),
    .port_clk (clk1)
  );

  // write on port 0, read on port 1
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (write_csb),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk1),
    .csb1   (read_csb),
    .addr1  (read_address),
    .dout1  (read_word)
  );

  // capture read data beside the macro pins, three cycles after the request
  always_ff @(posedge clk) begin
    rdata <= read_word;
  end

  // check that no port is requested in two consecutive cycles
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_spacing: assert (!(we && write_access))
        else $error("sram_256x32: write port requested in two consecutive cycles");
      read_spacing: assert (!(re && read_access))
        else $error("sram_256x32: read port requested in two consecutive cycles");
    end
  end

  // Check that each port clock rises after a request of its port and after no other cycle. A rise
  // is seen at the edge after it, so its request lies two cycles back, and a request made in reset
  // gets no rise.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      write_clock_request: assert ((clk0 && !$past(clk0)) == ($past(rst_n, 2) && $past(we, 2)))
        else $error("sram_256x32: write port clock %s",
                    clk0 && !$past(clk0) ? "rose without a request" : "missed a request");
      read_clock_request: assert ((clk1 && !$past(clk1)) == ($past(rst_n, 2) && $past(re, 2)))
        else $error("sram_256x32: read port clock %s",
                    clk1 && !$past(clk1) ? "rose without a request" : "missed a request");
    end
  end

endmodule
