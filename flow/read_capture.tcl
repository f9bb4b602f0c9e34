# Read capture registers and port clocks beside the memories

# Each dout1 pin drives its capture register directly. The macro gives dout1 a slew of 1.31 ns at ss
# even at 1 fF, and the register's D pin is characterized to 1.5 ns, which the view reaches at 3.3 fF.
# That leaves about 1.7 fF for the wire, 10 um, so the registers stand in two staggered rows right
# under the pins, alternate bits in each, with the D pin over its bit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the fixed cells of each row, taps and end caps, as taken spans
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# List the rows beyond a macro edge that span an x, nearest first, starting at least a gap from the edge
proc rows_beyond {edge x north gap} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {$north ? [$box yMin] - $edge : $edge - [$box yMax]}]
    if {$distance >= $gap} {
      lappend found [list $distance $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Put a cell with its origin on the free site nearest to x in a row, stepping out a site at a time on
# both sides up to a reach
proc place_near {inst row x reach} {
  upvar taken taken
  set box [$row getBBox]
  set y [$box yMin]
  set site [$row getSpacing]
  set width [[$inst getMaster] getWidth]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set start [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $candidate [expr {$candidate + $width}]]
        return 1
      }
    }
  }
  return 0
}

# Make a tap cell on a row at x, on the supply nets
proc add_tap {row x name} {
  upvar taken taken
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TAP_CELL_NAME)] $name]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
  dict lappend taken [[$row getBBox] yMin] [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# Place the capture registers of every macro, even bits in the row at the edge and odd bits in the next.
# The row at the edge has a tap every 14 um, which leaves room for only one register between two
# taps, so the taps under the registers move into the gaps between them.
set held 0
set taps 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
foreach macro $macros {
  set macro_box [$macro getBBox]
  set bits {}
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] pins, not one register's D pin"
    }
    lappend bits [list [lindex [center [$iterm getBBox]] 0] $iterm [lindex $loads 0]]

    # Hold the net as it is. Its slew is the macro's own, which no buffer would improve.
    [$iterm getNet] setDoNotTouch 1
  }
  set bits [lsort -integer -index 0 $bits]
  if {[llength $bits] == 0} {
    continue
  }

  # Find the two rows beyond the dout1 edge, north in R0 and south in MX
  lassign [center [[lindex $bits 0 1] getBBox]] pin_x pin_y
  set north [expr {[$macro_box yMax] - $pin_y < $pin_y - [$macro_box yMin]}]
  set edge [expr {$north ? [$macro_box yMax] : [$macro_box yMin]}]
  set rows [lrange [rows_beyond $edge $pin_x $north 0] 0 1]

  # Put each register's D pin over its bit, on the site grid, pushing it east past the one before
  set spans [dict create]
  set index 0
  foreach bit $bits {
    lassign $bit pin_x iterm load
    set register [$load getInst]
    set row [lindex $rows [expr {$index % 2}]]
    set site [$row getSpacing]
    set origin [[$row getBBox] xMin]
    set d_offset [lindex [center [[[$register getMaster] findMTerm D] getBBox]] 0]
    set x [expr {$origin + round(($pin_x - $d_offset - $origin) / double($site)) * $site}]
    if {[dict exists $spans $row]} {
      set x [expr {max($x, [lindex [dict get $spans $row] end 1] + $site)}]
    }
    set width [[$register getMaster] getWidth]
    dict lappend spans $row [list $x [expr {$x + $width}] $register]
    incr index
  }

  # Take out the taps that the registers cover, place the registers and put a tap in each gap between them
  dict for {row placed} $spans {
    set y [[$row getBBox] yMin]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME) || [lindex [$inst getLocation] 1] != $y} {
        continue
      }
      set box [$inst getBBox]
      foreach span $placed {
        if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
          odb::dbInst_destroy $inst
          break
        }
      }
    }
    set kept {}
    foreach span [dict get $taken $y] {
      set clear 1
      foreach new $placed {
        if {[lindex $span 0] < [lindex $new 1] && [lindex $span 1] > [lindex $new 0]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend kept $span
      }
    }
    dict set taken $y $kept
    foreach span $placed {
      lassign $span x x_end register
      $register setOrient [$row getOrient]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      dict lappend taken $y [list $x $x_end]
      incr held
    }
    foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
      set gap_x0 [lindex $left 1]
      set gap_x1 [lindex $right 0]
      set occupied 0
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $gap_x1 && [lindex $span 1] > $gap_x0} {
          set occupied 1
        }
      }
      if {!$occupied} {
        set site [$row getSpacing]
        add_tap $row [expr {$gap_x0 + (($gap_x1 - $gap_x0) / $site / 2) * $site}] "TAP_CAPTURE_$taps"
        incr taps
      }
    }
  }
}
puts "Read capture registers placed under their pins: $held, with $taps taps between them"

# Place each port clock's buffer at its macro clock pin and the pulse register beside it. The write
# clock pin lies on the write edge, so its cells stand past that edge's halo.
set clocks 0
foreach macro $macros {
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set buffer ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set buffer [$candidate getInst]
      }
    }
    set pulse ""
    foreach candidate [[[$buffer findITerm A] getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set pulse [$candidate getInst]
      }
    }
    if {$buffer eq "" || $pulse eq ""} {
      error "no buffer and pulse register found for [$macro getName]/[[$iterm getMTerm] getName]"
    }
    lassign [center [$iterm getBBox]] pin_x pin_y
    set north [expr {[$macro_box yMax] - $pin_y < $pin_y - [$macro_box yMin]}]
    set edge [expr {$north ? [$macro_box yMax] : [$macro_box yMin]}]
    set reading [string match clk1 [[$iterm getMTerm] getName]]
    set rows [rows_beyond $edge $pin_x $north [expr {$reading ? 0 : $halo}]]
    foreach {inst row} [list $buffer [lindex $rows 0] $pulse [lindex $rows 1]] {
      if {![place_near $inst $row $pin_x [expr {30 * $dbu}]]} {
        error "no free site beside [$macro getName]/[[$iterm getMTerm] getName] for [$inst getName]"
      }
    }
    incr clocks
  }
}
puts "Port clocks placed at their macro pins: $clocks"
