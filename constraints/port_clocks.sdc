# Memory port clocks

# Each port of each macro has its own clock, a one-cycle pulse from a clk_core register in the
# memory wrapper's port_clock instance, through one clock buffer that drives the macro's clock pin
# alone. The clock is declared on that buffer's output, found from the macro pin, because a
# generated clock on the register's own output stops the tree builder.
set memory_macros {
  fb_l1 u_fb_l1.u_macro
  fb_l5 u_fb_l5.u_macro
  spectrum_bank0 u_spectrum.u_bank0.u_macro
  spectrum_bank1 u_spectrum.u_bank1.u_macro
  noise_bank0 u_noise.u_bank0.u_macro
  noise_bank1 u_noise.u_bank1.u_macro
  synthesis_bank0 u_synthesis.u_bank0.u_macro
  synthesis_bank1 u_synthesis.u_bank1.u_macro
  history u_history.u_macro
}
foreach {memory macro} $memory_macros {
  foreach {port clock_pin} {write clk0 read clk1} {
    set port_net [get_nets -of_objects [get_pins $macro/$clock_pin]]
    set buffer_output [get_pins -of_objects $port_net -filter "direction == output"]

    # The pulse register cannot rise in two consecutive cycles, so half the rate of clk_core, high
    # for one cycle and low for the next, is the fastest waveform the port can see. Its logic never
    # accesses the port in consecutive cycles, so every access has exactly this waveform.
    create_generated_clock -name port_${memory}_$port -source [get_ports clk_core] -divide_by 2 $buffer_output
  }
}
