# Timing simulation of the routed netlist in Poppy

sdf_sim_default_goal := $(.DEFAULT_GOAL)
SDF_TESTS ?= restart workload
SDF_SIM_DIR ?= $(SDF_DIR)/$(SDF_CORNER)
SDF_SIM_THREADS ?= 1
SDF_JOBS ?= 2
SDF_TIME_LIMIT ?= 3600
SDF_PERIOD_NS ?= 12.218
SDF_SIM_ARGS ?=
SDF_SIM_SDF ?= $(SDF_FILE)

# The bench takes each band's crossing window from the plusargs that the SDF step writes for the same
# corner. SDF_WINDOW_ARGS replaces them, for the demonstration.
SDF_WINDOW_ARGS ?=

# Take the latest delays of the slow corner and the earliest of the fast one.
sdf_mtm = $(if $(filter ff,$(SDF_CORNER)),min,max)

# A synchronizer's first stage samples an asynchronous level, so its checks fail by design whenever the
# level moves near the clock, and the second stage resolves it. The stages are the stage[0] registers of
# the sync_bits and reset_sync instances, none of whose names is shared with other logic.
SDF_FIRST_STAGES ?= (^|\.)u_\w+\.stage\[0\](\[\d+\])?\$$

# Each reset asserts asynchronously, at any point of a clock cycle. For two clk_core cycles after an
# assertion the registers without reset may capture a level that moves with it, which no timing path
# covers and whose content the reset discards.
SDF_RESET_WINDOW_PS ?= 24436

# The kit's timing models, with no FUNCTIONAL define, and the macro's specify block
SDF_SIM_FILES = rtl/orkney_pkg.sv $(SDF_NETLIST) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v tb/orkney_aj_tb.sv tb/reset_log.sv
SDF_POPPY_FLAGS = --timescale 1ns/1ps --threads $(SDF_SIM_THREADS) --build-threads $(SDF_SIM_THREADS) --seed 1 \
  -sdf $(sdf_mtm):orkney_aj_tb.dut=$(SDF_SIM_SDF) -sdf_mtm $(sdf_mtm) -sdf_macro none -sdf_port_wires

.PHONY: sdf-sim sdf-sims sdf-sim-demo sdf-window-demo sdf-macro sdf-macro-demo

# Run one test on the annotated netlist and judge it: the bench's verdict, every SDF row applied, and
# no timing-check violation outside the synchronizers and reset windows.
sdf-test-%:
	@mkdir -p $(SDF_SIM_DIR)/$*
	@rm -f $(SDF_SIM_DIR)/$*/verdict $(SDF_SIM_DIR)/$*/tchk.txt
	@echo "sdf-sim: $(SDF_CORNER) $* running, $(sdf_mtm) delays of $(SDF_SIM_SDF)"
	@window="$(SDF_WINDOW_ARGS)"; \
	if [ -z "$$window" ]; then window=$$(cat $(SDF_WINDOW_FILE) 2> /dev/null); fi; \
	if [ -z "$$window" ]; then \
	  echo failed > $(SDF_SIM_DIR)/$*/verdict; \
	  echo "sdf-sim: $(SDF_CORNER) $* failed, no crossing window in $(SDF_WINDOW_FILE)"; exit 1; \
	fi; \
	echo "sdf-sim: $(SDF_CORNER) $* crossing windows $$window"; \
	start=$$(date +%s); status=0; \
	timeout $(SDF_TIME_LIMIT) $(POPPY) sim $(SDF_POPPY_FLAGS) -tchk_report $(SDF_SIM_DIR)/$*/tchk.txt \
	  --top orkney_aj_tb $(SDF_SIM_FILES) +test=$* +seed=1 +period_ns=$(SDF_PERIOD_NS) $$window $(SDF_SIM_ARGS) \
	  > $(SDF_SIM_DIR)/$*/run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(BENCH|FIGURE)|ERROR|crossing window|group delay:|pop jitter:|outputs:' $(SDF_SIM_DIR)/$*/run.log \
	  | head -24 | sed 's/^/  /'; \
	if python3 tools/sdf_verdict.py --log $(SDF_SIM_DIR)/$*/run.log --report $(SDF_SIM_DIR)/$*/tchk.txt \
	    --status $$status --reset-window-ps $(SDF_RESET_WINDOW_PS) --first-stage '$(SDF_FIRST_STAGES)' \
	    > $(SDF_SIM_DIR)/$*/verdict.txt; then \
	  echo passed > $(SDF_SIM_DIR)/$*/verdict; \
	else \
	  echo failed > $(SDF_SIM_DIR)/$*/verdict; \
	fi; \
	sed 's/^/  /' $(SDF_SIM_DIR)/$*/verdict.txt; \
	echo "sdf-sim: $(SDF_CORNER) $* $$(cat $(SDF_SIM_DIR)/$*/verdict) in $$seconds s (exit $$status)"

# Write the corner's SDF and run every test of SDF_TESTS on it
sdf-sim:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(SDF_JOBS) -k \
	  $(addprefix sdf-test-,$(SDF_TESTS)) || true
	@passed=0; failed=0; \
	for test in $(SDF_TESTS); do \
	  if [ "$$(cat $(SDF_SIM_DIR)/$$test/verdict 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "sdf-sim: $(SDF_CORNER): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sdf-sims:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf-sim SDF_CORNER=ss || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf-sim SDF_CORNER=ff || status=1; \
	exit $$status


# Demonstration on copies of the slow SDF: one with the history macro's instance renamed, which leaves a
# cell unannotated, and one that asks a setup of 13 ns of that macro's read address, longer than the
# cycle for which the wrapper presents it before the port clock rises. Each restart run must fail for
# its own reason.
SDF_DEMO_DIR := $(SDF_DIR)/demo
SDF_DEMO_CASES := unmatched:'cells matched' setup:'timing-check violations outside'

sdf-sim-demo:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf SDF_CORNER=ss
	@rm -rf $(SDF_DEMO_DIR) && mkdir -p $(SDF_DEMO_DIR)
	@sed 's/(INSTANCE u_history\\.u_macro)/(INSTANCE u_history\\.u_absent)/' $(SDF_DIR)/ss/orkney_aj.sdf \
	  > $(SDF_DEMO_DIR)/unmatched.sdf
	@awk '/\(INSTANCE / { inside = ($$0 ~ /u_history\\.u_macro\)/) } \
	  inside && /\(SETUP \((pos|neg)edge addr1\[/ { sub(/\(-?[0-9.]+::-?[0-9.]+\)\)$$/, "(13.000::13.000))") } { print }' \
	  $(SDF_DIR)/ss/orkney_aj.sdf > $(SDF_DEMO_DIR)/setup.sdf
	@for case in unmatched setup; do \
	  echo "sdf-sim-demo: $$case: $$(diff $(SDF_DIR)/ss/orkney_aj.sdf $(SDF_DEMO_DIR)/$$case.sdf | grep -c '^>') rows changed"; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(SDF_JOBS) -k \
	  sdf-demo-unmatched sdf-demo-setup || true
	@failed=0; \
	for entry in $(SDF_DEMO_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; \
	  if [ "$$(cat $(SDF_DEMO_DIR)/$$case/restart/verdict 2>/dev/null)" = failed ] \
	      && grep -q "FAIL.*$$message" $(SDF_DEMO_DIR)/$$case/restart/verdict.txt; then \
	    echo "sdf-sim-demo: $$case: failed for its own reason, as it must"; \
	    grep -m 1 "FAIL.*$$message" $(SDF_DEMO_DIR)/$$case/restart/verdict.txt | sed 's/^/  /'; \
	  else \
	    echo "sdf-sim-demo: $$case: did not fail with '$$message', see $(SDF_DEMO_DIR)/$$case/restart"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "sdf-sim-demo: passed"

sdf-demo-%:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf-test-restart SDF_CORNER=ss \
	  SDF_SIM_SDF=$(SDF_DEMO_DIR)/$*.sdf SDF_SIM_DIR=$(SDF_DEMO_DIR)/$*

# Demonstration: the slow corner's workload with both crossing windows closed to the clk_core edge at the
# pins, as a bench without delays would take them. The crossing latency check must fail.
SDF_WINDOW_DEMO_DIR := $(SDF_DIR)/window_demo

sdf-window-demo:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf SDF_CORNER=ss
	@rm -rf $(SDF_WINDOW_DEMO_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf-test-workload SDF_CORNER=ss \
	  SDF_SIM_DIR=$(SDF_WINDOW_DEMO_DIR) SDF_WINDOW_ARGS='+l1_window_ns=0,0 +l5_window_ns=0,0' || true
	@if [ "$$(cat $(SDF_WINDOW_DEMO_DIR)/workload/verdict 2>/dev/null)" = failed ] \
	    && grep -m 2 -E 'ERROR L[15] output [0-9]+ came [0-9]+ clk_core cycles after input [0-9]+ crossed' \
	      $(SDF_WINDOW_DEMO_DIR)/workload/run.log; then \
	  echo "sdf-window-demo: failed for its own reason, as it must"; \
	else \
	  echo "sdf-window-demo: no crossing latency failure, see $(SDF_WINDOW_DEMO_DIR)/workload"; exit 1; \
	fi

# The macro model alone under a hand-made SDF of the layout's form, in which every read row names no
# edge: four bits of each read port must change at the SDF's delays, rising and falling, after the
# falling edge. The bench also plants one hold and one pulse width violation, which must be reported,
# and one address change before the hold window that a negative setup opens, which must not.
SDF_MACRO_DIR ?= $(SDF_DIR)/macro
SDF_MACRO_SDF ?= tests/cases/sram_sdf/macro.sdf

sdf-macro:
	@mkdir -p $(SDF_MACRO_DIR)
	@echo "sdf-macro: $(SDF_MACRO_SDF) on the 32x256 model"
	@status=0; \
	$(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 --top sram_sdf_tb \
	  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/unit/sram_sdf_tb.sv \
	  -sdf max:sram_sdf_tb=$(SDF_MACRO_SDF) -sdf_mtm max -sdf_macro none \
	  -tchk_report $(SDF_MACRO_DIR)/tchk.txt > $(SDF_MACRO_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(sram_sdf|expected_violation|ERROR|BENCH)' $(SDF_MACRO_DIR)/run.log | sed 's/^/  /'; \
	verdict=0; \
	python3 tools/sdf_verdict.py --log $(SDF_MACRO_DIR)/run.log --report $(SDF_MACRO_DIR)/tchk.txt --status $$status \
	  > $(SDF_MACRO_DIR)/verdict.txt || verdict=1; \
	sed 's/^/  /' $(SDF_MACRO_DIR)/verdict.txt; \
	if [ $$verdict -ne 0 ]; then echo "sdf-macro: FAILED, see $(SDF_MACRO_DIR)"; exit 1; fi; \
	echo "sdf-macro: passed"

# Demonstration: copies of the case's SDF with the read of dout1[30] 0.1 ns later, and with a high
# phase limit of 1 ns, under the planted pulse. Each must fail for its own reason.
sdf-macro-demo:
	@rm -rf $(SDF_DIR)/macro_demo && mkdir -p $(SDF_DIR)/macro_demo
	@sed 's/(IOPATH clk1 dout1\[30\] (7.300::7.300) ())/(IOPATH clk1 dout1[30] (7.400::7.400) ())/' \
	  tests/cases/sram_sdf/macro.sdf > $(SDF_DIR)/macro_demo/late.sdf
	@sed 's/(WIDTH (posedge clk1) (3.000::3.000))/(WIDTH (posedge clk1) (1.000::1.000))/' \
	  tests/cases/sram_sdf/macro.sdf > $(SDF_DIR)/macro_demo/short.sdf
	@failed=0; \
	for entry in late:'port 1 bit 30 changed 7400 ps' short:'width violation planted at .* reported 0 times'; do \
	  case=$${entry%%:*}; message=$${entry#*:}; \
	  if [ $$(diff tests/cases/sram_sdf/macro.sdf $(SDF_DIR)/macro_demo/$$case.sdf | grep -c '^>') -ne 1 ]; then \
	    echo "sdf-macro-demo: $$case: the row to change was not found"; failed=1; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf-macro SDF_MACRO_SDF=$(SDF_DIR)/macro_demo/$$case.sdf \
	      SDF_MACRO_DIR=$(SDF_DIR)/macro_demo/$$case > $(SDF_DIR)/macro_demo/$$case.log 2>&1; then \
	    echo "sdf-macro-demo: $$case: the check passed on a bad input"; failed=1; \
	  elif grep -q "$$message" $(SDF_DIR)/macro_demo/$$case.log; then \
	    echo "sdf-macro-demo: $$case: failed for its own reason, as it must"; \
	    grep -m 1 "$$message" $(SDF_DIR)/macro_demo/$$case.log; \
	  else \
	    echo "sdf-macro-demo: $$case: failed for another reason, see $(SDF_DIR)/macro_demo/$$case.log"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "sdf-macro-demo: passed"

.DEFAULT_GOAL := $(sdf_sim_default_goal)
