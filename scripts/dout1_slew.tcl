# Slew of one dout1 net at the macro pin and at the capture pin

set corner $::env(SLEW_CORNER)
set build $::env(SLEW_BUILD)
set root $::env(SLEW_ROOT)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $root/char/lib/sky130_sram_1kbyte_1rw1r_32x256_8__$corner.lib
read_db $build/signoff/orkney_aj/layout/final.odb
read_spef $build/signoff/orkney_aj/parasitics/$corner.spef
set ::clock_tree_built 1
cd $root
read_sdc constraints/func.sdc

# Report the read path through the pin and the slew check at both ends of the net. The names come from
# the environment here, since the constraints set variables of their own.
set pin [sta::find_pin "$::env(SLEW_MACRO)/dout1\[$::env(SLEW_BIT)\]"]
set net [get_nets -of_objects $pin]
set load [lindex [lmap candidate [get_pins -of_objects $net] {expr {[get_property $candidate direction] eq "input" ? $candidate : [continue]}}] 0]
puts "dout1 slew at $corner: net [get_full_name $net], macro pin [get_full_name $pin], load pin [get_full_name $load]"
report_checks -path_delay max -through $pin -format full -fields {slew cap} -digits 3
foreach check [list $pin $load] {
  puts [format "%-44s slew %.3f ns" [get_full_name $check] [get_property $check slew_max]]
}
report_check_types -max_slew -digits 3
