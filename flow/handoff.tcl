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

  # Clip the obstructions to the outline. The clk_core pin reaches 1 um past the north edge, and the
  # writer grows every obstruction as far, which would cover the chip's only way into that pin.
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set bounds [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  set handle [open $out/orkney_aj.lef]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set obstructions 0
  set clipped 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set obstructions 0
    } elseif {$obstructions && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> head x0 y0 x1 y1]} {
      lassign $bounds left bottom right top
      set box [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
      if {$box ne [list $x0 $y0 $x1 $y1]} {
        incr clipped
        set line "$head  [join [lmap value $box {string trimright [string trimright [format %.3f $value] 0] .}]] ;"
      }
    }
    lappend kept $line
  }
  set handle [open $out/orkney_aj.lef w]
  puts $handle [join $kept \n]
  close $handle
  puts "handoff: $clipped obstructions clipped to the outline [join $bounds { }]"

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

# Find the 18 memory port clocks, one on each macro clock pin
set port_clocks [get_clocks -quiet port_*]
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
foreach pin $macro_clock_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![string match port_* $clocks]} {
    error "handoff: [get_full_name $pin] is clocked by '$clocks', not by one port clock"
  }
}
if {[llength $port_clocks] != 18 || [llength $macro_clock_pins] != 18} {
  error "handoff: [llength $port_clocks] port clocks on [llength $macro_clock_pins] macro clock pins, not 18"
}
puts "handoff: [llength $port_clocks] port clocks on [llength $macro_clock_pins] macro clock pins"

# Stop on a pulse width that the block itself misses
sta::redirect_string_begin
report_check_types -min_pulse_width -violators -digits 3
set violators [string trim [sta::redirect_string_end]]
if {$violators ne ""} {
  error "handoff: pulse width missed inside the block\n$violators"
}

# Take the macros' pulse widths out of the model. They are met above against the port clocks, each
# phase of which is a whole clk_core cycle, but the writer would put them on clk_core's own half
# cycles (7.65 ns for its 6.109 ns low phase at ss).
set_min_pulse_width 0.0 $macro_clock_pins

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
