# Placed netlist from the flow's DEF

# inputs from the environment
set def_file $::env(PLACE_DEF)
set netlist $::env(PLACE_NETLIST)
set views_dir $::env(SRAM_VIEWS)
set platform $::env(FLOW_HOME)/platforms/sky130hd

# technology, cells and memories
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views_dir/*.lef]] {
  read_lef $lef
}
read_def $def_file

# Leave out the cells without logic, which the equivalence check does not know.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "def_netlist: $netlist written from $def_file"
