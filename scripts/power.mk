# Power by unit and class

# Power by instance of a layout at placement or after the clock tree, with the workload's activity on its
# own netlist, at the typical corner and with parasitics estimated from placement. Each stage gets its
# own folder, so that the placed and the tree-stage runs of one layout can stand side by side.
POWER_DIR = build/power
POWER_STAGE ?= place
POWER_OUT = $(POWER_DIR)/$(POWER_STAGE)
POWER_DEF ?= $(FLOW_BUILD)/place.def
POWER_VIEWS ?= $(VIEWS)
POWER_REPORT ?= build/signoff/orkney_aj/report.json
POWER_LIMITS = signoff/orkney_aj.limits.toml
POWER_TARGET_MW ?= 60
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --limits $(POWER_LIMITS)

# Clocks are ideal at placement and propagated once the tree is built
POWER_PROPAGATED ?= $(if $(filter place,$(POWER_STAGE)),0,1)

.PHONY: power-def power-place power-place-demo power-activity power-breakdown power-breakdown-demo power-target power-target-demo

# Write a layout database as DEF, for a stage that the flow keeps only as a database
POWER_ODB ?=
power-def:
	@test -n "$(POWER_ODB)" || { echo "power-def: FAIL, give POWER_ODB"; exit 1; }
	@mkdir -p $(POWER_OUT)
	POWER_ODB=$(POWER_ODB) POWER_DEF_OUT=$(POWER_OUT)/layout.def $(OPENROAD_EXE) -no_init -exit scripts/odb_def.tcl

# Write the layout's netlist and run the workload on it, as ir-activity does for the routed layout
POWER_NETLIST = $(POWER_OUT)/activity/layout.v
POWER_BENCH = $(POWER_OUT)/activity/obj/Vactivity_dump
POWER_SAIF = $(POWER_OUT)/activity/workload.saif

$(STAMPS)/power_$(POWER_STAGE).stamp: FORCE
	@python3 scripts/stamp.py $@ $(POWER_DEF) > /dev/null

$(POWER_NETLIST): $(STAMPS)/power_$(POWER_STAGE).stamp $(if $(filter $(VIEWS),$(POWER_VIEWS)),$(SRAM_VIEWS))
	@test -f $(POWER_DEF) || { echo "power-activity: FAIL, $(POWER_DEF) not found"; exit 1; }
	@mkdir -p $(@D)
	PLACE_DEF=$(POWER_DEF) PLACE_NETLIST=$@ SRAM_VIEWS=$(POWER_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_EXE) -no_init -exit tools/def_netlist.tcl

$(POWER_BENCH): $(POWER_NETLIST) $(WORKLOAD_BENCH) tb/activity_dump.sv $(SRAM_MODELS)
	@echo "power-activity: building the testbench on $(POWER_NETLIST)"
	@$(VERILATOR) $(VERILATOR_FLAGS) $(CELL_DEFINES) --trace-saif --trace-underscore --top-module activity_dump \
	  -Mdir $(POWER_OUT)/activity/obj rtl/orkney_pkg.sv $(POWER_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) \
	  $(WORKLOAD_BENCH) tb/activity_dump.sv > $(POWER_OUT)/activity/build.log 2>&1 \
	  || { echo "power-activity: build FAILED, see $(POWER_OUT)/activity/build.log"; exit 1; }

$(POWER_SAIF): $(POWER_BENCH)
	@echo "power-activity: running +test=workload"
	@$(POWER_BENCH) +test=workload +seed=1 +period_ns=12.218 +activity=$@.part > $(POWER_OUT)/activity/run.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|BENCH)' $(POWER_OUT)/activity/run.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(POWER_OUT)/activity/run.log || [ ! -s $@.part ]; then \
	  echo "power-activity: FAIL, the workload did not pass on the netlist, see $(POWER_OUT)/activity/run.log"; exit 1; \
	fi
	@mv $@.part $@

power-activity: $(POWER_SAIF)

# Power by instance at the typical corner, with each macro's typical view and wires estimated from placement
POWER_TABLE ?= $(POWER_OUT)/instances.tsv
POWER_SCOPE ?= activity_dump/bench/dut
POWER_NETLIST_FOR_TABLE ?= $(POWER_NETLIST)
POWER_ENV = POWER_DEF=$(POWER_DEF) POWER_OUT=$(POWER_OUT) POWER_VIEWS=$(POWER_VIEWS) FLOW_HOME=$(FLOW_HOME) \
  POWER_CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib \
  POWER_MACRO_LIB=char/lib/sky130_sram_1kbyte_1rw1r_32x256_8__tt_025C_1v80.lib \
  POWER_ACTIVITY=$(POWER_SAIF) POWER_SCOPE=$(POWER_SCOPE) POWER_SDC=constraints/func.sdc \
  POWER_PROPAGATED=$(POWER_PROPAGATED)

power-place: $(POWER_SAIF)
	@echo "power-place: $(POWER_DEF), stage $(POWER_STAGE), propagated clocks $(POWER_PROPAGATED)"
	@rm -f $(POWER_OUT)/instances.tsv
	$(POWER_ENV) bash -o pipefail -c '$(OPENROAD_EXE) -no_init -threads 2 -exit scripts/power.tcl 2>&1 | tee $(POWER_OUT)/power.log'
	@test -s $(POWER_OUT)/instances.tsv || { echo "power-place: FAIL, no table in $(POWER_OUT)"; exit 1; }
	@$(MAKE) --no-print-directory power-breakdown POWER_TABLE=$(POWER_OUT)/instances.tsv \
	  POWER_NETLIST_FOR_TABLE=$(POWER_NETLIST) POWER_TITLE="$(POWER_TITLE)"

# Demonstration: the stage's dump read under the bench's scope instead of the design's must stop the timer
power-place-demo: $(POWER_SAIF)
	@mkdir -p $(POWER_DEMO)
	@if $(POWER_ENV) POWER_OUT=$(POWER_DEMO)/scope POWER_SCOPE=activity_dump/bench \
	  $(OPENROAD_EXE) -no_init -threads 2 -exit scripts/power.tcl > $(POWER_DEMO)/scope.log 2>&1; then \
	  echo "power-place-demo: the timer took a dump that misses the design"; exit 1; \
	fi
	@grep -m 1 'power: workload activity on' $(POWER_DEMO)/scope.log
	@grep -m 1 'under 95%' $(POWER_DEMO)/scope.log \
	  || { echo "power-place-demo: the timer failed for another reason, see $(POWER_DEMO)/scope.log"; exit 1; }
	@echo "power-place-demo: a dump that misses the design stopped the timer, as it must"

# Breakdown of a power table by unit and class, in the stage's folder. The netlist must be of the same layout.
POWER_TITLE ?= Power by unit and class
POWER_COMPARE ?=
power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(POWER_BREAKDOWN) $(POWER_TABLE) --netlist $(POWER_NETLIST_FOR_TABLE) --title "$(POWER_TITLE)" \
	  $(if $(POWER_COMPARE),--report $(POWER_COMPARE)) \
	  --rst $(POWER_OUT)/breakdown.rst --json $(POWER_OUT)/breakdown.json

# Demonstration: a missing table, a table with a broken line and an empty table must each stop the breakdown
POWER_DEMO = $(POWER_DIR)/demo
power-breakdown-demo:
	@test -s $(POWER_TABLE) || { echo "power-breakdown-demo: FAIL, give POWER_TABLE, $(POWER_TABLE) not found"; exit 1; }
	@mkdir -p $(POWER_DEMO)
	@head -n 1000 $(POWER_TABLE) > $(POWER_DEMO)/broken.tsv
	@printf 'u_fft.u_s1.broken\tsky130_fd_sc_hd__inv_1\tnan?\t0\n' >> $(POWER_DEMO)/broken.tsv
	@head -n 1 $(POWER_TABLE) > $(POWER_DEMO)/empty.tsv
	@for case in missing broken empty; do \
	  if $(POWER_BREAKDOWN) $(POWER_DEMO)/$$case.tsv --netlist $(POWER_NETLIST_FOR_TABLE) \
	    --rst $(POWER_DEMO)/$$case.rst --json $(POWER_DEMO)/$$case.json > $(POWER_DEMO)/$$case.log 2>&1; then \
	    echo "power-breakdown-demo: the $$case table passed"; exit 1; \
	  fi; \
	  grep -m 1 'FAIL' $(POWER_DEMO)/$$case.log; \
	done
	@grep -q 'No such file' $(POWER_DEMO)/missing.log && grep -q 'broken.tsv:1001: unparsed line' $(POWER_DEMO)/broken.log \
	  && grep -q 'holds no instance' $(POWER_DEMO)/empty.log \
	  || { echo "power-breakdown-demo: a bad table failed for another reason, see $(POWER_DEMO)"; exit 1; }
	@echo "power-breakdown-demo: the missing, broken and empty tables failed the breakdown, as they must"

# Logic power against the revision's target, from sign-off's report on the routed layout
power-target:
	@python3 scripts/power_target.py $(POWER_REPORT) --limit-mw $(POWER_TARGET_MW)

# Demonstration: release 2.0's report must fail the target, and a missing report must stop the check
POWER_TARGET_DEMO_REPORT ?= build/signoff/orkney_aj/report.json
power-target-demo:
	@mkdir -p $(POWER_DEMO)
	@if python3 scripts/power_target.py $(POWER_TARGET_DEMO_REPORT) --limit-mw $(POWER_TARGET_MW) > $(POWER_DEMO)/target.log 2>&1; then \
	  cat $(POWER_DEMO)/target.log; echo "power-target-demo: $(POWER_TARGET_DEMO_REPORT) passed the target"; exit 1; \
	fi
	@cat $(POWER_DEMO)/target.log
	@if python3 scripts/power_target.py $(POWER_DEMO)/missing.json --limit-mw $(POWER_TARGET_MW) > $(POWER_DEMO)/target_missing.log 2>&1; then \
	  echo "power-target-demo: the check passed without a report"; exit 1; \
	fi
	@cat $(POWER_DEMO)/target_missing.log
	@echo '{"checks": {"power": {"status": "pass", "figures": {"power_mw": {"value": 50.0}}}}}' > $(POWER_DEMO)/no_macro.json
	@if python3 scripts/power_target.py $(POWER_DEMO)/no_macro.json --limit-mw $(POWER_TARGET_MW) > $(POWER_DEMO)/target_figures.log 2>&1; then \
	  echo "power-target-demo: the check passed without the macro figure"; exit 1; \
	fi
	@cat $(POWER_DEMO)/target_figures.log
	@echo "power-target-demo: the report over the target, the missing report and the missing figure failed the check, as they must"
