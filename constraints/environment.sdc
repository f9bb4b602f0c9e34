# Port environment, slew limit and derates

# drivers and loads at the block boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Give the design 1.82 ns, the largest slew of the views' dout0 read tables. The design leaves dout0
# unconnected, and the macro drives it at 1.78 ns at ss with no load. Every net that a clock launches
# is held tighter below, and the cells' own 1.5 ns holds the rest.
set_max_transition 1.82 [current_design]

# Hold the ports and every net that the four clocks launch to 0.75 ns, where the memory views' input
# tables end. The limit is given by clock, since the timer takes the tightest of the design,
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
