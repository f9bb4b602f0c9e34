# Hand-off views of the routed block

set out [file normalize $::env(HANDOFF_DIR)]
set def_file [file normalize $::env(HANDOFF_DEF)]
set views [file normalize $::env(HANDOFF_VIEWS)]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set step $::env(HANDOFF_STEP)
file mkdir $out

# Load one corner's cells and memories. Each corner has a session of its own, because with several
# loaded the timing model takes the slow clock-to-output at every corner.
if {$step ne "block"} {
  set corner $::env(HANDOFF_CORNER)
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set macro_libs [lsort [glob -nocomplain [file normalize $::env(HANDOFF_MACRO_LIBS)]/$corner/*.lib]]
  if {[llength $macro_libs] != 1} {
    error "handoff: expected the 32x256 memory view for $corner, found [llength $macro_libs] views"
  }
  foreach lib $macro_libs {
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

if {$step eq "block"} {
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
  exit
}

if {$step eq "parasitics"} {
  # Extract with the kit's rules for the corner and the kit's resistance of each cut layer, in ohms
  set rule_sets {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_sets $corner].calibre
  puts "handoff: $corner parasitics from [file tail $rules]"
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/orkney_aj_$corner.spef
  exit
}

# Read the mode's stand-alone constraints on the corner's parasitics
set mode $::env(HANDOFF_MODE)
puts "handoff: $mode $corner timing model"
read_spef $out/orkney_aj_$corner.spef
read_sdc $out/orkney_aj_$mode.sdc

# Leave the asynchronous ports out of the model. The resets and stop requests enter synchronizers,
# and the stop acknowledges leave a register for the front end's synchronizer, so no top-level clock
# is to be timed against them. The block bounds their wires itself.
set inputs [get_ports -quiet $::env(HANDOFF_ASYNC_INPUTS)]
set outputs [get_ports -quiet $::env(HANDOFF_ASYNC_OUTPUTS)]
if {[llength $inputs] != [llength $::env(HANDOFF_ASYNC_INPUTS)] || [llength $outputs] != [llength $::env(HANDOFF_ASYNC_OUTPUTS)]} {
  error "handoff: an asynchronous port is missing from the block"
}
set_false_path -from $inputs
set_false_path -to $outputs

write_timing_model -library_name orkney_aj_${mode}_$corner -cell_name orkney_aj $out/orkney_aj_${mode}_$corner.lib
