# Orkney-AJ functional mode

# Port budgets count from the clock arrival at one register of the port's clock (-reference_pin), so
# that a timer that reads this file with the block's netlist and parasitics takes the arrival of the
# corner that it times. Each reference register is the one nearest its clock's mean arrival at every
# corner. The mean arrival over the clock's registers and the reference register's own, in ns, with
# the drivers and derates of the block's sign-off:
#
#   clock     ss_100C_1v60       tt_025C_1v80       ff_n40C_1v95       reference pin
#   clk_core  2.7616 2.7583      1.5436 1.5389      1.0358 1.0316      u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK
#   clk_l1    1.3211 1.3138      0.7753 0.7731      0.5386 0.5387      u_framer_l1.u_fifo.storage[1][6]$_DFFE_PP_/CLK
#   clk_l5    0.8047 0.8033      0.4790 0.4796      0.3351 0.3367      u_framer_l5.u_fifo.storage[5][8]$_DFFE_PP_/CLK
#   clk_ring  1.4949 1.5037      0.8482 0.8626      0.5787 0.5937      u_ring.in_data[3]$_DFF_P_/CLK

# Port drivers and loads and the 5% on-chip variation are not set here. The timer of the chip sets
# them for its own drivers, wires and derates.

# clocks
create_clock -name clk_core -period 12.218 [get_ports clk_core]
create_clock -name clk_l1 -period 97.75 [get_ports clk_l1]
create_clock -name clk_l5 -period 97.75 [get_ports clk_l5]
create_clock -name clk_ring -period 61.094 [get_ports clk_ring]

# Each port of each macro has its own clock, a one-cycle pulse from a clk_core register in the
# memory wrapper's port_clock instance, through one clock buffer that drives the macro's clock pin
# alone. The clock is declared on that buffer's output, found from the macro pin, because a
# generated clock on the register's own output stops the tree builder.
create_generated_clock -name port_fb_l1_write -source [get_ports clk_core] -divide_by 2 [get_pins u_fb_l1.u_clock0.u_buffer/X]
create_generated_clock -name port_fb_l1_read -source [get_ports clk_core] -divide_by 2 [get_pins u_fb_l1.u_clock1.u_buffer/X]
create_generated_clock -name port_fb_l5_write -source [get_ports clk_core] -divide_by 2 [get_pins u_fb_l5.u_clock0.u_buffer/X]
create_generated_clock -name port_fb_l5_read -source [get_ports clk_core] -divide_by 2 [get_pins u_fb_l5.u_clock1.u_buffer/X]
create_generated_clock -name port_spectrum_bank0_write -source [get_ports clk_core] -divide_by 2 [get_pins u_spectrum.u_bank0.u_clock0.u_buffer/X]
create_generated_clock -name port_spectrum_bank0_read -source [get_ports clk_core] -divide_by 2 [get_pins u_spectrum.u_bank0.u_clock1.u_buffer/X]
create_generated_clock -name port_spectrum_bank1_write -source [get_ports clk_core] -divide_by 2 [get_pins u_spectrum.u_bank1.u_clock0.u_buffer/X]
create_generated_clock -name port_spectrum_bank1_read -source [get_ports clk_core] -divide_by 2 [get_pins u_spectrum.u_bank1.u_clock1.u_buffer/X]
create_generated_clock -name port_noise_bank0_write -source [get_ports clk_core] -divide_by 2 [get_pins u_noise.u_bank0.u_clock0.u_buffer/X]
create_generated_clock -name port_noise_bank0_read -source [get_ports clk_core] -divide_by 2 [get_pins u_noise.u_bank0.u_clock1.u_buffer/X]
create_generated_clock -name port_noise_bank1_write -source [get_ports clk_core] -divide_by 2 [get_pins u_noise.u_bank1.u_clock0.u_buffer/X]
create_generated_clock -name port_noise_bank1_read -source [get_ports clk_core] -divide_by 2 [get_pins u_noise.u_bank1.u_clock1.u_buffer/X]
create_generated_clock -name port_synthesis_bank0_write -source [get_ports clk_core] -divide_by 2 [get_pins u_synthesis.u_bank0.u_clock0.u_buffer/X]
create_generated_clock -name port_synthesis_bank0_read -source [get_ports clk_core] -divide_by 2 [get_pins u_synthesis.u_bank0.u_clock1.u_buffer/X]
create_generated_clock -name port_synthesis_bank1_write -source [get_ports clk_core] -divide_by 2 [get_pins u_synthesis.u_bank1.u_clock0.u_buffer/X]
create_generated_clock -name port_synthesis_bank1_read -source [get_ports clk_core] -divide_by 2 [get_pins u_synthesis.u_bank1.u_clock1.u_buffer/X]
create_generated_clock -name port_history_write -source [get_ports clk_core] -divide_by 2 [get_pins u_history.u_clock0.u_buffer/X]
create_generated_clock -name port_history_read -source [get_ports clk_core] -divide_by 2 [get_pins u_history.u_clock1.u_buffer/X]

set_propagated_clock [all_clocks]

# Uncertainty, 50 ps for hold and 3% of the period for setup. The port clocks take clk_core's,
# since every path that they time spans one clk_core cycle: the macro inputs from the cycle before
# the pulse rises, and dout1 from the pulse's fall to the next clk_core edge.
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.367 [get_clocks {clk_core port_*}]
set_clock_uncertainty -setup 2.933 [get_clocks {clk_l1 clk_l5}]
set_clock_uncertainty -setup 1.833 [get_clocks clk_ring]

# Hold scan_en low, as in functional operation. This selects the functional data pin of every scan
# flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# Give the design 1.82 ns, the largest slew of the memory views' read tables at ss (10-90%), so that
# no macro output pin is held tighter by the design than by its own view. Each macro pin keeps the
# tighter of this and its view's max_transition, and the cells' own 1.5 ns holds every other pin. The
# timer converts a macro's 10-90% slew into the cells' 20-80% at each load pin, so a dout1 edge of
# 1.6 ns reaches the capture register's D pin as 1.2 ns.
set_max_transition 1.82 [current_design]

# Hold the ports and every net that the four functional clocks launch to 0.75 ns, where the memory
# views' input tables end. The limit is given by clock, since the timer takes the tightest of the
# design, port and clock limits, and 0.75 ns on the design would bind the macros' dout pins too.
set_max_transition 0.75 [all_inputs]
set_max_transition 0.75 [all_outputs]
set_max_transition -data_path 0.75 [get_clocks {clk_core clk_l1 clk_l5 clk_ring}]

# Front-end samples are timed at the pin against their forwarded clock, as the front ends state
# their output timing there.
set_input_delay -clock clk_l1 -min 6.0 [get_ports {l1_i[*] l1_q[*]}]
set_input_delay -clock clk_l1 -max 39.0 [get_ports {l1_i[*] l1_q[*]}]
set_input_delay -clock clk_l5 -min 6.0 [get_ports {l5_i[*] l5_q[*]}]
set_input_delay -clock clk_l5 -max 49.0 [get_ports {l5_i[*] l5_q[*]}]

# correlator outputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports cor_*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 5.5 [get_ports cor_*]

# register ring
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring.in_data[3]$_DFF_P_/CLK}] -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring.in_data[3]$_DFF_P_/CLK}] -max 30.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring.in_data[3]$_DFF_P_/CLK}] -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring.in_data[3]$_DFF_P_/CLK}] -max 30.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Every crossing below starts at a register and ends at a synchronizer's first flop or at a register
# that reads held data. Each is bounded to one clk_core period from the launching clock pin, and its
# hold check is dropped, because the two clocks have no fixed phase.

# Gray write pointer of each sample FIFO. Its bits must land within one core period of each other,
# so that the synchronized pointer is at most one write behind.
set_max_delay 12.218 -ignore_clock_latency -from [get_cells {u_framer_l1.u_fifo.write_gray* u_framer_l5.u_fifo.write_gray*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_framer_l1.u_fifo.write_gray* u_framer_l5.u_fifo.write_gray*}] -to [get_clocks clk_core]

# Sample FIFO words. A word is read only once the synchronized pointer shows it, at least two core
# cycles after the write, so one core period lets it settle first.
set_max_delay 12.218 -ignore_clock_latency -from [get_cells {u_framer_l1.u_fifo.storage* u_framer_l5.u_fifo.storage*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_framer_l1.u_fifo.storage* u_framer_l5.u_fifo.storage*}] -to [get_clocks clk_core]

# Active and held flags of each band's clock side, levels that two flops synchronize in clk_core.
set_max_delay 12.218 -ignore_clock_latency -from [get_cells {u_band_l1.lx_active* u_band_l1.lx_held* u_band_l5.lx_active* u_band_l5.lx_held*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_band_l1.lx_active* u_band_l1.lx_held* u_band_l5.lx_active* u_band_l5.lx_held*}] -to [get_clocks clk_core]

# Overrun restart request, a level that two flops synchronize in the band clock.
set_max_delay 12.218 -ignore_clock_latency -from [get_cells u_band_l1.restart_request*] -to [get_clocks clk_l1]
set_max_delay 12.218 -ignore_clock_latency -from [get_cells u_band_l5.restart_request*] -to [get_clocks clk_l5]
set_false_path -hold -from [get_cells u_band_l1.restart_request*] -to [get_clocks clk_l1]
set_false_path -hold -from [get_cells u_band_l5.restart_request*] -to [get_clocks clk_l5]

# Configuration handshake from the ring to the core. The request and acknowledge are levels behind
# two flops, and the snapshot holds still from the request's rise until the acknowledge has fallen.
set_max_delay 12.218 -ignore_clock_latency -from [get_cells {u_ring.u_config_sync.request* u_ring.u_config_sync.snapshot*}] -to [get_clocks clk_core]
set_max_delay 12.218 -ignore_clock_latency -from [get_cells u_ring.u_config_sync.acknowledge*] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells {u_ring.u_config_sync.request* u_ring.u_config_sync.snapshot*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_ring.u_config_sync.acknowledge*] -to [get_clocks clk_ring]

# Status handshake from the core to the ring, built like the configuration handshake.
set_max_delay 12.218 -ignore_clock_latency -from [get_cells {u_ring.u_status_sync.request* u_ring.u_status_sync.snapshot*}] -to [get_clocks clk_ring]
set_max_delay 12.218 -ignore_clock_latency -from [get_cells u_ring.u_status_sync.acknowledge*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_ring.u_status_sync.request* u_ring.u_status_sync.snapshot*}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells u_ring.u_status_sync.acknowledge*] -to [get_clocks clk_core]

# History read from the ring. The request and the answer's ready flag are levels behind two flops,
# and the address and the answer hold still while the level that covers them is high.
set_max_delay 12.218 -ignore_clock_latency -from [get_cells u_ring.hist_request*] -to [get_clocks clk_core]
set_max_delay 12.218 -ignore_clock_latency -from [get_cells u_ring.hist_answer*] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells u_ring.hist_request*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_ring.hist_answer*] -to [get_clocks clk_ring]

# Resets assert asynchronously and are released by a synchronizer in each domain, and each stop
# request is a level that two flops synchronize in its band clock and in clk_core. Bound these wires
# to half a core period so that every synchronizer of one reset sees it within the same core cycle.
set_max_delay 6.109 -ignore_clock_latency -from [get_ports {rst_core_n rst_l1_n rst_l5_n rst_ring_n l1_stop_req l5_stop_req}]
set_false_path -hold -from [get_ports {rst_core_n rst_l1_n rst_l5_n rst_ring_n l1_stop_req l5_stop_req}]

# Each stop acknowledge is a level from a clk_core register that the front end synchronizes, so it
# gets half a core period from that register to the port and no hold check.
set_max_delay 6.109 -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports {l1_stop_ack l5_stop_ack}]
set_false_path -hold -to [get_ports {l1_stop_ack l5_stop_ack}]

# Scan ports get a fifth of their chain clock's period each way, as in shift mode.
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[0]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_in[0]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[0]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_out[0]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[1]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_in[1]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[1]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_out[1]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[2]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_in[2]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[2]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_out[2]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[3]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_in[3]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[3]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_out[3]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[4]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_in[4]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[4]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_out[4]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[5]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_in[5]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[5]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_out[5]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[6]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_in[6]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[6]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_out[6]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[7]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_in[7]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[7]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_fft.u_s1.g_interleaved.u_lines.g_line[0].word_im[3][1]$_DFF_P_/CLK}] -max 2.444 [get_ports {scan_out[7]}]
set_input_delay -clock clk_l1 -reference_pin [get_pins {u_framer_l1.u_fifo.storage[1][6]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {scan_in[8]}]
set_input_delay -clock clk_l1 -reference_pin [get_pins {u_framer_l1.u_fifo.storage[1][6]$_DFFE_PP_/CLK}] -max 19.55 [get_ports {scan_in[8]}]
set_output_delay -clock clk_l1 -reference_pin [get_pins {u_framer_l1.u_fifo.storage[1][6]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {scan_out[8]}]
set_output_delay -clock clk_l1 -reference_pin [get_pins {u_framer_l1.u_fifo.storage[1][6]$_DFFE_PP_/CLK}] -max 19.55 [get_ports {scan_out[8]}]
set_input_delay -clock clk_l5 -reference_pin [get_pins {u_framer_l5.u_fifo.storage[5][8]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {scan_in[9]}]
set_input_delay -clock clk_l5 -reference_pin [get_pins {u_framer_l5.u_fifo.storage[5][8]$_DFFE_PP_/CLK}] -max 19.55 [get_ports {scan_in[9]}]
set_output_delay -clock clk_l5 -reference_pin [get_pins {u_framer_l5.u_fifo.storage[5][8]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {scan_out[9]}]
set_output_delay -clock clk_l5 -reference_pin [get_pins {u_framer_l5.u_fifo.storage[5][8]$_DFFE_PP_/CLK}] -max 19.55 [get_ports {scan_out[9]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring.in_data[3]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[10]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring.in_data[3]$_DFF_P_/CLK}] -max 12.219 [get_ports {scan_in[10]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring.in_data[3]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[10]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring.in_data[3]$_DFF_P_/CLK}] -max 12.219 [get_ports {scan_out[10]}]

# scan_mode is low in functional operation and changes only between test phases. Bound its path
# through the reset bypass to one core period and drop its hold check, as for the resets.
set_max_delay 12.218 -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]
