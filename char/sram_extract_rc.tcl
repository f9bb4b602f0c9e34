# SRAM layout extraction with resistance on chosen nets

# Extract the flattened macro, then add the resistance of the listed nets only, since Magic takes
# minutes for each bit line and the whole macro would take days
set cell $::env(EXTRACT_CELL)
set handle [open $::env(EXTRACT_NETS)]
set nets [split [string trim [read $handle]] "\n"]
close $handle
drc off
crashbackups stop
gds read $::env(EXTRACT_GDS)
if {[cellname list exists $cell] eq 0} {
  puts "sram_extract_rc: $cell was not read"
  quit -noprompt
}
load $cell
select top cell
expand
extract do local
ext2spice lvs
ext2spice hierarchy off
ext2spice subcircuit top on
ext2spice cthresh 0
extract all
puts "sram_extract_rc: extracted, adding the resistance of [llength $nets] nets"

# Extract the resistance of the listed nets
extresist threshold 0
extresist tolerance 1e-6
foreach net $nets {
  extresist include $net
}
extresist all
ext2spice extresist on
ext2spice -o $cell.spice
puts "sram_extract_rc: done"
quit -noprompt
