# SRAM timing views against the extracted macro layouts

kind = "models"
kit = "sky130"
name = "sram_models"

[[corner]]
name = "ss_100C_1v60"
process = "ss"
vdd = 1.60
temp = 100
lib = ["char/lib/sky130_sram_1kbyte_1rw1r_32x256_8__ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
process = "tt"
vdd = 1.80
temp = 25
lib = ["char/lib/sky130_sram_1kbyte_1rw1r_32x256_8__tt_025C_1v80.lib"]
unlike_kit = "the kit's typical views read about twelve times faster than the kit's own layout, extracted, simulates, so these views follow the extracted layout instead"

[[corner]]
name = "ff_n40C_1v95"
process = "ff"
vdd = 1.95
temp = -40
lib = ["char/lib/sky130_sram_1kbyte_1rw1r_32x256_8__ff_n40C_1v95.lib"]

# The kit's layouts, extracted with capacitance only. Sign-off's own extraction stops at its match
# against the schematic, so the netlist is the project's extraction with the same Magic commands.
[library]
cells = ["sky130_sram_1kbyte_1rw1r_32x256_8"]
layout = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/{cell}.gds"
schematic = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/{cell}.spice"
verilog = "tb/models/{cell}.v"
netlist = "build/charlib/extracted/{cell}.spice"

[models]
differs = {leakage = "copied from the kit's typical view", energy = "copied from the kit's typical view"}

# A metal piece that only capacitances reach leaves the operating point singular without a shunt
[spice]
options = "rshunt=1e15"
