# Scan chain stitching

set block [ord::get_db_block]
set core_chains 8
set band_height [expr {20 * [$block getDbUnitsPerMicron]}]

# Follow a clock pin back to its port through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input NULL
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Group the scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "scan flop [$inst getName] has a falling-edge clock, which a chain would need a lockup latch for"
  }
  set clock [clock_source $clock_pin]
  if {$clock eq ""} {
    error "no clock port found for scan flop [$inst getName]"
  }
  dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
  puts "Scan flops on $clock: [llength $flops]"
}

# Order flops in a snake across bands of the placement, so each link is short
proc snake_order {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Split the clk_core flops into chains within one flop of each other, and give each band clock and the ring one chain
set chains {}
set core_flops [snake_order [dict get $domains clk_core] $band_height]
set total [llength $core_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  lappend chains [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
}
foreach clock {clk_l1 clk_l5 clk_ring} {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  lappend chains [snake_order [dict get $domains $clock] $band_height]
}
if {[dict size $domains] != 4} {
  error "scan flops on [dict keys $domains], expected clk_core, clk_l1, clk_l5 and clk_ring"
}

# Keep a synchronizer's first stage off the end of a chain, where scan_out would read it directly. A
# port clock register stays off the end as well: it is clocked early, and its held delay cell would
# drive the wire to scan_out, which repair can't buffer.
proc first_stage {inst} {
  return [regexp {\.stage\[0\](\[[0-9]+\])?\$} [string map {\\ {}} [$inst getName]]]
}

# Remove the cells that drove only this net, back to the tie cell
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Find the port clock registers, whose output drives a memory clock pin through its clock buffer
set port_registers {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
        lappend port_registers $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "Port clock registers: [llength $port_registers]"

# Make a delay cell after a register on the chain, beside it and on the supply nets. Its output net
# takes another name than the cell, since a parasitics file keeps one name map for both.
proc chain_delay {register net} {
  set block [ord::get_db_block]
  set name "[$register getName]_shift_delay"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_DELAY_CELL)] $name]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block "[$register getName]_shift_delayed"]
  [$inst findITerm X] connect $output
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

# Link each chain: scan_in to the first flop, each Q to the next flop's SCD, the last Q to scan_out.
# A port clock register is fed about 1 ns early in the tree, and its output net is held from repair,
# so its link to the next flop goes through a delay cell, where hold repair can add more. The cell is
# held too, since timing-driven placement otherwise removes it as a spare buffer.
set delays 0
set chain 0
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && ([first_stage [lindex $flops $last]] || [lindex $flops $last] in $port_registers)} {
    incr last -1
  }
  if {$last < [llength $flops] - 1} {
    set flops [concat [lrange $flops 0 [expr {$last - 1}]] [lrange $flops [expr {$last + 1}] end] \
      [list [lindex $flops $last]]]
  }

  set input_term [$block findBTerm "scan_in\[$chain\]"]
  set output_term [$block findBTerm "scan_out\[$chain\]"]
  if {$input_term eq "NULL" || $output_term eq "NULL"} {
    error "scan ports of chain $chain not found"
  }
  set shift_net [$input_term getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_term connect $shift_net
  }
  foreach inst $flops {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $shift_net
    set shift_net [[$inst findITerm Q] getNet]
    if {$inst in $port_registers} {
      set shift_net [chain_delay $inst $shift_net]
      incr delays
    }
  }

  # Move scan_out from its constant to the chain's last output
  set old_net [$output_term getNet]
  $output_term disconnect
  $output_term connect $shift_net
  remove_unloaded $old_net
  puts "Chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}
puts "Delay cells after port clock registers: $delays"
