# Revision 1.1: excision flags as a functional ECO on the routed 1.0 database

REV11 ?= build/rev1_1
REV11_SRC ?= $(REV11)/src
REV11_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: rev1_1-source

# Copy the project without its build folder and apply every patch of revision 1.1 to the copy.
# The copy is made again only when the content of the project's files or of the patches changes.
REV11_SOURCE_DEPS := $(if $(filter rev1_1% eco-1.1% signoff-1.1%,$(MAKECMDGOALS)),$(shell python3 scripts/stamp.py \
  $(STAMPS)/rev1_1_source.stamp design.json rtl/*.sv tb/*.sv tb/unit/* tb/models/*.v model/*.py tests/cases/*/* \
  constraints/*.sdc tools/* scripts/* formal/* signoff/*.toml $(REV11_PATCHES)))

rev1_1-source: $(REV11_SRC)/.patched

$(REV11_SRC)/.patched: $(REV11_SOURCE_DEPS)
	rm -rf $(REV11_SRC)
	mkdir -p $(REV11_SRC)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(REV11_SRC)
	for patch in $(REV11_PATCHES); do \
	  echo "rev1_1: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(REV11_SRC) < $$patch || exit 1; \
	done
	cd $(REV11_SRC) && python3 model/gen_cases.py
	python3 scripts/revision_design.py --copy $(REV11_SRC) --out $(REV11)/design.json
	touch $@

# Sign-off's function checks of the patched copy: lock, design, bench, coverage and mutants
.PHONY: rev1_1-function
rev1_1-function: rev1_1-source
	signoff run $(REV11_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_1_1

# Synthesis of the patched RTL, which sign-off proves the ECO's netlist equal to
REV11_SYNTH := $(REV11_SRC)/build/synth/orkney_aj.v

.PHONY: rev1_1-synth
rev1_1-synth: rev1_1-source
	$(MAKE) -C $(REV11_SRC) synth TOOL_THREADS=$(THREADS)

# Sign-off's extraction of the routed 1.0 layout, which times the paths that the ECO joins
REV11_EXTRACTION = $(REV11)/extraction_1_0
REV11_SPEF = $(REV11_EXTRACTION)/parasitics/ff_n40C_1v95.spef

$(eval $(call stage_stamp,$(STAMPS)/rev1_1_extraction.stamp,$(ECO_DEF)))

$(REV11_SPEF): $(STAMPS)/rev1_1_extraction.stamp
	signoff run $(LAYOUT_CONFIG) --only parasitics -j $(THREADS) --out $(REV11_EXTRACTION)

# The ECO on the routed 1.0 database: new cells in free sites, new registers on ungated clock leaves,
# hold on the new paths, incremental routing, fill and the GDS
REV11_LAYOUT = $(REV11)/layout
REV11_RESULTS = $(CURDIR)/$(REV11_LAYOUT)/results/sky130hd/orkney_aj/base
REV11_DEF = $(REV11_LAYOUT)/final.def
REV11_GDS = $(REV11_LAYOUT)/final.gds
REV11_HOLD_MARGIN ?= 0.05
REV11_CLOCK_SLEW ?= 0.19
REV11_PADDING ?= 4
REV11_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(REV11_LAYOUT) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) SDC_FILE=$(CURDIR)/$(SDC)
REV11_RUN = ECO11_INPUT=$(ECO_RESULTS)/6_final.odb ECO11_PARASITICS=$(CURDIR)/$(REV11_EXTRACTION)/parasitics \
  ECO11_HOLD_MARGIN=$(REV11_HOLD_MARGIN) ECO11_CLOCK_SLEW=$(REV11_CLOCK_SLEW) ECO11_PADDING=$(REV11_PADDING)

.PHONY: eco-1.1 rev1_1-layout rev1_1-trace-demo

eco-1.1:
	$(MAKE) eco
	$(MAKE) rev1_1-synth
	$(MAKE) rev1_1-layout

rev1_1-layout: $(REV11_DEF) $(REV11_GDS)

$(eval $(call stage_stamp,$(STAMPS)/rev1_1_layout.stamp,$(ECO_DEF) $(REV11_SPEF) eco/rev1_1.tcl flow/config.mk $(LAYER_MAP) flow/gds.py,\
  REV11_HOLD_MARGIN=$(REV11_HOLD_MARGIN) REV11_CLOCK_SLEW=$(REV11_CLOCK_SLEW) REV11_PADDING=$(REV11_PADDING)))

$(REV11_DEF) $(REV11_GDS) &: $(STAMPS)/rev1_1_layout.stamp
	rm -rf $(REV11_LAYOUT)/results $(REV11_LAYOUT)/logs $(REV11_LAYOUT)/reports $(REV11_LAYOUT)/objects
	$(REV11_RUN) $(REV11_FLOW) RUN_SCRIPT=$(CURDIR)/eco/rev1_1.tcl RUN_LOG_NAME_STEM=eco11 run
	@test -f $(REV11_RESULTS)/6_final.def || { echo "FAIL: the ECO wrote no database, see $(REV11_LAYOUT)/logs" >&2; exit 1; }
	$(REV11_FLOW) KLAYOUT_TECH_FILE=$(CURDIR)/$(LAYER_MAP) do-gds
	cp $(REV11_RESULTS)/6_final.def $(REV11_DEF)
	python3 flow/gds.py pins $(REV11_RESULTS)/6_final.gds $(REV11_GDS)

# Demonstration: one new ring register hung on a leaf behind the register file's clock gate, which
# the trace of the new clock pins must refuse before anything is routed
REV11_DEMO = $(REV11)/trace_demo
rev1_1-trace-demo: $(ECO_DEF) $(REV11_SPEF)
	rm -rf $(REV11_DEMO)
	@if $(REV11_RUN) ECO11_GATED_DEMO=1 $(REV11_FLOW) WORK_HOME=$(CURDIR)/$(REV11_DEMO) \
	    RUN_SCRIPT=$(CURDIR)/eco/rev1_1.tcl RUN_LOG_NAME_STEM=eco11 run > $(REV11)/trace_demo.log 2>&1; then \
	  echo "rev1_1-trace-demo: the ECO accepted a register on a gated leaf"; exit 1; \
	elif grep -q 'ECO trace: FAIL' $(REV11)/trace_demo.log; then \
	  grep 'ECO trace: FAIL' $(REV11)/trace_demo.log; \
	  echo "rev1_1-trace-demo: the trace refused the gated leaf, as it must"; \
	else \
	  tail -20 $(REV11)/trace_demo.log; echo "rev1_1-trace-demo: the ECO failed for another reason"; exit 1; \
	fi

# ------------------------------------------------------------------------------------------------
# Hand-off views of revision 1.1, written as for 1.0 into a folder of their own

REV11_CONFIG = signoff/orkney_aj_1_1.toml
REV11_SIGNOFF = build/signoff/orkney_aj_1_1
REV11_HANDOFF = $(REV11)/handoff
REV11_RELEASE = release-1.1
REV11_HANDOFF_VARS = HANDOFF_DIR=$(REV11_HANDOFF) HANDOFF_DEF=$(REV11_DEF) HANDOFF_GDS=$(REV11_GDS) \
  HANDOFF_SIGNOFF=$(REV11_SIGNOFF) SIGNOFF_CONFIG=$(REV11_CONFIG) RELEASE_DIR=$(REV11_RELEASE)

.PHONY: rev1_1-handoff-views rev1_1-handoff-checks rev1_1-release-views

rev1_1-handoff-views: $(REV11_DEF)
	$(MAKE) handoff-views $(REV11_HANDOFF_VARS)

# The stand-alone constraints against sign-off's run of 1.1, and each model against the flat block
rev1_1-handoff-checks:
	$(MAKE) -k handoff-sdc-check handoff-model-check $(REV11_HANDOFF_VARS)

rev1_1-release-views:
	$(MAKE) release-views $(REV11_HANDOFF_VARS)

# ------------------------------------------------------------------------------------------------
# The project's own checks of the 1.1 layout, as for 1.0

REV11_CHECKS = $(REV11)/checks
REV11_ODB = $(REV11_RESULTS)/6_final.odb
REV11_NETLIST = $(REV11_SIGNOFF)/layout/final.v
REV11_TIMING_ARGS = --tool $(OPENROAD_EXE) --threads 2 --db $(REV11_ODB) \
  --slow-libs $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SLOW_MACRO_LIBS) \
  --fast-libs $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FAST_MACRO_LIBS) \
  --slow-rules $(EXTRACTION_RULES).max.calibre --fast-rules $(EXTRACTION_RULES).min.calibre

.PHONY: rev1_1-checks rev1_1-clock-report rev1_1-reset-timing rev1_1-floorplan rev1_1-sram-bound \
  rev1_1-netlist-checks rev1_1-source-checks rev1_1-new-paths

rev1_1-checks: rev1_1-clock-report rev1_1-reset-timing rev1_1-floorplan rev1_1-sram-bound rev1_1-netlist-checks \
  rev1_1-source-checks rev1_1-trace-demo rev1_1-handoff-checks rev1_1-new-paths

rev1_1-clock-report: $(REV11_DEF) $(MACRO_CORNER_LIBS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd python3 scripts/clock_report.py $(REV11_TIMING_ARGS) \
	  --mode func constraints/func.sdc --mode shift constraints/shift.sdc --out $(REV11_CHECKS)/clock_report.txt

rev1_1-reset-timing: $(REV11_DEF) $(MACRO_CORNER_LIBS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd python3 scripts/reset_timing.py $(REV11_TIMING_ARGS) \
	  --sdc constraints/func.sdc --out $(REV11_CHECKS)/reset_timing.txt

# The eleven registers of 1.1 stay off the scan chains
REV11_UNSCANNED = 'u_sched.inverse_notched[0]$$_DFFE_PP0P_' 'u_sched.inverse_notched[1]$$_DFFE_PP0P_' \
  'u_sched.tag_notched$$_DFF_P_' 'u_ring.overrun_seen[2]$$_DFF_PP0_' 'u_ring.overrun_seen[3]$$_DFF_PP0_' \
  'u_ring.overrun_unread[0]$$_DFF_PP0_' 'u_ring.overrun_unread[1]$$_DFF_PP0_' \
  'u_ring.excision_flags[0]$$_DFF_PP0_' 'u_ring.excision_flags[1]$$_DFF_PP0_' \
  'u_ring.excision_unread[0]$$_DFF_PP0_' 'u_ring.excision_unread[1]$$_DFF_PP0_'

rev1_1-floorplan: $(REV11_DEF)
	python3 scripts/check_floorplan.py --def $(REV11_DEF) --config flow/config.mk --unscanned $(REV11_UNSCANNED) \
	  $(if $(wildcard $(REV11_SIGNOFF)/report.json),--signoff-report $(REV11_SIGNOFF)/report.json) \
	  --report $(REV11_CHECKS)/floorplan_figures.txt

rev1_1-sram-bound: $(REV11_DEF)
	$(MAKE) sram-bound SRAM_LAYOUT=$(REV11_DEF) SRAM_SPEF=$(REV11_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	  SRAM_FF_SPEF=$(REV11_SIGNOFF)/parasitics/ff_n40C_1v95.spef \
	  SRAM_WORK=$(REV11)/sram_read SRAM_REPORT=$(REV11_CHECKS)/sram_read.txt

# Scan shift and the four-state reset check on the netlist that sign-off writes of 1.1
rev1_1-netlist-checks:
	$(MAKE) scan SCAN_NETLIST=$(REV11_NETLIST) CHECKS_DIR=$(REV11_CHECKS)
	$(MAKE) xcheck XCHECK_NETLIST=$(REV11_NETLIST) XCHECK_ARGS=+restarts CHECKS_DIR=$(REV11_CHECKS)

# The slot-edge count, the mutant proofs and the two 1.0 bench runs that the 1.1 bench gave up to
# stay within sign-off's twelve, on the patched copy
rev1_1-source-checks: rev1_1-source
	status=0; \
	$(MAKE) -C $(REV11_SRC) -k slot-edge mutant-proofs || status=1; \
	$(MAKE) -C $(REV11_SRC) sim SIM_PLUSARGS="+test=restart +seed=3" || status=1; \
	$(MAKE) -C $(REV11_SRC) sim SIM_PLUSARGS="+test=resets +seed=2" || status=1; \
	exit $$status

# ------------------------------------------------------------------------------------------------
# Revision 1.1 from the routed 1.0 database: the ECO, its hand-off views, sign-off and the own checks.
# Every check runs, and the target fails if any of them failed.

.PHONY: signoff-1.1
signoff-1.1:
	$(MAKE) eco-1.1
	$(MAKE) rev1_1-handoff-views
	status=0; \
	signoff run $(REV11_CONFIG) -j 8 --record --out $(REV11_SIGNOFF) || status=1; \
	$(MAKE) -k rev1_1-checks || status=1; \
	exit $$status

# Worst paths of the new logic in both modes, setup at ss and hold at ff, with the stand-alone
# constraints of 1.1 and sign-off's parasitics
REV11_REWIRED = 'u_ring.read_low[0]$$_DFF_P_' 'u_ring.read_low[1]$$_DFF_P_' 'u_ring.read_low[4]$$_DFF_P_' \
  'u_ring.read_low[5]$$_DFF_P_' 'u_ring.overrun_flags[0]$$_DFF_PP0_' 'u_ring.overrun_flags[1]$$_DFF_PP0_' \
  'u_ring.u_status_sync.snapshot[4]$$_DFFE_PP0P_' 'u_ring.u_status_sync.snapshot[5]$$_DFFE_PP0P_'
REV11_PATH_RUNS = func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95

.PHONY: rev1_1-new-paths
rev1_1-new-paths: $(MACRO_CORNER_LIBS)
	@mkdir -p $(REV11_CHECKS)
	for run in $(REV11_PATH_RUNS); do \
	  mode=$${run%%_*}; corner=$${run#*_}; \
	  NEW_PATHS_OUT=$(REV11_CHECKS)/new_paths_$$run.txt NEW_PATHS_CORNER=$$corner \
	  NEW_PATHS_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(foreach macro,$(MEMORY_MACROS),$(MACRO_LIBS)/$$corner/$(macro).lib)" \
	  NEW_PATHS_NETLIST=$(REV11_NETLIST) NEW_PATHS_SDC=$(REV11_HANDOFF)/orkney_aj_$$mode.sdc \
	  NEW_PATHS_SPEF=$(REV11_SIGNOFF)/parasitics/$$corner.spef \
	  NEW_PATHS_REGISTERS='$(subst ',,$(REV11_UNSCANNED))' NEW_PATHS_REWIRED='$(subst ',,$(REV11_REWIRED))' \
	  sta -no_init -exit scripts/new_paths.tcl > $(REV11_CHECKS)/new_paths_$$run.log 2>&1 \
	    || { tail -20 $(REV11_CHECKS)/new_paths_$$run.log; exit 1; }; \
	  grep '^new_paths:' $(REV11_CHECKS)/new_paths_$$run.log; \
	done
