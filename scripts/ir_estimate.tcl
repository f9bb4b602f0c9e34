# Static IR drop estimate

# check the inputs
set layout $::env(IR_LAYOUT)
set out_dir $::env(IR_OUT)
file mkdir $out_dir
foreach path [list $layout $::env(IR_CELL_LIB) {*}$::env(IR_MACRO_LIBS) $::env(IR_KIT_TLEF) $::env(IR_RULES)] {
  if {![file exists $path]} {
    error "ir-estimate: $path not found"
  }
}

# read the views and the routed layout
read_liberty $::env(IR_CELL_LIB)
foreach lib $::env(IR_MACRO_LIBS) {
  read_liberty $lib
}
read_db $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take every layer's resistance from the kit's technology LEF, as sign-off does. The platform's LEF
# in the database gives the cuts no resistance at all.
set kit_tlef [open $::env(IR_KIT_TLEF)]
set layer ""
set resistances {}
while {[gets $kit_tlef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.]+)\s*;} $line -> unit ohms]} {
    dict set resistances $layer $ohms
  }
}
close $kit_tlef
dict for {name ohms} $resistances {
  set kit_layer [$tech findLayer $name]
  if {$kit_layer eq "NULL"} {
    error "ir-estimate: layer $name of the kit is not in the layout"
  }
  $kit_layer setResistance $ohms
  puts "ir-estimate: $name [$kit_layer getType] $ohms ohm"
}
foreach name {mcon via via2 via3 via4 met4 met5} {
  if {![dict exists $resistances $name]} {
    error "ir-estimate: no resistance of $name in $::env(IR_KIT_TLEF)"
  }
}

# time the clocks as built and extract the routed wires
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(IR_RULES)

# Annotate the workload's activity, or one toggle rate on every pin when no dump is given.
set activity $::env(IR_ACTIVITY)
if {[string is double -strict $activity]} {
  set_power_activity -global -activity $activity -duty 0.5
  set_power_activity -input -activity $activity -duty 0.5
  puts "ir-estimate: uniform activity $activity per clk_core cycle (estimate)"
} else {
  if {![file exists $activity]} {
    error "ir-estimate: activity file $activity not found"
  }
  read_saif -scope $::env(IR_ACTIVITY_SCOPE) $activity
  with_output_to_variable annotation { report_activity_annotation -report_unannotated }
  puts $annotation
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "ir-estimate: no annotation count in the report of $activity"
  }

  # Stop where the dump misses the design, since the rest would be priced at default rates.
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "ir-estimate: workload activity on %d of %d pins (%.2f%%)" $annotated \
    [expr {$annotated + $unannotated}] $share]
  if {$share < 95.0} {
    error "ir-estimate: the activity file gives only [format %.2f $share]% of the pins, under 95%"
  }
}

# Count each memory macro at its stated power.
set macro_mw $::env(IR_MACRO_MW)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
  }
}
puts "ir-estimate: [llength $macros] macros at $macro_mw mW each"
if {[llength $macros] != $::env(IR_MACROS)} {
  error "ir-estimate: [llength $macros] macros in the layout, $::env(IR_MACROS) expected"
}
report_power

# Feed each net at its pins on the top pin layer along the chosen die edges.
set die [$block getDieArea]
set supply $::env(IR_SUPPLY)
set feed_edges $::env(IR_FEED_EDGES)
set nets [list VDD $supply VSS 0.0]
set results {}
foreach {net_name volts} $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ir-estimate: no net $net_name"
  }
  set pins {}
  set top_level 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        lappend pins [list $level $box]
        set top_level [expr {max($top_level, $level)}]
      }
    }
  }

  set vsrc_file $out_dir/$net_name.vsrc
  set vsrc [open $vsrc_file w]
  set feeds [dict create west 0 east 0 south 0 north 0]
  foreach pin $pins {
    lassign $pin level box
    if {$level != $top_level} {
      continue
    }
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } else {
      set edge north
    }
    dict incr feeds $edge
    if {$edge ni $feed_edges} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set size [expr {max([$box getDX], [$box getDY]) / double([$block getDbUnitsPerMicron])}]
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $vsrc
  set fed 0
  foreach edge $feed_edges {
    incr fed [dict get $feeds $edge]
  }
  puts "ir-estimate: $net_name pins on [[$tech findRoutingLayer $top_level] getName]: $feeds, fed at $fed on $feed_edges"
  if {$fed == 0} {
    error "ir-estimate: $net_name has no pin on $feed_edges to feed it"
  }

  # solve the grid
  set voltage_file $out_dir/$net_name.voltage.csv
  file delete $voltage_file
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $voltage_file \
    -error_file $out_dir/$net_name.errors

  # Read the worst pin voltage back from the solver's own file.
  if {![file exists $voltage_file]} {
    error "ir-estimate: analyze_power_grid wrote no $voltage_file"
  }
  set csv [open $voltage_file]
  set rows 0
  set worst ""
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      continue
    }
    incr rows
    set drop [expr {abs($volts - $value)}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set worst_line $line
    }
  }
  close $csv
  if {$rows == 0} {
    error "ir-estimate: no voltage parsed from $voltage_file"
  }
  dict set results $net_name [list $worst $rows $worst_line]
}

# Judge each rail against the limit.
set limit_pct $::env(IR_LIMIT_PCT)
set report [open $out_dir/ir_estimate.txt w]
set failed 0
foreach {net_name rail} {VDD VPWR VSS VGND} {
  lassign [dict get $results $net_name] worst rows worst_line
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct > $limit_pct ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set text [format "%s: %s (%s) worst static drop %.2f mV, %.3f%% of %.2f V, limit %s%%, %d pins, worst at %s" \
    $verdict $net_name $rail [expr {$worst * 1e3}] $pct $supply $limit_pct $rows $worst_line]
  puts $report $text
  puts "ir-estimate: $text"
}
close $report
if {$failed} {
  puts "ir-estimate: FAIL, see $out_dir/ir_estimate.txt"
  exit 1
}
puts "ir-estimate: PASS"
