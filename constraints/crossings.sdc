# Clock-domain crossings and asynchronous inputs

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
