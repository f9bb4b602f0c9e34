# Orkney-AJ scan shift mode

# Source this file again after clock tree synthesis with clock_tree_built set to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# every clock at the 20 MHz shift rate
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_l1 -period 50.0 [get_ports clk_l1]
create_clock -name clk_l5 -period 50.0 [get_ports clk_l5]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
source constraints/port_clocks.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty, 50 ps for hold and 3% of the period for setup
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 1.5 [all_clocks]

# Hold the resets off, open every clock gate and select the scan inputs of all flops.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# environment and derates, from the project root where every tool runs
source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# scan chains, chains 0 to 7 on clk_core, 8 on clk_l1, 9 on clk_l5 and 10 on clk_ring
set chain_clocks {
  0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core
  8 clk_l1 9 clk_l5 10 clk_ring
}
foreach {chain clock} $chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max 10.0 [get_ports "scan_out\[$chain\]"]
}

# Functional ports get the same budgets as the scan ports, so that every path of the shift mode has
# its ends constrained.
set l1_outside [at_mean_arrival clk_l1]
set_input_delay {*}$l1_outside -min 0.0 [get_ports {l1_i[*] l1_q[*]}]
set_input_delay {*}$l1_outside -max 10.0 [get_ports {l1_i[*] l1_q[*]}]
set l5_outside [at_mean_arrival clk_l5]
set_input_delay {*}$l5_outside -min 0.0 [get_ports {l5_i[*] l5_q[*]}]
set_input_delay {*}$l5_outside -max 10.0 [get_ports {l5_i[*] l5_q[*]}]
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -min 0.0 [get_ports cor_*]
set_output_delay {*}$core_outside -max 10.0 [get_ports cor_*]
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max 10.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {ring_out_data[*] ring_out_valid}]

# crossings, resets and stop handshakes
source constraints/crossings.sdc
