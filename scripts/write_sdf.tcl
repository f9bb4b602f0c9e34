# SDF from the routed layout

# inputs from the environment
set corner $::env(SDF_CORNER_NAME)
set def_file $::env(SDF_DEF)
set netlist $::env(SDF_NETLIST)
set spef $::env(SDF_SPEF)
set views_dir $::env(SDF_VIEWS)
set cell_lib $::env(SDF_CELL_LIB)
set sdc $::env(SDF_SDC)
set sdf $::env(SDF_OUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd

foreach input [list $def_file $netlist $spef $cell_lib $sdc] {
  if {![file exists $input]} {
    puts "write_sdf: FAIL, $input not found"
    exit 1
  }
}

# technology, cells and memories
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views_dir/*.lef]] {
  read_lef $lef
}
read_liberty $cell_lib
set macro_libs [lsort [glob -nocomplain $views_dir/*__$corner.lib]]
if {$macro_libs eq {}} {
  puts "write_sdf: FAIL, no macro view of $corner in $views_dir"
  exit 1
}
foreach lib $macro_libs {
  read_liberty $lib
}

# design and its extraction
read_def $def_file
read_spef $spef

# Propagate the clocks, so that each register's delays see the slew of the built tree.
set ::clock_tree_built 1
read_sdc $sdc

# Compare the routed DEF with the netlist that the simulator runs, instance by instance. Taps, fills and
# decaps have no signal pin and are left out of the netlist.
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  set signals 0
  foreach pin [[$inst getMaster] getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {$signals > 0} {
    dict set placed [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
}
set listed {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sky130_\S+)\s+\\?(\S+)\s*\(} $line -> master name]} {
    dict set listed [string map {\\ {}} $name] $master
  }
}
close $file
set differ 0
dict for {name master} $placed {
  if {![dict exists $listed $name] || [dict get $listed $name] ne $master} {
    incr differ
  }
}
dict for {name master} $listed {
  if {![dict exists $placed $name]} {
    incr differ
  }
}
puts "write_sdf: [dict size $placed] logic cells and macros in the DEF, [dict size $listed] in $netlist, $differ differ"
if {$differ != 0} {
  puts "write_sdf: FAIL, the DEF and the netlist differ"
  exit 1
}

# delays at this corner
report_parasitic_annotation
write_sdf -divider . -digits 3 -compute_unused_arcs $sdf
puts "write_sdf: $sdf written at $corner"
