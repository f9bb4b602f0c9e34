# Placed design checks and figures

# Read the placed design with the committed constraints, not the flow's copy of them
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set failures {}

# List every query of the constraints that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [original_COMMAND {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
source $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
foreach query $unmatched {
  puts "Constraint matches nothing: $query"
}
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] constraint queries match nothing"
}

# Look for endpoints without a timing check, counting those that a path delay bounds as constrained
check_setup -unconstrained_endpoints -verbose > $reports/3_unconstrained.rpt
set report [open $reports/3_unconstrained.rpt]
set unconstrained 0
foreach line [split [read $report] "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    puts "Unconstrained endpoint: $name"
    incr unconstrained
  }
}
close $report
puts "Unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# Check that each macro is fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "Macros checked: [llength $macros]"

# Check that every supply pin is on its net and that the grid holds together
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "grid $net_name: $message"
  }
}

# Report setup, which binds at the slow corner, and hold, which binds at the fast one
report_worst_slack -max -digits 3 > $reports/3_place_wns.rpt
report_tns -max -digits 3 > $reports/3_place_tns.rpt
report_worst_slack -min -digits 3 > $reports/3_place_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/3_place_paths.rpt
foreach name {wns tns hold} {
  set report [open $reports/3_place_$name.rpt]
  puts "Placed timing $name: [string trim [read $report]]"
  close $report
}

# List the clk_core paths at ss that leave less than 5% of the period, the RTL's own margin for wires
set period [get_property [get_clocks clk_core] period]
set margin [expr {0.05 * $period}]
set tight [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin -path_group clk_core]
report_checks -path_delay max -corner slow -path_group clk_core -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/3_place_core_paths.rpt
puts [format "clk_core endpoints at ss with less than %.3f ns of slack: %d" $margin [llength $tight]]

# Estimate routing overflow with a global route of the placed design
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt -verbose
set overflow 0
if {[file exists $reports/3_place_congestion.rpt]} {
  set report [open $reports/3_place_congestion.rpt]
  foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $report]] {
    incr overflow $tracks
  }
  close $report
}
puts "Global routing overflow: $overflow tracks"
write_def $::env(WORK_HOME)/place.def

# Write the placed figures
set figures [open $::env(WORK_HOME)/place_figures.txt w]
foreach name {wns tns hold} {
  set report [open $reports/3_place_$name.rpt]
  puts $figures "$name [lindex [string trim [read $report]] end]"
  close $report
}
puts $figures "overflow_tracks $overflow"
puts $figures "core_endpoints_under_5pct [llength $tight]"
puts $figures "unconstrained_endpoints $unconstrained"
close $figures

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "Placed design checks passed"
