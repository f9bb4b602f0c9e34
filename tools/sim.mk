# Simulation checks

# The including Makefile runs from the project root and keeps its own default goal.
checks_default_goal := $(.DEFAULT_GOAL)
VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3
CHECK_THREADS ?= 2
CHECKS_DIR ?= build/checks
PDK_ROOT ?= /opt/pdk
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
CELL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
SRAM_MODELS := $(wildcard tb/models/*.v)

.PHONY: unit unit-verilator unit-sim unit-sim-demo delay-line-race-demo line-gate-scan-demo memory-spacing-demo workload-sim queue-overflow-demo crossing-latency-demo xcheck xcheck-demo scan scan-demo scan-gate-demo group-delay group-delay-demo

# ------------------------------------------------------------------------------------------------
# Unit benches under Verilator and Poppy

UNIT_BENCHES := fft128_tb detector_tb tracker_bank_tb wrappers_tb async_fifo_tb band_tb ring_node_tb
UNIT_DIR := $(CHECKS_DIR)/unit
UNIT_SIM_DIR := $(CHECKS_DIR)/unit_sim
VERILATOR_FLAGS := --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# sources of each bench, cell models last
fft128_tb_FILES := rtl/orkney_pkg.sv rtl/clock_gate.sv rtl/fft_delay_lines.sv rtl/fft_bf2i.sv rtl/fft_bf2ii.sv \
  rtl/fft_twiddle_rom.sv rtl/fft_cmult.sv rtl/fft_cmult8.sv rtl/fft128.sv $(CELL_MODELS)
fft128_tb_ARGS := +cases=tests/cases/fft_unit
MEMORY_FILES := rtl/port_clock.sv rtl/sram_256x32.sv rtl/sram_banked_256x32.sv \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
detector_tb_FILES := rtl/orkney_pkg.sv $(MEMORY_FILES) rtl/detector.sv $(CELL_MODELS)
tracker_bank_tb_FILES := rtl/orkney_pkg.sv $(MEMORY_FILES) rtl/tracker.sv rtl/tracker_bank.sv $(CELL_MODELS)
tracker_bank_tb_ARGS := +case_dir=tests/cases/detect_unit
wrappers_tb_FILES := rtl/sync_bits.sv rtl/reset_sync.sv rtl/clock_gate.sv $(MEMORY_FILES) $(CELL_MODELS)
async_fifo_tb_FILES := rtl/sync_bits.sv rtl/async_fifo.sv
band_tb_FILES := rtl/orkney_pkg.sv rtl/sync_bits.sv rtl/reset_sync.sv rtl/async_fifo.sv rtl/framer.sv rtl/band_ctrl.sv
ring_node_tb_FILES := rtl/orkney_pkg.sv rtl/sync_bits.sv rtl/reset_sync.sv rtl/handshake_sync.sv rtl/clock_gate.sv \
  rtl/ring_node.sv $(CELL_MODELS)

# Judge one run: $(call unit_verdict,PREFIX,BENCH,FOLDER), after the caller has set status and
# seconds. A bench passes when it exits 0 and its log holds BENCH PASS, no BENCH FAIL and no
# complaint about a vector file: in two states a missing file reads as zeros, which some benches
# would accept. The verdict goes to a file, so that every bench runs and the summary counts them all.
define unit_verdict
if [ $$$$status -eq 0 ] && grep -q '^BENCH PASS' $(3)/run.log \
    && ! grep -q -e 'BENCH FAIL' -e 'readmem' $(3)/run.log; then \
  echo "$(1): $(2) passed in $$$$seconds s"; echo passed > $(3)/verdict; \
else \
  echo "$(1): $(2) FAILED (exit $$$$status) in $$$$seconds s, see $(3)/run.log"; \
  grep -m 5 -E 'FAIL|ERROR|Error|error|readmem' $(3)/run.log | sed 's/^/  /'; \
  echo failed > $(3)/verdict; \
fi
endef

# Count the verdicts: $(call unit_summary,PREFIX,FOLDER,SIMULATOR)
define unit_summary
passed=0; failed=0; \
for bench in $(UNIT_BENCHES); do \
  if [ "$$(cat $(2)/$$bench/verdict 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); fi; \
done; \
echo "$(1): $$passed passed, $$failed failed under $(3)"; \
[ $$failed -eq 0 ]
endef

# Build and run one bench under Verilator
define unit_rule
.PHONY: unit-$(1)
unit-$(1):
	@rm -rf $(UNIT_DIR)/$(1) && mkdir -p $(UNIT_DIR)/$(1)
	@printf '%s\n' $$($(1)_FILES) tb/unit/$(1).sv > $(UNIT_DIR)/$(1)/files.f
	@echo "unit: $(1) building"
	@start=$$$$(date +%s); \
	if ! $(VERILATOR) $(VERILATOR_FLAGS) $(CELL_DEFINES) --top-module $(1) -Mdir $(UNIT_DIR)/$(1)/obj \
	    -f $(UNIT_DIR)/$(1)/files.f > $(UNIT_DIR)/$(1)/build.log 2>&1; then \
	  echo "unit: $(1) FAILED to build, see $(UNIT_DIR)/$(1)/build.log"; \
	  echo failed > $(UNIT_DIR)/$(1)/verdict; exit 0; \
	fi; \
	echo "unit: $(1) running $$($(1)_ARGS)"; \
	$(UNIT_DIR)/$(1)/obj/V$(1) $$($(1)_ARGS) > $(UNIT_DIR)/$(1)/run.log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	$(call unit_verdict,unit,$(1),$(UNIT_DIR)/$(1))
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_rule,$(bench))))

# Compile and run one bench in Poppy, in four states. The time limit stops a hung run, which then
# counts as a failure.
UNIT_SEED ?= 1
UNIT_TIME_LIMIT ?= 900
UNIT_POPPY_FLAGS = --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --seed $(UNIT_SEED) $(CELL_DEFINES)

define unit_sim_rule
.PHONY: unit-sim-$(1)
unit-sim-$(1):
	@rm -rf $(UNIT_SIM_DIR)/$(1) && mkdir -p $(UNIT_SIM_DIR)/$(1)
	@printf '%s\n' $$($(1)_FILES) tb/unit/$(1).sv > $(UNIT_SIM_DIR)/$(1)/files.f
	@echo "unit-sim: $(1) running with seed $(UNIT_SEED) $$($(1)_ARGS)"
	@start=$$$$(date +%s); \
	timeout $(UNIT_TIME_LIMIT) $(POPPY) sim $(UNIT_POPPY_FLAGS) --top $(1) -f $(UNIT_SIM_DIR)/$(1)/files.f \
	  $$($(1)_ARGS) > $(UNIT_SIM_DIR)/$(1)/run.log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	if [ $$$$status -eq 124 ]; then echo "unit-sim: $(1) stopped at the $(UNIT_TIME_LIMIT) s limit"; fi; \
	$(call unit_verdict,unit-sim,$(1),$(UNIT_SIM_DIR)/$(1))
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_sim_rule,$(bench))))

# Run the benches one after another, so that at most CHECK_THREADS threads are in use. The unit
# target runs both simulators and fails if either of them failed.
.NOTPARALLEL: unit unit-verilator unit-sim
unit-verilator: $(addprefix unit-,$(UNIT_BENCHES))
	@$(call unit_summary,unit,$(UNIT_DIR),Verilator)

unit-sim: $(addprefix unit-sim-,$(UNIT_BENCHES))
	@$(call unit_summary,unit-sim,$(UNIT_SIM_DIR),Poppy)

unit: $(addprefix unit-,$(UNIT_BENCHES)) $(addprefix unit-sim-,$(UNIT_BENCHES))
	@status=0; \
	{ $(call unit_summary,unit,$(UNIT_DIR),Verilator); } || status=1; \
	{ $(call unit_summary,unit-sim,$(UNIT_SIM_DIR),Poppy); } || status=1; \
	exit $$status

# Demonstration: a scratch copy of the FIFO that reads the neighboring entry. The FIFO bench must
# fail in Poppy.
UNIT_SIM_DEMO_DIR := $(CHECKS_DIR)/unit_sim_demo
unit-sim-demo:
	@rm -rf $(UNIT_SIM_DEMO_DIR) && mkdir -p $(UNIT_SIM_DEMO_DIR)/rtl
	@sed 's/storage\[read_pointer\[DEPTH_LOG2-1:0\]\]/storage[read_pointer[DEPTH_LOG2-1:0] ^ 1]/' rtl/async_fifo.sv \
	  > $(UNIT_SIM_DEMO_DIR)/rtl/async_fifo.sv
	@diff rtl/async_fifo.sv $(UNIT_SIM_DEMO_DIR)/rtl/async_fifo.sv | sed 's/^/unit-sim-demo: /'; \
	if diff -q rtl/async_fifo.sv $(UNIT_SIM_DEMO_DIR)/rtl/async_fifo.sv > /dev/null; then \
	  echo "unit-sim-demo: the read to change was not found"; exit 1; \
	fi
	$(call expect_failure,unit-sim UNIT_BENCHES=async_fifo_tb UNIT_SIM_DIR=$(UNIT_SIM_DEMO_DIR) \
	  async_fifo_tb_FILES="rtl/sync_bits.sv $(UNIT_SIM_DEMO_DIR)/rtl/async_fifo.sv",unit-sim-demo)

# Demonstration: a scratch clock gate that passes the cell's output on through a nonblocking
# assignment, so that the FFT delay lines take their word after the clk_core registers of the same
# edge have moved. The FFT bench's own check of the lines alone must fail in Poppy.
DELAY_LINE_RACE_DIR := $(CHECKS_DIR)/delay_line_race_demo
delay-line-race-demo:
	@rm -rf $(DELAY_LINE_RACE_DIR) && mkdir -p $(DELAY_LINE_RACE_DIR)/rtl
	@sed -e 's/\.GCLK (gclk)/.GCLK (cell_gclk)/' \
	  -e '0,/^);/s//);\n\n  logic cell_gclk;\n\n  always @(cell_gclk) begin\n    gclk <= cell_gclk;\n  end/' \
	  rtl/clock_gate.sv > $(DELAY_LINE_RACE_DIR)/rtl/clock_gate.sv
	@diff rtl/clock_gate.sv $(DELAY_LINE_RACE_DIR)/rtl/clock_gate.sv | sed 's/^/delay-line-race-demo: /'; \
	if ! grep -q 'gclk <= cell_gclk' $(DELAY_LINE_RACE_DIR)/rtl/clock_gate.sv; then \
	  echo "delay-line-race-demo: the gate output to change was not found"; exit 1; \
	fi
	$(call expect_failure,unit-sim UNIT_BENCHES=fft128_tb UNIT_SIM_DIR=$(DELAY_LINE_RACE_DIR) \
	  fft128_tb_FILES="$(subst rtl/clock_gate.sv,$(DELAY_LINE_RACE_DIR)/rtl/clock_gate.sv,$(fft128_tb_FILES))",delay-line-race-demo)
	@grep -m 1 'fft128_tb: 8-edge lines after edge' $(DELAY_LINE_RACE_DIR)/fft128_tb/run.log \
	  | sed 's/^/delay-line-race-demo: /' || \
	  { echo "delay-line-race-demo: the bench failed without its delay line check, see $(DELAY_LINE_RACE_DIR)/fft128_tb/run.log"; exit 1; }

# Demonstration: a scratch copy of the FFT delay lines that ties every line gate's test input low,
# as the mutant set aside in draw 3. The FFT bench's count of line clock edges in scan shift must fail.
LINE_GATE_SCAN_DIR := $(CHECKS_DIR)/line_gate_scan_demo
line-gate-scan-demo:
	@rm -rf $(LINE_GATE_SCAN_DIR) && mkdir -p $(LINE_GATE_SCAN_DIR)/rtl
	@sed -e "s/\.test_enable (scan_en)/.test_enable (1'b0)/" rtl/fft_delay_lines.sv \
	  > $(LINE_GATE_SCAN_DIR)/rtl/fft_delay_lines.sv
	@diff rtl/fft_delay_lines.sv $(LINE_GATE_SCAN_DIR)/rtl/fft_delay_lines.sv | sed 's/^/line-gate-scan-demo: /'; \
	if ! grep -q "test_enable (1'b0)" $(LINE_GATE_SCAN_DIR)/rtl/fft_delay_lines.sv; then \
	  echo "line-gate-scan-demo: the test input to change was not found"; exit 1; \
	fi
	$(call expect_failure,unit-sim UNIT_BENCHES=fft128_tb UNIT_SIM_DIR=$(LINE_GATE_SCAN_DIR) \
	  fft128_tb_FILES="$(subst rtl/fft_delay_lines.sv,$(LINE_GATE_SCAN_DIR)/rtl/fft_delay_lines.sv,$(fft128_tb_FILES))",line-gate-scan-demo)
	@grep -m 1 'clock rose 0 times in scan shift' $(LINE_GATE_SCAN_DIR)/fft128_tb/run.log \
	  | sed 's/^/line-gate-scan-demo: /' || \
	  { echo "line-gate-scan-demo: the bench failed without its scan check, see $(LINE_GATE_SCAN_DIR)/fft128_tb/run.log"; exit 1; }

# Demonstration: the wrappers bench reads one macro port in two consecutive cycles, which the
# wrapper's assertion must stop in both simulators.
MEMORY_SPACING_DEMO_DIR := $(CHECKS_DIR)/memory_spacing_demo
memory-spacing-demo:
	$(call expect_failure,unit-verilator UNIT_BENCHES=wrappers_tb UNIT_DIR=$(MEMORY_SPACING_DEMO_DIR) \
	  wrappers_tb_ARGS=+consecutive,memory-spacing-demo: Verilator)
	$(call expect_failure,unit-sim UNIT_BENCHES=wrappers_tb UNIT_SIM_DIR=$(MEMORY_SPACING_DEMO_DIR) \
	  wrappers_tb_ARGS=+consecutive,memory-spacing-demo: Poppy)

# ------------------------------------------------------------------------------------------------
# Four-state runs under Poppy

POPPY_FLAGS := --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 $(CELL_DEFINES)
CHECK_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Run a bench in four states: $(call poppy_run,LOG,TOP,FILES AND PLUSARGS). It passes on exit 0 with
# BENCH PASS and no BENCH FAIL. The bench's own lines and the simulator's errors are shown, the cell
# library's warnings stay in the log.
define poppy_run
	@mkdir -p $(dir $(1))
	@status=0; $(POPPY) sim $(POPPY_FLAGS) --top $(2) $(3) > $(1) 2>&1 || status=$$?; \
	grep -E '^(xcheck|scan):|^ERROR|^BENCH|^ *(Time|Scope):' $(1) | head -60; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(1) || grep -q 'BENCH FAIL' $(1); then \
	  echo "$(2): FAILED (exit $$status), see $(1)"; exit 1; \
	fi
endef

# Show that a check fails on a bad input: $(call expect_failure,TARGET AND VARIABLES,WHAT).
define expect_failure
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1); then \
	  echo "$(2): the check passed on a bad input"; exit 1; \
	else \
	  echo "$(2): the check failed on the bad input, as it must"; \
	fi
endef

# Reset check: after all four resets, no control output is unknown and no data output is unknown
# while its valid is high. Give a synthesized netlist as XCHECK_NETLIST, or the RTL is run.
XCHECK_NETLIST ?=
XCHECK_RTL ?= $(CHECK_RTL)
XCHECK_ARGS ?=
XCHECK_LOG ?= $(CHECKS_DIR)/xcheck/xcheck.log
xcheck_design = $(if $(XCHECK_NETLIST),-nospecify $(XCHECK_NETLIST),$(XCHECK_RTL))

xcheck:
	@echo "xcheck: $(if $(XCHECK_NETLIST),netlist $(XCHECK_NETLIST),RTL) $(XCHECK_ARGS)"
	$(call poppy_run,$(XCHECK_LOG),xcheck_tb,$(xcheck_design) $(SRAM_MODELS) $(CELL_MODELS) tb/xcheck_tb.sv $(XCHECK_ARGS))

# Demonstration: a scratch copy of the RTL whose band control keeps its restart count through
# reset.
XCHECK_DEMO_DIR := $(CHECKS_DIR)/xcheck_demo
xcheck-demo:
	@rm -rf $(XCHECK_DEMO_DIR) && mkdir -p $(XCHECK_DEMO_DIR)/rtl
	@cp $(CHECK_RTL) $(XCHECK_DEMO_DIR)/rtl/
	@sed -i "/restart_count <= '0;/d" $(XCHECK_DEMO_DIR)/rtl/band_ctrl.sv
	@diff rtl/band_ctrl.sv $(XCHECK_DEMO_DIR)/rtl/band_ctrl.sv | sed 's/^/xcheck-demo: /'; \
	if diff -q rtl/band_ctrl.sv $(XCHECK_DEMO_DIR)/rtl/band_ctrl.sv > /dev/null; then \
	  echo "xcheck-demo: the reset to remove was not found"; exit 1; \
	fi
	$(call expect_failure,xcheck XCHECK_RTL="$(addprefix $(XCHECK_DEMO_DIR)/,$(CHECK_RTL))" \
	  XCHECK_LOG=$(XCHECK_DEMO_DIR)/xcheck.log,xcheck-demo)

# Stop, restart and reset runs of the testbench in four states, on RESTART_NETLIST when it is given
# and on the RTL otherwise. Every run is started, and the target fails if any of them failed.
RESTART_NETLIST ?=
RESTART_RTL ?= $(CHECK_RTL)
RESTART_BENCH ?= tb/orkney_aj_tb.sv
RESTART_DIR ?= $(CHECKS_DIR)/restart_sim
RESTART_RUNS ?= restart:1 restart:3 stop:1 resets:1 resets:2 overrun:1
restart_design = $(if $(RESTART_NETLIST),rtl/orkney_pkg.sv -nospecify $(RESTART_NETLIST),$(RESTART_RTL))

.PHONY: restart-sim restart-sim-demo
restart-sim:
	@if [ -n "$(RESTART_NETLIST)" ] && [ ! -f "$(RESTART_NETLIST)" ]; then \
	  echo "restart-sim: netlist $(RESTART_NETLIST) not found"; exit 1; \
	fi
	@mkdir -p $(RESTART_DIR)
	@echo "restart-sim: $(if $(RESTART_NETLIST),netlist $(RESTART_NETLIST),RTL), runs $(RESTART_RUNS)"
	@passed=0; failed=0; \
	for run in $(RESTART_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$(RESTART_DIR)/$$test-$$seed.log; \
	  start=$$(date +%s); status=0; \
	  $(POPPY) sim $(POPPY_FLAGS) --top orkney_aj_tb $(restart_design) $(SRAM_MODELS) $(CELL_MODELS) \
	    $(RESTART_BENCH) +test=$$test +seed=$$seed +period_ns=12.218 > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "restart-sim: $$test, seed $$seed passed in $$seconds s"; passed=$$((passed + 1)); \
	  else \
	    echo "restart-sim: $$test, seed $$seed FAILED (exit $$status) in $$seconds s, see $$log"; \
	    grep -m 3 -E 'ERROR|error' $$log | sed 's/^/  /'; \
	    grep -E '^[0-9]+ errors$$' $$log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "restart-sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Demonstration with two bad inputs. A scratch copy of the RTL whose framer keeps counting samples
# through a band clear numbers a restarted band's samples on from before the stop, and a copy of the
# bench that keeps its request and reset changes clear of the next band clock rise alone changes them
# in the time step of a rise, which the bench's edge guard must refuse.
RESTART_DEMO_DIR := $(CHECKS_DIR)/restart_sim_demo
RESTART_GUARD_MESSAGE := changed at a rising edge of the band clock
restart-sim-demo:
	@rm -rf $(RESTART_DEMO_DIR) && mkdir -p $(RESTART_DEMO_DIR)/rtl
	@cp $(CHECK_RTL) $(RESTART_DEMO_DIR)/rtl/
	@sed -i '/end else if (clear) begin/,/end else begin/{/counting <= 1.b0;/d}' $(RESTART_DEMO_DIR)/rtl/framer.sv
	@sed 's/now - band_last_rise_ps\[b\] < 10000 || //' tb/orkney_aj_tb.sv > $(RESTART_DEMO_DIR)/orkney_aj_tb.sv
	@diff rtl/framer.sv $(RESTART_DEMO_DIR)/rtl/framer.sv | sed 's/^/restart-sim-demo: /'; \
	diff tb/orkney_aj_tb.sv $(RESTART_DEMO_DIR)/orkney_aj_tb.sv | sed 's/^/restart-sim-demo: /'; \
	if [ $$(diff rtl/framer.sv $(RESTART_DEMO_DIR)/rtl/framer.sv | grep -c '^<') -ne 1 ] \
	    || [ $$(diff tb/orkney_aj_tb.sv $(RESTART_DEMO_DIR)/orkney_aj_tb.sv | grep -c '^<') -ne 1 ]; then \
	  echo "restart-sim-demo: a line to change was not found"; exit 1; \
	fi
	$(call expect_failure,restart-sim RESTART_NETLIST= RESTART_RTL="$(addprefix $(RESTART_DEMO_DIR)/,$(CHECK_RTL))" \
	  RESTART_RUNS="restart:1 stop:1" RESTART_DIR=$(RESTART_DEMO_DIR)/hole,restart-sim-demo: framer count kept)
	$(call expect_failure,restart-sim RESTART_NETLIST= RESTART_BENCH=$(RESTART_DEMO_DIR)/orkney_aj_tb.sv \
	  RESTART_RUNS="restart:1" RESTART_DIR=$(RESTART_DEMO_DIR)/edge,restart-sim-demo: request at a band clock rise)
	@if ! grep -q '$(RESTART_GUARD_MESSAGE)' $(RESTART_DEMO_DIR)/edge/restart-1.log; then \
	  echo "restart-sim-demo: the edge case failed without the guard's message"; exit 1; \
	fi
	@grep -m 1 '$(RESTART_GUARD_MESSAGE)' $(RESTART_DEMO_DIR)/edge/restart-1.log | sed 's/^/restart-sim-demo: /'
	@echo "restart-sim-demo: passed"

# Fast band runs: the whole block with clk_l5 faster than its rate, from seven to eight clk_core
# periods, alone and with a band reset, a stop or overrun restarts while it is fast. L1 keeps its
# rate and must stay bit-exact, and no design assertion may fire. Every run is started, and the
# target fails if any of them failed. RTL_DIR points the runs at another copy of the RTL.
RTL_DIR ?= rtl
FAST_BAND_DIR ?= $(CHECKS_DIR)/fast_band
FAST_BAND_BENCH ?= tb/fast_band_tb.sv
FAST_BAND_ARGS ?=
FAST_BAND_TIME_LIMIT ?= 300
FAST_BAND_CORE_PS := 12218
fast_band_rtl = $(patsubst rtl/%,$(RTL_DIR)/%,$(CHECK_RTL))

# Each run is NAME:PLUSARG:PLUSARG..., with the L5 period in clk_core periods. The sweep switches L5 to
# its period after 300 samples at the rate, and 8.0 is the control, whose L5 is compared as well. The
# b runs restart L5 while fast in eight rounds, one for each eighth of the 512-cycle schedule, both
# below 7.59 periods, where the band is fast by the overlap-add's rule, and above it.
FAST_BAND_SWEEP := 7.0 7.1 7.24 7.3 7.5 7.59 7.62 7.65 7.68 7.71 7.75 7.8 7.9 8.0
FAST_BAND_RUNS ?= $(foreach period,$(FAST_BAND_SWEEP),a-$(period):+l5_period=$(period)) \
  a-7.62-phase4000:+l5_period=7.62:+l5_phase_ps=4000 \
  a-7.65-phase1500:+l5_period=7.65:+l5_phase_ps=1500 \
  a-7.65-phase11000:+l5_period=7.65:+l5_phase_ps=11000 \
  a-7.68-phase3500:+l5_period=7.68:+l5_phase_ps=3500 \
  a-7.71-phase10000:+l5_period=7.71:+l5_phase_ps=10000 \
  b1-reset-7.1:+l5_period=7.1:+event=reset:+events=8 \
  b1-reset-7.65:+l5_period=7.65:+event=reset:+events=8 \
  b2-stop-7.1:+l5_period=7.1:+event=stop:+events=8 \
  b2-stop-7.65:+l5_period=7.65:+event=stop:+events=8 \
  b3-7.24:+l5_period=7.24:+min_overruns=4 \
  b3-7.27:+l5_period=7.27:+min_overruns=4:+l5_phase_ps=2500 \
  b3-7.30:+l5_period=7.30:+min_overruns=4:+l5_phase_ps=10500

.PHONY: fast-band fast-band-demo
fast-band:
	@for file in $(fast_band_rtl); do \
	  [ -f $$file ] || { echo "fast-band: $$file not found, check RTL_DIR"; exit 1; }; \
	done
	@mkdir -p $(FAST_BAND_DIR)
	@echo "fast-band: RTL in $(RTL_DIR), $(words $(FAST_BAND_RUNS)) runs, logs in $(FAST_BAND_DIR)"
	@passed=0; failed=0; begin=$$(date +%s); \
	for run in $(FAST_BAND_RUNS); do \
	  name=$${run%%:*}; arguments=$$(echo $${run#*:} | tr ':' ' '); log=$(FAST_BAND_DIR)/$$name.log; \
	  start=$$(date +%s); status=0; \
	  timeout $(FAST_BAND_TIME_LIMIT) $(POPPY) sim $(POPPY_FLAGS) --top fast_band_tb $(fast_band_rtl) $(SRAM_MODELS) \
	    $(CELL_MODELS) $(FAST_BAND_BENCH) +run=$$name +core_ps=$(FAST_BAND_CORE_PS) $$arguments $(FAST_BAND_ARGS) \
	    > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  restarts=$$(grep -o '[0-9]* overrun restarts seen' $$log | tail -1 | cut -d' ' -f1); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "fast-band: $$name passed in $$seconds s, $${restarts:-no} L5 overrun restarts"; \
	    passed=$$((passed + 1)); \
	  else \
	    if [ $$status -eq 124 ]; then echo "fast-band: $$name stopped at the $(FAST_BAND_TIME_LIMIT) s limit"; fi; \
	    echo "fast-band: $$name FAILED (exit $$status) in $$seconds s, $${restarts:-no} L5 overrun restarts, see $$log"; \
	    grep -m 3 -E '^ERROR|^\[.*\] ERROR' $$log | sed 's/^/  /'; \
	    grep -m 1 -A 1 '^ERROR' $$log | awk -v period=$(FAST_BAND_CORE_PS) '/Time:/ { \
	      printf "  first simulator error at %.3f us, clk_core cycle %d\n", $$2 / 1e6, int(($$2 - int(period / 2)) / period) + 1 }'; \
	    grep -E '^[0-9]+ errors$$' $$log | sed 's/^/  bench: /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "fast-band: $$passed passed, $$failed failed in $$(( $$(date +%s) - begin )) s"; \
	[ $$failed -eq 0 ]

# Demonstration with three bad inputs, each on the control run at 8.0 periods: L1 compared with the
# outputs of another case, a scratch copy of the RTL whose output stage reads one sample further
# ahead than its queue holds, and one whose sample FIFOs synchronize the write pointer through three
# stages. Each must fail with its own message.
FAST_BAND_DEMO_DIR := $(CHECKS_DIR)/fast_band_demo
fast-band-demo:
	@rm -rf $(FAST_BAND_DEMO_DIR) && mkdir -p $(FAST_BAND_DEMO_DIR)/queue_rtl $(FAST_BAND_DEMO_DIR)/crossing_rtl
	$(call expect_failure,fast-band FAST_BAND_RUNS=expect-clean:+l5_period=8.0 FAST_BAND_ARGS=+expect=clean \
	  FAST_BAND_DIR=$(FAST_BAND_DEMO_DIR),fast-band-demo: L1 compared with case clean)
	@grep -m 1 'ERROR L1 output [0-9]* is' $(FAST_BAND_DEMO_DIR)/expect-clean.log | sed 's/^/fast-band-demo: /' || \
	  { echo "fast-band-demo: the run failed without an L1 mismatch"; exit 1; }
	@cp $(fast_band_rtl) $(FAST_BAND_DEMO_DIR)/queue_rtl/
	@sed -i "s/ahead < 5'(backlog - AHEAD_START)/ahead <= 5'(backlog - AHEAD_START)/" \
	  $(FAST_BAND_DEMO_DIR)/queue_rtl/overlap_add.sv
	@diff $(RTL_DIR)/overlap_add.sv $(FAST_BAND_DEMO_DIR)/queue_rtl/overlap_add.sv | sed 's/^/fast-band-demo: /'; \
	if diff -q $(RTL_DIR)/overlap_add.sv $(FAST_BAND_DEMO_DIR)/queue_rtl/overlap_add.sv > /dev/null; then \
	  echo "fast-band-demo: the read-ahead limit to change was not found"; exit 1; \
	fi
	$(call expect_failure,fast-band FAST_BAND_RUNS=queue:+l5_period=8.0 RTL_DIR=$(FAST_BAND_DEMO_DIR)/queue_rtl \
	  FAST_BAND_DIR=$(FAST_BAND_DEMO_DIR),fast-band-demo: read-ahead one sample too far)
	@grep -m 1 'overlap_add: read-ahead queue overflow' $(FAST_BAND_DEMO_DIR)/queue.log | sed 's/^/fast-band-demo: /' || \
	  { echo "fast-band-demo: the run failed without the queue assertion"; exit 1; }
	@cp $(fast_band_rtl) $(FAST_BAND_DEMO_DIR)/crossing_rtl/
	@sed -i 's/^    \.WIDTH (DEPTH_LOG2 + 1)$$/    .WIDTH (DEPTH_LOG2 + 1),\n    .STAGES (3)/' \
	  $(FAST_BAND_DEMO_DIR)/crossing_rtl/async_fifo.sv
	@diff $(RTL_DIR)/async_fifo.sv $(FAST_BAND_DEMO_DIR)/crossing_rtl/async_fifo.sv | sed 's/^/fast-band-demo: /'; \
	if diff -q $(RTL_DIR)/async_fifo.sv $(FAST_BAND_DEMO_DIR)/crossing_rtl/async_fifo.sv > /dev/null; then \
	  echo "fast-band-demo: the synchronizer to lengthen was not found"; exit 1; \
	fi
	$(call expect_failure,fast-band FAST_BAND_RUNS=crossing:+l5_period=8.0 RTL_DIR=$(FAST_BAND_DEMO_DIR)/crossing_rtl \
	  FAST_BAND_DIR=$(FAST_BAND_DEMO_DIR),fast-band-demo: write pointer synchronized in three stages)
	@grep -m 1 'ERROR L1 output [0-9]* came 11 clk_core cycles after input [0-9]* crossed, expected 10' \
	  $(FAST_BAND_DEMO_DIR)/crossing.log | sed 's/^/fast-band-demo: /' || \
	  { echo "fast-band-demo: the run failed without the output timing check"; exit 1; }
	@echo "fast-band-demo: passed"

# Scan mode runs: with reset ports held low, scan_mode and scan_en rise together between two clk_ring
# rises, and node 5 must serve a packet whose byte 0 comes at the first rise after them, then more
# reads and SCRATCH writes. Each run is NAME:PLUSARG:PLUSARG..., one for each plusargs entry of the
# bench in the sign-off configuration. Every run is started on the RTL in RTL_DIR, and the target
# fails if any of them failed.
SCAN_MODE_DIR ?= $(CHECKS_DIR)/scan_mode
SCAN_MODE_BENCH ?= tb/scan_mode_tb.sv
SCAN_MODE_RUNS ?= all:+held=all core:+held=core ring:+held=ring all-late:+held=all:+late
SCAN_MODE_TIME_LIMIT ?= 120
scan_mode_rtl = $(patsubst rtl/%,$(RTL_DIR)/%,$(CHECK_RTL))

.PHONY: scan-mode scan-mode-demo
scan-mode:
	@for file in $(scan_mode_rtl); do \
	  [ -f $$file ] || { echo "scan-mode: $$file not found, check RTL_DIR"; exit 1; }; \
	done
	@mkdir -p $(SCAN_MODE_DIR)
	@echo "scan-mode: RTL in $(RTL_DIR), $(words $(SCAN_MODE_RUNS)) runs, logs in $(SCAN_MODE_DIR)"
	@passed=0; failed=0; \
	for run in $(SCAN_MODE_RUNS); do \
	  name=$${run%%:*}; arguments=$$(echo $${run#*:} | tr ':' ' '); log=$(SCAN_MODE_DIR)/$$name.log; \
	  start=$$(date +%s); status=0; \
	  timeout $(SCAN_MODE_TIME_LIMIT) $(POPPY) sim $(POPPY_FLAGS) --top scan_mode_tb $(scan_mode_rtl) $(SRAM_MODELS) \
	    $(CELL_MODELS) $(SCAN_MODE_BENCH) $$arguments +period_ns=12.218 > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "scan-mode: $$name passed in $$seconds s"; \
	    passed=$$((passed + 1)); \
	  else \
	    if [ $$status -eq 124 ]; then echo "scan-mode: $$name stopped at the $(SCAN_MODE_TIME_LIMIT) s limit"; fi; \
	    echo "scan-mode: $$name FAILED (exit $$status) in $$seconds s, see $$log"; \
	    grep -m 3 '^scan_mode_tb: ERROR' $$log | sed 's/^/  /'; \
	    errors=$$(grep -c '^ERROR' $$log); \
	    if [ $$errors -gt 0 ]; then grep -m 1 '^ERROR' $$log | sed "s/^/  $$errors simulator errors, the first: /"; fi; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "scan-mode: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Demonstration: a scratch copy of the RTL whose reset synchronizers release only through their stage
# flops, so that a held reset port lets the logic go two edges after scan_mode rises. Every run must
# fail with the bench's own message.
SCAN_MODE_DEMO_DIR := $(CHECKS_DIR)/scan_mode_demo
scan-mode-demo:
	@rm -rf $(SCAN_MODE_DEMO_DIR) && mkdir -p $(SCAN_MODE_DEMO_DIR)/rtl
	@cp $(scan_mode_rtl) $(SCAN_MODE_DEMO_DIR)/rtl/
	@sed 's/assign rst_n_out = stage\[1\] | scan_mode;/assign rst_n_out = stage[1];/' $(RTL_DIR)/reset_sync.sv \
	  > $(SCAN_MODE_DEMO_DIR)/rtl/reset_sync.sv
	@diff $(RTL_DIR)/reset_sync.sv $(SCAN_MODE_DEMO_DIR)/rtl/reset_sync.sv | sed 's/^/scan-mode-demo: /'; \
	if diff -q $(RTL_DIR)/reset_sync.sv $(SCAN_MODE_DEMO_DIR)/rtl/reset_sync.sv > /dev/null; then \
	  echo "scan-mode-demo: the reset output to change was not found"; exit 1; \
	fi
	$(call expect_failure,scan-mode RTL_DIR=$(SCAN_MODE_DEMO_DIR)/rtl SCAN_MODE_DIR=$(SCAN_MODE_DEMO_DIR)/logs,scan-mode-demo)
	@for run in $(SCAN_MODE_RUNS); do \
	  log=$(SCAN_MODE_DEMO_DIR)/logs/$${run%%:*}.log; \
	  grep -q 'BENCH FAIL' $$log || { echo "scan-mode-demo: $$log failed without the bench's verdict"; exit 1; }; \
	  grep -m 1 '^scan_mode_tb: ERROR' $$log | sed "s/^/scan-mode-demo: $${run%%:*}: /"; \
	done
	@echo "scan-mode-demo: passed"

# Workload run in four states, on the RTL or on a copy of it
WORKLOAD_SIM_RTL ?= $(CHECK_RTL)
WORKLOAD_SIM_LOG ?= $(CHECKS_DIR)/workload_sim/workload.log

workload-sim:
	@echo "workload-sim: +test=workload in four states"
	$(call poppy_run,$(WORKLOAD_SIM_LOG),orkney_aj_tb,$(WORKLOAD_SIM_RTL) $(SRAM_MODELS) $(CELL_MODELS) \
	  tb/orkney_aj_tb.sv +test=workload +seed=1 +period_ns=12.218)

# Demonstration: a scratch copy of the RTL whose output stage reads one sample further ahead than
# its queue holds. The queue's assertion must stop the workload run.
QUEUE_DEMO_DIR := $(CHECKS_DIR)/queue_demo
queue-overflow-demo:
	@rm -rf $(QUEUE_DEMO_DIR) && mkdir -p $(QUEUE_DEMO_DIR)/rtl
	@cp $(CHECK_RTL) $(QUEUE_DEMO_DIR)/rtl/
	@sed -i "s/ahead < 5'(backlog - AHEAD_START)/ahead <= 5'(backlog - AHEAD_START)/" $(QUEUE_DEMO_DIR)/rtl/overlap_add.sv
	@diff rtl/overlap_add.sv $(QUEUE_DEMO_DIR)/rtl/overlap_add.sv | sed 's/^/queue-overflow-demo: /'; \
	if diff -q rtl/overlap_add.sv $(QUEUE_DEMO_DIR)/rtl/overlap_add.sv > /dev/null; then \
	  echo "queue-overflow-demo: the read-ahead limit to change was not found"; exit 1; \
	fi
	$(call expect_failure,workload-sim WORKLOAD_SIM_RTL="$(addprefix $(QUEUE_DEMO_DIR)/,$(CHECK_RTL))" \
	  WORKLOAD_SIM_LOG=$(QUEUE_DEMO_DIR)/workload.log,queue-overflow-demo)

# Demonstration: a scratch copy of the RTL whose sample FIFOs synchronize the write pointer through
# three stages instead of two. Every output then comes one cycle late, and the workload's crossing
# latency check must say so.
CROSSING_DEMO_DIR := $(CHECKS_DIR)/crossing_demo
crossing-latency-demo:
	@rm -rf $(CROSSING_DEMO_DIR) && mkdir -p $(CROSSING_DEMO_DIR)/rtl
	@cp $(CHECK_RTL) $(CROSSING_DEMO_DIR)/rtl/
	@sed -i 's/^    \.WIDTH (DEPTH_LOG2 + 1)$$/    .WIDTH (DEPTH_LOG2 + 1),\n    .STAGES (3)/' $(CROSSING_DEMO_DIR)/rtl/async_fifo.sv
	@diff rtl/async_fifo.sv $(CROSSING_DEMO_DIR)/rtl/async_fifo.sv | sed 's/^/crossing-latency-demo: /'; \
	if diff -q rtl/async_fifo.sv $(CROSSING_DEMO_DIR)/rtl/async_fifo.sv > /dev/null; then \
	  echo "crossing-latency-demo: the synchronizer to lengthen was not found"; exit 1; \
	fi
	$(call expect_failure,workload-sim WORKLOAD_SIM_RTL="$(addprefix $(CROSSING_DEMO_DIR)/,$(CHECK_RTL))" \
	  WORKLOAD_SIM_LOG=$(CROSSING_DEMO_DIR)/workload.log,crossing-latency-demo)
	@if grep -m 2 -E 'ERROR L[15] output [0-9]+ came 11 clk_core cycles after input [0-9]+ crossed, expected 10' \
	    $(CROSSING_DEMO_DIR)/workload.log; then \
	  echo "crossing-latency-demo: failed for its own reason, as it must"; \
	else \
	  echo "crossing-latency-demo: no crossing latency error, see $(CROSSING_DEMO_DIR)/workload.log"; exit 1; \
	fi

# Scan shift: each chain of SCAN_NETLIST is shifted at 20 MHz in scan mode, with only its own clock
# running, and measured. The chains must hold every scan flop of the netlist between them.
SCAN_NETLIST ?=
SCAN_CHAINS ?= 7FF
SCAN_LOG ?= $(CHECKS_DIR)/scan/scan.log
scan_flops = $(if $(SCAN_NETLIST),$(shell grep -cE '^ *sky130_fd_sc_hd__se?df[a-z]+_[0-9]+ ' $(SCAN_NETLIST) < /dev/null 2> /dev/null),0)

scan:
	@if [ -z "$(SCAN_NETLIST)" ] || [ ! -f "$(SCAN_NETLIST)" ]; then \
	  echo "scan: no stitched netlist, give SCAN_NETLIST (now '$(SCAN_NETLIST)')"; exit 1; \
	fi
	@echo "scan: $(SCAN_NETLIST), $(scan_flops) scan flops, chains $(SCAN_CHAINS)"
	$(call poppy_run,$(SCAN_LOG),scan_tb,-nospecify $(SCAN_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tb/scan_tb.sv \
	  +chains=$(SCAN_CHAINS) +scan_flops=$(scan_flops) +max_length=$(shell echo $$(( $(scan_flops) + 1 ))))

# Demonstration on a hand-made netlist with two chains (0 on clk_core, 8 on clk_l1): it passes as
# built, and fails with an inverted link, a link tied low, a flop left off its chain, a chain on
# the wrong clock and a flop cleared straight from a reset port.
SCAN_SAMPLE_DIR := $(CHECKS_DIR)/scan_sample
scan-demo:
	@mkdir -p $(SCAN_SAMPLE_DIR)
	@for fault in none invert stuck skip clock reset; do \
	  $(PYTHON) scripts/scan_sample_netlist.py --fault $$fault $(SCAN_SAMPLE_DIR)/$$fault.v || exit 1; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan SCAN_NETLIST=$(SCAN_SAMPLE_DIR)/none.v \
	  SCAN_CHAINS=101 SCAN_LOG=$(SCAN_SAMPLE_DIR)/none.log
	$(call expect_failure,scan SCAN_NETLIST=$(SCAN_SAMPLE_DIR)/invert.v SCAN_CHAINS=101 \
	  SCAN_LOG=$(SCAN_SAMPLE_DIR)/invert.log,scan-demo: inverted link)
	$(call expect_failure,scan SCAN_NETLIST=$(SCAN_SAMPLE_DIR)/stuck.v SCAN_CHAINS=101 \
	  SCAN_LOG=$(SCAN_SAMPLE_DIR)/stuck.log,scan-demo: link tied low)
	$(call expect_failure,scan SCAN_NETLIST=$(SCAN_SAMPLE_DIR)/skip.v SCAN_CHAINS=101 \
	  SCAN_LOG=$(SCAN_SAMPLE_DIR)/skip.log,scan-demo: flop left off its chain)
	$(call expect_failure,scan SCAN_NETLIST=$(SCAN_SAMPLE_DIR)/clock.v SCAN_CHAINS=101 \
	  SCAN_LOG=$(SCAN_SAMPLE_DIR)/clock.log,scan-demo: chain 8 on clk_core)
	$(call expect_failure,scan SCAN_NETLIST=$(SCAN_SAMPLE_DIR)/reset.v SCAN_CHAINS=101 \
	  SCAN_LOG=$(SCAN_SAMPLE_DIR)/reset.log,scan-demo: clear from rst_core_n)
	@grep -q 'chain 0 on clk_core with rst_core_n low: the pattern was lost' $(SCAN_SAMPLE_DIR)/reset.log || \
	  { echo "scan-demo: the reset fault failed for another reason, see $(SCAN_SAMPLE_DIR)/reset.log"; exit 1; }
	@echo "scan-demo: passed"

# Demonstration on the placed netlist (make place-netlist): a copy with one synthesized clock gate's
# test input tied low must fail the shift run with the scan check's own message, since the registers
# behind that gate then hold while the chains shift.
SCAN_GATE_NETLIST ?= build/synth/eq_place/place.v
SCAN_GATE_DIR := $(CHECKS_DIR)/scan_gate_demo
SCAN_GATE ?=
scan-gate-demo:
	@rm -rf $(SCAN_GATE_DIR) && mkdir -p $(SCAN_GATE_DIR)
	@$(PYTHON) scripts/scan_gate_netlist.py $(SCAN_GATE_NETLIST) $(SCAN_GATE_DIR)/tied.v $(if $(SCAN_GATE),--gate $(SCAN_GATE))
	$(call expect_failure,scan SCAN_NETLIST=$(SCAN_GATE_DIR)/tied.v SCAN_LOG=$(SCAN_GATE_DIR)/scan.log,scan-gate-demo)
	@grep -m 1 'scan: chain .* the pattern was lost or changed' $(SCAN_GATE_DIR)/scan.log || \
	  { echo "scan-gate-demo: the run failed without the scan check's message, see $(SCAN_GATE_DIR)/scan.log"; exit 1; }
	@echo "scan-gate-demo: passed"

# ------------------------------------------------------------------------------------------------
# Group delay and output rate from the testbench's workload run

WORKLOAD_BENCH ?= tb/orkney_aj_tb.sv
WORKLOAD_DIR := $(CHECKS_DIR)/workload
WORKLOAD_LOG ?= $(WORKLOAD_DIR)/workload.log

# Run the workload as sign-off does, under Verilator from the project root.
$(CHECKS_DIR)/workload/workload.log: $(CHECK_RTL) $(SRAM_MODELS) $(WORKLOAD_BENCH)
	@mkdir -p $(WORKLOAD_DIR)
	@echo "workload: building the testbench"
	@$(VERILATOR) $(VERILATOR_FLAGS) $(CELL_DEFINES) --top-module orkney_aj_tb -Mdir $(WORKLOAD_DIR)/obj \
	  $(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(WORKLOAD_BENCH) > $(WORKLOAD_DIR)/build.log 2>&1 \
	  || { echo "workload: build FAILED, see $(WORKLOAD_DIR)/build.log"; exit 1; }
	@echo "workload: running +test=workload"
	@$(WORKLOAD_DIR)/obj/Vorkney_aj_tb +test=workload +period_ns=12.218 > $@.part 2>&1; \
	status=$$?; mv $@.part $@; grep -E '^(FIGURE|BENCH)' $@; echo "workload: exit $$status"

group-delay: $(WORKLOAD_LOG)
	$(PYTHON) scripts/group_delay.py $(WORKLOAD_LOG)

# Demonstration: copies of the log without the group delay line, and with it above the target
GROUP_DELAY_DEMO_DIR := $(CHECKS_DIR)/group_delay_demo
group-delay-demo: $(WORKLOAD_LOG)
	@mkdir -p $(GROUP_DELAY_DEMO_DIR)
	@grep -v 'FIGURE group_delay_samples' $(WORKLOAD_LOG) > $(GROUP_DELAY_DEMO_DIR)/missing.log
	@sed 's/^FIGURE group_delay_samples .*/FIGURE group_delay_samples 384.50/' $(WORKLOAD_LOG) \
	  > $(GROUP_DELAY_DEMO_DIR)/late.log
	@for log in missing late; do \
	  if $(PYTHON) scripts/group_delay.py $(GROUP_DELAY_DEMO_DIR)/$$log.log; then \
	    echo "group-delay-demo: the check passed on $$log.log"; exit 1; \
	  fi; \
	  echo "group-delay-demo: the check failed on $$log.log, as it must"; \
	done

.DEFAULT_GOAL := $(checks_default_goal)
# ------------------------------------------------------------------------------------------------
# Slot-edge run with the scheduler probe, which counts the frames ready near a forward slot start.
# The sign-off bench sees only the pins, so the probe is bound in here alone.

SLOT_EDGE_DIR := $(CHECKS_DIR)/slot_edge
SLOT_EDGE_BENCH ?= tb/orkney_aj_tb.sv tb/schedule_probe.sv
SLOT_EDGE_ARGS := +test=slot_edge +seed=1 +period_ns=12.218 +schedule_probe

# Judge a slot-edge log: $(call slot_edge_verdict,LOG,SIMULATOR). It passes on exit 0 with BENCH PASS
# and no BENCH FAIL.
define slot_edge_verdict
grep -E 'slot edge:|history:|ERROR' $(1) | head -20; \
if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(1) || grep -q 'BENCH FAIL' $(1); then \
  echo "slot-edge: FAILED under $(2) (exit $$status), see $(1)"; exit 1; \
fi; \
echo "slot-edge: passed under $(2)"
endef

.PHONY: slot-edge slot-edge-verilator slot-edge-sim slot-edge-demo
.NOTPARALLEL: slot-edge
slot-edge: slot-edge-verilator slot-edge-sim

slot-edge-verilator:
	@mkdir -p $(SLOT_EDGE_DIR)
	@echo "slot-edge: building the bench and the probe under Verilator"
	@$(VERILATOR) $(VERILATOR_FLAGS) $(CELL_DEFINES) --top-module orkney_aj_tb -Mdir $(SLOT_EDGE_DIR)/obj \
	  $(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(SLOT_EDGE_BENCH) > $(SLOT_EDGE_DIR)/build.log 2>&1 \
	  || { echo "slot-edge: build FAILED, see $(SLOT_EDGE_DIR)/build.log"; exit 1; }
	@echo "slot-edge: running $(SLOT_EDGE_ARGS)"
	@status=0; $(SLOT_EDGE_DIR)/obj/Vorkney_aj_tb $(SLOT_EDGE_ARGS) > $(SLOT_EDGE_DIR)/verilator.log 2>&1 || status=$$?; \
	$(call slot_edge_verdict,$(SLOT_EDGE_DIR)/verilator.log,Verilator)

slot-edge-sim:
	@mkdir -p $(SLOT_EDGE_DIR)
	@echo "slot-edge: running $(SLOT_EDGE_ARGS) under Poppy"
	@status=0; $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 \
	  $(CELL_DEFINES) --top orkney_aj_tb $(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(SLOT_EDGE_BENCH) \
	  $(SLOT_EDGE_ARGS) > $(SLOT_EDGE_DIR)/sim.log 2>&1 || status=$$?; \
	$(call slot_edge_verdict,$(SLOT_EDGE_DIR)/sim.log,Poppy)

# Demonstration: a copy of the bench whose frames are ready in the middle of the period and never drift.
# The count must fail.
SLOT_EDGE_DEMO_DIR := $(CHECKS_DIR)/slot_edge_demo
slot-edge-demo:
	@rm -rf $(SLOT_EDGE_DEMO_DIR) && mkdir -p $(SLOT_EDGE_DEMO_DIR)
	@sed -e 's/(3 \* 512 + b \* 256 - 4) \* core_period_ps/(3 * 512 + b * 256 - 256) * core_period_ps/' \
	  -e 's/step_ps = 170;/step_ps = 0;/' tb/orkney_aj_tb.sv > $(SLOT_EDGE_DEMO_DIR)/orkney_aj_tb.sv
	@if [ $$(diff tb/orkney_aj_tb.sv $(SLOT_EDGE_DEMO_DIR)/orkney_aj_tb.sv | grep -c '^>') -ne 2 ]; then \
	  echo "slot-edge-demo: the two lines to change were not found"; exit 1; \
	fi
	$(call expect_failure,slot-edge-sim SLOT_EDGE_DIR=$(SLOT_EDGE_DEMO_DIR) \
	  SLOT_EDGE_BENCH="$(SLOT_EDGE_DEMO_DIR)/orkney_aj_tb.sv tb/schedule_probe.sv",slot-edge-demo)

# ------------------------------------------------------------------------------------------------
# Memory words: the workload run with the memory probe, which compares every spectrum, noise and
# synthesis word of the first 48 frames of each band with the model's, read from the macros.

MEMORY_WORDS_DIR := $(CHECKS_DIR)/memory_words
MEMORY_WORDS_BENCH ?= tb/orkney_aj_tb.sv tb/memory_probe.sv
MEMORY_WORDS_ARGS ?= +test=workload +seed=1 +period_ns=12.218 +memory_probe

# Judge a memory-words log: $(call memory_words_verdict,LOG,SIMULATOR). It passes on exit 0 with
# BENCH PASS, no BENCH FAIL and the probe's summary of all six memories.
define memory_words_verdict
grep -E 'memory probe:.*(compared,|unlike|cannot|fewer)|ERROR' $(1) | head -20; \
if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(1) || grep -q 'BENCH FAIL' $(1) \
    || [ $$(grep -c 'memory probe: .* frames and .* words compared' $(1)) -ne 6 ]; then \
  echo "memory-words: FAILED under $(2) (exit $$status), see $(1)"; exit 1; \
fi; \
echo "memory-words: passed under $(2)"
endef

.PHONY: memory-words memory-words-verilator memory-words-build memory-words-run memory-words-sim memory-words-demo
.NOTPARALLEL: memory-words memory-words-verilator memory-words-demo
memory-words: memory-words-verilator memory-words-sim

memory-words-verilator: memory-words-build memory-words-run

memory-words-build:
	@mkdir -p $(MEMORY_WORDS_DIR)
	@echo "memory-words: building the bench and the memory probe under Verilator"
	@$(VERILATOR) $(VERILATOR_FLAGS) $(CELL_DEFINES) --top-module orkney_aj_tb -Mdir $(MEMORY_WORDS_DIR)/obj \
	  $(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(MEMORY_WORDS_BENCH) > $(MEMORY_WORDS_DIR)/build.log 2>&1 \
	  || { echo "memory-words: build FAILED, see $(MEMORY_WORDS_DIR)/build.log"; exit 1; }

memory-words-run:
	@echo "memory-words: running $(MEMORY_WORDS_ARGS)"
	@status=0; $(MEMORY_WORDS_DIR)/obj/Vorkney_aj_tb $(MEMORY_WORDS_ARGS) > $(MEMORY_WORDS_DIR)/verilator.log 2>&1 \
	  || status=$$?; \
	$(call memory_words_verdict,$(MEMORY_WORDS_DIR)/verilator.log,Verilator)

memory-words-sim:
	@mkdir -p $(MEMORY_WORDS_DIR)
	@echo "memory-words: running $(MEMORY_WORDS_ARGS) under Poppy"
	@status=0; $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 \
	  $(CELL_DEFINES) --top orkney_aj_tb $(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(MEMORY_WORDS_BENCH) \
	  $(MEMORY_WORDS_ARGS) > $(MEMORY_WORDS_DIR)/sim.log 2>&1 || status=$$?; \
	$(call memory_words_verdict,$(MEMORY_WORDS_DIR)/sim.log,Poppy)

# Demonstration: the probe must fail with a bank rule of address bit 0 alone, and on a copy of the
# cases in which one synthesis word of L5 frame 30 is off by one.
MEMORY_WORDS_DEMO_DIR := $(CHECKS_DIR)/memory_words_demo
MEMORY_WORDS_DEMO_LINE := $(shell echo $$(( 2 + 30 * 384 + 256 + 77 )))
memory-words-demo:
	@rm -rf $(MEMORY_WORDS_DEMO_DIR) && mkdir -p $(MEMORY_WORDS_DEMO_DIR)/cases
	@cp -r tests/cases/workload tests/cases/excised $(MEMORY_WORDS_DEMO_DIR)/cases/
	@$(PYTHON) -c "import sys; lines = open(sys.argv[1]).read().splitlines(); n = int(sys.argv[3]) - 1; \
	  lines[n] = '%08x' % ((int(lines[n], 16) + 1) % 2 ** 32); open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')" \
	  tests/cases/workload/memory_l5.hex $(MEMORY_WORDS_DEMO_DIR)/cases/workload/memory_l5.hex $(MEMORY_WORDS_DEMO_LINE)
	@diff tests/cases/workload/memory_l5.hex $(MEMORY_WORDS_DEMO_DIR)/cases/workload/memory_l5.hex \
	  | sed 's/^/memory-words-demo: /'; \
	if diff -q tests/cases/workload/memory_l5.hex $(MEMORY_WORDS_DEMO_DIR)/cases/workload/memory_l5.hex > /dev/null; then \
	  echo "memory-words-demo: the word to change was not found"; exit 1; \
	fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) memory-words-build MEMORY_WORDS_DIR=$(MEMORY_WORDS_DEMO_DIR)
	$(call expect_failure,memory-words-run MEMORY_WORDS_DIR=$(MEMORY_WORDS_DEMO_DIR) \
	  MEMORY_WORDS_ARGS="$(MEMORY_WORDS_ARGS) +memory_plain_banks",memory-words-demo: bank rule of address bit 0)
	$(call expect_failure,memory-words-run MEMORY_WORDS_DIR=$(MEMORY_WORDS_DEMO_DIR) \
	  MEMORY_WORDS_ARGS="$(MEMORY_WORDS_ARGS) +cases=$(MEMORY_WORDS_DEMO_DIR)/cases",memory-words-demo: one expected word changed)
	@echo "memory-words-demo: passed"

# ------------------------------------------------------------------------------------------------
# Assertion demonstration: a unit bench requests one port of a memory wrapper in two consecutive
# cycles (write, then read), and grants an overlap-add's output reads in every cycle until its
# read-ahead queue overflows. Each case passes only if the run fails with the assertion's own
# message, and the control case must pass with none. Both simulators run every case.

ASSERTIONS_DIR := $(CHECKS_DIR)/assertions_demo
ASSERTIONS_FILES := rtl/orkney_pkg.sv $(MEMORY_FILES) rtl/overlap_add.sv $(CELL_MODELS) tb/unit/assertions_tb.sv

.PHONY: assertions-demo
assertions-demo:
	@rm -rf $(ASSERTIONS_DIR) && mkdir -p $(ASSERTIONS_DIR)
	@echo "assertions-demo: building the bench under Verilator"
	@$(VERILATOR) $(VERILATOR_FLAGS) $(CELL_DEFINES) --top-module assertions_tb -Mdir $(ASSERTIONS_DIR)/obj \
	  $(ASSERTIONS_FILES) > $(ASSERTIONS_DIR)/build.log 2>&1 \
	  || { echo "assertions-demo: build FAILED, see $(ASSERTIONS_DIR)/build.log"; exit 1; }
	@failed=0; \
	for simulator in Verilator Poppy; do \
	  for case in control write read queue; do \
	    log=$(ASSERTIONS_DIR)/$$simulator-$$case.log; \
	    case $$case in \
	      write) message='sram_256x32: write port requested in two consecutive cycles';; \
	      read) message='sram_256x32: read port requested in two consecutive cycles';; \
	      queue) message='overlap_add: read-ahead queue overflow';; \
	      *) message='';; \
	    esac; \
	    status=0; \
	    if [ $$simulator = Verilator ]; then \
	      $(ASSERTIONS_DIR)/obj/Vassertions_tb +case=$$case > $$log 2>&1 || status=$$?; \
	    else \
	      $(POPPY) sim $(UNIT_POPPY_FLAGS) --top assertions_tb $(ASSERTIONS_FILES) +case=$$case > $$log 2>&1 \
	        || status=$$?; \
	    fi; \
	    if [ -z "$$message" ]; then \
	      if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'Assertion failed|ERROR' $$log; then \
	        echo "assertions-demo: $$simulator, $$case: passed with no assertion, as it must"; \
	      else \
	        echo "assertions-demo: $$simulator, $$case: FAILED (exit $$status), see $$log"; failed=1; \
	      fi; \
	    elif [ $$status -ne 0 ] && grep -q "$$message" $$log; then \
	      echo "assertions-demo: $$simulator, $$case: failed on the assertion, as it must"; \
	      grep -m 1 "$$message" $$log | sed 's/^/  /'; \
	    else \
	      echo "assertions-demo: $$simulator, $$case: the run did not fail on the assertion (exit $$status), see $$log"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ] && echo "assertions-demo: passed"
# ------------------------------------------------------------------------------------------------
# Checks shown failing on bad copies of the RTL. Each case of the table changes one instance or one
# file of a copy and runs one bench run on it in four states, which must fail with the check's own
# message.

CHECK_DEMO_DIR := $(CHECKS_DIR)/check_demos
CHECK_DEMO_CASES := tests/cases/assertion_demos/cases.json
check_demo = $(PYTHON) scripts/assertion_demo.py --cases $(CHECK_DEMO_CASES) $(addprefix --case ,$(1)) \
  --simulate "$(POPPY) sim $(POPPY_FLAGS) --top orkney_aj_tb" --bench $(SRAM_MODELS) $(CELL_MODELS) tb/orkney_aj_tb.sv \
  --plusargs +period_ns=12.218 --out $(CHECK_DEMO_DIR)

PORT_CLOCK_CASES := port_clock port_clock_write
QUEUE_CASES := queue_arrival reads_in_flight
SURVIVOR_CASES := capture_only bin_in_clear drain_after_pop stopped_idle stopped_idle_l1 bins_in_window \
  bins_in_window_l1 reset_acknowledge short_core_reset

.PHONY: port-clock-assertion-demo queue-arrival-demo overrun-bound-demo survivor-checks-demo delay-line-assertion-demo \
  check-demos

# the port clock access inverted in one bank, mutant 18 of draw 2
port-clock-assertion-demo:
	$(call check_demo,$(PORT_CLOCK_CASES))

# a read-ahead too short for the overlap-add window, and reads kept in flight through a clear
queue-arrival-demo:
	$(call check_demo,$(QUEUE_CASES))

# an overrun restart two band edges late
overrun-bound-demo:
	$(call check_demo,overrun_bound)

# the rules that hide the argued survivors of draws 2 and 3, and the acknowledge after a core reset
survivor-checks-demo:
	$(call check_demo,$(SURVIVOR_CASES))

# a read register that takes the FFT line two phases ahead
delay-line-assertion-demo:
	$(call check_demo,delay_exact)

check-demos:
	$(call check_demo,$(PORT_CLOCK_CASES) $(QUEUE_CASES) overrun_bound $(SURVIVOR_CASES) delay_exact)
