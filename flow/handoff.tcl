# Hand-off views of the routed block

set out [file normalize $::env(HANDOFF_DIR)]
set def_file [file normalize $::env(HANDOFF_DEF)]
set views [file normalize $::env(HANDOFF_VIEWS)]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
file mkdir $out

# Load one corner's cells and the memories' typical view. Each corner has a session of its own,
# because with several loaded the timing model takes the slow clock-to-output at every corner.
if {$corner ne ""} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob $views/*_TT_1p8V_25C.lib]] {
    read_liberty $lib
  }
}

# technology, cells, memories and the routed block
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] {
  read_lef $lef
}
read_def $def_file

if {$corner eq ""} {
  # Obstruct every layer that the block uses over its whole outline. This also closes the keep-out,
  # where the chip must route nothing of its own.
  puts "handoff: abstract"
  write_abstract_lef -bloat_occupied_layers $out/orkney_aj.lef

  # Write the power-aware netlist with every cell, and the logic netlist without taps and fill
  puts "handoff: netlists"
  write_verilog -include_pwr_gnd $out/orkney_aj.pg.v
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/orkney_aj.v

  # Copy both modes with the files they source, so that they read from the hand-off folder as from the
  # project root. Date the copies now, since make would take a copy that keeps its source's date as stale.
  puts "handoff: constraints"
  file mkdir $out/constraints
  foreach sdc {func shift environment crossings} {
    file copy -force constraints/$sdc.sdc $out/constraints/$sdc.sdc
    file mtime $out/constraints/$sdc.sdc [clock seconds]
  }
  exit
}

# Extract with the kit's rules for the corner
set rule_sets {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_sets $corner].calibre
puts "handoff: $corner parasitics from [file tail $rules]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/orkney_aj_$corner.spef
read_spef $out/orkney_aj_$corner.spef

# Drop the driving cells from the functional constraints. write_timing_model would count the clock
# port's driver into every arc, which the chip's own drivers replace.
set model_root $out/model/$corner
file mkdir $model_root/constraints
foreach sdc {func environment crossings} {
  set source [open constraints/$sdc.sdc]
  set text [read $source]
  close $source
  regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
  set copy [open $model_root/constraints/$sdc.sdc w]
  puts -nonewline $copy $text
  close $copy
}

# Read them after the tree, so that the port budgets count from the built clocks
set ::clock_tree_built 1
set project_root [pwd]
cd $model_root
read_sdc constraints/func.sdc
cd $project_root

# timing model
puts "handoff: $corner timing model"
write_timing_model -library_name orkney_aj_$corner -cell_name orkney_aj $out/orkney_aj_$corner.lib
