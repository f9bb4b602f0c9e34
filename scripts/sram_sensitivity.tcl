# SRAM path slack at one read time

# Load the cells of the corner and one set of SRAM views
foreach file $::env(SENSITIVITY_LIBS) {
  read_liberty $file
}

# Read the routed layout and its extraction at the same corner
if {[file extension $::env(SENSITIVITY_LAYOUT)] eq ".odb"} {
  read_db $::env(SENSITIVITY_LAYOUT)
} else {
  foreach file $::env(SENSITIVITY_LEFS) {
    read_lef $file
  }
  read_def $::env(SENSITIVITY_LAYOUT)
}
read_spef $::env(SENSITIVITY_SPEF)

# Apply the functional constraints with the built trees
set ::clock_tree_built 1
source $::env(SENSITIVITY_SDC)

# The constraints derate the macros by 10% because the layout was built with their typical view. A case
# may give its own macro derate in place of that.
if {$::env(SENSITIVITY_DERATE) ne ""} {
  lassign $::env(SENSITIVITY_DERATE) early late
  set_timing_derate -early -cell_delay $early [get_lib_cells */sky130_sram_*]
  set_timing_derate -late -cell_delay $late [get_lib_cells */sky130_sram_*]
}
set check $::env(SENSITIVITY_CHECK)
puts "Timing the $::env(SENSITIVITY_CASE) case, $check delay"

# Sort each macro pin into its class and record its slack
set classes {dout0 dout1 addr0 addr1 din0 wmask0 csb0 csb1 web0}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set inst_name [$inst getName]
  set master_name [[$inst getMaster] getName]
  foreach class $classes {
    set pins 0
    set open 0
    set constant 0
    set untimed {}
    set worst ""
    set worst_pin ""
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp "^${class}(\\\[\[0-9\]+\\\])?\$" $pin_name]} {
        continue
      }
      incr pins

      # Count a pin whose net reaches nothing else as open
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr open
        continue
      }

      set pin [sta::find_pin "$inst_name/$pin_name"]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
        continue
      }
      set slack [get_property $pin slack_$check]
      if {abs($slack) >= 1e20} {
        lappend untimed $pin_name
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin_name
      }
    }

    # Name the far end of the worst path
    set far_end "-"
    if {$worst ne ""} {
      set pin [sta::find_pin "$inst_name/$worst_pin"]
      if {[string match dout* $class]} {
        set path [find_timing_paths -path_delay $check -through $pin -group_path_count 1 -endpoint_path_count 1]
        set end endpoint
      } else {
        set path [find_timing_paths -path_delay $check -to $pin -group_path_count 1 -endpoint_path_count 1]
        set end startpoint
      }
      if {[llength $path]} {
        set far_end [get_full_name [get_property [lindex $path 0] $end]]
      }
    }

    # Keep the worst read and the worst input over every macro
    set group [expr {[string match dout* $class] ? "read" : "input"}]
    if {$worst ne "" && (![info exists worst_path($group)] || $worst < [lindex $worst_path($group) 0])} {
      set worst_path($group) [list $worst "$inst_name/$worst_pin"]
    }

    set worst_text [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
    set untimed_text [expr {[llength $untimed] ? [join $untimed ,] : "-"}]
    puts [format "CLASS %s %s %s %d %d %d %s %s %s %s" $inst_name $master_name $class $pins $open $constant \
      $worst_text [expr {$worst_pin eq "" ? "-" : $worst_pin}] $far_end $untimed_text]
  }
}

# List every failing endpoint with its startpoint, so that a failure off the macro reads is seen
set failing [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
foreach path $failing {
  puts [format "FAILING %s %s %.4f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "FAILING END [llength $failing]"

# Report the worst read and input paths in full
foreach group {read input} {
  if {![info exists worst_path($group)]} {
    continue
  }
  set pin [lindex $worst_path($group) 1]
  set side [expr {$group eq "read" ? "-through" : "-to"}]
  puts "PATH $group BEGIN"
  report_checks -path_delay $check $side [sta::find_pin $pin] -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3
  puts "PATH END"
}
puts "SESSION DONE"
