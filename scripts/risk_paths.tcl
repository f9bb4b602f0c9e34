# Risk paths at one corner

# Read the corner's libraries, the routed database and its parasitics
foreach file $::env(RISK_LIBS) {
  read_liberty $file
}
read_db $::env(RISK_DB)
read_spef $::env(RISK_SPEF)
puts "risk_paths: read [llength [get_cells *]] instances"

# Constrain the mode from the project root, with the tree built
set ::clock_tree_built 1
foreach {name value} $::env(RISK_VARS) {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(RISK_ROOT)
foreach file $::env(RISK_SDC) {
  source $file
}

# Time every real clock through its tree, with on-chip variation and the asynchronous checks
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, as the sign-off session does. The clock arrival search in the SDC leaves
# reduced net models behind that a later load does not reach.
read_spef $::env(RISK_SPEF)
puts "risk_paths: constrained"

# Report the overall worst slacks for comparison, in the sign-off reports' units
set_cmd_units -time ns -capacitance fF
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6

# Find the objects of one query end, failing on a pattern that matches nothing
proc objects {spec} {
  set patterns [lassign $spec kind]
  set found {}
  foreach pattern $patterns {
    switch $kind {
      cells { set matched [get_cells -quiet $pattern] }
      pins { set matched [get_pins -quiet $pattern] }
      ports { set matched [get_ports -quiet $pattern] }
      clocks { set matched [get_clocks -quiet $pattern] }
      default { error "unknown object kind $kind" }
    }
    if {[llength $matched] == 0} {
      error "no $kind match $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# Report the worst path of each query
set queries [open $::env(RISK_QUERIES)]
while {[gets $queries line] >= 0} {
  lassign $line label side from to
  set ends {}
  if {[llength $from]} {
    lappend ends -from [objects $from]
  }
  if {[llength $to]} {
    lappend ends -to [objects $to]
  }
  puts "risk_paths: query $label $side"
  report_checks -path_delay $side {*}$ends -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4
  puts "risk_paths: end $label"
}
close $queries
puts "risk_paths: done"
