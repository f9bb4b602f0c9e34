# Timing repair on the clock trees

# Read the constraints again with the trees built, so that the port budgets follow the mean clock arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

proc latest_core_arrival {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] >= 0} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Build the tree again with the next cluster size while it comes out late, and keep the first that
# does not, or else the last. The tree builder's latency moves by up to 0.9 ns with small changes of
# placement or cluster size: on one placement 32-sink clusters gave 3.74 ns at ss and 20-sink clusters
# 2.83 ns, on another the reverse. A tree built again over the legalized cells of an earlier one comes
# out otherwise than the first time, so no earlier tree is built a second time.
set latest [latest_core_arrival]
puts [format "clk_core tree with clusters of %s: latest register at %.3f ns" [lindex $::env(CTS_CLUSTER_SIZES) 0] $latest]
foreach size [lrange $::env(CTS_CLUSTER_SIZES) 1 end] {
  if {$latest <= $::env(CLOCK_TREE_AIM)} {
    break
  }
  clock_tree_synthesis {*}[lreplace $::env(CTS_ARGS) 3 3 $size]
  detailed_placement
  estimate_parasitics -placement
  set latest [latest_core_arrival]
  puts [format "clk_core tree with clusters of %s: latest register at %.3f ns" $size $latest]
}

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
