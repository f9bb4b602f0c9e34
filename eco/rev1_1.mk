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
	touch $@

# Synthesis of the patched RTL, which sign-off proves the ECO's netlist equal to
REV11_SYNTH := $(REV11_SRC)/build/synth/orkney_aj.v

.PHONY: rev1_1-synth
rev1_1-synth: rev1_1-source
	$(MAKE) -C $(REV11_SRC) synth TOOL_THREADS=$(THREADS)

# Sign-off's extraction of the routed 1.0 layout, which times the paths that the ECO joins
REV11_EXTRACTION = $(REV11)/extraction_1_0
REV11_SPEF = $(REV11_EXTRACTION)/parasitics/ff_n40C_1v95.spef

$(REV11_SPEF): $(ECO_DEF)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(REV11_EXTRACTION)

# The ECO on the routed 1.0 database: new cells in free sites, new registers on ungated clock leaves,
# hold on the new paths, incremental routing, fill and the GDS
REV11_LAYOUT = $(REV11)/layout
REV11_RESULTS = $(CURDIR)/$(REV11_LAYOUT)/results/sky130hd/orkney_aj/base
REV11_DEF = $(REV11_LAYOUT)/final.def
REV11_GDS = $(REV11_LAYOUT)/final.gds
REV11_HOLD_MARGIN ?= 0.05
REV11_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(REV11_LAYOUT) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) SDC_FILE=$(CURDIR)/$(SDC)
REV11_RUN = ECO11_INPUT=$(ECO_RESULTS)/6_final.odb ECO11_PARASITICS=$(CURDIR)/$(REV11_EXTRACTION)/parasitics \
  ECO11_HOLD_MARGIN=$(REV11_HOLD_MARGIN)

.PHONY: eco-1.1 rev1_1-layout rev1_1-trace-demo

eco-1.1:
	$(MAKE) eco
	$(MAKE) rev1_1-synth
	$(MAKE) rev1_1-layout

rev1_1-layout: $(REV11_DEF) $(REV11_GDS)

$(REV11_DEF) $(REV11_GDS) &: $(ECO_DEF) $(REV11_SPEF) eco/rev1_1.tcl $(LAYER_MAP) flow/gds.py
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
