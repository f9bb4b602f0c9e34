# Layout picture

set build [file normalize build/flow]
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $build/views/*.lef] {
  read_lef $lef
}

# Draw the placed design unless another DEF is named
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/place.def"}]
set image [expr {[info exists ::env(PICTURE_IMAGE)] ? $::env(PICTURE_IMAGE) : "$build/place.png"}]
read_def $def

# Leave out the supply nets and cell names, which would cover the placement
save_image -resolution 2.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $image
