# Power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay met1 rails, met4 straps and met5 straps. Each met5 strap runs to the die edge, where it gets a pin,
# so the grid is fed from the west and east edges.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join each memory's met4 ring to the met5 straps that cross it
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni $memories} {
    lappend memories [$master getName]
  }
}

# Keep the macro halo under half a micron above and below, or the rails of the capture rows 1 to 2 um
# from the dout1 edges would be cut.
define_pdn_grid -name memory_grid -voltage_domains CORE -macro -cells $memories \
  -halo {2.0 0.5 2.0 0.5} -grid_over_boundary
add_pdn_connect -grid memory_grid -layers {met4 met5}
