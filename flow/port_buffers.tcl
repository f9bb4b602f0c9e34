# Input port buffers beside their pins

# Move the buffer that each data input drives to the edge of the core beside its pin, where
# legalization then finds it a row. Left to the placer, the L5 sample buffers followed their capture
# registers to the south channel, and the 430 um port nets that this left were lumped into a single
# pin capacitance by the timing model, 57 ps from the flat block's port slack.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set moved 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match *buf* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED"} {
    continue
  }

  # Clamp the pin's position into the core and put the buffer there
  set pin [[lindex [$term getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax]) / 2 - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax]) / 2 - $height / 2))}]
  $buffer setLocation $x $y
  incr moved
}
puts "Input port buffers moved beside their pins: $moved"
