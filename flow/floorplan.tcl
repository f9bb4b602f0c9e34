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

proc find_memory {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "^${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "memory $name: [llength $found] macro instances found, expected one"
  }
  return [lindex $found 0]
}

# Round the keep-out outward to whole sites and rows
set keepout_x [expr {$core_x1 - $::env(KEEPOUT_WIDTH_FRACTION) * ($core_x1 - $core_x0)}]
set keepout_x [expr {$core_x0 + floor(($keepout_x - $core_x0) / $site_width) * $site_width}]
set keepout_y [expr {$core_y1 - $::env(KEEPOUT_HEIGHT_FRACTION) * ($core_y1 - $core_y0)}]
set keepout_y [expr {$core_y0 + floor(($keepout_y - $core_y0) / $row_height) * $row_height}]
puts [format "Keep-out from (%.2f, %.2f) to the north-east corner" $keepout_x $keepout_y]

proc row_width {names} {
  set width 0
  foreach name $names {
    incr width [[[find_memory $name] getMaster] getWidth]
  }
  return [expr {$width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Share each row's spare width evenly between its two gaps and its east end, the strip before the keep-out in the north row
set north_names {u_fb_l1 u_noise u_history}
set south_names {u_fb_l5 u_spectrum u_synthesis}
set north_gap [expr {floor(($keepout_x - $core_x0 - [row_width $north_names]) / 3.0 / $site_width) * $site_width}]
set south_gap [expr {floor(($core_x1 - $core_x0 - [row_width $south_names]) / 3.0 / $site_width) * $site_width}]
foreach gap [list $north_gap $south_gap] {
  if {$gap < $::env(MACRO_GAP)} {
    error [format "gaps of %.2f um between memories, under %s um" $gap $::env(MACRO_GAP)]
  }
}
puts [format "Gaps between memories: %.2f um in the north row, %.2f um in the south row" $north_gap $south_gap]

proc place_row {names orientation north gap} {
  upvar core_x0 core_x0 core_y0 core_y0 core_y1 core_y1 dbu dbu site_width site_width
  set grid $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  set x $core_x0
  set placed {}
  foreach name $names {
    set inst [find_memory $name]
    set width [expr {[[$inst getMaster] getWidth] / $dbu}]
    set height [expr {[[$inst getMaster] getHeight] / $dbu}]

    # Put the top edge 0.8 um above a 6.9 um line, where the router reaches the pins, outside the write channel
    if {$north} {
      set top [expr {floor(($core_y1 - $::env(WRITE_CHANNEL) - $offset) / $grid) * $grid + $offset}]
    } else {
      set top [expr {ceil(($core_y0 + $::env(WRITE_CHANNEL) + $height - $offset) / $grid) * $grid + $offset}]
    }
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Placed %-12s %s at (%.2f, %.2f), top edge %.2f" $name $orientation $x $y $top]

    # Step past the gap, on the site grid
    set x [expr {$x + ceil($width / $site_width) * $site_width + $gap}]
    lappend placed $inst
  }
  return $placed
}

# Place the north row mirrored and the south row upright, flush with the west edge, so every dout1 faces the central band
set north [place_row $north_names MX 1 $north_gap]
set south [place_row $south_names R0 0 $south_gap]

# Check the strip between u_history and the keep-out
set history_box [[lindex $north end] getBBox]
set strip [expr {$keepout_x - [$history_box xMax] / $dbu}]
if {$strip < $::env(HISTORY_STRIP)} {
  error [format "strip between u_history and the keep-out is %.2f um, under %s um" $strip $::env(HISTORY_STRIP)]
}
puts [format "Strip between u_history and the keep-out: %.2f um" $strip]

# Block cells, signal wires and straps over the keep-out, out to the die edge
set keepout_box [list $keepout_x $keepout_y [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
create_blockage -region $keepout_box
set tech [ord::get_db_tech]
foreach layer_name {li1 met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
}

# Keep logic out of the gaps between memories while cells spread, since the gaps carry the write and read
# addresses. Each blockage reaches past the lower macro into the central band, because cells at a gap's
# mouth left routing one track over there (run R1, between u_noise and u_history).
if {$::env(CHANNEL_BLOCKAGES)} {
  set mouth $::env(CHANNEL_MOUTH)
  foreach row [list $north $south] side {north south} {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set box_left [$left getBBox]
      set box_right [$right getBBox]
      if {$side eq "north"} {
        set y0 [expr {min([$box_left yMin], [$box_right yMin]) / $dbu - $mouth}]
        set y1 [expr {min([$box_left yMax], [$box_right yMax]) / $dbu}]
      } else {
        set y0 [expr {max([$box_left yMin], [$box_right yMin]) / $dbu}]
        set y1 [expr {max([$box_left yMax], [$box_right yMax]) / $dbu + $mouth}]
      }
      create_blockage -region [list [expr {[$box_left xMax] / $dbu}] $y0 [expr {[$box_right xMin] / $dbu}] $y1] -soft
    }
  }

  # Keep logic out of the strip east of the south row as well. Cells placed there pull the last
  # transform stages' wires down past u_synthesis's north-east corner, where routing overflowed.
  set east_box [[lindex $south end] getBBox]
  create_blockage -region [list [expr {[$east_box xMax] / $dbu}] [expr {[$east_box yMin] / $dbu}] \
    $core_x1 [expr {[$east_box yMax] / $dbu}]] -soft
}

# Keep logic out of the pocket beside u_history as well, whose wires can leave only to the south
create_blockage -region [list [expr {[$history_box xMax] / $dbu}] [expr {[$history_box yMin] / $dbu}] \
  $keepout_x $core_y1] -soft

# Find the clk_core sink farthest from the pin: a memory clock pin or a corner of the core
set clock_box [[lindex [[$block findBTerm $::env(CLOCK_PIN)] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
set sinks [list "core corner" $core_x0 $core_y0 "core corner" $core_x1 $core_y0 "core corner" $core_x0 $core_y1]
foreach inst [concat $north $south] {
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
