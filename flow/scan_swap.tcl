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
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_input [$inst findITerm SCE]
  if {[$test_input getNet] ne $enable_net} {
    $test_input disconnect
    $test_input connect $enable_net
    incr moved
  }
}
puts "Clock gates: $gates, test inputs moved to scan_en: $moved"

# Read the constraints again, since exceptions that named a replaced flop went with it
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
