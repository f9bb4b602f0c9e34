# Hold and slew ECO on the routed design

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set parasitics $::env(ECO_PARASITICS)
set hold_margin $::env(ECO_HOLD_MARGIN)
set start [clock seconds]

# Read the libraries, the routed database and sign-off's parasitics
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_spef -name ss $parasitics/ss_100C_1v60.spef
read_spef -name ff $parasitics/ff_n40C_1v95.spef
source $::env(PLATFORM_DIR)/setRC.tcl

# Time both modes at ss and ff, as sign-off does. The constraints are read after the scenes exist,
# because their port budgets follow the clock arrival that the parasitics give.
set ::clock_tree_built 1
foreach mode {shift func} {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef ss
  define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES) -spef ff
  source constraints/$mode.sdc
}

# Report the slack of each mode
proc report_modes {stage} {
  foreach mode {shift func} {
    report_checks -path_delay min -scenes ${mode}_ff -format slack_only -digits 4 \
      > $::env(REPORTS_DIR)/eco_${stage}_${mode}_hold.rpt
    report_checks -path_delay max -scenes ${mode}_ss -format slack_only -digits 4 \
      > $::env(REPORTS_DIR)/eco_${stage}_${mode}_setup.rpt
    report_checks -path_delay min -scenes ${mode}_ff -group_path_count 20 -format end -digits 4 \
      > $::env(REPORTS_DIR)/eco_${stage}_${mode}_hold_ends.rpt
    report_checks -path_delay min -scenes ${mode}_ff -digits 4 -fields {slew cap fanout} \
      > $::env(REPORTS_DIR)/eco_${stage}_${mode}_hold_path.rpt
  }
  puts "$stage: worst hold [sta::format_time [sta::worst_slack_cmd min] 4] ns,\
    worst setup [sta::format_time [sta::worst_slack_cmd max] 4] ns"
}
report_modes before

# Note each cell and its master, so that the unchanged cells can be held in place
set block [ord::get_db_block]
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Take out the filler cells, so that new cells find room, and the metal fill, which the new wires
# would otherwise have to cross. The fill is drawn again once the routes are complete.
remove_fillers
set metal_fill 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr metal_fill
}
puts "Metal fill shapes removed: $metal_fill"

# Open an incremental route
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Upsize each clock leaf driver whose register clock pins are over the slew aim at ss. The tree builder
# sizes the leaves on placement estimates, and once routed a dozen leaves came to 163 ps at tt,
# over sign-off's 150 ps. At ss the same pins read 0.27 ns, and an aim of 0.22 ns left 141 ps at tt.
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set leaves [get_full_name [get_property $driver instance]] $slew
  }
}

# Pick the smallest cell of the same family with at least twice the drive, or else the largest
# stronger one, or nothing for a cell that is already the largest
proc stronger_cell {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    return ""
  }
  set stronger ""
  foreach size {2 3 4 6 8 12 16} {
    if {$size > $drive && [[ord::get_db] findMaster $family$size] ne "NULL"} {
      set stronger $family$size
      if {$size >= 2 * $drive} {
        break
      }
    }
  }
  return $stronger
}

foreach name [dict keys $leaves] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {_\d+$} $master]} {
    error "clock leaf $name has an unsized master $master"
  }

  # A leaf that is already the largest stays, and sign-off's slew check judges it
  set stronger [stronger_cell $master]
  if {$stronger eq ""} {
    puts [format "Clock leaf %s: %s is the largest of its family, %.3f ns at ss" $name $master [dict get $leaves $name]]
    dict unset leaves $name
    continue
  }
  replace_cell $name $stronger
  puts [format "Clock leaf %s: %s to %s, %.3f ns at ss" $name $master $stronger [dict get $leaves $name]]
}
puts "Clock leaves upsized: [dict size $leaves]"

# Upsize the driver of each net that is over its transition limit at ss, in up to three rounds. Repair
# before routing sizes cells up for slack after its last slew repair, and a stronger load can leave a
# small driver over the limit.
proc slew_violators {} {
  set pins {}
  foreach mode {shift func} {
    set report $::env(REPORTS_DIR)/eco_${mode}_slew.rpt
    report_check_types -max_slew -violators -scenes ${mode}_ss > $report
    set file [open $report]
    set text [read $file]
    close $file
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $text] {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set slew_drivers 0
set largest [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin [slew_violators] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "Slew: $pin has no cell driver"
      continue
    }
    set name [get_full_name [get_property $driver instance]]
    if {![dict exists $largest $name]} {
      dict set drivers $name [get_full_name $driver]
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name driver} $drivers {
    set master [[[$block findInst $name] getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
      puts "Slew driver $driver: $master has no stronger cell"
      dict set largest $name 1
      continue
    }
    replace_cell $name $stronger
    puts "Slew driver $driver: $master to $stronger, round $round"
    incr slew_drivers
  }
}
puts "Slew drivers upsized: $slew_drivers"
puts "Pins over their transition limit at ss: [llength [slew_violators]]"

# Repair hold in both modes with a margin, keeping every setup check
repair_timing -hold -hold_margin $hold_margin -verbose
report_modes repaired

# Find the new and resized cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  }
}
puts "ECO cells: $added added, $resized resized"

# Legalize the changed cells alone, with every other cell locked where it stands
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(PRE_DETAIL_PLACE_TCL)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED" && [dict get $status $name] ne "LOCKED"} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

# Drop the wires of every net on a changed cell, then route them again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/eco_antennas.log

# Stop on any violation that detailed routing left
if {[file exists $reports/eco_route_drc.rpt] && [file size $reports/eco_route_drc.rpt] > 0} {
  puts "FAIL: detailed routing left violations in $reports/eco_route_drc.rpt"
  exit 1
}

# Fill the rows and the metal layers again, and join the supplies
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
puts "Metal fill shapes drawn: [llength [$block getFills]]"
global_connect
check_placement

# Check that every changed cell is on the supplies
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
      exit 1
    }
  }
}

# Time the result on estimated wires for the new nets
report_modes routed

# Write the database and the DEF
write_db $results/6_final.odb
write_def $results/6_final.def
puts "ECO finished in [expr {[clock seconds] - $start}] s"
