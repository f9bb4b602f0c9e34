# Constraints as read on the routed block

set record_file [file normalize $::env(HANDOFF_SDC_RECORD)]
set def_file [file normalize $::env(HANDOFF_DEF)]
set views [file normalize $::env(HANDOFF_VIEWS)]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Load every corner at once, so that the reference register of each clock is the one nearest the
# mean arrival at all of them
set corners {}
foreach {corner spef} $::env(HANDOFF_SDC_SPEFS) {
  lappend corners $corner
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit_libs/sky130_fd_sc_hd__$corner.lib
  set macro_libs [lsort [glob -nocomplain [file normalize $::env(HANDOFF_MACRO_LIBS)]/$corner/*.lib]]
  if {[llength $macro_libs] != 1} {
    error "handoff_sdc: expected the 32x256 memory view for $corner, found [llength $macro_libs] views"
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] {
  read_lef $lef
}
read_def $def_file
foreach {corner spef} $::env(HANDOFF_SDC_SPEFS) {
  puts "handoff_sdc: $corner parasitics from [file tail $spef]"
  read_spef -corner $corner $spef
}

namespace eval ::handoff {
  variable calls {}
  variable texts
  variable references {}
  array set texts {}

  # Quote a word for plain SDC, giving objects the query that found them
  proc word {value} {
    variable texts
    if {[info exists texts($value)]} {
      return $texts($value)
    }
    if {[regexp {^_[0-9a-f]+_p_Pin$} $value]} {
      return "\[get_pins [list [sta::get_full_name $value]]\]"
    }
    if {[regexp {^_[0-9a-f]+_p_} $value]} {
      error "no query is known for the object $value"
    }
    return [list $value]
  }

  # Keep each command that a constraint file calls at its own level
  proc called {command arguments} {
    set frame [info frame -2]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
      return
    }
    set file [file normalize [dict get $frame file]]
    set text [join [concat [list $command] [lmap value $arguments { word $value }]]]
    lappend ::handoff::calls [list $file [dict get $frame line] $text]
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
      set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
      dict set ::handoff::references $clock [lindex $arguments $at+1]
    }
  }

  # Remember the words that each query stood for. A query that starts from an object found before
  # (get_pins -of_objects NET) can't be written out, so its result is named by itself instead.
  proc queried {command arguments result} {
    variable texts
    if {[lsearch -regexp $arguments {^_[0-9a-f]+_p_}] >= 0} {
      return
    }
    if {$result ne "" && ![info exists texts($result)]} {
      set texts($result) "\[[join [concat [list $command] [lmap value $arguments { list $value }]]]\]"
    }
  }
}

# Wrap the constraint commands and the object queries that the constraint files use. Each wrapper
# calls through eval, because the timer reads the source line from the calling frames as a list.
set constraint_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
  set_max_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_clock_groups set_disable_timing set_clock_latency
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs current_design}
foreach command $constraint_commands {
  rename ::$command {}
  proc ::$command {args} [format {
    ::handoff::called %1$s $args
    eval [linsert $args 0 ::sta::%1$s]
  } $command]
}
foreach command $queries {
  rename ::$command {}
  proc ::$command {args} [format {
    set result [eval [linsert $args 0 ::sta::%1$s]]
    ::handoff::queried %1$s $args $result
    return $result
  } $command]
}

# Read the mode from the project root after the tree, as sign-off does
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_SOURCES) {
  puts "handoff_sdc: reading $sdc"
  if {[catch {source $sdc} message]} {
    puts $::errorInfo
    exit 1
  }
}

# Write each call, and each reference register with its arrival against the mean at every corner
set record [open $record_file w]
foreach call $::handoff::calls {
  lassign $call file line text
  puts $record [join [list call $file $line $text] \t]
}
sta::worst_slack_cmd max
dict for {clock pin} $::handoff::references {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set at [sta::time_sta_ui [dict get $arrivals $clock $corner]]
    puts $record [join [list reference $clock [sta::get_full_name $pin] $corner [format %.4f $mean] [format %.4f $at]] \t]
    puts "handoff_sdc: $clock at $corner: mean [format %.4f $mean] ns, [sta::get_full_name $pin] [format %.4f $at] ns"
  }
}
close $record
puts "handoff_sdc: [llength $::handoff::calls] constraint calls written to [file tail $record_file]"
