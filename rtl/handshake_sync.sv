// Four-phase data handshake between clocks
module handshake_sync #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_start,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_taken,
  input  logic             target_clk,
  input  logic             target_rst_n,
  output logic [WIDTH-1:0] target_data,
  output logic             target_valid
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] snapshot;

  // start a transfer when idle
  assign source_taken = source_start && !request && !acknowledge_seen;

  // The snapshot holds still from the request's rise until the acknowledge
  // has fallen again, so the target can capture it at any time in between.
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      snapshot <= RESET_VALUE;
    end else if (source_taken) begin
      request <= 1'b1;
      snapshot <= source_data;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  sync_bits u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // capture and acknowledge
  sync_bits u_request_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge <= 1'b0;
      target_valid <= 1'b0;
      target_data <= RESET_VALUE;
    end else begin
      acknowledge <= request_seen;
      target_valid <= request_seen && !acknowledge;
      if (request_seen && !acknowledge) begin
        target_data <= snapshot;
      end
    end
  end

  // Check that the target data changes only in the capture of a transfer. A simulation without
  // delays would not show data taken while the snapshot moves.
  always_ff @(posedge target_clk) begin
    if (target_rst_n && $past(target_rst_n)) begin
      capture_only: assert (target_data == $past(target_data) || $past(request_seen && !acknowledge))
        else $error("handshake_sync: target data changed outside a capture");
    end
  end

endmodule
