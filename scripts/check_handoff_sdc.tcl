# Hand-off constraints in a timer session

set out [file normalize $::env(CHECK_OUT)]
file mkdir $out

# cells of one corner, memories and the hand-off netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design orkney_aj

# Drive every input and load every output as the sign-off timing session does. The derates are the
# 5% on-chip variation of the specification, which the hand-off files leave out. The constraints set
# none of their own on the memories, so none is set here.
puts "check_handoff_sdc: drivers $::env(CHECK_DRIVER), loads $::env(CHECK_LOAD_FF) fF, derates"
set_driving_cell -lib_cell $::env(CHECK_DRIVER) -pin X [all_inputs]
set_load [expr {$::env(CHECK_LOAD_FF) / 1000.0}] [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the stand-alone constraints
puts "check_handoff_sdc: reading [file tail $::env(CHECK_SDC)]"
read_sdc $::env(CHECK_SDC)

# analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics last, so that every load set above reaches the reduced nets
puts "check_handoff_sdc: parasitics from [file tail $::env(CHECK_SPEF)]"
read_spef $::env(CHECK_SPEF)
report_parasitic_annotation

# Write the constraints as the timer holds them
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $out/effective.sdc

# Write the worst slack of each side and every endpoint's own
puts "check_handoff_sdc: endpoints"
set slacks [open $out/slacks.tsv w]
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  puts $slacks [join [list worst $side [format %.6f [expr {$worst * 1e9}]]] \t]
  puts "check_handoff_sdc: worst $side slack [format %.4f [expr {$worst * 1e9}]] ns"
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [sta::get_full_name [$end pin]]
    puts $slacks [join [list slack $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] $pin] \t]
  }
}
close $slacks
puts "check_handoff_sdc: done"
