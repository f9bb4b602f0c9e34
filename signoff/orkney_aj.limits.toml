# Orkney-AJ sign-off limits, from the requirements

kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 6 mW for each SRAM instance; revision 2.0 builds every memory from the 32x256 macro
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# functional clocks, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.367]

[[timing.clock]]
name = "clk_l1"
modes = ["func"]
period_ns = 97.75
uncertainty_ns = [0.05, 2.933]

[[timing.clock]]
name = "clk_l5"
modes = ["func"]
period_ns = 97.75
uncertainty_ns = [0.05, 2.933]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 61.094
uncertainty_ns = [0.05, 1.833]

# scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# front-end samples, timed at the pin against the forwarded clock
[[timing.port]]
name = "l1_i*"
modes = ["func"]
input_ns = [6.0, 39.0]
against = "pin"

[[timing.port]]
name = "l1_q*"
modes = ["func"]
input_ns = [6.0, 39.0]
against = "pin"

[[timing.port]]
name = "l5_i*"
modes = ["func"]
input_ns = [6.0, 49.0]
against = "pin"

[[timing.port]]
name = "l5_q*"
modes = ["func"]
input_ns = [6.0, 49.0]
against = "pin"

# correlator outputs
[[timing.port]]
name = "cor_*"
modes = ["func"]
output_ns = [0.0, 5.5]

# register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 30.0]

# sustained workload: output rate per band and group delay
[[goal]]
figure = "bench_output_msps"
min = 10.2

[[goal]]
figure = "bench_group_delay_samples"
max = 384

# Outline at the 45% utilization of the requirements, for revision 2.0 (nine 32x256 macros, RTL
# frozen at 0a72397): the routed standard cells grow by about 800 um2 for each um that the core
# narrows, and fill 45% of the free core at a core of about 2,315 to 2,320 by 1,446 um, a die of
# about 2,375 to 2,380 by 1,506 um; the goal is the wider
[[goal]]
figure = "die_area_um2"
max = 3585000
