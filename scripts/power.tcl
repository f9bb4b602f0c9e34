# Power by instance of a placed layout

# check the inputs
set def_file $::env(POWER_DEF)
set out_dir $::env(POWER_OUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set macro_lefs [lsort [glob -nocomplain $::env(POWER_VIEWS)/*.lef]]
foreach path [list $def_file $::env(POWER_CELL_LIB) $::env(POWER_MACRO_LIB) $::env(POWER_ACTIVITY) \
    $platform/setRC.tcl {*}$macro_lefs] {
  if {![file exists $path]} {
    error "power: $path not found"
  }
}
if {![llength $macro_lefs]} {
  error "power: no macro LEF in $::env(POWER_VIEWS)"
}
file mkdir $out_dir

# read the typical views and the layout
read_liberty $::env(POWER_CELL_LIB)
read_liberty $::env(POWER_MACRO_LIB)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

# Time the clocks ideal at placement and as built after the tree stage.
set ::clock_tree_built $::env(POWER_PROPAGATED)
read_sdc $::env(POWER_SDC)

# estimate the wires from placement
source $platform/setRC.tcl
estimate_parasitics -placement

# annotate the workload's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "power: no annotation count in the report of $::env(POWER_ACTIVITY)"
}

# Stop where the dump misses the design, since the rest would be priced at default rates.
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "power: workload activity on %d of %d pins (%.2f%%)" $annotated \
  [expr {$annotated + $unannotated}] $share]
if {$share < 95.0} {
  error "power: the activity file gives only [format %.2f $share]% of the pins, under 95%"
}

# report the groups and every instance
report_power -digits 4 > $out_dir/report_power.txt
set table [open $out_dir/instances.tsv.part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  incr count
}
close $table
file rename -force $out_dir/instances.tsv.part $out_dir/instances.tsv
puts "power: $count instances in $out_dir/instances.tsv"
