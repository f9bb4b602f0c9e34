# Port environment, slew limit and derates

# drivers and loads at the block boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Give the design 1.82 ns, which sign-off holds the listed macro pins to in place of their views' own
# limits. It must cover dout0, which the design leaves unconnected and whose slew is the macro's own,
# 1.78 ns at ss with no load and at most 1.82 ns in the view's read table. Every net that a clock
# launches is held tighter below, and the cells' own 1.5 ns holds the rest.
set_max_transition 1.82 [current_design]

# Hold the ports and every net that the four clocks launch to 0.75 ns. The kit's typical memory view
# ends its input tables at 0.04 ns, so a slew into the macro pins is extrapolated at tt, and this
# keeps that bounded. The limit is given by clock, since the timer takes the tightest of the design,
# port and clock limits, and 0.75 ns on the design would bind dout1 too.
set_max_transition 0.75 [all_inputs]
set_max_transition 0.75 [all_outputs]
set_max_transition -data_path 0.75 [get_clocks {clk_core clk_l1 clk_l5 clk_ring}]

# The read port clocks launch only dout1, whose slew the macro's output stage sets: 1.31 ns at ss even
# at 1 fF. These nets get 1.5 ns, the range over which the capture register's D pin is characterized.
set_max_transition -data_path 1.5 [get_clocks port_*_read]

# on-chip variation on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
