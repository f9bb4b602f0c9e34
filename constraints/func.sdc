# Orkney-AJ functional mode

# Source this file again after clock tree synthesis with clock_tree_built set to 1. The port budgets
# then count from the mean clock arrival at the port registers, which only the built tree gives.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
create_clock -name clk_core -period 12.218 [get_ports clk_core]
create_clock -name clk_l1 -period 97.75 [get_ports clk_l1]
create_clock -name clk_l5 -period 97.75 [get_ports clk_l5]
create_clock -name clk_ring -period 61.094 [get_ports clk_ring]
source constraints/port_clocks.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty, 50 ps for hold and 3% of the period for setup. The port clocks take clk_core's,
# since every path that they time spans one clk_core cycle: the macro inputs from the cycle before
# the pulse rises, and dout1 from the pulse's fall to the next clk_core edge.
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.367 [get_clocks {clk_core port_*}]
set_clock_uncertainty -setup 2.933 [get_clocks {clk_l1 clk_l5}]
set_clock_uncertainty -setup 1.833 [get_clocks clk_ring]

# Hold scan_en low, as in functional operation. This selects the functional data pin of every scan
# flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# environment and derates, from the project root where every tool runs
source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Front-end samples are timed at the pin against their forwarded clock, as the front ends state
# their output timing there.
set_input_delay -clock clk_l1 -min 6.0 [get_ports {l1_i[*] l1_q[*]}]
set_input_delay -clock clk_l1 -max 39.0 [get_ports {l1_i[*] l1_q[*]}]
set_input_delay -clock clk_l5 -min 6.0 [get_ports {l5_i[*] l5_q[*]}]
set_input_delay -clock clk_l5 -max 49.0 [get_ports {l5_i[*] l5_q[*]}]

# correlator outputs
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -min 0.0 [get_ports cor_*]
set_output_delay {*}$core_outside -max 5.5 [get_ports cor_*]

# register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max 30.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max 30.0 [get_ports {ring_out_data[*] ring_out_valid}]

# crossings, resets and stop handshakes
source constraints/crossings.sdc

# Scan ports get a fifth of their chain clock's period each way, as in shift mode.
set chain_budgets {
  0 clk_core 2.444 1 clk_core 2.444 2 clk_core 2.444 3 clk_core 2.444
  4 clk_core 2.444 5 clk_core 2.444 6 clk_core 2.444 7 clk_core 2.444
  8 clk_l1 19.55 9 clk_l5 19.55 10 clk_ring 12.219
}
foreach {chain clock budget} $chain_budgets {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
}

# scan_mode is low in functional operation and changes only between test phases. Bound its path
# through the reset bypass to one core period and drop its hold check, as for the resets.
set_max_delay 12.218 -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]
