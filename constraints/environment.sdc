# Port environment, slew limit and derates

# drivers and loads at the block boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hold every net to 0.75 ns. The SRAM timing tables end at an input slew of 0.04 ns, so a slew into
# their pins is extrapolated. This limit keeps that bounded and stands in for their own 0.04 ns one.
set_max_transition 0.75 [current_design]

# on-chip variation on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10% each way, since the kit gives them a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
