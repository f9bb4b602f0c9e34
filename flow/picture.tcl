# Layout picture

set build [file normalize build/flow]
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $build/views/*.lef] {
  read_lef $lef
}
read_def $build/place.def

# Leave out the supply nets and cell names, which would cover the placement
save_image -resolution 2.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $build/place.png
