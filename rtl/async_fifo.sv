// Gray-pointer asynchronous FIFO
module async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_flush,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_gray_seen;
  logic [DEPTH_LOG2:0] write_pointer_seen;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] write_pointer_next;

  // store and count writes
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // cross the write pointer
  sync_bits #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // convert to binary
  always_comb begin
    write_pointer_seen[DEPTH_LOG2] = write_gray_seen[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      write_pointer_seen[i] = write_pointer_seen[i + 1] ^ write_gray_seen[i];
    end
  end

  // read at the read pointer
  assign empty = read_pointer == write_pointer_seen;
  assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];

  // A flush moves the read pointer onto the synchronized write pointer, so the
  // write side never needs clearing from the read clock.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
    end else if (read_flush) begin
      read_pointer <= write_pointer_seen;
    end else if (read_enable && !empty) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

endmodule
