# Pin sides

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core [$block getCoreArea]
set keepout_x [expr {([$core xMax] - $::env(KEEPOUT_WIDTH_FRACTION) * [$core dx]) / $dbu}]

proc edge_span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# Put the front-end pins on the west edge, level with the central logic band, L1 above L5
set_io_pin_constraint -region left:[edge_span [expr {0.49 * $die_height}] [expr {0.62 * $die_height}]] \
  -pin_names [get_ports {clk_l1 l1_*}]
set_io_pin_constraint -region left:[edge_span [expr {0.36 * $die_height}] [expr {0.49 * $die_height}]] \
  -pin_names [get_ports {clk_l5 l5_*}]

# Put the correlator outputs on the east edge, below the keep-out
set_io_pin_constraint -region right:[edge_span [expr {0.36 * $die_height}] [expr {0.62 * $die_height}]] \
  -pin_names [get_ports {cor_*}]

# Put resets and scan on the south-west, and the ring on the south-east beside the ring node
set_io_pin_constraint -region bottom:[edge_span [expr {0.05 * $die_width}] [expr {0.5 * $die_width}]] \
  -pin_names [get_ports {rst_* scan_*}]
set_io_pin_constraint -region bottom:[edge_span [expr {0.7 * $die_width}] [expr {0.95 * $die_width}]] \
  -pin_names [get_ports {clk_ring ring_*}]

# Fix the core clock on the north edge, 20 um west of the keep-out
place_pin -pin_name $::env(CLOCK_PIN) -layer met2 \
  -location [list [expr {$keepout_x - 20.0}] $die_height] -pin_size {0.28 2.0}
