# SRAM read pin loads

# Load the slow cells and the typical SRAM views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach file [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $file
}

# Read the routed layout with its ss extraction
foreach file $::env(LOADS_LEFS) {
  read_lef $file
}
read_def $::env(LOADS_DEF)
read_spef $::env(LOADS_SPEF)

# Apply the functional constraints with the built trees
set ::clock_tree_built 1
source constraints/func.sdc

# Print the clock slew and every dout1 load of each macro
foreach inst_name $::env(LOADS_INSTANCES) {
  set inst [get_cells $inst_name.u_macro]
  set master [get_property $inst ref_name]
  set clock_pin [get_pins $inst_name.u_macro/clk1]
  puts [format "CLOCK %s %s rise %.4f fall %.4f" $inst_name $master \
    [get_property $clock_pin slew_max_rise] [get_property $clock_pin slew_max_fall]]
  foreach pin [get_pins $inst_name.u_macro/dout1*] {
    set net [get_nets -of_objects $pin]
    if {[llength $net] == 0} {
      puts "OPEN [get_full_name $pin]"
      continue
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads == 0} {
      puts "OPEN [get_full_name $pin]"
      continue
    }
    set slack [get_property $pin slack_max]
    puts [format "LOAD %s %s slack %.4f" [get_full_name $pin] [get_full_name $net] $slack]
    report_net -digits 5 [get_full_name $net]
  }
}
puts "SESSION DONE"
