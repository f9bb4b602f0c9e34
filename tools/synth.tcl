# Orkney-AJ synthesis with gatesyn

# arguments: output folder, SRAM view folder, SDC, sources
lassign $argv out_dir views_dir sdc_file
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set macros {
  sky130_sram_1kbyte_1rw1r_32x256_8
}
puts "synth: [llength $sources] sources into $out_dir"
set_thread_count [expr {[info exists ::env(TOOL_THREADS)] ? $::env(TOOL_THREADS) : 2}]

# Read the slow corner first, since the first library sets the units. The SRAM views are the
# run-time copies without their 0.04 ns pin limit, which no cell meets.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
  read_liberty $views_dir/${macro}_TT_1p8V_25C.lib
}

# wires of the process, and the sizes of cells and macros
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
  read_lef $views_dir/$macro.lef
}

# Keep cells out of the netlist that the layout flow reserves: probes and low-power cells, clock
# tree buffers, hold delay cells, three-state drivers and latches. The clock gates stay usable
# because the RTL places them by hand.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
  sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# Keep every register of the RTL under its own name and polarity, also constant and equal ones,
# so that the sign-off proof against the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_l1_n rst_l5_n rst_ring_n}

# design and functional constraints
read_rtl -top orkney_aj $sources
read_sdc -read_dir /opt/signoff $sdc_file

# Time scan_mode as a clk_core input for synthesis alone. The SDC bounds it with set_max_delay,
# and gatesyn counts every register whose reset pin that exception reaches as untimed, so it gave
# no register of the unit resets a clock gate (SEQ-011). The other clocks keep the bound.
unset_path_exceptions -from [get_ports scan_mode]
set_input_delay 0 -clock clk_core [get_ports scan_mode]
set_max_delay 12.218 -ignore_clock_latency -from [get_ports scan_mode] -to [get_clocks {clk_l1 clk_l5 clk_ring}]

# Time rst_core_n the same way. The core reset synchronizer's clear is rst_core_n or scan_mode, and
# a clear that mixes a bounded reset port with a timed input counts as neither timed nor a reset, so
# every register behind the core reset lost its clock gate (SEQ-011: 0 gates, 770 bits untimed).
unset_path_exceptions -from [get_ports rst_core_n]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 6.109 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks {clk_l1 clk_l5 clk_ring}]

# Gate enable groups of 16 bits or more with the kit's gate that has a test input. Smaller groups
# keep their enable flip-flops. Registers behind the hand-placed gates get none, so that no clock
# path passes two gates. Synthesis ties each test input low, and the scan swap moves it to scan_en.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 16 -not_behind_gates

# Lengthen register paths by another 5% beyond the SDC's derates. Synthesis trades every spare
# picosecond for area, and the placed design loses some of its estimate to real wires.
set_layout_estimate -figures {derate 0.05}

# build, with the inner stages that guide the equivalence proof
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

# netlist, and the hints that lead the equivalence proof through the clock gates
write_netlist -flat $out_dir/orkney_aj.v
write_hints $out_dir/hints
puts "synth: netlist $out_dir/orkney_aj.v"
