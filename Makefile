# Orkney-AJ build

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export QT_QPA_PLATFORM = offscreen
THREADS ?= 4
export OMP_NUM_THREADS = $(THREADS)

# Stages run again only when the content of their inputs changes, never for a date alone
STAMPS := build/stamps
stamp = $(shell python3 scripts/stamp.py $(STAMPS)/$(1).stamp $(2))

# Stamp of a stage whose inputs come from earlier rules of the same make, taken when make reaches it:
# $(call stage_stamp,STAMP,INPUTS,VALUES). The stamp is rewritten only when the hash moves, so the
# stage after it sees a change of content and never a date alone.
define stage_stamp
$(1): $(2) FORCE
	@python3 scripts/stamp.py $$@ $(2) $(addprefix --value ,$(3)) > /dev/null
endef

.PHONY: FORCE
FORCE:
SYNTH_DEPS := $(call stamp,synth,design.json rtl/*.sv constraints/*.sdc tools/synth.tcl)

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
include tools/sim.mk

SIGNOFF_CONFIG = signoff/orkney_aj.toml
LAYOUT_CONFIG := signoff/orkney_aj.toml
SDC ?= constraints/func.sdc
FLOW_BUILD = build/flow
RESULTS = $(CURDIR)/$(FLOW_BUILD)/results/sky130hd/orkney_aj/base
VIEWS = $(FLOW_BUILD)/views
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MEMORY_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_MACRO_CORNERS = ss_100C_1v60 ff_n40C_1v95
SRAM_VIEWS = $(foreach macro,$(MEMORY_MACROS),$(VIEWS)/$(macro).lef $(VIEWS)/$(macro)_TT_1p8V_25C.lib \
  $(foreach corner,$(FLOW_MACRO_CORNERS),$(VIEWS)/$(macro)__$(corner).lib))
FLOW_FILES = $(wildcard flow/*.tcl flow/*.py) flow/config.mk

# The flow starts from the synthesized netlist, so its own synthesis step is marked as done
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) SDC_FILE=$(CURDIR)/$(SDC) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: all views place place-stage early check-floorplan test signoff clean-flow
.DELETE_ON_ERROR:

all: place

# Memory views for the flow
views: $(SRAM_VIEWS)

# Drop the 0.04 ns slew limit on the memories' inputs, which no cell meets
$(STAMPS)/views/%.lib.stamp: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib FORCE
	@python3 scripts/stamp.py $@ $< > /dev/null

$(VIEWS)/%_TT_1p8V_25C.lib: $(STAMPS)/views/%.lib.stamp
	@mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *;/d' $(SRAM_DIR)/lib/$*_TT_1p8V_25C.lib > $@

# The flow times and repairs with the project's views at ss and ff, copied the same way
$(STAMPS)/views/%__ss_100C_1v60.lib.stamp: char/lib/%__ss_100C_1v60.lib FORCE
	@python3 scripts/stamp.py $@ $< > /dev/null

$(STAMPS)/views/%__ff_n40C_1v95.lib.stamp: char/lib/%__ff_n40C_1v95.lib FORCE
	@python3 scripts/stamp.py $@ $< > /dev/null

$(VIEWS)/%__ss_100C_1v60.lib: $(STAMPS)/views/%__ss_100C_1v60.lib.stamp
	@mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *;/d' char/lib/$*__ss_100C_1v60.lib > $@

$(VIEWS)/%__ff_n40C_1v95.lib: $(STAMPS)/views/%__ff_n40C_1v95.lib.stamp
	@mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *;/d' char/lib/$*__ff_n40C_1v95.lib > $@

$(STAMPS)/views/%.lef.stamp: $(SRAM_DIR)/lef/%.lef flow/antenna_lef.py FORCE
	@python3 scripts/stamp.py $@ $< flow/antenna_lef.py > /dev/null

$(VIEWS)/%.lef: $(STAMPS)/views/%.lef.stamp
	@mkdir -p $(@D)
	python3 flow/antenna_lef.py $(SRAM_DIR)/lef/$*.lef $@

.PRECIOUS: $(STAMPS)/views/%.lib.stamp $(STAMPS)/views/%.lef.stamp $(STAMPS)/views/%__ss_100C_1v60.lib.stamp \
  $(STAMPS)/views/%__ff_n40C_1v95.lib.stamp

# Memory timing views by corner, as sign-off reads them: the project's own at ss, tt and ff
MACRO_LIBS = $(FLOW_BUILD)/macro_libs
MACRO_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MACRO_CORNER_LIBS = $(foreach corner,$(MACRO_CORNERS),$(foreach macro,$(MEMORY_MACROS),$(MACRO_LIBS)/$(corner)/$(macro).lib))
SLOW_MACRO_LIBS = $(foreach macro,$(MEMORY_MACROS),$(MACRO_LIBS)/ss_100C_1v60/$(macro).lib)
FAST_MACRO_LIBS = $(foreach macro,$(MEMORY_MACROS),$(MACRO_LIBS)/ff_n40C_1v95/$(macro).lib)

.PHONY: macro-libs
macro-libs: $(MACRO_CORNER_LIBS)

$(MACRO_LIBS)/tt_025C_1v80/%.lib: char/lib/%__tt_025C_1v80.lib
	@mkdir -p $(@D)
	cp $< $@

$(MACRO_LIBS)/ss_100C_1v60/%.lib: char/lib/%__ss_100C_1v60.lib
	@mkdir -p $(@D)
	cp $< $@

$(MACRO_LIBS)/ff_n40C_1v95/%.lib: char/lib/%__ff_n40C_1v95.lib
	@mkdir -p $(@D)
	cp $< $@

# Floorplan, grid, scan, global and detailed placement, then the placed design's checks and figures.
# Synthesis runs first in its own make, so that the placement stamp sees the netlist's content.
place:
	$(MAKE) synth
	$(MAKE) place-stage

place-stage: $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.png

# The ECO script runs after routing, so placement does not depend on it
PLACE_SCRIPTS = $(sort $(filter-out flow/eco.tcl,$(wildcard flow/*.tcl)))
PLACE_DEPS := $(call stamp,place,$(SYNTH_NETLIST) constraints/*.sdc $(PLACE_SCRIPTS) flow/*.py flow/config.mk)

$(FLOW_BUILD)/place.def: $(PLACE_DEPS) $(SRAM_VIEWS)
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) place
	FLOW_SDC=$(CURDIR)/$(SDC) $(FLOW) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl run
	cat $(FLOW_BUILD)/place_figures.txt

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.def flow/picture.tcl
	openroad -no_init -exit flow/picture.tcl

early: $(FLOW_BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def

check-floorplan: $(FLOW_BUILD)/place.def
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --config flow/config.mk \
	  --report $(FLOW_BUILD)/floorplan_figures.txt

# Demonstration: copies of the placed DEF with one fault each, a missing macro, a turned macro, a dout1
# halo out of range, a cell in a halo, a narrow read pass and a capture register moved off its pin.
# Each copy must fail the check for its own reason.
FLOORPLAN_DEMO = $(FLOW_BUILD)/floorplan_demo
FLOORPLAN_FAULTS = missing:u_history.u_macro:'u_history.u_macro: no placed macro' \
  orientation:u_history.u_macro:'u_history.u_macro: orientation MX, planned R0' \
  halo:u_fb_l5.u_macro:'u_fb_l5.u_macro: first row beyond dout1 at' \
  cell:u_spectrum.u_bank0.u_macro:'u_spectrum.u_bank0.u_macro: 1 cells in its halo' \
  band:u_history.u_macro:'u_history.u_macro: pass to u_fb_l5.u_macro' \
  load:u_synthesis.u_bank1.u_macro:'worst dout1 load .* 1 over'

.PHONY: check-floorplan-demo
check-floorplan-demo: $(FLOW_BUILD)/place.def
	@rm -rf $(FLOORPLAN_DEMO) && mkdir -p $(FLOORPLAN_DEMO)
	@for case in $(FLOORPLAN_FAULTS); do \
	  fault=$${case%%:*}; rest=$${case#*:}; macro=$${rest%%:*}; expected=$${rest#*:}; \
	  python3 scripts/bad_floorplan.py --def $(FLOW_BUILD)/place.def --fault $$fault --macro $$macro \
	    --out $(FLOORPLAN_DEMO)/$$fault.def || exit 1; \
	  if python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEMO)/$$fault.def --config flow/config.mk \
	    > $(FLOORPLAN_DEMO)/$$fault.log 2>&1; then \
	    echo "check-floorplan-demo: the $$fault fault passed the check"; exit 1; \
	  fi; \
	  grep -m 1 "FAIL .*$$expected" $(FLOORPLAN_DEMO)/$$fault.log || \
	    { echo "check-floorplan-demo: the $$fault fault failed for another reason, see $(FLOORPLAN_DEMO)/$$fault.log"; exit 1; }; \
	done
	@echo "check-floorplan-demo: every fault failed the check, as it must"

test: tools-check
	python3 model/test_model.py
	$(MAKE) unit
	$(MAKE) line-gate-scan-demo
	$(MAKE) slot-edge
	$(MAKE) memory-words
	$(MAKE) fast-band
	$(MAKE) fast-band-demo
	$(MAKE) scan-mode
	$(MAKE) scan-mode-demo
	$(MAKE) check-demos
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) mutant-draws
	$(MAKE) mutant-draws-demo
	$(MAKE) place
	$(MAKE) equivalence-place
	$(MAKE) scan SCAN_NETLIST=$(PLACE_EQ_DIR)/place.v
	$(MAKE) scan-gate-demo SCAN_GATE_NETLIST=$(PLACE_EQ_DIR)/place.v
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) lef-compare-demo
	$(MAKE) route-overflow-demo

# Clock trees, routing, fill and the GDS from the placed design, with the picture and the clock report.
# The flow streams its fill through a copy of the platform's layer map that names the fill layers. The
# stage also runs again when a layout script changes, since the clock and routing hooks can change
# without the placed design.
FINAL_DEF = $(FLOW_BUILD)/final.def
FINAL_GDS = $(FLOW_BUILD)/final.gds
LAYER_MAP = $(VIEWS)/sky130hd.lyt
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS = $(filter %.lib,$(SRAM_VIEWS))
EXTRACTION_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
LAYOUT_REPORTS = $(FLOW_BUILD)/checks

.PHONY: layout layout-checks clock-report reset-timing routed-floorplan

layout: $(FINAL_GDS) $(FLOW_BUILD)/final.png $(FLOW_BUILD)/congestion.png

$(LAYER_MAP): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt flow/gds.py
	@mkdir -p $(@D)
	python3 flow/gds.py layer-map $< $@

$(eval $(call stage_stamp,$(STAMPS)/layout.stamp,$(FLOW_BUILD)/place.def $(LAYER_MAP) flow/gds.py $(PLACE_SCRIPTS) flow/config.mk))

$(FINAL_DEF) $(FINAL_GDS) &: $(STAMPS)/layout.stamp
	$(FLOW) KLAYOUT_TECH_FILE=$(CURDIR)/$(LAYER_MAP) finish
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	python3 flow/gds.py pins $(RESULTS)/6_final.gds $(FINAL_GDS)

$(FLOW_BUILD)/final.png: $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_IMAGE=$@ openroad -no_init -exit flow/picture.tcl

# Map of the global route's use of each gcell, with the layer adjustments that the router had
$(FLOW_BUILD)/congestion.png: $(FINAL_DEF) scripts/congestion_map.py flow/global_route.tcl
	python3 scripts/congestion_map.py --guides $(RESULTS)/route.guide --def $(FINAL_DEF) \
	  --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef --route-script flow/global_route.tcl \
	  --macro-lefs $(filter %.lef,$(SRAM_VIEWS)) --out $@

# Hold and slew ECO on the routed database. Sign-off's extraction of the routed layout gives the parasitics,
# and the repaired database, DEF and GDS are written under their own folder.
ECO_HOME = $(FLOW_BUILD)/eco
ECO_RESULTS = $(CURDIR)/$(ECO_HOME)/results/sky130hd/orkney_aj/base
ECO_EXTRACTION = $(ECO_HOME)/extraction
ECO_SPEF = $(ECO_EXTRACTION)/parasitics/ff_n40C_1v95.spef
ECO_HOLD_MARGIN ?= 0.03
ECO_CLOCK_SLEW ?= 0.20
ECO_DEF = $(ECO_HOME)/final.def
ECO_GDS = $(ECO_HOME)/final.gds
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_HOME) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) SDC_FILE=$(CURDIR)/$(SDC)

.PHONY: eco

eco: $(ECO_GDS)

$(eval $(call stage_stamp,$(STAMPS)/eco_extraction.stamp,$(FINAL_DEF)))

$(ECO_SPEF): $(STAMPS)/eco_extraction.stamp
	signoff run $(LAYOUT_CONFIG) -D layout=$(FLOW_BUILD) --only parasitics -j $(THREADS) --out $(ECO_EXTRACTION)

$(eval $(call stage_stamp,$(STAMPS)/eco.stamp,$(FINAL_DEF) $(ECO_SPEF) flow/eco.tcl flow/config.mk $(LAYER_MAP) flow/gds.py,\
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW)))

$(ECO_DEF) $(ECO_GDS) &: $(STAMPS)/eco.stamp
	rm -rf $(ECO_HOME)/results $(ECO_HOME)/logs $(ECO_HOME)/reports $(ECO_HOME)/objects
	ECO_INPUT=$(RESULTS)/6_final.odb ECO_PARASITICS=$(CURDIR)/$(ECO_EXTRACTION)/parasitics \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) $(ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco run
	@test -f $(ECO_RESULTS)/6_final.def || { echo "FAIL: the ECO wrote no database, see $(ECO_HOME)/logs" >&2; exit 1; }
	$(ECO_FLOW) KLAYOUT_TECH_FILE=$(CURDIR)/$(LAYER_MAP) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_DEF)
	python3 flow/gds.py pins $(ECO_RESULTS)/6_final.gds $(ECO_GDS)

# Insertion and skew of every clock at each corner in both modes, from the repaired database, with the
# memory clock pins counted as clk_core sinks
CLOCK_REPORT = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd python3 scripts/clock_report.py --tool $(OPENROAD_EXE) \
  --threads 2 --slow-libs $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SLOW_MACRO_LIBS) \
  --fast-libs $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FAST_MACRO_LIBS)

clock-report: $(ECO_DEF) $(MACRO_CORNER_LIBS)
	$(CLOCK_REPORT) --db $(ECO_RESULTS)/6_final.odb --mode func constraints/func.sdc --mode shift constraints/shift.sdc \
	  --slow-rules $(EXTRACTION_RULES).max.calibre --fast-rules $(EXTRACTION_RULES).min.calibre \
	  --out $(LAYOUT_REPORTS)/clock_report.txt

# Demonstration: the tree after the tree stage, timed with constraints that declare no port clocks, so
# that the memory clock pins drop out of clk_core. The report must fail for that reason.
CLOCK_DEMO = $(FLOW_BUILD)/clock_demo

.PHONY: clock-report-demo
clock-report-demo: $(MACRO_CORNER_LIBS)
	@mkdir -p $(CLOCK_DEMO)
	sed -e '/port_clocks.sdc/d' -e 's/port_\*//' constraints/func.sdc > $(CLOCK_DEMO)/func.sdc
	@if $(CLOCK_REPORT) --db $(RESULTS)/4_cts.odb --mode func $(CLOCK_DEMO)/func.sdc \
	  --out $(CLOCK_DEMO)/clock_report.txt > $(CLOCK_DEMO)/clock_report.log 2>&1; then \
	  echo "clock-report-demo: the report passed without the memory clock pins"; exit 1; \
	fi
	@grep -m 1 'FAIL: func/ss: 0 memory clock pins' $(CLOCK_DEMO)/clock_report.log || \
	  { echo "clock-report-demo: the report failed for another reason, see $(CLOCK_DEMO)"; exit 1; }
	@echo "clock-report-demo: the report failed without the memory clock pins, as it must"

# Recovery and removal on every asynchronous reset pin at ss and ff
reset-timing: $(ECO_DEF) $(MACRO_CORNER_LIBS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd python3 scripts/reset_timing.py --tool $(OPENROAD_EXE) --threads 2 --db $(ECO_RESULTS)/6_final.odb \
	  --sdc constraints/func.sdc \
	  --slow-libs $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SLOW_MACRO_LIBS) \
	  --fast-libs $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FAST_MACRO_LIBS) \
	  --slow-rules $(EXTRACTION_RULES).max.calibre --fast-rules $(EXTRACTION_RULES).min.calibre \
	  --out $(LAYOUT_REPORTS)/reset_timing.txt

# Floorplan rules and routed utilization, with sign-off's figure beside it once a run has written one
SIGNOFF_REPORT = build/signoff/orkney_aj/report.json

routed-floorplan: $(ECO_DEF)
	python3 scripts/check_floorplan.py --def $(ECO_DEF) --config flow/config.mk \
	  $(if $(wildcard $(SIGNOFF_REPORT)),--signoff-report $(SIGNOFF_REPORT)) \
	  --report $(LAYOUT_REPORTS)/floorplan_figures.txt

# SRAM paths with the project's views. Sign-off times every macro path with those views, which are
# characterized on the kit's layout extracted with capacitance only. This check times the layout again
# at ss with each read from the falling edge longer by the factor that an extraction with resistance
# gave (runs/sram_read.rst), one value for every macro type or TYPE=value entries, and at ff with the
# fast views. In revision 2.0 nothing is open, so every path must meet. Classes named in
# SRAM_OPEN_CLASSES or SRAM_OPEN_HOLD_CLASSES would have their misses reported without failing.
SRAM_32X256 := sky130_sram_1kbyte_1rw1r_32x256_8
MEMORY_INSTANCES = u_fb_l1 u_fb_l5 u_spectrum.u_bank0 u_spectrum.u_bank1 u_noise.u_bank0 u_noise.u_bank1 \
  u_synthesis.u_bank0 u_synthesis.u_bank1 u_history
SRAM_LAYOUT ?= $(ECO_DEF)
SRAM_SPEF ?= build/signoff/orkney_aj/parasitics/ss_100C_1v60.spef
SRAM_FF_SPEF ?= build/signoff/orkney_aj/parasitics/ff_n40C_1v95.spef
SRAM_READ_FACTOR ?= 1.028
SRAM_OPEN_CLASSES ?=
SRAM_OPEN_HOLD_CLASSES ?=
SRAM_WORK ?= $(FLOW_BUILD)/sram_read
SRAM_REPORT ?= $(LAYOUT_REPORTS)/sram_read.txt
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/sky130hd/lef/,sky130_fd_sc_hd.tlef sky130_fd_sc_hd_merged.lef)

.PHONY: sram-bound sram-bound-demo
sram-bound: $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
	python3 scripts/sram_sensitivity.py --tool openroad --layout $(SRAM_LAYOUT) \
	  --lefs $(PLATFORM_LEFS) $(filter %.lef,$(SRAM_VIEWS)) --spef $(SRAM_SPEF) --ff-spef $(SRAM_FF_SPEF) \
	  --sdc constraints/func.sdc --cell-lib $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --ff-cell-lib $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  --sram-libs $(SLOW_MACRO_LIBS) --ff-sram-libs $(FAST_MACRO_LIBS) --read-factor '$(SRAM_READ_FACTOR)' \
	  --open $(SRAM_OPEN_CLASSES) --open-hold $(SRAM_OPEN_HOLD_CLASSES) \
	  --instances $(MEMORY_INSTANCES) \
	  --work $(SRAM_WORK) --out $(SRAM_REPORT)

# Demonstration: the reads not listed as open, and a missing extraction. Each run must fail for its own
# reason.
sram-bound-demo:
	rm -rf $(SRAM_WORK)/demo
	mkdir -p $(SRAM_WORK)/demo
	@if $(MAKE) --no-print-directory sram-bound SRAM_READ_FACTOR=2.0 SRAM_WORK=$(SRAM_WORK)/demo \
	  SRAM_REPORT=$(SRAM_WORK)/demo/slow.txt > $(SRAM_WORK)/demo/slow.log 2>&1; then \
	  echo "sram-bound-demo: the check passed reads twice as long as the views give"; exit 1; \
	fi
	@grep -m 3 '^FAIL: resistance: .* dout1 fails by' $(SRAM_WORK)/demo/slow.txt || \
	  { echo "sram-bound-demo: the check failed without a read failure, see $(SRAM_WORK)/demo"; exit 1; }
	@if $(MAKE) --no-print-directory sram-bound SRAM_SPEF=$(SRAM_WORK)/demo/missing.spef \
	  SRAM_WORK=$(SRAM_WORK)/demo SRAM_REPORT=$(SRAM_WORK)/demo/missing.txt > $(SRAM_WORK)/demo/missing.log 2>&1; then \
	  echo "sram-bound-demo: the check passed without an extraction"; exit 1; \
	fi
	@grep 'FAIL: .*missing.spef not found' $(SRAM_WORK)/demo/missing.log || \
	  { echo "sram-bound-demo: the check failed without naming the missing extraction"; exit 1; }
	@echo "sram-bound-demo: both bad inputs failed the check, as they must"

# Worst routed slack of each timing risk, from the sign-off run of the named layout
RISK_RUN ?= H3
RISK_COMMIT ?= d3ba5f4
.PHONY: risk-paths
risk-paths:
	python3 scripts/risk_paths.py --signoff build/signoff/orkney_aj --run $(RISK_RUN) --commit $(RISK_COMMIT) \
	  --work build/risk_paths --out runs/risk_paths.rst

# Pin table of the routed layout, for the integration notes
PIN_DEF ?= $(ECO_DEF)
PIN_DIR ?= build/pins

.PHONY: pin-table pin-table-demo
pin-table:
	python3 scripts/pin_table.py --def $(PIN_DEF) --out $(PIN_DIR)/pin_table.rst --bits $(PIN_DIR)/pins.csv

# Demonstration: a copy of the pins with clk_l1 moved 5 um inside the west edge, which the table must refuse
pin-table-demo:
	@mkdir -p $(PIN_DIR)/demo
	sed -n '1,/^END PINS/p' $(PIN_DEF) | sed '/- clk_l1 /,/PLACED/s/PLACED ( [0-9-]* /PLACED ( 5400 /' > $(PIN_DIR)/demo/moved.def
	@if python3 scripts/pin_table.py --def $(PIN_DIR)/demo/moved.def --out $(PIN_DIR)/demo/moved.rst; then \
	  echo "pin-table-demo: the table passed a pin off the edge"; exit 1; \
	else \
	  echo "pin-table-demo: the table refused the moved pin, as it must"; \
	fi

# The hand-off abstract against release 2.0's: the same outline, pins and obstructions with the
# keep-out, so that the block drops into a chip built for 2.0; only the antenna areas behind the pins
# may differ, since they follow the cells
RELEASED_LEF ?= release-2.0/orkney_aj.lef
BUILT_LEF ?= build/handoff/orkney_aj.lef

.PHONY: lef-compare lef-compare-demo
lef-compare:
	python3 scripts/compare_lef.py --released $(RELEASED_LEF) --built $(BUILT_LEF) --report $(LAYOUT_REPORTS)/lef_compare.txt

# Demonstration: a copy of the released abstract with clk_core's pin 0.1 um wider, which must fail
lef-compare-demo:
	@mkdir -p $(LAYOUT_REPORTS)/lef_demo
	awk '/^  PIN clk_core/{pin = 1} pin && /^ *RECT /{$$4 = $$4 + 0.1; pin = 0} {print}' $(RELEASED_LEF) > $(LAYOUT_REPORTS)/lef_demo/moved.lef
	@if python3 scripts/compare_lef.py --released $(RELEASED_LEF) --built $(LAYOUT_REPORTS)/lef_demo/moved.lef \
	  > $(LAYOUT_REPORTS)/lef_demo/moved.log; then \
	  echo "lef-compare-demo: the comparison passed a wider pin"; exit 1; \
	fi
	@grep -m 1 'FAIL: pin clk_core differs' $(LAYOUT_REPORTS)/lef_demo/moved.log
	@echo "lef-compare-demo: the wider pin failed the comparison, as it must"

# The project's own checks of the routed design
layout-checks: clock-report reset-timing routed-floorplan sram-bound netlist-checks route-overflow

# The global route's overflow after the stage's last repair, held to the least figure that the README's
# targets table lists for a release
ROUTE_OVERFLOW_DEMO = $(LAYOUT_REPORTS)/route_overflow_demo

.PHONY: route-overflow route-overflow-demo
route-overflow:
	@mkdir -p $(LAYOUT_REPORTS)
	$(ROUTE_OVERFLOW) $(GRT_LOG) > $(LAYOUT_REPORTS)/route_overflow.txt || { cat $(LAYOUT_REPORTS)/route_overflow.txt; exit 1; }
	bash -o pipefail -c 'python3 scripts/check_route_overflow.py --figure $(LAYOUT_REPORTS)/route_overflow.txt \
	  --readme README.rst | tee $(LAYOUT_REPORTS)/route_overflow_check.txt'

# Demonstration: run W3's log, which is over the listed figure, the same log cut before the stage's
# next step, and a README whose figure cannot be read, each of which must fail
route-overflow-demo:
	@rm -rf $(ROUTE_OVERFLOW_DEMO) && mkdir -p $(ROUTE_OVERFLOW_DEMO)
	$(ROUTE_OVERFLOW) $(ROUTE_OVERFLOW_SAMPLE) > $(ROUTE_OVERFLOW_DEMO)/over.txt
	@if python3 scripts/check_route_overflow.py --figure $(ROUTE_OVERFLOW_DEMO)/over.txt --readme README.rst \
	  > $(ROUTE_OVERFLOW_DEMO)/over.log; then echo "route-overflow-demo: run W3's overflow passed"; exit 1; fi
	@grep -m 1 'FAIL: the global route ends 5 tracks over on 5 gcell edges' $(ROUTE_OVERFLOW_DEMO)/over.log
	@sed '/^Estimate parasitics/,$$d' $(ROUTE_OVERFLOW_SAMPLE) > $(ROUTE_OVERFLOW_DEMO)/cut.log
	@if $(ROUTE_OVERFLOW) $(ROUTE_OVERFLOW_DEMO)/cut.log > $(ROUTE_OVERFLOW_DEMO)/cut.txt; then \
	  echo "route-overflow-demo: a log cut short gave a figure"; exit 1; fi
	@grep -m 1 'FAIL: .* ends before the step after its last global route' $(ROUTE_OVERFLOW_DEMO)/cut.txt
	@sed 's/^\(Global routing overflow  *none  *\)[0-9] tracks on/\1x tracks on/' README.rst > $(ROUTE_OVERFLOW_DEMO)/README.rst
	@if python3 scripts/check_route_overflow.py --figure $(ROUTE_OVERFLOW_DEMO)/over.txt \
	  --readme $(ROUTE_OVERFLOW_DEMO)/README.rst > $(ROUTE_OVERFLOW_DEMO)/readme.log; then \
	  echo "route-overflow-demo: an unreadable figure passed"; exit 1; fi
	@grep -m 1 "FAIL: cannot read the figure 'x tracks" $(ROUTE_OVERFLOW_DEMO)/readme.log
	@echo "route-overflow-demo: every bad input failed the check, as it must"

# Scan shift through every chain, the four-state reset check and the four-state stop, restart and
# reset runs of the testbench, on the final netlist that sign-off writes. Each check runs, and the
# target fails if any of them failed.
FINAL_NETLIST = build/signoff/orkney_aj/layout/final.v

.PHONY: netlist-checks
netlist-checks:
	status=0; \
	$(MAKE) scan SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(FINAL_NETLIST) XCHECK_ARGS=+restarts || status=1; \
	$(MAKE) restart-sim RESTART_NETLIST=$(FINAL_NETLIST) || status=1; \
	exit $$status

# Whole layout from a clean checkout with the hold ECO and the hand-off views, then sign-off, the own
# checks and the hand-off checks that compare with sign-off's results, outside CI. The views are
# written first because sign-off holds the released copies to them. Every check runs, and the target
# fails if any of them failed.
signoff:
	$(MAKE) place
	$(MAKE) layout
	$(MAKE) eco
	$(MAKE) handoff-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out build/signoff/orkney_aj || status=1; \
	$(MAKE) -k layout-checks slot-edge mutant-proofs handoff-sdc-check handoff-model-check sdf-sims lef-compare power-target || status=1; \
	exit $$status

# The release bars on the build that make signoff left. The run takes most of the machine, so nothing
# else of the project runs beside it.
.PHONY: release-runs
release-runs:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out build/signoff/release || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_BUILD)

# Hand-off views: GDS, LEF, Liberty per corner, netlists, SPEF and the constraints
include flow/handoff.mk
# ------------------------------------------------------------------------------------------------
# Proofs of the mutants that change no output of the design. Each is also run on a mutant of the same
# line that does change the outputs, where it must fail.

MUTANT_PROOF_DIR := $(CHECKS_DIR)/mutant_proofs
PROVE_MUTANT := $(PYTHON) scripts/prove_equivalent_mutant.py

# Expect a proof to find a difference: $(call expect_difference,NAME,ARGUMENTS)
define expect_difference
	@if $(PROVE_MUTANT) $(2) --out $(MUTANT_PROOF_DIR)/$(1); then \
	  echo "mutant-proofs: $(1) was proved, but it changes the outputs"; exit 1; \
	else \
	  echo "mutant-proofs: $(1) not proved, as it must"; \
	fi
endef

.PHONY: mutant-proofs
mutant-proofs:
	$(PROVE_MUTANT) --file rtl/fft_cmult8.sv --module fft_cmult8 --line 75 --old "18'sd32767" --new "18'sd32766" \
	  --out $(MUTANT_PROOF_DIR)/fft_cmult8_bound
	$(call expect_difference,fft_cmult8_bound_low,--file rtl/fft_cmult8.sv --module fft_cmult8 --line 75 \
	  --old "18'sd32767" --new "18'sd32765")
	$(PROVE_MUTANT) --file rtl/tracker.sv --module tracker --line 213 --old "step && !clear" --new "step" \
	  --wrapper formal/tracker_notch_step.sv --out $(MUTANT_PROOF_DIR)/tracker_notch_step
	$(call expect_difference,tracker_notch_step_never,--file rtl/tracker.sv --module tracker --line 213 \
	  --old "step && !clear" --new "1'b0" --wrapper formal/tracker_notch_step.sv)
	$(PROVE_MUTANT) --file rtl/tracker.sv --module tracker --line 223 --old "8'd0" --new "8'h80" \
	  --wrapper formal/tracker_notch_step.sv --out $(MUTANT_PROOF_DIR)/tracker_clear_halfwidth
	$(call expect_difference,tracker_clear_halfwidth_outputs,--file rtl/tracker.sv --module tracker --line 223 \
	  --old "8'd0" --new "8'h80")
	$(PROVE_MUTANT) --file rtl/tracker.sv --module tracker --line 209 --old "posedge clk or negedge rst_n" \
	  --new "posedge clk" --out $(MUTANT_PROOF_DIR)/tracker_notch_step_unreset
	$(call expect_difference,tracker_notch_step_reset_high,--file rtl/tracker.sv --module tracker --line 211 \
	  --old "notch_step <= 1'b0;" --new "notch_step <= 1'b1;")
	$(PROVE_MUTANT) --file rtl/fft_cmult8.sv --module fft_cmult8 --line 45 --old "operand_difference * DIAGONAL" \
	  --new "(operand_difference * DIAGONAL) & ~32'sd128" --out $(MUTANT_PROOF_DIR)/fft_cmult8_diagonal_bit7
	$(call expect_difference,fft_cmult8_negated_bit7,--file rtl/fft_cmult8.sv --module fft_cmult8 --line 53 \
	  --old "operand_sum * DIAGONAL" --new "(operand_sum * DIAGONAL) & ~32'sd128")
	$(PROVE_MUTANT) --file rtl/sync_bits.sv --module sync_bits --line 16 --old "if (RESET)" --new "if (1'b0)" \
	  --wrapper formal/sync_bits_reset.sv --out $(MUTANT_PROOF_DIR)/sync_bits_unreset
	$(call expect_difference,sync_bits_reset_high,--file rtl/sync_bits.sv --module sync_bits --line 20 \
	  --old "stage[i] <= '0;" --new "stage[i] <= '1;" --wrapper formal/sync_bits_reset.sv)
	$(PROVE_MUTANT) --file rtl/transform_sched.sv --module transform_sched --line 434 --old "sample_i[3:0] * weight_e" \
	  --new "(sample_i[3:0] * weight_e) & ~20'd1" --include rtl/orkney_pkg.sv --include rtl/window_rom.sv \
	  --out $(MUTANT_PROOF_DIR)/transform_sched_low_bit0
	$(call expect_difference,transform_sched_low_bit8,--file rtl/transform_sched.sv --module transform_sched --line 434 \
	  --old "sample_i[3:0] * weight_e" --new "(sample_i[3:0] * weight_e) & ~20'd256" --include rtl/orkney_pkg.sv \
	  --include rtl/window_rom.sv)
	@echo "mutant-proofs: passed"

# Mutant draws 2 and 3 of sign-off, each held to both bars. A draw under a bar fails unless signoff/pending
# lists it as mutant-draw-N, and a listed draw that passes fails too.
MUTANT_DRAWS ?= 2 3
CHECK_DRAW = $(PYTHON) scripts/check_mutant_draw.py

.PHONY: mutant-draws mutant-draws-demo
mutant-draws:
	@status=0; \
	for draw in $(MUTANT_DRAWS); do \
	  echo "mutant-draws: draw $$draw, $(THREADS) threads"; \
	  start=$$(date +%s); \
	  signoff run $(SIGNOFF_CONFIG) --only mutants --seed $$draw -j $(THREADS) --out build/signoff/mutants$$draw \
	    > build/signoff/mutants$$draw.log 2>&1; \
	  $(CHECK_DRAW) build/signoff/mutants$$draw/report.json --draw $$draw --seconds $$(( $$(date +%s) - start )) \
	    --pending signoff/pending --key mutant-draw-$$draw || status=1; \
	done; \
	exit $$status

# Demonstration: a copy of draw 2's report with its bar raised over its count, which must fail, and the
# same report with a row that lists it, which must pass as open
MUTANT_DRAWS_DEMO = build/signoff/mutants_demo
mutant-draws-demo:
	@mkdir -p $(MUTANT_DRAWS_DEMO)
	@$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); item = report['checks']['mutants']['items'][0]; \
	  item['status'] = 'fail'; item['text'] = item['text'].replace('(at least 85)', '(at least 95)'); \
	  report['checks']['mutants']['status'] = 'fail'; json.dump(report, open(sys.argv[2], 'w'))" \
	  build/signoff/mutants2/report.json $(MUTANT_DRAWS_DEMO)/report.json
	@if $(CHECK_DRAW) $(MUTANT_DRAWS_DEMO)/report.json --draw 2 > $(MUTANT_DRAWS_DEMO)/raised.log; then \
	  echo "mutant-draws-demo: the check passed a draw under its bar"; exit 1; \
	fi
	@grep -m 1 'draw 2, all: FAIL' $(MUTANT_DRAWS_DEMO)/raised.log
	@echo "mutant-draw-2  the demonstration's raised bar" > $(MUTANT_DRAWS_DEMO)/pending
	@$(CHECK_DRAW) $(MUTANT_DRAWS_DEMO)/report.json --draw 2 --pending $(MUTANT_DRAWS_DEMO)/pending --key mutant-draw-2 \
	  | grep 'OPEN, listed'
	@if $(CHECK_DRAW) $(MUTANT_DRAWS_DEMO)/missing.json --draw 2 > $(MUTANT_DRAWS_DEMO)/missing.log; then \
	  echo "mutant-draws-demo: the check passed without a report"; exit 1; \
	fi
	@grep 'not found' $(MUTANT_DRAWS_DEMO)/missing.log
	@echo "mutant-draws-demo: a draw under its bar and a missing report failed the check, as they must"

# Static IR drop of the repaired layout at the typical corner, the corner of sign-off's power check.
# Each memory macro is counted at 6 mW, and the grid is fed at the ends of its met5 straps on the west
# and east edges. The estimate stood in for sign-off's power and IR checks while the limits stopped
# them, and is kept outside make signoff for a comparison with sign-off's figures.
IR_DIR = build/ir
IR_LAYOUT ?= $(ECO_RESULTS)/6_final.odb
IR_OUT ?= $(IR_DIR)/estimate
IR_SAIF = $(IR_DIR)/activity/workload.saif
IR_ACTIVITY ?= $(IR_SAIF)
IR_LIMIT_PCT ?= 3
IR_FEED_EDGES ?= west east
IR_ENV = IR_LAYOUT=$(IR_LAYOUT) IR_OUT=$(IR_OUT) IR_ACTIVITY=$(IR_ACTIVITY) IR_ACTIVITY_SCOPE=activity_dump/bench/dut \
  IR_CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib IR_MACRO_LIBS="$(filter %_TT_1p8V_25C.lib,$(SRAM_VIEWS))" \
  IR_KIT_TLEF=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  IR_RULES=$(EXTRACTION_RULES).nom.calibre IR_SDC=constraints/func.sdc IR_SUPPLY=1.80 IR_MACRO_MW=6.0 IR_MACROS=9 \
  IR_FEED_EDGES="$(IR_FEED_EDGES)" IR_LIMIT_PCT=$(IR_LIMIT_PCT)

.PHONY: ir-activity ir-estimate ir-estimate-demo

# Run the workload on the netlist of the repaired layout, with every cell from the kit's models, and
# dump each pin's switching. The layout enters by its content stamp alone, so that make never rebuilds
# the layout here.
IR_NETLIST = $(IR_DIR)/activity/final.v
IR_BENCH = $(IR_DIR)/activity/obj/Vactivity_dump

ir-activity: $(IR_SAIF)

$(STAMPS)/ir_layout.stamp: FORCE
	@python3 scripts/stamp.py $@ $(ECO_DEF) > /dev/null

$(IR_NETLIST): $(STAMPS)/ir_layout.stamp
	@test -f $(ECO_DEF) || { echo "ir-activity: FAIL, $(ECO_DEF) not found"; exit 1; }
	@mkdir -p $(@D)
	PLACE_DEF=$(ECO_DEF) PLACE_NETLIST=$@ SRAM_VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_EXE) -no_init -exit tools/def_netlist.tcl

$(IR_BENCH): $(IR_NETLIST) $(WORKLOAD_BENCH) tb/activity_dump.sv $(SRAM_MODELS)
	@echo "ir-activity: building the testbench on the routed netlist"
	@$(VERILATOR) $(VERILATOR_FLAGS) $(CELL_DEFINES) --trace-saif --trace-underscore --top-module activity_dump \
	  -Mdir $(IR_DIR)/activity/obj rtl/orkney_pkg.sv $(IR_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) \
	  $(WORKLOAD_BENCH) tb/activity_dump.sv > $(IR_DIR)/activity/build.log 2>&1 \
	  || { echo "ir-activity: build FAILED, see $(IR_DIR)/activity/build.log"; exit 1; }

$(IR_SAIF): $(IR_BENCH)
	@echo "ir-activity: running +test=workload"
	@$(IR_BENCH) +test=workload +seed=1 +period_ns=12.218 +activity=$@.part > $(IR_DIR)/activity/run.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|BENCH)' $(IR_DIR)/activity/run.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(IR_DIR)/activity/run.log || [ ! -s $@.part ]; then \
	  echo "ir-activity: FAIL, the workload did not pass on the netlist, see $(IR_DIR)/activity/run.log"; exit 1; \
	fi
	@mv $@.part $@

ir-estimate: $(filter %.saif,$(IR_ACTIVITY))
	@mkdir -p $(IR_OUT)
	@echo "ir-estimate: $(IR_LAYOUT), activity $(IR_ACTIVITY), fed on $(IR_FEED_EDGES)"
	@rm -f $(IR_OUT)/ir_estimate.txt
	$(IR_ENV) bash -o pipefail -c '$(OPENROAD_EXE) -no_init -threads 2 -exit scripts/ir_estimate.tcl 2>&1 | tee $(IR_OUT)/ir_estimate.log'
	@test -f $(IR_OUT)/ir_estimate.txt && ! grep -q '^FAIL' $(IR_OUT)/ir_estimate.txt && grep -c '^PASS' $(IR_OUT)/ir_estimate.txt | grep -qx 2 \
	  || { echo "ir-estimate: FAIL, no passing figure for both rails in $(IR_OUT)/ir_estimate.txt"; exit 1; }

# Demonstration: the same run with a limit of 0.01%, which both rails must fail, and a missing layout,
# which must stop the run
ir-estimate-demo:
	@mkdir -p $(IR_DIR)/demo
	@if $(MAKE) --no-print-directory ir-estimate IR_LIMIT_PCT=0.01 IR_OUT=$(IR_DIR)/demo/limit \
	  > $(IR_DIR)/demo/limit.log 2>&1; then \
	  echo "ir-estimate-demo: the run passed a limit of 0.01%"; exit 1; \
	fi
	@test $$(grep -c '^FAIL: .* limit 0.01%' $(IR_DIR)/demo/limit/ir_estimate.txt) -eq 2 || \
	  { echo "ir-estimate-demo: the run failed without both rails over the limit, see $(IR_DIR)/demo"; exit 1; }
	@grep '^FAIL' $(IR_DIR)/demo/limit/ir_estimate.txt
	@if $(MAKE) --no-print-directory ir-estimate IR_LAYOUT=$(IR_DIR)/demo/missing.odb IR_OUT=$(IR_DIR)/demo/missing \
	  > $(IR_DIR)/demo/missing.log 2>&1; then \
	  echo "ir-estimate-demo: the run passed without a layout"; exit 1; \
	fi
	@grep -m 1 'missing.odb not found' $(IR_DIR)/demo/missing.log || \
	  { echo "ir-estimate-demo: the run failed without naming the missing layout"; exit 1; }
	@echo "ir-estimate-demo: both bad inputs failed the estimate, as they must"

# SRAM read time by circuit simulation, outside CI and make signoff
include char/sram_lib.mk
include char/sram.mk

# Timing simulation of the routed netlist with the SDF of sign-off's extraction at ss and ff
include scripts/sdf.mk
include tools/sdf_sim.mk
include scripts/power.mk
