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

.PHONY: sram-views sram-pulses sram-views-write sram-views-check sram-views-own-check sram-views-own-check-demo

# Extract each macro's layout with capacitance only, as sign-off's models check does. Sign-off's own
# extraction stops at its layout-against-schematic match (the layout shares the bit cells' tap
# devices between neighbours, the schematic does not), so the project runs the same Magic commands.
$(SRAM_LIB_DIR)/extracted/%.spice: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds char/sram_extract.py
	@mkdir -p $(@D)
	python3 char/sram_extract.py --pdk-root $(PDK_ROOT) --cell $* --work $(SRAM_LIB_DIR)/extract --out $@

# Characterize every macro at every corner and write the views
sram-views: $(SRAM_LIB_EXTRACTED)
	$(SRAM_LIB) views --cells $(SRAM_LIB_CELLS) --corners $(SRAM_LIB_CORNERS) --out char/lib

# Search the shortest clock phases and periods alone
sram-pulses: $(SRAM_LIB_EXTRACTED)
	$(SRAM_LIB) pulses --cells $(SRAM_LIB_CELLS) --corners $(SRAM_LIB_CORNERS)

# Write the views again from the last figures
sram-views-write:
	$(SRAM_LIB) write --cells $(SRAM_LIB_CELLS) --corners $(SRAM_LIB_CORNERS) --out char/lib

# Sign-off's models check of the committed views
sram-views-check:
	signoff run signoff/sram_models.toml --out build/signoff/sram_models -j $(SRAM_LIB_JOBS)

# Simulate every arc of every view again, at one grid point and one point between grid points
sram-views-own-check: $(SRAM_LIB_EXTRACTED)
	$(SRAM_LIB) check --out char/lib --views $(SRAM_LIB_VIEWS)

# Demonstration: two copies of a view, one with a dout1 read table 20% longer and one with a lower
# dout1 max_transition, which the check must both refuse for that reason
SRAM_LIB_DEMO = $(SRAM_LIB_DIR)/demo
sram-views-own-check-demo: $(SRAM_LIB_EXTRACTED)
	@mkdir -p $(SRAM_LIB_DEMO)/table $(SRAM_LIB_DEMO)/limit
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  bus = text.index('bus(dout1)'); start = text.index('cell_rise(CELL_TABLE)', bus); end = text.index(');', start); \
	  table = re.sub(r'\d+\.\d+', lambda m: '%.4f' % (float(m.group(0)) * 1.2), text[start:end]); \
	  open(sys.argv[2], 'w').write(text[:start] + table + text[end:])" \
	  char/lib/$(SRAM_LIB_DEMO_VIEW).lib $(SRAM_LIB_DEMO)/table/$(SRAM_LIB_DEMO_VIEW).lib
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  bus = text.index('bus(dout1)'); start = text.index('max_transition', bus); end = text.index(';', start); \
	  limit = re.sub(r'\d+\.\d+', lambda m: '%.4f' % (float(m.group(0)) * 0.9), text[start:end]); \
	  open(sys.argv[2], 'w').write(text[:start] + limit + text[end:])" \
	  char/lib/$(SRAM_LIB_DEMO_VIEW).lib $(SRAM_LIB_DEMO)/limit/$(SRAM_LIB_DEMO_VIEW).lib
	@for case in table:'read delay' limit:'max_transition'; do \
	  folder=$${case%%:*}; reason=$${case#*:}; \
	  test "$$(diff char/lib/$(SRAM_LIB_DEMO_VIEW).lib $(SRAM_LIB_DEMO)/$$folder/$(SRAM_LIB_DEMO_VIEW).lib | grep -c '^>')" -gt 0 || exit 1; \
	  if $(SRAM_LIB) check --out char/lib --views $(SRAM_LIB_DEMO)/$$folder/$(SRAM_LIB_DEMO_VIEW).lib \
	    > $(SRAM_LIB_DEMO)/$$folder/check.log 2>&1; then \
	    echo "sram-views-own-check-demo: the check passed a view with a changed $$reason"; exit 1; \
	  fi; \
	  grep "^FAIL.*dout1.*$$reason" $(SRAM_LIB_DEMO)/$$folder/check.log | head -2; \
	  grep -q "^FAIL.*dout1.*$$reason" $(SRAM_LIB_DEMO)/$$folder/check.log || \
	    { echo "sram-views-own-check-demo: the check failed the changed $$reason for another reason"; exit 1; }; \
	done
	@echo "sram-views-own-check-demo: the check refused both changed views, as it must"
