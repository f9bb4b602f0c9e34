# Hand-off views

include tools/handoff.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_DEF ?= build/flow/eco/final.def
HANDOFF_GDS ?= build/flow/eco/final.gds
HANDOFF_VIEWS ?= build/flow/views
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES ?= func shift
HANDOFF_MODELS ?= $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_THREADS ?= $(or $(THREADS),4)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# Ports that enter or leave through synchronizers, which the timing models leave out
HANDOFF_ASYNC_INPUTS ?= rst_core_n rst_l1_n rst_l5_n rst_ring_n l1_stop_req l5_stop_req scan_mode
HANDOFF_ASYNC_OUTPUTS ?= l1_stop_ack l5_stop_ack

HANDOFF_BLOCK = $(addprefix $(HANDOFF_DIR)/,orkney_aj.lef orkney_aj.v orkney_aj.pg.v)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/orkney_aj_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/orkney_aj_$(mode).sdc)
HANDOFF_LIBS = $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/orkney_aj_$(model).lib)
HANDOFF_MACRO_LIBS ?= $(MACRO_LIBS)
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
  HANDOFF_MACRO_LIBS=$(HANDOFF_MACRO_LIBS) \
  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

.PHONY: handoff handoff-views handoff-check handoff-sdc-check handoff-model-check

# Route and repair the block first, then write its views from the repaired DEF and check them. The
# constraints are compared with the sign-off run of the same layout, which make signoff leaves.
handoff:
	$(MAKE) layout
	$(MAKE) eco
	$(MAKE) handoff-views
	$(MAKE) handoff-sdc-check
	$(MAKE) handoff-model-check

# The eleven excision-flag registers, which revision 1.1 left off the chains and 2.0 puts on them
HANDOFF_FLAG_REGISTERS = u_sched.inverse_notched[0] u_sched.inverse_notched[1] u_sched.tag_notched \
  u_ring.overrun_seen[2] u_ring.overrun_seen[3] u_ring.overrun_unread[0] u_ring.overrun_unread[1] \
  u_ring.excision_flags[0] u_ring.excision_flags[1] u_ring.excision_unread[0] u_ring.excision_unread[1]

HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_MODELS ?= $(HANDOFF_MODELS)
HANDOFF_CHECK = python3 scripts/check_handoff.py --dir $(HANDOFF_CHECK_DIR) --rtl rtl/orkney_aj.sv \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --models $(HANDOFF_CHECK_MODELS) \
  --def $(HANDOFF_DEF) --config flow/config.mk --flags $(foreach flag,$(HANDOFF_FLAG_REGISTERS),'$(flag)')

handoff-views: $(HANDOFF_DIR)/orkney_aj.gds $(HANDOFF_BLOCK) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/scan_chains.csv $(HANDOFF_DIR)/SHA256SUMS
	$(HANDOFF_CHECK)

handoff-check:
	$(HANDOFF_CHECK)

# The abstract and the models leave out the writer's version line, so that they read alike whichever
# tool wrote them. Views are written again only when the content of the layout, the memories' views,
# the scripts or the constraints changes. The stamp hashes the whole routed DEF, so it is taken only for these goals.
ifneq ($(filter handoff-views $(HANDOFF_DIR)/%,$(MAKECMDGOALS)),)
HANDOFF_DEPS := $(shell python3 scripts/stamp.py $(HANDOFF_DIR)/stamps/views.stamp $(HANDOFF_DEF) \
  $(HANDOFF_VIEWS)/*.lef $(HANDOFF_VIEWS)/*.lib char/lib/*.lib flow/handoff.tcl scripts/handoff_sdc.* constraints/*.sdc)
endif

# Copy the GDS again whenever its content changes
$(HANDOFF_DIR)/stamps/gds.stamp: $(HANDOFF_GDS) FORCE
	@python3 scripts/stamp.py $@ $(HANDOFF_GDS) > /dev/null

$(HANDOFF_DIR)/orkney_aj.gds: $(HANDOFF_DIR)/stamps/gds.stamp
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_BLOCK) &: $(HANDOFF_DEPS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_RUN) HANDOFF_STEP=block $(HANDOFF_VIEW_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl \
	  > $(HANDOFF_DIR)/logs/block.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/block.log; exit 1; }
	grep '^handoff:' $(HANDOFF_DIR)/logs/block.log
	sed -i '/generated-by: /d' $(HANDOFF_DIR)/orkney_aj.lef

# Extract each corner in a session of its own
$(HANDOFF_DIR)/orkney_aj_%.spef: $(HANDOFF_DEPS) | $(MACRO_CORNER_LIBS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_RUN) HANDOFF_STEP=parasitics HANDOFF_CORNER=$* $(HANDOFF_EXTRACT_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) \
	  -exit flow/handoff.tcl > $(HANDOFF_DIR)/logs/$*.spef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$*.spef.log; exit 1; }
	grep '^handoff:' $(HANDOFF_DIR)/logs/$*.spef.log

# Read each mode on every corner at once, then write its calls out as plain constraints
$(HANDOFF_DIR)/orkney_aj_%.sdc: $(HANDOFF_SPEFS) $(HANDOFF_DEPS) | $(MACRO_CORNER_LIBS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_RUN) HANDOFF_SDC_RECORD=$(HANDOFF_DIR)/logs/$*.calls HANDOFF_SDC_SOURCES=constraints/$*.sdc \
	  HANDOFF_SDC_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/orkney_aj_$(corner).spef)" \
	  $(HANDOFF_SDC_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/logs/$*.sdc.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$*.sdc.log; exit 1; }
	grep '^handoff_sdc:' $(HANDOFF_DIR)/logs/$*.sdc.log
	python3 scripts/handoff_sdc.py --record $(HANDOFF_DIR)/logs/$*.calls --sdc constraints/$*.sdc \
	  --corners $(HANDOFF_CORNERS) --out $@

# One session for each mode and corner, each with only that corner's cells loaded
$(HANDOFF_DIR)/orkney_aj_%.lib: $(HANDOFF_SDCS) $(HANDOFF_SPEFS) | $(MACRO_CORNER_LIBS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_RUN) HANDOFF_STEP=model HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	  HANDOFF_ASYNC_INPUTS="$(HANDOFF_ASYNC_INPUTS)" HANDOFF_ASYNC_OUTPUTS="$(HANDOFF_ASYNC_OUTPUTS)" \
	  $(HANDOFF_VIEW_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl \
	  > $(HANDOFF_DIR)/logs/$*.lib.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$*.lib.log; exit 1; }
	grep '^handoff:' $(HANDOFF_DIR)/logs/$*.lib.log
	sed -i '/generated-by: /d' $@

# Stand-alone constraints against the sign-off timing of the same layout. To see the check fail,
# HANDOFF_SDC_DROP=func:52 leaves line 52, the hold uncertainty, out of a copy of the functional file,
# and func:29 leaves out the port clock port_fb_l1_read.
HANDOFF_SIGNOFF ?= build/signoff/orkney_aj
HANDOFF_CHECK_SPEF ?= $(HANDOFF_SIGNOFF)/parasitics/%.spef
HANDOFF_SDC_RUNS ?= $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner)))
HANDOFF_SDC_DROP ?=
HANDOFF_SDC_OUT ?= $(HANDOFF_DIR)/checks/sdc
HANDOFF_KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%.lib \
  $(foreach macro,$(MEMORY_MACROS),$(HANDOFF_MACRO_LIBS)/%/$(macro).lib)

handoff-sdc-check:
	python3 scripts/check_handoff_sdc.py --sdc-dir $(HANDOFF_DIR) --netlist $(HANDOFF_DIR)/orkney_aj.v --def $(HANDOFF_DEF) \
	  --spef '$(HANDOFF_CHECK_SPEF)' --signoff $(HANDOFF_SIGNOFF) --config $(SIGNOFF_CONFIG) \
	  --libs $(HANDOFF_KIT_LIBS) --runs $(HANDOFF_SDC_RUNS) --timer $(HANDOFF_TIMER_EXE) --jobs 2 \
	  $(if $(HANDOFF_SDC_DROP),--drop-line $(HANDOFF_SDC_DROP)) --out $(HANDOFF_SDC_OUT)

# Each timing model in a small top against the flat block, port by port
HANDOFF_MODEL_SPEF ?= $(HANDOFF_DIR)/orkney_aj_%.spef
HANDOFF_MODEL_TOLERANCE ?= 0.030
HANDOFF_MODEL_DIR ?= $(HANDOFF_DIR)
HANDOFF_MODEL_OUT ?= $(HANDOFF_DIR)/checks/models

handoff-model-check:
	python3 scripts/check_models.py --dir $(HANDOFF_MODEL_DIR) --models $(HANDOFF_MODELS) \
	  --spef '$(HANDOFF_MODEL_SPEF)' --config $(SIGNOFF_CONFIG) --libs $(HANDOFF_KIT_LIBS) \
	  --async $(HANDOFF_ASYNC_INPUTS) $(HANDOFF_ASYNC_OUTPUTS) --timer $(HANDOFF_TIMER_EXE) --jobs 2 \
	  --tolerance $(HANDOFF_MODEL_TOLERANCE) --out $(HANDOFF_MODEL_OUT)

# Order and length of the eleven scan chains, traced in the hand-off netlist
$(HANDOFF_DIR)/scan_chains.csv: $(HANDOFF_BLOCK) scripts/scan_chains.py
	python3 scripts/scan_chains.py --netlist $(HANDOFF_DIR)/orkney_aj.v --out $@

# Checksums of every view, each SPEF without its date line
HANDOFF_ALL = $(HANDOFF_DIR)/orkney_aj.gds $(HANDOFF_BLOCK) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/scan_chains.csv

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_ALL) scripts/checksums.py
	python3 scripts/checksums.py --out $@ $(HANDOFF_ALL)

# Copy the views that the release keeps in the repository. Sign-off holds each copy to the one just
# built ([[rebuilt]] in signoff/orkney_aj.toml).
RELEASE_DIR ?= release
RELEASE_VIEWS = orkney_aj.lef $(HANDOFF_MODES:%=orkney_aj_%.sdc) $(HANDOFF_MODELS:%=orkney_aj_%.lib) \
  scan_chains.csv SHA256SUMS

.PHONY: release-views
release-views:
	@mkdir -p $(RELEASE_DIR)
	for view in $(RELEASE_VIEWS); do cp $(HANDOFF_DIR)/$$view $(RELEASE_DIR)/$$view || exit 1; done

# Release 2.2: the text views into release-2.2/, once the hand-off check passes on them. The GDS, the
# netlists and the SPEF files stay in the build and are listed in the checksums. RELEASE_RUN names the
# run that built the views. Releases 2.0 and 2.1 wrote theirs with the same target at their own commits.
RELEASE_NUMBER = 2.2
RELEASE_NUMBERED_DIR ?= release-$(RELEASE_NUMBER)
RELEASE_RUN ?=
RELEASE_COMMIT ?= $(shell git rev-parse --short=12 HEAD)

.PHONY: release-$(RELEASE_NUMBER)
release-$(RELEASE_NUMBER):
	@test -n "$(RELEASE_RUN)" || { echo "$@: FAIL, RELEASE_RUN must name the run that built $(HANDOFF_DIR)"; exit 1; }
	@test -z "$$(git status --porcelain --untracked-files=no)" || \
	  { echo "$@: FAIL, the checkout has changes that commit $(RELEASE_COMMIT) lacks"; exit 1; }
	$(HANDOFF_CHECK)
	@mkdir -p $(RELEASE_NUMBERED_DIR)
	for view in $(RELEASE_VIEWS); do cp $(HANDOFF_DIR)/$$view $(RELEASE_NUMBERED_DIR)/$$view || exit 1; done
	python3 scripts/release_readme.py --views $(RELEASE_VIEWS) --sums $(HANDOFF_DIR)/SHA256SUMS \
	  --chains $(HANDOFF_DIR)/scan_chains.csv --release $(RELEASE_NUMBER) \
	  --run '$(RELEASE_RUN)' --commit $(RELEASE_COMMIT) --out $(RELEASE_NUMBERED_DIR)/README.rst

# Demonstration: copies of the views with one fault each, the keep-out open on met3, an excision-flag
# register off the scan chain list, a clock gate named beside none of its registers and no shift model
# at tt. Each copy must fail the check for its own reason.
HANDOFF_DEMO = $(HANDOFF_DIR)/demo
HANDOFF_CHECK_FAULTS = keepout:'keep-out .* open on met3' \
  flag:'leaves out 1 of the 11 excision-flag registers' \
  gate:'names [0-9]* of the netlist.s [0-9]* clock gates beside no register' \
  model:'no timing model is written for shift_tt_025C_1v80'

.PHONY: handoff-check-demo handoff-model-check-demo handoff-sdc-check-demo
handoff-check-demo:
	@rm -rf $(HANDOFF_DEMO)/check && mkdir -p $(HANDOFF_DEMO)/check
	@for case in $(HANDOFF_CHECK_FAULTS); do \
	  fault=$${case%%:*}; expected=$${case#*:}; folder=$(HANDOFF_DEMO)/check/$$fault; \
	  python3 scripts/handoff_fault.py --dir $(HANDOFF_DIR) --fault $$fault --out $$folder || exit 1; \
	  models="$(HANDOFF_MODELS)"; [ $$fault = model ] && models="$(filter-out shift_tt_025C_1v80,$(HANDOFF_MODELS))"; \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$$folder HANDOFF_CHECK_MODELS="$$models" \
	    > $$folder.log 2>&1; then \
	    echo "handoff-check-demo: the $$fault fault passed the check"; exit 1; \
	  fi; \
	  grep -m 1 "FAIL .*$$expected" $$folder.log || \
	    { echo "handoff-check-demo: the $$fault fault failed for another reason, see $$folder.log"; exit 1; }; \
	done
	@echo "handoff-check-demo: every fault failed the check, as it must"

# Demonstration: a functional model at ss written without taking the macros' pulse widths out, and the
# views read with one port clock left out of the functional constraints. Each must fail the model
# check for its own reason.
handoff-model-check-demo: | $(MACRO_CORNER_LIBS)
	@rm -rf $(HANDOFF_DEMO)/model && mkdir -p $(HANDOFF_DEMO)/model
	python3 scripts/handoff_fault.py --dir $(HANDOFF_DIR) --fault pulse --out $(HANDOFF_DEMO)/model/pulse
	sed '/^set_min_pulse_width/d' flow/handoff.tcl > $(HANDOFF_DEMO)/model/handoff.tcl
	$(HANDOFF_RUN) HANDOFF_DIR=$(HANDOFF_DEMO)/model/pulse HANDOFF_STEP=model HANDOFF_MODE=func HANDOFF_CORNER=ss_100C_1v60 \
	  HANDOFF_ASYNC_INPUTS="$(HANDOFF_ASYNC_INPUTS)" HANDOFF_ASYNC_OUTPUTS="$(HANDOFF_ASYNC_OUTPUTS)" \
	  $(HANDOFF_VIEW_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_DEMO)/model/handoff.tcl \
	  > $(HANDOFF_DEMO)/model/pulse.write.log 2>&1
	python3 scripts/handoff_fault.py --dir $(HANDOFF_DIR) --fault port-clock --out $(HANDOFF_DEMO)/model/port-clock
	@for case in pulse:'model misses the low pulse at u_block/clk_core' port-clock:'17 port clocks, 18 macro clock pins'; do \
	  fault=$${case%%:*}; expected=$${case#*:}; \
	  if $(MAKE) --no-print-directory handoff-model-check HANDOFF_MODELS=func_ss_100C_1v60 \
	    HANDOFF_MODEL_DIR=$(HANDOFF_DEMO)/model/$$fault HANDOFF_MODEL_OUT=$(HANDOFF_DEMO)/model/$$fault.checks \
	    > $(HANDOFF_DEMO)/model/$$fault.log 2>&1; then \
	    echo "handoff-model-check-demo: the $$fault fault passed the check"; exit 1; \
	  fi; \
	  grep -m 1 "FAIL .*$$expected" $(HANDOFF_DEMO)/model/$$fault.log || \
	    { echo "handoff-model-check-demo: the $$fault fault failed for another reason, see $(HANDOFF_DEMO)/model"; exit 1; }; \
	done
	@echo "handoff-model-check-demo: both faults failed the check, as they must"

# Demonstration: the functional constraints at ss with the port clock port_fb_l1_read left out
handoff-sdc-check-demo:
	@rm -rf $(HANDOFF_DEMO)/sdc && mkdir -p $(HANDOFF_DEMO)/sdc
	@line=$$(grep -n 'create_generated_clock -name port_fb_l1_read ' $(HANDOFF_DIR)/orkney_aj_func.sdc | cut -d: -f1); \
	test -n "$$line" || { echo "handoff-sdc-check-demo: no port_fb_l1_read in $(HANDOFF_DIR)/orkney_aj_func.sdc"; exit 1; }; \
	if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_SDC_RUNS=func:ss_100C_1v60 HANDOFF_SDC_DROP=func:$$line \
	  HANDOFF_SDC_OUT=$(HANDOFF_DEMO)/sdc > $(HANDOFF_DEMO)/sdc.log 2>&1; then \
	  echo "handoff-sdc-check-demo: the check passed without port_fb_l1_read"; exit 1; \
	fi
	@grep -m 1 'FAIL func ss_100C_1v60: .* endpoint checks that sign-off times are untimed' $(HANDOFF_DEMO)/sdc.log || \
	  { echo "handoff-sdc-check-demo: the check failed for another reason, see $(HANDOFF_DEMO)/sdc.log"; exit 1; }
	@echo "handoff-sdc-check-demo: the check failed without port_fb_l1_read, as it must"
