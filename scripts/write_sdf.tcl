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
set window_file $::env(SDF_WINDOW_OUT)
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

# Crossing window of each sample FIFO's write pointer. A band edge at the pins that comes LOW to HIGH ns
# after a clk_core edge reaches a first synchronizer stage inside its setup and hold window, so either
# clk_core edge may take it. The bounds are taken without the OCV derates, as in the SDF, over the four
# pointer bits and both directions, with 2 ps added on each side for the bench's rounding.
unset_timing_derate
set window_args {}
foreach band {l1 l5} {
  set low 1e9
  set high -1e9
  for {set bit 0} {$bit < 4} {incr bit} {
    set launch [get_cells "u_framer_$band.u_fifo.write_gray\\\[$bit\\\]*"]
    set stage [get_cells "u_framer_$band.u_fifo.u_write_sync.stage\\\[0\\\]\\\[$bit\\\]*"]
    if {[llength $launch] != 1 || [llength $stage] != 1} {
      puts "crossing_window: FAIL, $band bit $bit has [llength $launch] pointer and [llength $stage] first-stage registers"
      exit 1
    }
    set launch_clock [get_property [get_pins -of_objects $launch -filter "name == CLK"] arrival_max_rise]
    set stage_clock [get_pins -of_objects $stage -filter "name == CLK"]
    set stage_data [get_pins -of_objects $stage -filter "name == D"]
    set capture [get_property $stage_clock arrival_max_rise]

    # setup and hold of the first stage's D pin
    set limits {}
    foreach edge [get_timing_edges -from $stage_clock -to $stage_data] {
      set role [lindex [get_full_name $edge] end]
      foreach direction {rise fall} {
        dict set limits $role $direction [get_property $edge delay_max_$direction]
      }
    }
    if {![dict exists $limits setup] || ![dict exists $limits hold]} {
      puts "crossing_window: FAIL, no setup or hold check on [get_full_name $stage_data]"
      exit 1
    }

    # pointer change at the first stage, from the band clock pin
    foreach direction {rise fall} {
      set paths [find_timing_paths -from [get_pins -of_objects $launch -filter "name == CLK"] \
        -${direction}_to $stage_data -unconstrained -path_delay max]
      if {[llength $paths] != 1} {
        puts "crossing_window: FAIL, no $direction path from the $band pointer bit $bit to its first stage"
        exit 1
      }
      set change [expr {$launch_clock + [get_property [lindex $paths 0] arrival]}]
      set setup [dict get $limits setup $direction]
      set hold [dict get $limits hold $direction]
      puts [format "crossing_window: %s bit %d %s, clk_core %.3f ns, pointer %.3f ns, setup %.3f, hold %.3f" \
        $band $bit $direction $capture $change $setup $hold]
      set low [expr {min($low, $capture - $change - $setup)}]
      set high [expr {max($high, $capture - $change + $hold)}]
    }
  }
  set low [expr {floor($low * 1000.0 - 2.0) / 1000.0}]
  set high [expr {ceil($high * 1000.0 + 2.0) / 1000.0}]
  puts [format "crossing_window: %s from %.3f to %.3f ns after a clk_core edge at the pins" $band $low $high]
  lappend window_args [format "+%s_window_ns=%.3f,%.3f" $band $low $high]
}
set file [open $window_file w]
puts $file [join $window_args " "]
close $file
puts "crossing_window: $window_file written at $corner"
