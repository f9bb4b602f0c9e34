# SRAM timing views by circuit simulation

# A read of a whole extracted macro simulates at about 1 ns of circuit time a minute, so the views take
# several hours and stay outside CI. Each of SRAM_LIB_JOBS simulations runs on SRAM_LIB_THREADS threads.
PDK_ROOT ?= /opt/pdk
SRAM_LIB_DIR ?= build/charlib
SRAM_LIB_JOBS ?= 6
SRAM_LIB_THREADS ?= 1
SRAM_LIB_CELLS ?= sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB_CORNERS ?= ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
SRAM_LIB_EXTRACTED = $(foreach cell,$(SRAM_LIB_CELLS),$(SRAM_LIB_DIR)/extracted/$(cell).spice)
SRAM_LIB = python3 char/sram_lib.py --pdk-root $(PDK_ROOT) --work $(SRAM_LIB_DIR) \
  --extracted $(SRAM_LIB_DIR)/extracted/{cell}.spice --jobs $(SRAM_LIB_JOBS) --threads $(SRAM_LIB_THREADS)
SRAM_LIB_DEMO_VIEW ?= sky130_sram_1kbyte_1rw1r_32x256_8__ff_n40C_1v95

SRAM_LIB_VIEWS ?= $(foreach cell,$(SRAM_LIB_CELLS),$(foreach corner,$(SRAM_LIB_CORNERS),char/lib/$(cell)__$(corner).lib))

.PHONY: sram-views sram-pulses sram-views-extend sram-views-write sram-views-check sram-views-own-check \
  sram-views-own-check-demo

# Extract each macro's layout with capacitance only, as sign-off's models check does. Sign-off's own
# extraction stops at its layout-against-schematic match (the layout shares the bit cells' tap
# devices between neighbours, the schematic does not), so the project runs the same Magic commands.
$(SRAM_LIB_DIR)/extracted/%.spice: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds char/sram_extract.py
	@mkdir -p $(@D)
	python3 char/sram_extract.py --pdk-root $(PDK_ROOT) --cell $* --work $(SRAM_LIB_DIR)/extract --out $@

# Characterize every macro at every corner and write the views
sram-views: $(SRAM_LIB_EXTRACTED)
	$(SRAM_LIB) views --cells $(SRAM_LIB_CELLS) --corners $(SRAM_LIB_CORNERS) --out char/lib

# Take every figure of the committed views and simulate only the loads that their output tables lack
sram-views-extend: $(SRAM_LIB_EXTRACTED)
	$(SRAM_LIB) extend --cells $(SRAM_LIB_CELLS) --corners $(SRAM_LIB_CORNERS) --out char/lib

# Search the shortest clock phases and periods alone
sram-pulses: $(SRAM_LIB_EXTRACTED)
	$(SRAM_LIB) pulses --cells $(SRAM_LIB_CELLS) --corners $(SRAM_LIB_CORNERS)

# Write the views again from the last figures
sram-views-write:
	$(SRAM_LIB) write --cells $(SRAM_LIB_CELLS) --corners $(SRAM_LIB_CORNERS) --out char/lib

# Sign-off's models check of the committed views
sram-views-check:
	signoff run signoff/sram_models.toml --out build/signoff/sram_models -j $(SRAM_LIB_JOBS)

# Simulate every arc of every view again, at one grid point, one point between grid points and zero load
sram-views-own-check: $(SRAM_LIB_EXTRACTED)
	$(SRAM_LIB) check --out char/lib --views $(SRAM_LIB_VIEWS)

# Demonstration: copies of a view with a dout1 read table 20% longer, a lower dout1 max_transition, a
# zero-load read delay 20% longer, no zero-load point, and a clk0 limit missing or a clk1 limit wrong,
# which the check must each refuse for that change
SRAM_LIB_DEMO = $(SRAM_LIB_DIR)/demo
sram-views-own-check-demo: $(SRAM_LIB_EXTRACTED)
	python3 char/sram_lib_demo.py --view char/lib/$(SRAM_LIB_DEMO_VIEW).lib --out $(SRAM_LIB_DEMO) -- \
	  $(SRAM_LIB) check --out char/lib
