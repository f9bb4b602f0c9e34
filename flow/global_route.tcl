# Global routing layers

source [file join [file dirname [info script]] padding.tcl]

# Keep part of met1 and met2 free for pin access, less than the placement estimate holds back, so
# that the crowded east end of the FFT finds room without overflow
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
