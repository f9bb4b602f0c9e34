# Recovery and removal at one corner

# Load one corner's libraries alone, as sign-off does
foreach file $::env(REPORT_LIBS) {
  read_liberty $file
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(REPORT_RULES)

# Find every asynchronous set and reset pin that a net drives
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
}
puts "Asynchronous pins: [llength $pins]"

# Print each pin's clock, recovery slack and removal slack
foreach item $pins {
  lassign $item inst_name pin_name
  set pin [get_pins "$inst_name/$pin_name"]
  set clock_pin [get_pins "$inst_name/CLK"]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_property $clock name}]
  set recovery [get_property $pin slack_max]
  set removal [get_property $pin slack_min]
  puts [format "RESET %s %s %s %s" [join $clocks ,] $recovery $removal [get_full_name $pin]]
}
