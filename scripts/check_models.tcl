# Port slack of the flat block or of its timing model

set out [file normalize $::env(CHECK_OUT)]
set stage $::env(CHECK_STAGE)
file mkdir $out

# cells of one corner, then the memories or the block's model
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Drive and load the ports alike in both stages, and derate neither, since the model holds no derate
puts "check_models: $stage, drivers $::env(CHECK_DRIVER), loads $::env(CHECK_LOAD_FF) fF"
set_driving_cell -lib_cell $::env(CHECK_DRIVER) -pin X [all_inputs]
set_load [expr {$::env(CHECK_LOAD_FF) / 1000.0}] [all_outputs]
read_sdc $::env(CHECK_SDC)
set_operating_conditions -analysis_type on_chip_variation
if {$stage eq "flat"} {
  read_spef $::env(CHECK_SPEF)
}

# Write the worst slack of the paths from each input and to each output
set slacks [open $out/$stage.tsv w]
foreach port $::env(CHECK_PORTS) {
  set object [get_ports $port]
  set direction [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set ends [find_timing_paths $direction $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "" && abs($worst) < 1e6} {
      puts $slacks [join [list slack $port $side [format %.6f $worst]] \t]
    }
  }
}

# Write the clock arrival at each reference register, early and late
if {$stage eq "flat"} {
  foreach {clock pin} $::env(CHECK_REFERENCES) {
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "check_models: no rising arrival of $clock at $pin in '$text'"
    }
    puts $slacks [join [list reference $clock $early $late] \t]
  }
}
# Write the worst pulse width and period check and every one that fails. The model's clock pins carry
# what the block needs of each clock, so a check that fails there fails at the chip.
foreach {kind option} {pulse -min_pulse_width period -min_period} {
  foreach scope {worst violators} {
    sta::redirect_string_begin
    if {$scope eq "worst"} {
      report_check_types $option -digits 4
    } else {
      report_check_types $option -violators -digits 4
    }
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)(?: \((high|low)\))?\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin phase required actual slack verdict]} {
        puts $slacks [join [list $kind $scope $pin [expr {$phase eq "" ? "-" : $phase}] $required $actual $slack] \t]
      }
    }
  }
}

# Count the memory port clocks and the macro clock pins that each reaches alone
if {$stage eq "flat"} {
  set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
  set reached 0
  foreach pin $macro_clock_pins {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 1 && [string match port_* $clocks]} {
      incr reached
    }
  }
  puts $slacks [join [list port_clocks [llength [get_clocks -quiet port_*]] [llength $macro_clock_pins] $reached] \t]
}
close $slacks
puts "check_models: $stage done"
