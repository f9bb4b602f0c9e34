# Rows and taps

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set keepout_x [expr {[$core xMax] - $::env(KEEPOUT_WIDTH_FRACTION) * [$core dx]}]
set keepout_y [expr {[$core yMax] - $::env(KEEPOUT_HEIGHT_FRACTION) * [$core dy]}]

# Shorten the rows that reach into the keep-out, and the row below it, whose rail the keep-out would cut off.
# End them a few microns short of it, since the router breaks met1 spacing to its blockage beside a cell there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout_x [expr {$keepout_x - $::env(KEEPOUT_MARGIN) * $dbu}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y - $row_height || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set origin [$row getOrigin]
  set sites [expr {int(floor(($keepout_x - [lindex $origin 0]) / $spacing))}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
  incr cut
}
puts "Shortened $cut rows at the keep-out"

# Cut the rows under the other hard placement blockages, the write edges' halos and the east strip,
# keeping the pieces beside them that are long enough for a tap. Taps left under a blockage would leave
# their rows and the cells beside them untapped.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
set min_length [expr {14 * $dbu}]
set pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach area $hard {
    if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} {
      continue
    }
    set cut_free {}
    foreach span $free {
      lassign $span x0 x1
      if {[$area xMax] <= $x0 || [$area xMin] >= $x1} {
        lappend cut_free $span
        continue
      }
      lappend cut_free [list $x0 [$area xMin]] [list [$area xMax] $x1]
    }
    set free $cut_free
  }
  if {[llength $free] == 1 && [lindex $free 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set row_x [$box xMin]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach span $free {
    lassign $span x0 x1
    set first [expr {int(ceil(double($x0 - $row_x) / $spacing))}]
    set sites [expr {int(floor(double($x1 - $row_x) / $spacing)) - $first}]
    if {$sites * $spacing >= $min_length} {
      odb::dbRow_create $block ${name}_$index $site [expr {$row_x + $first * $spacing}] [$box yMin] $orient HORIZONTAL \
        $sites $spacing
      incr index
      incr pieces
    }
  }
}
puts "Rows cut at the other placement blockages into $pieces pieces"

# Cut rows around the memories, then place taps. Rows come as close as the dout1 halo above and below
# a macro, so that the capture registers sit right under the pins, and the write edges get their
# halo from the placement blockages.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(DOUT1_HALO_MIN)
