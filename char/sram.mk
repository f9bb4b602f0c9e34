# SRAM read time by circuit simulation

# The simulations take about 40 minutes on six threads, so they stay outside CI. Each of SPICE_JOBS
# simulations runs on SPICE_THREADS threads.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SPICE_DIR ?= build/char
SPICE_LAYOUT ?= build/flow/eco/final.def
SPICE_SPEF ?= build/signoff/orkney_aj/parasitics/ss_100C_1v60.spef
SPICE_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/sky130hd/lef/,sky130_fd_sc_hd.tlef sky130_fd_sc_hd_merged.lef) \
  $(addprefix build/flow/views/,$(addsuffix .lef,sky130_sram_1kbyte_1rw1r_32x256_8 \
  sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8))
SPICE_INSTANCES ?= u_fb_l1 u_fb_l5 u_spectrum u_noise u_synthesis u_history
SPICE_JOBS ?= 6
SPICE_THREADS ?= 1
SPICE_PERIOD ?= 20
SPICE_ARGS ?=

# The slow process is also run at 25 C and -40 C, because the read slows down as the temperature falls
SPICE_CORNERS ?= ss:1.60:100 ff:1.95:-40 tt:1.80:25 ss:1.60:25 ss:1.60:-40

# With the cell wiring, a read that meets a write of port 0 in the same row can fail at ss, so the slow
# corners are run once more with the reads one edge away from the writes
SPICE_APART_CORNERS ?= ss:1.60:100 ss:1.60:25
SPICE_READ = python3 char/sram_read.py --pdk-root $(PDK_ROOT) --loads $(SPICE_DIR)/loads.txt \
  --period $(SPICE_PERIOD) --threads $(SPICE_THREADS)

.PHONY: sram-spice sram-spice-loads sram-spice-cell sram-spice-demo

# Read the dout1 loads and clk1 slews of the routed layout
sram-spice-loads:
	@mkdir -p $(SPICE_DIR)
	PDK_ROOT=$(PDK_ROOT) LOADS_DEF=$(SPICE_LAYOUT) LOADS_SPEF=$(SPICE_SPEF) LOADS_LEFS="$(SPICE_LEFS)" \
	  LOADS_INSTANCES="$(SPICE_INSTANCES)" openroad -no_init -threads 1 -exit char/sram_loads.tcl \
	  > $(SPICE_DIR)/loads.txt 2>&1 || (tail $(SPICE_DIR)/loads.txt; exit 1)

# Extract the wiring of one bit cell from the kit's layout
sram-spice-cell:
	@mkdir -p $(SPICE_DIR)/extract
	cd $(SPICE_DIR)/extract && PDK_ROOT=$(PDK_ROOT) magic -dnull -noconsole \
	  -rcfile $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc $(CURDIR)/char/bitcell_caps.tcl > magic.log 2>&1
	test -s $(SPICE_DIR)/extract/sky130_fd_bd_sram__openram_dp_cell.spice

# Simulate every macro at the three corners, and the older macro against its own views, first from the
# schematic alone and then with the extracted cell wiring on the array
sram-spice: sram-spice-loads sram-spice-cell
	status=0; \
	$(SPICE_READ) --jobs $(SPICE_JOBS) --work $(SPICE_DIR)/decks --corners $(SPICE_CORNERS) \
	  --extra sram_1rw1r_32_256_8_sky130@tt:1.80:100 sram_1rw1r_32_256_8_sky130@tt:1.80:25 \
	  --out $(SPICE_DIR)/sram_read.csv --table $(SPICE_DIR)/sram_read.rst $(SPICE_ARGS) || status=1; \
	$(SPICE_READ) --jobs $(SPICE_JOBS) --work $(SPICE_DIR)/decks --corners $(SPICE_CORNERS) \
	  --cell-wiring $(SPICE_DIR)/extract/sky130_fd_bd_sram__openram_dp_cell.spice \
	  --out $(SPICE_DIR)/sram_read_wired.csv --table $(SPICE_DIR)/sram_read_wired.rst $(SPICE_ARGS) || status=1; \
	$(SPICE_READ) --jobs $(SPICE_JOBS) --work $(SPICE_DIR)/decks --corners $(SPICE_APART_CORNERS) --apart \
	  --cell-wiring $(SPICE_DIR)/extract/sky130_fd_bd_sram__openram_dp_cell.spice \
	  --out $(SPICE_DIR)/sram_read_wired_apart.csv --table $(SPICE_DIR)/sram_read_wired_apart.rst \
	  $(SPICE_ARGS) || status=1; \
	exit $$status

# Demonstration: a deck without one of its measurements, which the script must refuse
sram-spice-demo: sram-spice-loads
	@mkdir -p $(SPICE_DIR)/demo
	$(SPICE_READ) --jobs 1 --work $(SPICE_DIR)/demo --macros sky130_sram_1kbyte_1rw1r_32x256_8 \
	  --corners tt:1.80:25 --write-only
	sed '/^\.meas tran read_rise_b1_e3 /d' \
	  $(SPICE_DIR)/demo/sky130_sram_1kbyte_1rw1r_32x256_8/read_tt_1.80V_25C_reduced.sp \
	  > $(SPICE_DIR)/demo/sky130_sram_1kbyte_1rw1r_32x256_8/missing.sp
	test $$(grep -c '^\.meas' $(SPICE_DIR)/demo/sky130_sram_1kbyte_1rw1r_32x256_8/missing.sp) -eq \
	  $$(($$(grep -c '^\.meas' $(SPICE_DIR)/demo/sky130_sram_1kbyte_1rw1r_32x256_8/read_tt_1.80V_25C_reduced.sp) - 1))
	@if $(SPICE_READ) --jobs 1 --work $(SPICE_DIR)/demo --macros sky130_sram_1kbyte_1rw1r_32x256_8 \
	  --corners tt:1.80:25 --deck $(SPICE_DIR)/demo/sky130_sram_1kbyte_1rw1r_32x256_8/missing.sp; then \
	  echo "sram-spice-demo: the script passed a deck with a measurement removed"; exit 1; \
	else \
	  echo "sram-spice-demo: the script refused the deck with a measurement removed, as it must"; \
	fi

# Reads on the extracted layouts
#
# The netlists are the kit's layouts extracted with capacitance only, flat, with the schematic's ports.
# Each run keeps row 0 whole and lumps the other rows, as with the schematic. The whole 32x256 at ss
# 100 C checks that reduction, the kit's own model library checks the run-time model copies, and one
# extraction with resistance shows what the capacitance-only netlist leaves out.
SPICE_NETLIST ?= $(SRAM_LIB_DIR)/extracted/{macro}.spice
SPICE_CHECK_MACRO ?= sky130_sram_1kbyte_1rw1r_32x256_8
SPICE_CHECK_THREADS ?= 2
SPICE_RC_ROOT ?= $(SPICE_DIR)/extracted_rc
SPICE_RC_GDS ?= $(SRAM_LIB_DIR)/extract/$(SPICE_CHECK_MACRO)/flat.gds
SPICE_CHECK_READ = python3 char/sram_read.py --pdk-root $(PDK_ROOT) --loads $(SPICE_DIR)/loads.txt \
  --period $(SPICE_PERIOD) --threads $(SPICE_CHECK_THREADS)

.PHONY: sram-spice-extracted sram-spice-extracted-full sram-spice-extracted-rc sram-spice-models

# Reuse the loads of an earlier run
$(SPICE_DIR)/loads.txt:
	$(MAKE) --no-print-directory sram-spice-loads

# Simulate every extracted macro at every corner
sram-spice-extracted: $(SPICE_DIR)/loads.txt $(SRAM_LIB_EXTRACTED)
	$(SPICE_READ) --jobs $(SPICE_JOBS) --work $(SPICE_DIR)/extracted_decks --corners $(SPICE_CORNERS) \
	  --netlist '$(SPICE_NETLIST)' --out $(SPICE_DIR)/sram_read_extracted.csv \
	  --table $(SPICE_DIR)/sram_read_extracted.rst $(SPICE_ARGS)

# Simulate the whole extracted array of one macro at ss, 100 C, to check the reduction
sram-spice-extracted-full: $(SPICE_DIR)/loads.txt $(SRAM_LIB_EXTRACTED)
	$(SPICE_CHECK_READ) --jobs 1 --work $(SPICE_DIR)/extracted_full \
	  --macros $(SPICE_CHECK_MACRO) --corners ss:1.60:100 --netlist '$(SPICE_NETLIST)' --full \
	  --out $(SPICE_DIR)/sram_read_extracted_full.csv --table $(SPICE_DIR)/sram_read_extracted_full.rst

# Simulate the reduced macro at tt and ss with the kit's model library as it is, to check the copies
sram-spice-models: $(SPICE_DIR)/loads.txt $(SRAM_LIB_EXTRACTED)
	status=0; \
	$(SPICE_CHECK_READ) --jobs 2 --work $(SPICE_DIR)/extracted_models \
	  --macros $(SPICE_CHECK_MACRO) --corners tt:1.80:25 ss:1.60:100 --netlist '$(SPICE_NETLIST)' --kit-models \
	  --out $(SPICE_DIR)/sram_read_kit_models.csv --table $(SPICE_DIR)/sram_read_kit_models.rst || status=1; \
	$(SPICE_CHECK_READ) --jobs 2 --work $(SPICE_DIR)/extracted_models \
	  --macros $(SPICE_CHECK_MACRO) --corners tt:1.80:25 ss:1.60:100 --netlist '$(SPICE_NETLIST)' \
	  --out $(SPICE_DIR)/sram_read_model_copies.csv --table $(SPICE_DIR)/sram_read_model_copies.rst || status=1; \
	exit $$status

# Extract one macro again with the resistance of its bit lines and row 0 word lines. The layout is
# the one flattened for the extraction with capacitance only, so the nets keep their names.
$(SPICE_RC_ROOT)/%.spice: char/sram_extract_rc.tcl $(SPICE_DIR)/loads.txt $(SRAM_LIB_DIR)/extracted/%.spice
	@mkdir -p $(SPICE_RC_ROOT)/$*
	$(SPICE_CHECK_READ) --work $(SPICE_RC_ROOT) --macros $* --netlist '$(SPICE_NETLIST)' \
	  --write-array-nets $(SPICE_RC_ROOT)/$*/nets.txt
	cd $(SPICE_RC_ROOT)/$* && EXTRACT_CELL=$* EXTRACT_GDS=$(abspath $(SPICE_RC_GDS)) EXTRACT_NETS=nets.txt \
	  magic -dnull -noconsole -rcfile $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc \
	  $(CURDIR)/char/sram_extract_rc.tcl > magic.log 2>&1
	grep -q "sram_extract_rc: done" $(SPICE_RC_ROOT)/$*/magic.log
	mv $(SPICE_RC_ROOT)/$*/$*.spice $@

# Simulate that extraction at ss, 100 C
sram-spice-extracted-rc: $(SPICE_DIR)/loads.txt $(SPICE_RC_ROOT)/$(SPICE_CHECK_MACRO).spice
	$(SPICE_CHECK_READ) --jobs 1 --work $(SPICE_RC_ROOT) \
	  --macros $(SPICE_CHECK_MACRO) --corners ss:1.60:100 --netlist '$(SPICE_RC_ROOT)/{macro}.spice' \
	  --out $(SPICE_DIR)/sram_read_extracted_rc.csv --table $(SPICE_DIR)/sram_read_extracted_rc.rst

# Run-time copies of the kit's netlists with each bit cell's devices as its layout draws them, against
# which sign-off's extraction of the layout matches. A copy given again must be refused, since it has
# no duplicate pair left to drop.
SPICE_SCHEMATICS = $(foreach macro,$(SRAM_LIB_CELLS),$(SPICE_DIR)/schematic/$(macro).spice)

.PHONY: sram-schematic sram-schematic-demo
sram-schematic: $(SPICE_SCHEMATICS)

$(SPICE_DIR)/schematic/%.spice: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice/%.spice char/sram_schematic.py
	python3 char/sram_schematic.py $< $@

sram-schematic-demo: $(SPICE_DIR)/schematic/$(SPICE_CHECK_MACRO).spice
	@if python3 char/sram_schematic.py $< $(SPICE_DIR)/schematic/demo.spice; then \
	  echo "sram-schematic-demo: a netlist without the duplicate pair was accepted"; exit 1; \
	else \
	  echo "sram-schematic-demo: the copy was refused, as it must"; \
	fi
