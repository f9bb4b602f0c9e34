# Timing repair on the clock trees

# Read the constraints again with the trees built, so that the port budgets follow the mean clock arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Feed the port clock registers from earlier in the tree
source [file join [file dirname [info script]] port_clock_tree.tcl]

# Give each input port that drives logic directly a buffer, which timing repair may have removed
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }

  # Name the buffer without the bus brackets, which an escaped name would carry into the parasitics
  set base [string map {[ _ ] _} [$term getName]]
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -buffer_name ${base}_buffer -net_name ${base}_buffered]
  set_dont_touch $buffer
  puts "Buffered port [$term getName]"
}

# Put the new port buffers beside their pins as well
source [file join [file dirname [info script]] port_buffers.tcl]

# Buffer the scan enable and repair the other slews
repair_design

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
