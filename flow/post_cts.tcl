# Timing repair on the clock trees

# Read the constraints again with the trees built, so that the port budgets follow the mean clock arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Balance the groups of the clk_core tree. Each group is a branch's tap or a clock gate's output, and
# the midpoint of its registers' arrivals at ss is brought to the latest group's midpoint with delay
# cells at the head of the group: before the branch for a branch, or before its tap buffer where gates
# hang ahead of it, and before the gate for a gate.
global clock_groups clock_gated
proc group_arrivals {pins} {
  set early 1e9
  set late -1e9
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Collect the groups with the register names under each head pin
set block [ord::get_db_block]
set heads {}
dict for {group entry} $clock_groups {
  lassign $entry tap_net names clock head
  if {$head eq ""} {
    regsub {_net_[0-9]+$} $tap_net {_0/A} head
  }
  dict set heads $group [list $head $names $clock]
}

# Report the arrival at ss at the output of each buffer of the top level
estimate_parasitics -placement
foreach cell [lsort -dictionary [lmap cell [get_cells {clock_trunk_* clock_hub_* clock_branch_*}] {get_full_name $cell}]] {
  set output [get_pins $cell/X]
  puts [format "Clock top level %-28s %.3f ns, slew %.3f ns" $cell [get_property $output arrival_max_rise] \
    [get_property $output slew_max]]
}

set delay_cells $::env(CLOCK_DELAY_CELLS)
set added 0
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set middles {}
  set spans {}
  dict for {head entry} $heads {
    lassign [group_arrivals [lindex $entry 1]] early late
    if {$late >= $early} {
      dict set middles $head [expr {($early + $late) / 2.0}]
      dict set spans $head [list $early $late]
    }
  }
  if {$round == 1} {
    set targets {}
    dict for {head middle} $middles {
      set clock [lindex [dict get $heads $head] 2]
      dict set targets $clock [expr {max($middle, [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : 0.0}])}]
    }
  }
  dict for {head middle} $middles {
    set target [dict get $targets [lindex [dict get $heads $head] 2]]
    puts [format "Clock balance round %d: %-44s %.3f to %.3f ns, %.3f ns short" $round $head {*}[dict get $spans $head] \
      [expr {$target - $middle}]]
  }
  set inserted 0
  dict for {head middle} $middles {
    set short [expr {[dict get $targets [lindex [dict get $heads $head] 2]] - $middle}]
    if {$short <= $::env(CLOCK_BALANCE_TOLERANCE)} {
      continue
    }

    # Take the longest delay cell that does not overshoot, by the shift that a probe at the head gives
    # the group's own sinks at ss
    set head_pin [lindex [dict get $heads $head] 0]
    set head_cell [get_cells -of_objects [get_pins $head_pin]]
    unset_dont_touch $head_cell
    set location [lmap coordinate [[[ord::get_db_block] findInst [get_full_name $head_cell]] getLocation] {
      expr {$coordinate / double([[ord::get_db_block] getDbUnitsPerMicron])}
    }]
    set members [lindex [dict get $heads $head] 1]
    set best ""
    set best_delay 0.0
    foreach cell $delay_cells {
      set probe [insert_buffer -buffer_cell $cell -load_pins [get_pins $head_pin] -location $location \
        -buffer_name clock_balance_probe -net_name clock_balance_probe_net]
      lassign [group_arrivals $members] early late
      set delay [expr {($early + $late) / 2.0 - $middle}]
      remove_buffers $probe
      if {$delay <= $short + $::env(CLOCK_BALANCE_TOLERANCE) / 2 && $delay > $best_delay} {
        set best $cell
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      set_dont_touch $head_cell
      continue
    }
    set name clock_balance_[incr added]
    set cell [insert_buffer -buffer_cell $best -load_pins [get_pins $head_pin] -location $location \
      -buffer_name $name -net_name ${name}_net]
    set_dont_touch [list $cell $head_cell]
    puts [format "  %s before %s, %.3f ns" $best $head_pin $best_delay]
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
estimate_parasitics -placement
set early 1e9
set late -1e9
dict for {head entry} $heads {
  if {[lindex $entry 2] ne "clk_core"} {
    continue
  }
  lassign [group_arrivals [lindex $entry 1]] group_early group_late
  set early [expr {min($early, $group_early)}]
  set late [expr {max($late, $group_late)}]
}
puts [format "clk_core registers after balancing: %.3f to %.3f ns at ss, %d delay cells" $early $late $added]


# Give each input port that drives logic directly a buffer, which timing repair may have removed
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }

  # Name the buffer without the bus brackets, which an escaped name would carry into the parasitics
  set base [string map {[ _ ] _} [$term getName]]
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -buffer_name ${base}_buffer -net_name ${base}_buffered]
  set_dont_touch $buffer
  puts "Buffered port [$term getName]"
}

# Put the new port buffers beside their pins as well
source [file join [file dirname [info script]] port_buffers.tcl]

# Buffer the scan enable and repair the other slews
repair_design

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
