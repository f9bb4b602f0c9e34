# Tool commands for synthesis, equivalence and simulation

# The including Makefile runs from the project root, and keeps its own default goal.
tools_default_goal := $(.DEFAULT_GOAL)
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
TOOL_THREADS ?= 2

# design files, read from design.json
design_list = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))$(1)))")
RTL_FILES := $(call design_list,['files'])
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_FILES := $(call design_list,['bench']['files'])
SYNTH_EXTRA_RTL ?=

# kit views
PDK_ROOT ?= /opt/pdk
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_CELLS := $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_VIEWS ?= $(SYNTH_DIR)/kit
SYNTH_NETLIST := $(SYNTH_DIR)/orkney_aj.v
SYNTH_SDC ?= constraints/func.sdc
SRAM_VIEW_LIBS := $(foreach macro,$(SRAM_MACROS),$(SYNTH_VIEWS)/$(macro)_TT_1p8V_25C.lib)

# equivalence of the synthesized netlist and of the flow's placed one
EQ_DIR ?= $(SYNTH_DIR)/eq
PLACE_DEF ?= build/flow/place.def
PLACE_EQ_DIR ?= $(SYNTH_DIR)/eq_place
EQ_WALL_S ?= 3600

# layout: the stock flow runs on laypnr
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= /usr/local/bin/laypnr
# the global route's overflow after its last repair, read from the router's stage log, and an excerpt
# of run W3's log, which is over the README's listed figure
GRT_LOG ?= build/flow/logs/sky130hd/orkney_aj/base/5_1_grt.log
ROUTE_OVERFLOW = python3 tools/route_overflow.py
ROUTE_OVERFLOW_SAMPLE = tools/logs/global_route_w3.log

.PHONY: kit-views synth equivalence place-netlist equivalence-place sim tools-check

# Stop early when an installed tool is missing, since no package provides them.
tools-check:
	@for command in signoff $(GATESYN) laypnr $(EQCHECK) $(POPPY) openroad verilator; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done
	@echo "tools: signoff $$(signoff --version 2>&1 | head -1), $$($(GATESYN) --version 2>&1 | head -1), $$(laypnr -version 2>&1 | head -1)"

kit-views: $(SRAM_VIEW_LIBS)

$(SRAM_VIEW_LIBS) &: scripts/kit_views.py
	python3 scripts/kit_views.py --out $(SYNTH_VIEWS)

synth: $(SYNTH_NETLIST)

# The including Makefile may give content stamps in place of the file list.
SYNTH_DEPS ?= $(RTL_FILES) $(SYNTH_EXTRA_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl

$(SYNTH_NETLIST): $(SYNTH_DEPS) $(SRAM_VIEW_LIBS)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	TOOL_THREADS=$(TOOL_THREADS) bash -o pipefail -c '$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_VIEWS) $(SYNTH_SDC) $(RTL_FILES) $(SYNTH_EXTRA_RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log'

# Prove a netlist equal to the RTL: $(call prove,NETLIST,FOLDER,PORTS TO REMOVE). eqcheck takes no
# path through a link and no input in its own folder, so it runs in the real folder with its inputs
# copied one folder below.
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top orkney_aj --lib $(SLOW_CELLS) $(foreach lib,$(SRAM_VIEW_LIBS),--lib $(lib)) \
	  $(foreach port,$(3),--remove-port $(port)) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES)
	python3 tools/netlist_copy.py $(1) $(2)/in/net.v $(3)
	cp -r $(SYNTH_DIR)/hints $(2)/in/hints
	cp $(SLOW_CELLS) $(SRAM_VIEW_LIBS) $(2)/in/
	sed -e 's/@WALL@/$(EQ_WALL_S)/' -e 's/@THREADS@/$(TOOL_THREADS)/' tools/eqcheck.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml
endef

equivalence: $(SYNTH_NETLIST) $(SRAM_VIEW_LIBS)
	$(call prove,$(SYNTH_NETLIST),$(EQ_DIR),)

# placed netlist, for the proof and the scan shift run
place-netlist: $(PLACE_DEF) $(SRAM_VIEW_LIBS)
	mkdir -p $(PLACE_EQ_DIR)
	PLACE_DEF=$(PLACE_DEF) PLACE_NETLIST=$(PLACE_EQ_DIR)/place.v SRAM_VIEWS=$(SYNTH_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_EXE) -no_init -exit tools/def_netlist.tcl

# The placed netlist carries the stitched chains, so scan_out is compared in neither design.
equivalence-place: place-netlist $(SYNTH_NETLIST) $(SRAM_VIEW_LIBS)
	$(call prove,$(PLACE_EQ_DIR)/place.v,$(PLACE_EQ_DIR)/proof,scan_out)

# Run each plusargs entry of the bench on the RTL.
SIM_FLAGS ?= --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --timescale 1ns/1ps
SIM_SEED ?= 1

sim: $(RTL_FILES) $(BENCH_FILES)
	$(POPPY) sim $(SIM_FLAGS) -DFUNCTIONAL -DUNIT_DELAY= --seed $(SIM_SEED) --top $(BENCH_TOP) $(RTL_FILES) tb/models/*.v \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  $(BENCH_FILES) $(SIM_PLUSARGS)

.DEFAULT_GOAL := $(tools_default_goal)
