# Clock trunk and trees

source [file join [file dirname [info script]] padding.tcl]

# The flow sources this file inside a procedure, so the names that the procedures below read are global
global block dbu power_net ground_net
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

# Lay a trunk from the pin only where the design asks for one. At the routed stage the trunk's two
# clkbuf_16 stages cost 1.04 ns for the 1,276 um to the sink centroid, about 0.5 ns more than the
# tree builder spends on the same distance from the pin.
if {$::env(CLOCK_TRUNK)} {
  # Collect the clk_core sinks: registers, memory clock pins and clock gates
  set root_term [$block findBTerm $::env(CLOCK_PIN)]
  set root_net [$root_term getNet]
  set sinks [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [center [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centroid_x [expr {$sum_x / [llength $sinks]}]
  set centroid_y [expr {$sum_y / [llength $sinks]}]
  puts [format "%s sinks: %d, centroid at (%.0f, %.0f)" $::env(CLOCK_PIN) [llength $sinks] \
    [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}]]

  # Lay the trunk from the pin south to the centroid's height, then across to it
  lassign [center [[lindex [$root_term getBPins] 0] getBBox]] pin_x pin_y
  set start_y [expr {min($pin_y, [$core yMax] - 5 * $dbu)}]
  set drop [expr {abs($start_y - $centroid_y)}]
  set run [expr {abs($pin_x - $centroid_x)}]
  set length [expr {$drop + $run}]
  set segments [expr {max(1, round($length / ($::env(CLOCK_TRUNK_SPACING) * $dbu)))}]
  set step [expr {$length / $segments}]
  puts [format "Trunk of %.0f um in %d segments of %.0f um" [expr {$length / $dbu}] $segments [expr {$step / $dbu}]]

  # Chain one trunk buffer at the pin and one at the end of each segment, the last driving the tap net
  set input_net $root_net
  set trunk_cells {}
  set trunk_nets {}
  for {set index 0} {$index <= $segments} {incr index} {
    set along [expr {$index * $step}]
    if {$along <= $drop} {
      set x $pin_x
      set y [expr {$start_y + ($centroid_y < $start_y ? -$along : $along)}]
    } else {
      set x [expr {$pin_x + ($centroid_x < $pin_x ? -1 : 1) * ($along - $drop)}]
      set y $centroid_y
    }
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $block $trunk_master "clock_trunk_$index"]
    supply $inst
    place_on_row $inst $x $y
    set output_net [odb::dbNet_create $block "clock_trunk_net_$index"]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    lappend trunk_cells clock_trunk_$index
    lappend trunk_nets [$output_net getName]
    puts [format "Trunk buffer %d at (%.0f, %.0f)" $index [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set input_net $output_net
  }

  set tap_net $input_net

  # Move every sink to the tap net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set_dont_touch [get_cells $trunk_cells]
  set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]
}

# Hold each port clock as synthesis built it, from the pulse register's output through its buffer to
# the macro pin. The tree builder takes the pulse register for a divider and builds a tree on its
# output, which also feeds the register's own next state and the scan chain, and hold repair then
# turned one of that tree's buffers into a delay cell, 1 ns late at ss on u_fb_l1's write clock.
set port_nets 0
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
      incr port_nets
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "Port clock nets held: $port_nets"

# Aim the leaves at 0.3 ns of slew at ss. With clusters of 64 sinks and no aim, a dozen register
# clock pins came to 156 ps at tt, over sign-off's 150 ps.
set_max_transition $::env(CLOCK_SLEW) -clock_path [all_clocks]

# Let the tree builder start from each clock's port. It keeps the trunk, whose cells and nets are
# held, builds below the tap, and balances the trees behind the clock gates against the rest. Keep it
# from the data paths: timing them, it held back skew on purpose and took clk_core from 2.80-2.95 ns
# to 3.46-3.70 ns at ss on the same placement, over the 3.5 ns limit, which setup does not need.
set ::env(CTS_ARGS) [list -max_skew $::env(CLOCK_MAX_SKEW) -sink_clustering_size [lindex $::env(CTS_CLUSTER_SIZES) 0] \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -no_timing]
