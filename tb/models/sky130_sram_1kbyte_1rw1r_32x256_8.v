// SRAM 256 x 32 model
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [ 3:0] wmask0,
  input      [ 7:0] addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [ 7:0] addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [ 3:0] wmask0_reg;
  reg [ 7:0] addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [ 7:0] addr1_reg;

  integer lane;

  // latch port 0 at the rising edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  // latch port 1 at the rising edge
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // write or read port 0 at the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_reg[lane]) begin
          mem[addr0_reg][lane*8 +: 8] <= din0_reg[lane*8 +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end
  end

  // read port 1 at the falling edge
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= mem[addr1_reg];
    end
  end

  // Timing of the project's views, as min:typ:max for ff, tt and ss. Each value is the largest of its
  // Liberty table, and the SDF of a routed layout replaces it. The block is left out wherever the kit's
  // cells are functional, so that zero-delay runs and Verilator see none of it. The checks have no
  // notifier and leave the stored words as they are, because a timing run fails on any violation.
`ifndef FUNCTIONAL
  specify
    specparam read0_rise = 3.749:5.185:8.586;
    specparam zero0_fall = 2.312:3.820:7.227;
    specparam read1_rise = 3.842:5.407:8.810;
    specparam zero1_fall = 2.246:3.711:6.954;

    specparam setup0_rise = -0.159:-0.186:-0.272;
    specparam setup0_fall = -0.047:-0.090:-0.202;
    specparam hold0_rise = 0.303:0.414:0.625;
    specparam hold0_fall = 0.227:0.330:0.527;
    specparam setup1_rise = -0.092:-0.125:-0.183;
    specparam setup1_fall = -0.015:-0.044:-0.159;
    specparam hold1_rise = 0.266:0.361:0.558;
    specparam hold1_fall = 0.213:0.320:0.506;

    specparam high0 = 1.200:1.650:2.333;
    specparam low0 = 3.450:4.475:7.000;
    specparam period0 = 4.450:6.125:9.333;
    specparam high1 = 1.400:1.950:3.222;
    specparam low1 = 3.825:4.650:7.600;
    specparam period1 = 4.825:7.000:11.222;

    // The read drives dout after the falling edge, and the macro returns dout to zero after the
    // rising edge. This model changes dout at the falling edge alone, in either direction, so the
    // rising-edge arc times no event here and the data kept after the next rise is not simulated.
    (negedge clk0 *> (dout0 : 1'b1)) = (read0_rise, read0_rise);
    (posedge clk0 *> (dout0 : 1'b0)) = (zero0_fall, zero0_fall);
    (negedge clk1 *> (dout1 : 1'b1)) = (read1_rise, read1_rise);
    (posedge clk1 *> (dout1 : 1'b0)) = (zero1_fall, zero1_fall);

    // port 0 inputs
    $setuphold(posedge clk0, posedge csb0, setup0_rise, hold0_rise);
    $setuphold(posedge clk0, negedge csb0, setup0_fall, hold0_fall);
    $setuphold(posedge clk0, posedge web0, setup0_rise, hold0_rise);
    $setuphold(posedge clk0, negedge web0, setup0_fall, hold0_fall);
    $setuphold(posedge clk0, posedge wmask0, setup0_rise, hold0_rise);
    $setuphold(posedge clk0, negedge wmask0, setup0_fall, hold0_fall);
    $setuphold(posedge clk0, posedge addr0, setup0_rise, hold0_rise);
    $setuphold(posedge clk0, negedge addr0, setup0_fall, hold0_fall);
    $setuphold(posedge clk0, posedge din0, setup0_rise, hold0_rise);
    $setuphold(posedge clk0, negedge din0, setup0_fall, hold0_fall);

    // port 1 inputs
    $setuphold(posedge clk1, posedge csb1, setup1_rise, hold1_rise);
    $setuphold(posedge clk1, negedge csb1, setup1_fall, hold1_fall);
    $setuphold(posedge clk1, posedge addr1, setup1_rise, hold1_rise);
    $setuphold(posedge clk1, negedge addr1, setup1_fall, hold1_fall);

    // clock phases and periods
    $width(posedge clk0, high0);
    $width(negedge clk0, low0);
    $period(posedge clk0, period0);
    $width(posedge clk1, high1);
    $width(negedge clk1, low1);
    $period(posedge clk1, period1);
  endspecify
`endif

endmodule
