# Antenna repair on the global routes

# Keep 30% below each antenna ratio, since the memories' pins are protected only by the gate area that
# their LEF copies state, and a ratio that only just passes here can fail once the wires are drawn.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
