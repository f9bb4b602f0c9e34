# Clock insertion and skew at one corner

# Load one corner's libraries alone, as sign-off does, so that no other corner mixes into the arrivals
foreach file $::env(REPORT_LIBS) {
  read_liberty $file
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed database, estimate a placed one
if {$::env(REPORT_RULES) ne ""} {
  extract_parasitics -for_timing -ext_model_file $::env(REPORT_RULES)
} else {
  estimate_parasitics -placement
}

# Collect the register clock pins and the memories' clock pins, leaving out the clock gates
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]]} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
puts "Clock sinks: [llength $sinks]"

# Record the late rising arrival at each sink by clock, with the derates and then without them
proc record_arrivals {sinks} {
  set arrivals [dict create]
  foreach pin $sinks {
    if {[string match $::env(REPORT_GATE_PATTERN) [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_property $clock name] [list $arrival [get_full_name $pin]]
    }
  }
  return $arrivals
}
set derated [record_arrivals $sinks]
unset_timing_derate
set nominal [record_arrivals $sinks]

# Print the earliest and latest sink of each clock, nominal, then the latest derated arrival
dict for {clock list} $nominal {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set derated_late [lindex [lsort -real -index 0 [dict get $derated $clock]] end 0]
  puts [format "CLOCK %s %d %.4f %.4f %.4f %s %s" $clock [llength $sorted] $early $late $derated_late $early_pin $late_pin]
}
