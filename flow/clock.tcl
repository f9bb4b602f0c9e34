# Clock trunk and trees

source [file join [file dirname [info script]] padding.tcl]

# The flow sources this file inside a procedure, so the names that the procedures below read are global
global block dbu power_net ground_net trunk_master columns column_left column_right north_edge south_edge
global band_top band_bottom west_middle row_depth
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc supply {inst} {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {$iterm connect $::power_net}
      GROUND {$iterm connect $::ground_net}
    }
  }
}

# Move a point off any macro and its halo, to the nearer row edge above or below
proc clear_of_macros {x y} {
  set halo [expr {$::env(MACRO_HALO) * $::dbu}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set below [expr {[$box yMin] - $halo - 2 * $::dbu}]
      set above [expr {[$box yMax] + $halo + 2 * $::dbu}]
      set y [expr {$y - $below < $above - $y ? $below : $above}]
    }
  }
  return [list $x $y]
}

# Put an instance on the row and site nearest to a point
proc place_on_row {inst x y} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row under ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) for [$inst getName]"
  }
  set box [$best getBBox]
  set spacing [$best getSpacing]
  set width [[$inst getMaster] getWidth]
  set site_x [expr {[$box xMin] + int(($x - $width / 2.0 - [$box xMin]) / $spacing) * $spacing}]
  $inst setOrient [$best getOrient]
  $inst setLocation $site_x [$box yMin]
  $inst setPlacementStatus PLACED
}

# Find the clock gates and the nets that they drive
set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
puts "Clock gates: [llength $gates]"

# Move each clock gate to the centroid of its registers, so that it heads its own cluster
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [clear_of_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  place_on_row $gate $x $y
  puts [format "Clock gate %s beside its %d registers at (%.0f, %.0f)" [$gate getName] $count [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Hold each port clock as synthesis built it, from the pulse register's output through its buffer to
# the macro pin. The tree builder takes the pulse register for a divider and builds a tree on its
# output, which also feeds the register's own next state and the scan chain, and hold repair then
# turned one of that tree's buffers into a delay cell, 1 ns late at ss on u_fb_l1's write clock.
set port_nets 0
set pulses {}
set port_buffers {}
set held_port_nets {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      $net setDoNotTouch 1
      lappend held_port_nets $net
      incr port_nets
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
        dict set pulses [$driver getName] "[$macro getName]/[[$iterm getMTerm] getName]"
      }
      if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || [$driver findITerm A] eq "NULL"} {
        break
      }
      dict set port_buffers [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "Port clock nets held: $port_nets"

# Give each net of a port clock a buffer beside its driver for the loads that stand away from it (the
# pulse register's next state and the scan chain), so that the register and any buffer that placement
# repair put after it drive little more than the way to the macro pin. Two of them drove 150 to 200 um
# of wire and took 1.25 ns at ss to their clock buffers, and in run Q2 a buffer that repair had put on a
# pulse register's output drove the chain's delay cell 315 um away.
set isolated 0
foreach net $held_port_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set held {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [$load getPlacementStatus] eq "FIRM" || [dict exists $port_buffers [$load getName]] || \
      [[$load getMaster] getType] eq "BLOCK"} {
      continue
    }
    lassign [$load getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(PULSE_LOAD_REACH) * $dbu} {
      lappend far "[$load getName]/[[$iterm getMTerm] getName]"
      if {[$load isDoNotTouch]} {
        lappend held $load
      }
    }
  }
  if {[llength $far] == 0} {
    continue
  }

  # The scan chain's hold delay cell is held, and may stand by the next register of the chain, far away
  foreach load $held {
    $load setDoNotTouch 0
  }
  $net setDoNotTouch 0
  set name [$driver getName]
  set buffer [insert_buffer -buffer_cell $::env(PULSE_LOAD_BUFFER) -load_pins [get_pins [lmap pin $far {string map {[ \\[ ] \\]} $pin}]] \
    -load_pins_on_diff_nets -location [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]] \
    -buffer_name [string map {. _ $ _} $name]_load -net_name [string map {. _ $ _} $name]_load_net]
  $net setDoNotTouch 1
  foreach load $held {
    $load setDoNotTouch 1
  }
  incr isolated
}
puts "Port clock nets given a load buffer: $isolated"


# Top level of the clk_core tree. A trunk runs from the pin to the centre of the logic band, and from a
# hub there one branch of the same number of stages runs to each group of sinks: the two halves of the
# band, the capture rows of each column, the west column's capture band and read pass, the write
# channels and the east capture band. The tree builder clusters only the leaves under each branch's
# tap, and the branches are balanced after the tree is built (post_cts.tcl).
global clock_groups clock_structure clock_gated
set clock_groups {}
set clock_gated {}
foreach gate $gates {
  dict set clock_gated [$gate getName] [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
  }]
}
set clock_structure {}

# Read the columns of the memories from their slots
set column_left {}
set column_right {}
set north_edge 0
set south_edge 1e12
foreach slot $::env(MEMORY_SLOTS) {
  lassign [split $slot :] name column level
  set box [[$block findInst $name] getBBox]
  if {![dict exists $column_left $column]} {
    dict set column_left $column [$box xMin]
    dict set column_right $column [$box xMax]
  }
  dict set column_left $column [expr {min([dict get $column_left $column], [$box xMin])}]
  dict set column_right $column [expr {max([dict get $column_right $column], [$box xMax])}]
  if {$column == 2} {
    if {$level eq "north"} {
      set band_top [$box yMin]
      set north_edge [$box yMax]
    } else {
      set band_bottom [$box yMax]
      set south_edge [$box yMin]
    }
  }
  if {$name eq "u_history.u_macro"} {
    set west_middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set columns [lsort -integer [dict keys $column_left]]
set row_depth [expr {$::env(CLOCK_ROW_DEPTH) * $dbu}]

# Name the group of a sink by where it stands
proc clock_group {x y} {
  set left $::column_left
  set right $::column_right
  set columns $::columns
  set column [lindex $columns end]
  foreach index [lrange $columns 0 end-1] {
    set next [expr {$index + 1}]
    if {$x < ([dict get $right $index] + [dict get $left $next]) / 2.0} {
      set column $index
      break
    }
  }
  if {$y >= $::north_edge} {
    return north_$column
  }
  if {$y <= $::south_edge} {
    set side [expr {$x < ([dict get $left $column] + [dict get $right $column]) / 2.0 ? "west" : "east"}]
    return south_${side}_$column
  }
  if {$column == [lindex $columns 0]} {
    return [expr {$y > $::west_middle ? "capture_$column" : "pass_$column"}]
  }
  if {$column == [lindex $columns end]} {
    if {$x >= [dict get $left $column]} {
      return capture_$column
    }
    set column [expr {$column - 1}]
  }
  if {$y >= $::band_top - $::row_depth} {
    return rows_north_$column
  }
  if {$y <= $::band_bottom + $::row_depth} {
    return rows_south_$column
  }
  set side [expr {$x < ([dict get $left $column] + [dict get $right $column]) / 2.0 ? "west" : "east"}]
  return [expr {$y > ($::band_top + $::band_bottom) / 2.0 ? "band_upper_${side}_$column" : "band_lower_${side}_$column"}]
}

# Count the points of a path from one point to another, first along one axis, that fall on a macro
proc blocked_points {x0 y0 x1 y1 vertical_first} {
  set count 0
  for {set step 0} {$step <= 100} {incr step} {
    set fraction [expr {$step / 100.0}]
    if {$vertical_first} {
      set x [expr {$fraction < 0.5 ? $x0 : $x0 + ($x1 - $x0) * ($fraction - 0.5) * 2}]
      set y [expr {$fraction < 0.5 ? $y0 + ($y1 - $y0) * $fraction * 2 : $y1}]
    } else {
      set x [expr {$fraction < 0.5 ? $x0 + ($x1 - $x0) * $fraction * 2 : $x1}]
      set y [expr {$fraction < 0.5 ? $y0 : $y0 + ($y1 - $y0) * ($fraction - 0.5) * 2}]
    }
    lassign [clear_of_macros $x $y] clear_x clear_y
    if {$clear_y != $y} {
      incr count
    }
  }
  return $count
}

# Lay a chain of clock buffers along an L-shaped path, the first at its start and one at the end of each
# segment, and return its last net
proc lay_chain {name input_net x0 y0 x1 y1 segments {offset 0.0}} {
  set vertical_first [expr {[blocked_points $x0 $y0 $x1 $y1 1] <= [blocked_points $x0 $y0 $x1 $y1 0]}]
  set first_leg [expr {$vertical_first ? abs($y1 - $y0) : abs($x1 - $x0)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set net $input_net
  for {set index 0} {$index <= $segments} {incr index} {
    set along [expr {min($length, $offset + ($segments ? ($length - $offset) * $index / double($segments) : 0.0))}]
    if {$along <= $first_leg} {
      set x [expr {$vertical_first ? $x0 : $x0 + ($x1 > $x0 ? $along : -$along)}]
      set y [expr {$vertical_first ? $y0 + ($y1 > $y0 ? $along : -$along) : $y0}]
    } else {
      set rest [expr {$along - $first_leg}]
      set x [expr {$vertical_first ? $x0 + ($x1 > $x0 ? $rest : -$rest) : $x1}]
      set y [expr {$vertical_first ? $y1 : $y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $::block $::trunk_master "${name}_$index"]
    supply $inst
    place_on_row $inst $x $y
    set output [odb::dbNet_create $::block "${name}_net_$index"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lappend ::clock_structure [$inst getName] [$output getName]
    set net $output
  }
  puts [format "Clock chain %s: %d um in %d segments to (%.0f, %.0f)" $name [expr {round($length / $::dbu)}] \
    $segments [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}]]
  return $net
}

# Find the centre of a list of pins, clear of the macros
proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [center [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [clear_of_macros [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Split a list of pins into parts of at most a given size, halving along the longer side each time
proc split_by_place {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set points {}
  foreach iterm $pins {
    lappend points [list $iterm {*}[center [$iterm getBBox]]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -real -index [expr {$wide ? 1 : 2}] $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]]
}

# Sort the clk_core sinks into their groups
set root_term [$block findBTerm $::env(CLOCK_PIN)]
set root_net [$root_term getNet]
set members {}
set group_gates {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  if {[dict exists $pulses $name]} {
    dict lappend members pulse_[string map {. _ / _} [dict get $pulses $name]] $iterm
    continue
  }
  lassign [center [$iterm getBBox]] x y
  if {[dict exists $clock_gated $name]} {
    dict lappend group_gates [clock_group $x $y] $iterm
    continue
  }
  dict lappend members [clock_group $x $y] $iterm
}

# Lay the trunk from the pin to the hub at the centre of the band
set hub_x [expr {([dict get $column_left 2] + [dict get $column_right [expr {[lindex $columns end] - 1}]]) / 2.0}]
set hub_y [expr {($band_top + $band_bottom) / 2.0}]
lassign [center [[lindex [$root_term getBPins] 0] getBBox]] pin_x pin_y
set start_y [expr {min($pin_y, [$core yMax] - 5 * $dbu)}]
set hub_net [lay_chain clock_trunk $root_net $pin_x $start_y $hub_x $hub_y $::env(CLOCK_TRUNK_SEGMENTS)]
set trunk_net [[[$block findInst clock_trunk_$::env(CLOCK_TRUNK_SEGMENTS)] findITerm A] getNet]

# Add a second hub buffer beside the last trunk buffer for half of the groups, since one buffer for
# every branch left a 0.59 ns edge. Each macro clock pin follows its pulse register by about 1.0 ns at
# ss, so the pulse registers' branches start from a second trunk of their own, laid from the pin beside
# the first, ahead of the hub buffers, at whichever of its ends is nearer.
set hub_nets [list $hub_net [lay_chain clock_hub_groups $trunk_net $hub_x $hub_y $hub_x $hub_y 0]]
set pulse_net [lay_chain clock_trunk_early $root_net $pin_x $start_y $pin_x $start_y 0]

# Lay a branch to the centre of each group and move the group's sinks to its tap. Each branch starts a
# little way out along its own path, since forty buffers at one point overflowed the global route there.
# The clock gates of a group hang on the net ahead of its tap buffer, so that each gate takes the place
# of that buffer for its own registers and adds no level to their insertion. Where a group has more
# gates than one buffer drives, they are split by place, and each part gets a branch buffer of its own
# beside the group's first, so that its gates stay at the same depth. A group of gates alone ends its
# branch one buffer earlier, at the gates.
set fed 0
set hub_spread [expr {$::env(CLOCK_HUB_SPREAD) * $dbu}]
foreach group [lsort -unique [concat [dict keys $members] [dict keys $group_gates]]] {
  set sinks [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
  set gate_pins [expr {[dict exists $group_gates $group] ? [dict get $group_gates $group] : {}}]
  set sum_x 0.0
  set sum_y 0.0
  set placed [expr {[llength $sinks] ? $sinks : $gate_pins}]
  foreach iterm $placed {
    lassign [center [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [clear_of_macros [expr {$sum_x / [llength $placed]}] [expr {$sum_y / [llength $placed]}]] tap_x tap_y
  if {[string match pulse_* $group]} {
    set feed $pulse_net
  } else {
    set feed [lindex $hub_nets [expr {[incr fed] % 2}]]
  }
  set segments [expr {[llength $sinks] ? $::env(CLOCK_BRANCH_SEGMENTS) : $::env(CLOCK_BRANCH_SEGMENTS) - 1}]
  set start_x $hub_x
  set from_y $hub_y
  if {[string match pulse_* $group] && abs($tap_x - $pin_x) + abs($tap_y - $start_y) < abs($tap_x - $hub_x) + abs($tap_y - $hub_y)} {
    set start_x $pin_x
    set from_y $start_y
  }
  set tap_net [lay_chain clock_branch_$group $feed $start_x $from_y $tap_x $tap_y $segments $hub_spread]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }

  # Hang the group's gates ahead of its tap buffer, each a group of its own for the balancing
  set head ""
  if {[llength $gate_pins]} {
    set gate_net $tap_net
    if {[llength $sinks]} {
      set tap_buffer [$block findInst clock_branch_${group}_$segments]
      set gate_net [[$tap_buffer findITerm A] getNet]
      set head clock_branch_${group}_$segments/A
    }
    set parts [split_by_place $gate_pins $::env(CLOCK_GATE_FANOUT)]
    set index 0
    foreach part $parts {
      set part_net $gate_net
      if {[llength $parts] > 1} {
        lassign [centroid $part] x y
        set part_net [lay_chain clock_branch_${group}_gates_[incr index] $feed $start_x $from_y $x $y 0 $hub_spread]
      }
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $part_net
      }
    }
    foreach iterm $gate_pins {
      set gate [[$iterm getInst] getName]
      dict set clock_groups gate_[string map {. _ $ _} $gate] [list [[[[$iterm getInst] findITerm GCLK] getNet] getName] \
        [lmap register [dict get $clock_gated $gate] {string cat $register /CLK}] clk_core $gate/CLK]
    }
    puts [format "Clock gates of %-38s %5d on %s in %d parts" $group [llength $gate_pins] [$gate_net getName] [llength $parts]]
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set names [lmap iterm $sinks {[$iterm getInst] getName}]
  if {[string match pulse_* $group]} {
    set names [list [dict get $pulses [lindex $names 0]]]
  } else {
    set names [lmap name $names {expr {[dict exists $pulses $name] ? [continue] : "$name/CLK"}}]
  }
  dict set clock_groups $group [list [$tap_net getName] $names clk_core $head]
  puts [format "Clock group %-40s %5d sinks on %s" $group [llength $sinks] [$tap_net getName]]
}
set tap_nets [lmap group [dict keys $clock_groups] {expr {[regexp {^(pulse|gate)_} $group] ? [continue] : [lindex [dict get $clock_groups $group] 0]}}]

# List the nets the tree builder works on: every tap, each clock gate's output and the other clocks.
# Where another clock has a gate, its other sinks move to a tap buffer of their own and the gate gets
# one too, both at the pin, so that both sides can be balanced, since the tree builder balances no gated
# branch that is listed apart.
set tree_nets $tap_nets
foreach clock {clk_l1 clk_l5 clk_ring} {
  set net [[$block findBTerm $clock] getNet]
  set clock_sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set clock_gates [lmap iterm $clock_sinks {expr {[dict exists $clock_gated [[$iterm getInst] getName]] ? $iterm : [continue]}}]
  if {[llength $clock_gates] == 0} {
    lappend tree_nets [$net getName]
    continue
  }
  set registers [lmap iterm $clock_sinks {expr {$iterm in $clock_gates ? [continue] : $iterm}}]
  lassign [center [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]] x y
  set x [expr {min(max($x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
  lassign [clear_of_macros $x $y] x y
  set tap_net [lay_chain clock_${clock}_tap $net $x $y $x $y 0]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tree_nets [$tap_net getName]
  dict set clock_groups ${clock}_tap [list [$tap_net getName] [lmap iterm $registers {string cat [[$iterm getInst] getName] /CLK}] $clock]
  foreach iterm $clock_gates {
    set gate [[$iterm getInst] getName]
    set gate_net [lay_chain clock_${clock}_gate_[string map {. _} $gate] $net $x $y $x $y 0]
    $iterm disconnect
    $iterm connect $gate_net
    dict set clock_groups gate_[string map {. _} $gate] [list [$gate_net getName] \
      [lmap register [dict get $clock_gated $gate] {string cat $register /CLK}] $clock]
  }
}
set_dont_touch [get_cells [lmap {cell net} $clock_structure {set cell}]]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}


# Aim the leaves at 0.3 ns of slew at ss. With clusters of 64 sinks and no aim, a dozen register
# clock pins came to 156 ps at tt, over sign-off's 150 ps.
set_max_transition $::env(CLOCK_SLEW) -clock_path [all_clocks]

# Let the tree builder start from each clock's port. It keeps the trunk, whose cells and nets are
# held, builds below the tap, and balances the trees behind the clock gates against the rest. Keep it
# from the data paths: timing them, it held back skew on purpose and took clk_core from 2.80-2.95 ns
# to 3.46-3.70 ns at ss on the same placement, over the 3.5 ns limit, which setup does not need.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -max_skew $::env(CLOCK_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -no_timing]
