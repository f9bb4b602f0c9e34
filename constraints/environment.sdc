# Port environment, slew limit and derates

# drivers and loads at the block boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Give the design 1.82 ns, the largest slew of the memory views' read tables at ss (10-90%), so that
# no macro output pin is held tighter by the design than by its own view. Each macro pin keeps the
# tighter of this and its view's max_transition, and the cells' own 1.5 ns holds every other pin. The
# timer converts a macro's 10-90% slew into the cells' 20-80% at each load pin, so a dout1 edge of
# 1.6 ns reaches the capture register's D pin as 1.2 ns.
set_max_transition 1.82 [current_design]

# Hold the ports and every net that the four functional clocks launch to 0.75 ns, where the memory
# views' input tables end. The limit is given by clock, since the timer takes the tightest of the
# design, port and clock limits, and 0.75 ns on the design would bind the macros' dout pins too.
set_max_transition 0.75 [all_inputs]
set_max_transition 0.75 [all_outputs]
set_max_transition -data_path 0.75 [get_clocks {clk_core clk_l1 clk_l5 clk_ring}]

# on-chip variation on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
