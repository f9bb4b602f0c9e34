// SRAM model timing testbench
module sram_sdf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk0 = 1'b0;
  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0 = 4'hF;
  logic [7:0]  addr0 = '0;
  logic [31:0] din0 = '0;
  logic [31:0] dout0;
  logic        clk1 = 1'b0;
  logic        csb1 = 1'b1;
  logic [7:0]  addr1 = '0;
  logic [31:0] dout1;
  int          errors = 0;
  int          checked = 0;

  // Bits that the case's SDF times, with delays of base + 10 ps per bit index
  localparam int BITS [4] = '{0, 1, 30, 31};

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk0),
    .csb0(csb0),
    .web0(web0),
    .wmask0(wmask0),
    .addr0(addr0),
    .din0(din0),
    .dout0(dout0),
    .clk1(clk1),
    .csb1(csb1),
    .addr1(addr1),
    .dout1(dout1)
  );

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Clock a port with relaxed phases: 6 ns high, 14 ns low.
  task automatic write_word(input logic [7:0] address, input logic [31:0] data);
    csb0 = 1'b0;
    web0 = 1'b0;
    addr0 = address;
    din0 = data;
    #5 clk0 = 1'b1;
    #6 clk0 = 1'b0;
    #2 csb0 = 1'b1;
    web0 = 1'b1;
    #12;
  endtask

  // Read one word and time each timed bit's change from the falling edge.
  task automatic read_word(input int port, input logic [7:0] address, input logic [31:0] data, input bit judge);
    longint fall_ps;
    longint seen_ps [4];
    if (port == 0) begin
      csb0 = 1'b0;
      addr0 = address;
      #5 clk0 = 1'b1;
      #6 clk0 = 1'b0;
    end else begin
      csb1 = 1'b0;
      addr1 = address;
      #5 clk1 = 1'b1;
      #6 clk1 = 1'b0;
    end
    fall_ps = now_ps();
    for (int i = 0; i < 4; i++) begin
      seen_ps[i] = -1;
    end
    fork
      for (int i = 0; i < 4; i++) begin
        automatic int n = i;
        fork
          begin
            if (port == 0) @(dout0[BITS[n]]); else @(dout1[BITS[n]]);
            seen_ps[n] = now_ps() - fall_ps;
          end
        join_none
      end
    join
    #14;
    disable fork;
    csb0 = 1'b1;
    csb1 = 1'b1;
    for (int i = 0; i < 4; i++) begin
      logic value;
      longint expected_ps;
      value = port == 0 ? dout0[BITS[i]] : dout1[BITS[i]];
      if (value !== data[BITS[i]]) begin
        $display("ERROR port %0d bit %0d reads %b, expected %b", port, BITS[i], value, data[BITS[i]]);
        errors++;
      end
      if (judge) begin
        // The read edge of the case's SDF is 7.0 ns (port 1) or 7.5 ns (port 0), and its return to zero is 2 ns less.
        expected_ps = (port == 0 ? 7500 : 7000) - (data[BITS[i]] ? 0 : 2000) + 10 * BITS[i];
        checked++;
        if (seen_ps[i] < expected_ps - 1 || seen_ps[i] > expected_ps + 1) begin
          $display("ERROR port %0d bit %0d changed %0d ps after the falling edge, expected %0d", port, BITS[i],
                   seen_ps[i], expected_ps);
          errors++;
        end else begin
          $display("sram_sdf: port %0d bit %0d %s %0d ps after the falling edge", port, BITS[i],
                   data[BITS[i]] ? "rose" : "fell", seen_ps[i]);
        end
      end
    end
  endtask

  initial begin
    // fill two words
    #10;
    write_word(8'd1, 32'h0000_0000);
    write_word(8'd2, 32'hFFFF_FFFF);

    // time the reads of each port
    for (int port = 0; port < 2; port++) begin
      read_word(port, 8'd1, 32'h0000_0000, 1'b0);
      read_word(port, 8'd2, 32'hFFFF_FFFF, 1'b1);
      read_word(port, 8'd1, 32'h0000_0000, 1'b1);
    end

    // Move the address 0.1 ns after the rise, before the hold window that a negative setup opens.
    csb1 = 1'b0;
    addr1 = 8'd1;
    #5 clk1 = 1'b1;
    #0.1 addr1 = 8'd0;
    #5.9 clk1 = 1'b0;
    #14 csb1 = 1'b1;

    // Move the address 0.3 ns after the rise, inside the window.
    csb1 = 1'b0;
    addr1 = 8'd0;
    #5 clk1 = 1'b1;
    #0.3 addr1 = 8'd1;
    $display("expected_violation: hold at %0d ps", now_ps());
    #5.7 clk1 = 1'b0;
    #14 csb1 = 1'b1;

    // Give clk1 a high phase of 2 ns, under the case's 3 ns.
    #5 clk1 = 1'b1;
    #2 clk1 = 1'b0;
    $display("expected_violation: width at %0d ps", now_ps());
    #20;

    if (checked != 16) begin
      $display("ERROR %0d bit delays judged, expected 16", checked);
      errors++;
    end
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
