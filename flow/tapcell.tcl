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

# Cut rows around the memories, then place taps. Rows come as close as the dout1 halo above and below
# a macro, so that the capture registers sit right under the pins, and the write edges get their
# halo from placement blockages instead.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(DOUT1_HALO_MIN)

# Take out the taps that reach under the write edges' placement blockages, where no cell can stand
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Taps removed under placement blockages: $removed"
