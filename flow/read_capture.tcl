# Read capture registers beside the memories

# The memories drive dout1 half a cycle after the clock, and the register that takes each bit is
# held on the first free row outside the macro's halo, opposite its pin. Left to the placer, it
# followed its loads up to 450 um away, and the half-cycle read paid for the wire and its repeaters.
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

# List the rows that start at or above a height, or end at or below it, nearest first, that span an x
proc rows_beside {y x north} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {$north ? [$box yMin] - $y : $y - [$box yMax]}]
    if {$distance >= 0} {
      lappend found [list $distance $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Put a cell on the free site nearest to x in a row, stepping out a site at a time on both sides
# up to a reach
proc place_near {inst row x reach} {
  upvar taken taken
  set box [$row getBBox]
  set y [$box yMin]
  set site [$row getSpacing]
  set width [[$inst getMaster] getWidth]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set start [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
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

# Hold each register that a dout1 pin drives directly beside that pin
set held 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match dout1* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set register ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set register [$load getInst]
      }
    }
    if {$register eq ""} {
      continue
    }
    lassign [center [$iterm getBBox]] pin_x pin_y
    set north [expr {[$macro_box yMax] - $pin_y < $pin_y - [$macro_box yMin]}]
    set edge [expr {$north ? [$macro_box yMax] + $halo : [$macro_box yMin] - $halo}]
    # Take the nearest row with a free site within 20 um of the pin, since the pins stand closer than the taps
    set placed 0
    foreach row [lrange [rows_beside $edge $pin_x $north] 0 7] {
      if {[place_near $register $row $pin_x [expr {20 * $dbu}]]} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no free site beside [$macro getName]/[[$iterm getMTerm] getName] for [$register getName]"
    }
    incr held
  }
}
puts "Read capture registers held beside their memories: $held"
