# Early branch for the port clock registers

# Each macro clock pin follows its pulse register's clock pin by the register's clock-to-output and the
# port clock buffer, about 1 ns at ss. Left on a balanced leaf, the 18 macro pins would come that much
# after every other clk_core sink, over the 0.6 ns skew limit, and the same time would come off the
# hold of every macro input. Each pulse register therefore hangs on the branch of the tree from which
# its macro pin lands nearest the mean arrival of the registers. The tree builder already feeds a
# divider from an earlier branch, so this moves a register only where that leaves its pin further out.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rise_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Find the macro clock pins, their buffers and pulse registers
set ports {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # Follow the clock buffer's input back through any repair buffers to the pulse register
    set pulse [[driver_of [$iterm getNet]] getInst]
    while {[$pulse findITerm CLK] eq "NULL"} {
      set pulse [[driver_of [[$pulse findITerm A] getNet]] getInst]
    }
    lappend ports [list $iterm $pulse]
  }
}
set pulses [lmap port $ports {lindex $port 1}]

# Take the mean arrival of the other clk_core register clock pins at ss
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] < 0} {
    continue
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {$inst in $pulses} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count}]
puts [format "clk_core register clock pins: %d, mean arrival %.3f ns" $count $mean]

# Give a pulse register far from its driver a clock buffer of its own. The tree builder hangs the early
# registers of several memories on one leaf, and one of them stood 980 um from its leaf, which left a
# slow edge at its clock pin that no leaf sizing mends.
set buffered 0
set reach [expr {$::env(PORT_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
foreach port $ports {
  set pulse [lindex $port 1]
  set clock_pin [$pulse findITerm CLK]
  set net [$clock_pin getNet]
  set driver [driver_of $net]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$pulse getLocation] pulse_x pulse_y
  if {abs($driver_x - $pulse_x) + abs($driver_y - $pulse_y) <= $reach} {
    continue
  }
  set name "[$pulse getName]_clock_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)] $name]
  foreach iterm [$buffer getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
  set local [odb::dbNet_create $block "${name}_net"]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $local
  $clock_pin disconnect
  $clock_pin connect $local
  $buffer setLocation $pulse_x $pulse_y
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "Pulse registers given a clock buffer of their own: $buffered"
estimate_parasitics -placement

# Move each pulse register, or its own clock buffer, up its branch to the net from which its macro pin
# lands nearest the mean. A net's arrival is taken as its driver's output plus the wire that the moved
# pin sees on its present net. Run after the buffers are in, it also wins back their delay.
set moved 0
foreach port $ports {
  lassign $port macro_pin pulse
  set register_pin [$pulse findITerm CLK]
  set clock_pin $register_pin
  set buffer [$block findInst "[$pulse getName]_clock_buffer"]
  if {$buffer ne "NULL"} {
    set clock_pin [$buffer findITerm A]
  }
  set lag [expr {[rise_arrival $macro_pin] - [rise_arrival $clock_pin]}]
  set net [$clock_pin getNet]
  set wire [expr {[rise_arrival $clock_pin] - [rise_arrival [driver_of $net]]}]
  set chosen $net
  set best [expr {abs([rise_arrival $macro_pin] - $mean)}]
  while {[set driver [driver_of $net]] ne ""} {
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || [$input getNet] eq "NULL" || [driver_of [$input getNet]] eq ""} {
      break
    }
    set net [$input getNet]
    set error [expr {abs([rise_arrival [driver_of $net]] + $wire + $lag - $mean)}]
    if {$error < $best} {
      set best $error
      set chosen $net
    }
  }
  # Keep a move only where the register's clock pin keeps the slew that the leaves aim at, since a
  # register hung on a branch above the leaves can see a slow edge that no leaf repair reaches
  set leaf [$clock_pin getNet]
  if {$chosen ne $leaf} {
    $clock_pin disconnect
    $clock_pin connect $chosen
    estimate_parasitics -placement
    if {[get_property [get_pins [pin_name $register_pin]] slew_max] > $::env(PORT_CLOCK_SLEW)} {
      $clock_pin disconnect
      $clock_pin connect $leaf
      set chosen $leaf
    } else {
      incr moved
    }
  }
  puts [format "%-40s register clock %.3f ns, lag %.3f ns, on %s, %.3f ns from the mean" [pin_name $macro_pin] \
    [rise_arrival $register_pin] $lag [$chosen getName] $best]
}
puts "Pulse registers moved up the tree: $moved of [llength $ports]"

# Report where the macro clock pins now stand against the registers
estimate_parasitics -placement
set latest -1e9
set earliest 1e9
foreach port $ports {
  set arrival [rise_arrival [lindex $port 0]]
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
}
puts [format "Macro clock pins at ss: %.3f to %.3f ns, register mean %.3f ns" $earliest $latest $mean]
