# Bit cell wiring extraction

# Extract the kit's dual-port bit cell with every capacitance kept
addpath $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag
load sky130_fd_bd_sram__openram_dp_cell
select top cell
extract path .
extract do local
extract all
ext2spice lvs
ext2spice cthresh 0
ext2spice -o sky130_fd_bd_sram__openram_dp_cell.spice
quit -noprompt
