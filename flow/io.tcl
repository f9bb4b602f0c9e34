# Pin sides

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set keepout_x [expr {([$core xMax] - $::env(KEEPOUT_WIDTH_FRACTION) * [$core dx]) / $dbu}]
set keepout_y [expr {$core_y1 - $::env(KEEPOUT_HEIGHT_FRACTION) * [$core dy] / $dbu}]

proc edge_span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# Put each front end's pins on the west edge at its write channel: L1 at the north-west corner beside
# u_fb_l1's write port, L5 at the south-west corner beside u_fb_l5's
set channel $::env(WRITE_CHANNEL)
set_io_pin_constraint -region left:[edge_span [expr {$core_y1 - $channel + 5}] [expr {$die_height - 5}]] \
  -pin_names [get_ports {clk_l1 l1_*}]
set_io_pin_constraint -region left:[edge_span 5 [expr {$core_y0 + $channel - 5}]] \
  -pin_names [get_ports {clk_l5 l5_*}]

# Put the correlator outputs on the east edge beside the write channel under the keep-out, which
# leads them from the central band past the synthesis banks
set_io_pin_constraint -region right:[edge_span [expr {$keepout_y - $channel + 5}] [expr {$keepout_y - 5}]] \
  -pin_names [get_ports {cor_*}]

# Put resets and scan on the south-west, and the ring on the south-east under the synthesis banks
set_io_pin_constraint -region bottom:[edge_span [expr {0.05 * $die_width}] [expr {0.5 * $die_width}]] \
  -pin_names [get_ports {rst_* scan_*}]
set_io_pin_constraint -region bottom:[edge_span [expr {0.72 * $die_width}] [expr {0.9 * $die_width}]] \
  -pin_names [get_ports {clk_ring ring_*}]

# Fix the core clock on the north edge, 20 um west of the keep-out
place_pin -pin_name $::env(CLOCK_PIN) -layer met2 \
  -location [list [expr {$keepout_x - 20.0}] $die_height] -pin_size {0.28 2.0}

# Fix every signal pin where the released abstract has it, so that the block drops into a chip built
# for that release. The pins' shapes are copied as they are, since the pin placer rounds sizes.
if {[info exists ::env(PIN_ABSTRACT)] && $::env(PIN_ABSTRACT) ne ""} {
  set tech [[ord::get_db] getTech]
  set abstract [open $::env(PIN_ABSTRACT)]
  set pin ""
  set signal 0
  set layer ""
  set fixed 0
  while {[gets $abstract line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set signal 0
        set shapes {}
      }
      USE {
        set signal [expr {[lindex $words 1] eq "SIGNAL"}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne "" && $signal} {
          lappend shapes $layer [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin && $signal} {
          set term [$block findBTerm $pin]
          if {$term eq "NULL"} {
            error "pin $pin of $::env(PIN_ABSTRACT) is not a port of the design"
          }
          foreach old [$term getBPins] {
            odb::dbBPin_destroy $old
          }
          set bpin [odb::dbBPin_create $term]
          foreach {name box} $shapes {
            odb::dbBox_create $bpin [$tech findLayer $name] {*}$box
          }
          $bpin setPlacementStatus FIRM
          incr fixed
        }
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  close $abstract
  set ports [llength [lmap term [$block getBTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]]
  if {$fixed != $ports} {
    error "$fixed pins fixed from $::env(PIN_ABSTRACT), the design has $ports signal ports"
  }
  puts "Pins fixed from $::env(PIN_ABSTRACT): $fixed"
}
