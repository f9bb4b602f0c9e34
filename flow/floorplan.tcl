# Macro placement and PLL keep-out

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set first_row [lindex [$block getRows] 0]
set site_width [expr {[$first_row getSpacing] / $dbu}]
set row_height [expr {[[$first_row getSite] getHeight] / $dbu}]
set row_y0 [expr {[lindex [$first_row getOrigin] 1] / $dbu}]

# Round the keep-out outward to whole sites and rows
set keepout_x [expr {$core_x1 - $::env(KEEPOUT_WIDTH_FRACTION) * ($core_x1 - $core_x0)}]
set keepout_x [expr {$core_x0 + floor(($keepout_x - $core_x0) / $site_width) * $site_width}]
set keepout_y [expr {$core_y1 - $::env(KEEPOUT_HEIGHT_FRACTION) * ($core_y1 - $core_y0)}]
set keepout_y [expr {$core_y0 + floor(($keepout_y - $core_y0) / $row_height) * $row_height}]
puts [format "Keep-out from (%.2f, %.2f) to the north-east corner" $keepout_x $keepout_y]

# Find the memories of each slot by instance name
set memories {}
foreach slot $::env(MEMORY_SLOTS) {
  lassign [split $slot :] name column level orientation
  set found NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string map {\\ {}} [$inst getName]] eq $name} {
      set found $inst
    }
  }
  if {$found eq "NULL"} {
    error "memory $name: no macro instance of that name"
  }
  lappend memories [list $found $column $level $orientation]
}
set macro_master [[lindex $memories 0 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / $dbu}]
set macro_height [expr {[$macro_master getHeight] / $dbu}]

# Find a top edge between two heights, searching from the first, that lies 0.8 um above a 6.9 um line,
# where the router reaches the pins, and that leaves 1 to 2 um between the dout1 edge and the next row,
# so that the capture registers sit right under the pins. R0 has dout1 on the top edge, MX on the bottom.
proc level_top {from to orientation} {
  upvar macro_height macro_height row_y0 row_y0 row_height row_height
  set grid $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  set step [expr {$to >= $from ? 1 : -1}]
  set index [expr {$step > 0 ? ceil(($from - $offset) / $grid) : floor(($from - $offset) / $grid)}]
  for {set top [expr {$index * $grid + $offset}]} {($top - $to) * $step <= 0} {set top [expr {$top + $step * $grid}]} {
    if {$orientation eq "R0"} {
      set rows [expr {ceil(($top - $row_y0) / $row_height - 1e-6)}]
      set halo [expr {$row_y0 + $rows * $row_height - $top}]
    } else {
      set bottom [expr {$top - $macro_height}]
      set rows [expr {floor(($bottom - $row_y0) / $row_height + 1e-6)}]
      set halo [expr {$bottom - $row_y0 - $rows * $row_height}]
    }
    if {$halo >= $::env(DOUT1_HALO_MIN) && $halo <= $::env(DOUT1_HALO_MAX)} {
      return $top
    }
  }
  error [format "no top edge for an %s macro between %.2f and %.2f um" $orientation $from $to]
}

# Set the four levels: the rows along the write channels, the middle of the west column under its north
# macro, and the upper level of the east column over its south macro
set levels [dict create]
dict set levels south [level_top [expr {$core_y0 + $::env(WRITE_CHANNEL) + $macro_height}] [expr {$core_y1 / 2}] R0]
dict set levels north [level_top [expr {$core_y1 - $::env(WRITE_CHANNEL)}] [expr {$core_y1 / 2}] MX]
dict set levels middle [level_top [expr {[dict get $levels north] - $macro_height - $::env(CAPTURE_BAND)}] \
  [dict get $levels south] R0]
dict set levels upper [level_top [expr {[dict get $levels south] + $::env(CAPTURE_BAND) + $macro_height}] \
  $keepout_y MX]
dict for {level top} $levels {
  puts [format "Level %-6s from %.2f to %.2f um" $level [expr {$top - $macro_height}] $top]
}

# Check the space between the levels: the pass over the south row in the west column, the capture
# bands where two dout1 edges face each other, and the write channel under the keep-out
set pass [expr {[dict get $levels middle] - $macro_height - [dict get $levels south]}]
set west_band [expr {[dict get $levels north] - $macro_height - [dict get $levels middle]}]
set east_band [expr {[dict get $levels upper] - $macro_height - [dict get $levels south]}]
set keepout_channel [expr {$keepout_y - [dict get $levels upper]}]
puts [format "Read pass %.2f um, capture bands %.2f and %.2f um, channel under the keep-out %.2f um" \
  $pass $west_band $east_band $keepout_channel]
if {$pass < $::env(READ_PASS)} {
  error [format "read pass of %.2f um in the west column, under %s um" $pass $::env(READ_PASS)]
}
if {$keepout_channel < $::env(WRITE_CHANNEL)} {
  error [format "write channel of %.2f um under the keep-out, under %s um" $keepout_channel $::env(WRITE_CHANNEL)]
}

# Share the width that the columns and the east strip leave between the gaps, on the site grid
set columns [tcl::mathfunc::max {*}[lmap memory $memories {lindex $memory 1}]]
set macro_sites [expr {ceil($macro_width / $site_width)}]
set gap [expr {floor(($core_x1 - $core_x0 - $columns * $macro_sites * $site_width - $::env(EAST_STRIP))
  / ($columns - 1) / $site_width) * $site_width}]
if {$gap < $::env(MACRO_GAP)} {
  error [format "gaps of %.2f um between the columns, under %s um" $gap $::env(MACRO_GAP)]
}
puts [format "Gaps between the columns: %.2f um" $gap]

# Place each memory in its column
set pitch [expr {$macro_sites * $site_width + $gap}]
foreach memory $memories {
  lassign $memory inst column level orientation
  set x [expr {$core_x0 + ($column - 1) * $pitch}]
  set y [expr {[dict get $levels $level] - $macro_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %-28s %s at (%.2f, %.2f), column %d, %s level" [$inst getName] $orientation $x $y $column $level]
}

# Check the strips that the north row leaves before the keep-out and the east column before the east edge
set north_east 0.0
set east_edge 0.0
foreach memory $memories {
  lassign $memory inst column level
  set box [$inst getBBox]
  set east_edge [expr {max($east_edge, [$box xMax] / $dbu)}]
  if {$level in {north middle}} {
    set north_east [expr {max($north_east, [$box xMax] / $dbu)}]
  }
}
set keepout_strip [expr {$keepout_x - $north_east}]
set east_strip [expr {$core_x1 - $east_edge}]
puts [format "Strip before the keep-out %.2f um, east strip %.2f um" $keepout_strip $east_strip]
if {$keepout_strip < $::env(KEEPOUT_STRIP)} {
  error [format "strip of %.2f um before the keep-out, under %s um" $keepout_strip $::env(KEEPOUT_STRIP)]
}
if {$east_strip < $::env(EAST_STRIP)} {
  error [format "east strip of %.2f um, under %s um" $east_strip $::env(EAST_STRIP)]
}

# Keep cells out of the east strip, which carries the east column's address pins and the correlator
# outputs. Logic there would wall the strip off from the central band behind the east column.
create_blockage -region [list [expr {$east_edge + $::env(MACRO_HALO)}] $core_y0 $core_x1 $keepout_y]

# Block cells, signal wires and straps over the keep-out, out to the die edge
set keepout_box [list $keepout_x $keepout_y [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
create_blockage -region $keepout_box
set tech [ord::get_db_tech]
foreach layer_name {li1 met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
}

# Keep cells 10 um off each write edge, where the write pins need the router's room. The rows beside the
# dout1 edges stay, and the cut rows keep the same halo on the sides.
set halo $::env(MACRO_HALO)
foreach memory $memories {
  lassign $memory inst column level orientation
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu - $halo}]
  set x1 [expr {[$box xMax] / $dbu + $halo}]
  if {$orientation eq "R0"} {
    set edge [expr {[$box yMin] / $dbu}]
    create_blockage -region [list $x0 [expr {$edge - $halo}] $x1 $edge]
  } else {
    set edge [expr {[$box yMax] / $dbu}]
    create_blockage -region [list $x0 $edge $x1 [expr {$edge + $halo}]]
  }
}

# Keep logic out of the gaps between macros, the west column's pass and capture band and the east
# column's capture band while cells spread, since they carry the memories' pins and capture registers.
# Each gap's blockage reaches past the macros into the central band, because cells at a gap's mouth
# left routing one track over there.
if {$::env(CHANNEL_BLOCKAGES)} {
  set mouth $::env(CHANNEL_MOUTH)
  foreach level {north south} {
    set row {}
    foreach memory $memories {
      if {[lindex $memory 2] eq $level} {
        lappend row [lindex $memory 0]
      }
    }
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set box_left [$left getBBox]
      set box_right [$right getBBox]
      set y0 [expr {[$box_left yMin] / $dbu - ($level eq "north" ? $mouth : 0)}]
      set y1 [expr {[$box_left yMax] / $dbu + ($level eq "south" ? $mouth : 0)}]
      create_blockage -region [list [expr {[$box_left xMax] / $dbu}] $y0 [expr {[$box_right xMin] / $dbu}] $y1] -soft
    }
  }

  # Block the pockets between the levels of the west and east columns
  foreach {lower upper} [list south middle middle north south upper] {
    foreach memory $memories {
      lassign $memory inst column level
      if {$level ne $lower} {
        continue
      }
      foreach other $memories {
        if {[lindex $other 2] eq $upper && [lindex $other 1] == $column} {
          set box [$inst getBBox]
          create_blockage -region [list [expr {[$box xMin] / $dbu}] [expr {[$box yMax] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[[[lindex $other 0] getBBox] yMin] / $dbu}]] -soft
        }
      }
    }
  }

  # Keep logic out of the write channel under the keep-out as well. Cells there, drawn by the
  # correlator pins, crowded the wires of the upper macro's write port.
  foreach memory $memories {
    if {[lindex $memory 2] eq "upper"} {
      set box [[lindex $memory 0] getBBox]
      create_blockage -region [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMax] / $dbu}] $core_x1 $keepout_y] -soft
    }
  }

  # Keep logic out of the strip between the north row and the keep-out, whose wires can leave only to the south
  create_blockage -region [list $north_east [expr {[dict get $levels north] - $macro_height}] $keepout_x $core_y1] -soft
}

# Find the clk_core sink farthest from the pin: a memory clock pin or a corner of the core
set clock_box [[lindex [[$block findBTerm $::env(CLOCK_PIN)] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
set sinks [list "core corner" $core_x0 $core_y0 "core corner" $core_x1 $core_y0 "core corner" $core_x0 $core_y1]
foreach memory $memories {
  set inst [lindex $memory 0]
  foreach iterm [$inst getITerms] {
    if {[string match clk* [[$iterm getMTerm] getName]]} {
      set pin_box [$iterm getBBox]
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    }
  }
}
set farthest 0.0
foreach {sink x y} $sinks {
  set distance [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_sink [format "%s at (%.0f, %.0f)" $sink $x $y]
  }
}

# Estimate the insertion delay as a repeated trunk to that sink plus the cluster levels and a clock gate
set latency [expr {$farthest * $::env(CLOCK_TRUNK_NS_PER_UM) + $::env(CLOCK_LEAF_NS)}]
puts [format "clk_core latency estimate at ss: %.2f ns to %s, %.0f um from the pin (limit %s ns)" \
  $latency $farthest_sink $farthest $::env(CLOCK_LATENCY_LIMIT)]
if {$latency > $::env(CLOCK_LATENCY_LIMIT)} {
  error [format "clk_core latency estimate %.2f ns is over %s ns" $latency $::env(CLOCK_LATENCY_LIMIT)]
}
