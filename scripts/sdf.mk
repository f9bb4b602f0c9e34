# SDF of the routed layout

# The inputs default to the layout and extraction that make signoff leaves, and each can point at
# another build.
SDF_CORNER ?= ss
SDF_NETLIST ?= build/signoff/orkney_aj/layout/final.v
SDF_DEF ?= build/flow/eco/final.def
SDF_PARASITICS ?= build/signoff/orkney_aj/parasitics
SDF_VIEWS ?= build/flow/views
SDF_SDC ?= constraints/func.sdc
SDF_DIR ?= build/sdf
SDF_THREADS ?= 3

sdf_corner_name = $(if $(filter ff,$(SDF_CORNER)),ff_n40C_1v95,ss_100C_1v60)
SDF_SPEF ?= $(SDF_PARASITICS)/$(sdf_corner_name).spef
SDF_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(sdf_corner_name).lib
SDF_FILE = $(SDF_DIR)/$(SDF_CORNER)/orkney_aj.sdf
SDF_WINDOW_FILE = $(SDF_DIR)/$(SDF_CORNER)/crossing_window.args

.PHONY: sdf

# Write the SDF of one corner, from that corner's cell and macro views and extraction, and the crossing
# windows of the sample FIFOs as the bench's plusargs
sdf:
	@case "$(SDF_CORNER)" in ss|ff) ;; *) echo "sdf: SDF_CORNER is '$(SDF_CORNER)', give ss or ff"; exit 1;; esac
	@mkdir -p $(SDF_DIR)/$(SDF_CORNER)
	@rm -f $(SDF_FILE) $(SDF_WINDOW_FILE)
	@echo "sdf: $(sdf_corner_name) from $(SDF_NETLIST), $(SDF_SPEF) and $(SDF_DEF)"
	@start=$$(date +%s); status=0; \
	SDF_CORNER_NAME=$(sdf_corner_name) SDF_NETLIST=$(SDF_NETLIST) SDF_DEF=$(SDF_DEF) SDF_SPEF=$(SDF_SPEF) \
	  SDF_VIEWS=$(SDF_VIEWS) SDF_CELL_LIB=$(SDF_CELL_LIB) SDF_SDC=$(SDF_SDC) SDF_OUT=$(SDF_FILE) \
	  SDF_WINDOW_OUT=$(SDF_WINDOW_FILE) \
	  $(OPENROAD_EXE) -no_init -threads $(SDF_THREADS) -exit scripts/write_sdf.tcl \
	  > $(SDF_DIR)/$(SDF_CORNER)/write_sdf.log 2>&1 || status=$$?; \
	grep -E '^(write_sdf|Found|crossing_window: [a-z0-9]+ from|crossing_window: FAIL)' $(SDF_DIR)/$(SDF_CORNER)/write_sdf.log \
	  | sed 's/^/  /'; \
	if [ $$status -ne 0 ] || [ ! -s $(SDF_FILE) ] || [ ! -s $(SDF_WINDOW_FILE) ] \
	    || ! grep -q '^write_sdf: .* written at' $(SDF_DIR)/$(SDF_CORNER)/write_sdf.log \
	    || ! grep -q '^crossing_window: .* written at' $(SDF_DIR)/$(SDF_CORNER)/write_sdf.log; then \
	  echo "sdf: FAIL (exit $$status), see $(SDF_DIR)/$(SDF_CORNER)/write_sdf.log"; exit 1; \
	fi; \
	echo "sdf: $(SDF_FILE) and $(SDF_WINDOW_FILE) written in $$(( $$(date +%s) - start )) s"

# Demonstration: a copy of the netlist with the history macro renamed, and a missing extraction. Each
# must stop the SDF for its own reason.
.PHONY: sdf-demo
sdf-demo:
	@rm -rf $(SDF_DIR)/sdf_demo && mkdir -p $(SDF_DIR)/sdf_demo
	@sed 's/\\u_history\.u_macro /\\u_history.u_renamed /' $(SDF_NETLIST) > $(SDF_DIR)/sdf_demo/renamed.v
	@if [ $$(diff $(SDF_NETLIST) $(SDF_DIR)/sdf_demo/renamed.v | grep -c '^>') -ne 1 ]; then \
	  echo "sdf-demo: the instance to rename was not found"; exit 1; \
	fi
	@failed=0; \
	for entry in renamed:'the DEF and the netlist differ' missing:'missing.spef not found'; do \
	  case=$${entry%%:*}; message=$${entry#*:}; \
	  if [ $$case = renamed ]; then inputs="SDF_NETLIST=$(SDF_DIR)/sdf_demo/renamed.v"; \
	  else inputs="SDF_SPEF=$(SDF_DIR)/sdf_demo/missing.spef"; fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf $$inputs SDF_DIR=$(SDF_DIR)/sdf_demo/$$case \
	      > $(SDF_DIR)/sdf_demo/$$case.log 2>&1; then \
	    echo "sdf-demo: $$case: the SDF was written from a bad input"; failed=1; \
	  elif grep -q "$$message" $(SDF_DIR)/sdf_demo/$$case.log; then \
	    echo "sdf-demo: $$case: stopped for its own reason, as it must"; \
	    grep -m 1 "$$message" $(SDF_DIR)/sdf_demo/$$case.log; \
	  else \
	    echo "sdf-demo: $$case: stopped for another reason, see $(SDF_DIR)/sdf_demo/$$case.log"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "sdf-demo: passed"
