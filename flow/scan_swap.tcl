# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
  error "port scan_en not found"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

# Swap each flop for its scan twin, shift enable on scan_en and shift data held from the flop's own output
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library cell]} {
    continue
  }
  set twin [$db findMaster ${library}s$cell]
  if {$twin eq "NULL"} {
    error "flop [$inst getName] ($master_name) has no scan twin"
  }

  # Rebuild the instance, since the twin has more pins than the flop
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  [$scan_inst findITerm SCE] connect $enable_net
  set output [[$scan_inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_inst findITerm Q] connect $output
  }
  [$scan_inst findITerm SCD] connect $output
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Drive the test input of every clock gate from scan_en. Synthesis ties the test input of each gate
# that it infers low, and shift would then stop at every register behind such a gate.
set gates 0
set moved 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_input [$inst findITerm SCE]
  set old_net [$test_input getNet]
  if {$old_net ne $enable_net} {
    $test_input disconnect
    $test_input connect $enable_net
    incr moved
    if {$old_net ne "NULL"} {
      lappend old_nets $old_net
    }
  }
}
puts "Clock gates: $gates, test inputs moved to scan_en: $moved"

# Remove the tie cells that drove those test inputs alone
set removed 0
foreach net [lsort -unique $old_nets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set tie [[lindex $iterms 0] getInst]
  if {![string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
    continue
  }
  set other_loads 0
  foreach iterm [$tie getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && $other ne $net && [llength [$other getITerms]] > 1} {
      incr other_loads
    }
  }
  if {$other_loads == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Tie cells left without a load and removed: $removed"

# Read the constraints again, since exceptions that named a replaced flop went with it
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
