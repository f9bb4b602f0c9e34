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

# Collect the register clock pins and the memories' clock pins, leaving out the clock gates and the
# port clock registers. A port clock register is a divider whose macro pin stands in for it as the sink,
# so its own clock pin, fed early on purpose, is not one.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set macro_pins {}
set dividers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL" && [$driver findITerm CLK] eq "NULL" && [$driver findITerm A] ne "NULL"} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [$driver findITerm CLK] ne "NULL"} {
      lappend dividers "[$driver getName]/CLK"
    }
  }
}
set sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins $macro_pins]] {
  set name [get_full_name $pin]
  if {$name ni $dividers && ![info exists seen($name)]} {
    set seen($name) 1
    lappend sinks $pin
  }
}
puts "Port clock registers left out: [llength $dividers]"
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
      # Count each memory port clock's pin as a clk_core sink, since it is a clk_core edge one register on
      set name [get_property $clock name]
      if {[string match port_* $name]} {
        set name clk_core
      }
      dict lappend arrivals $name [list $arrival [get_full_name $pin]]
    }
  }
  return $arrivals
}
set derated [record_arrivals $sinks]
unset_timing_derate
set nominal [record_arrivals $sinks]

# Print the memory clock pins among the clk_core sinks, nominal
set macro_arrivals [lmap entry [dict get $nominal clk_core] {
  expr {[lindex $entry 1] in $macro_pins ? [lindex $entry 0] : [continue]}
}]
if {[llength $macro_arrivals] > 0} {
  set macro_arrivals [lsort -real $macro_arrivals]
  puts [format "MACROS %d %.4f %.4f" [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
} else {
  puts "MACROS 0 0 0"
}

# Print the earliest and latest sink of each clock, nominal, then the latest derated arrival
dict for {clock list} $nominal {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set derated_late [lindex [lsort -real -index 0 [dict get $derated $clock]] end 0]
  puts [format "CLOCK %s %d %.4f %.4f %.4f %s %s" $clock [llength $sorted] $early $late $derated_late $early_pin $late_pin]
}
