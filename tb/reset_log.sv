// Reset assertion log
module reset_log (
  input logic rst_core_n,
  input logic rst_l1_n,
  input logic rst_l5_n,
  input logic rst_ring_n
);
  timeunit 1ns;
  timeprecision 1ps;

  // Print every assertion in ps, the unit of the simulator's timing-check report. The first one is the
  // step from unknown to low at time zero.
  always @(negedge rst_core_n) begin
    $display("reset_log: rst_core_n asserted at %0d ps", longint'($realtime * 1000.0));
  end

  always @(negedge rst_l1_n) begin
    $display("reset_log: rst_l1_n asserted at %0d ps", longint'($realtime * 1000.0));
  end

  always @(negedge rst_l5_n) begin
    $display("reset_log: rst_l5_n asserted at %0d ps", longint'($realtime * 1000.0));
  end

  always @(negedge rst_ring_n) begin
    $display("reset_log: rst_ring_n asserted at %0d ps", longint'($realtime * 1000.0));
  end

endmodule

bind orkney_aj_tb reset_log u_reset_log (
  .rst_core_n(rst_core_n),
  .rst_l1_n(band_reset_n[0]),
  .rst_l5_n(band_reset_n[1]),
  .rst_ring_n(rst_ring_n)
);
