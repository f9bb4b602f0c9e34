# Worst paths of revision 1.1's new logic

set out $::env(NEW_PATHS_OUT)
set corner $::env(NEW_PATHS_CORNER)

# cells of one corner, memories and the 1.1 netlist
foreach lib $::env(NEW_PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NEW_PATHS_NETLIST)
link_design orkney_aj

# Drive, load and derate as the sign-off timing session does, then the stand-alone constraints of the
# mode, which reproduce sign-off's slacks, and sign-off's parasitics
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
read_sdc $::env(NEW_PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
read_spef $::env(NEW_PATHS_SPEF)

# The new registers, the 1.0 registers whose inputs the ECO rewired, and the new gates
proc find_registers {names} {
  set cells {}
  foreach name $names {
    foreach cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]] {
      lappend cells $cell
    }
  }
  return $cells
}
set registers [find_registers $::env(NEW_PATHS_REGISTERS)]
set rewired [find_registers $::env(NEW_PATHS_REWIRED)]
set gates [get_cells -quiet eco11_*]
if {[llength $registers] != [llength $::env(NEW_PATHS_REGISTERS)] || [llength $rewired] != [llength $::env(NEW_PATHS_REWIRED)]
    || [llength $gates] == 0} {
  puts "new_paths: FAIL found [llength $registers] new registers, [llength $rewired] rewired ones and [llength $gates] new gates"
  exit 1
}
puts "new_paths: $corner, [llength $registers] new registers, [llength $rewired] rewired registers, [llength $gates] new gates"

# Every path that ends at a new or rewired register, starts at a new one, or passes a new gate
set side [expr {[string match ss* $corner] ? "max" : "min"}]
set groups [list \
  "into new registers" [list -to [get_pins -of_objects $registers -filter "direction == input"]] \
  "into rewired registers" [list -to [get_pins -of_objects $rewired -filter "name == D"]] \
  "from new registers" [list -from $registers] \
  "through new gates" [list -through [get_pins -of_objects $gates -filter "direction == output"]]]
set report [open $out w]
set found 0
foreach {label selection} $groups {
  set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "$label: no constrained path"
    continue
  }
  set path [lindex $paths 0]
  incr found
  set slack [format %.3f [expr {[$path slack] * 1e9}]]
  puts $report "$label: worst [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ns, ending at [sta::get_full_name [$path pin]]"
  puts "new_paths: $label, $slack ns"
}
puts $report ""
close $report
if {$found == 0} {
  puts "new_paths: FAIL no path of the new logic is timed"
  exit 1
}

# the worst path of all of them, in full
report_checks -path_delay $side -through [get_pins -of_objects $gates -filter "direction == output"] \
  -fields {slew cap} -digits 3 >> $out
puts "new_paths: done"
