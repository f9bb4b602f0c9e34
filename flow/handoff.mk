# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_DEF ?= build/flow/eco/final.def
HANDOFF_GDS ?= build/flow/eco/final.gds
HANDOFF_VIEWS ?= build/flow/views
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS ?= $(or $(THREADS),4)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/orkney_aj_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/orkney_aj_$(corner).spef)
HANDOFF_BLOCK = $(addprefix $(HANDOFF_DIR)/,orkney_aj.lef orkney_aj.v orkney_aj.pg.v \
  constraints/func.sdc constraints/shift.sdc constraints/environment.sdc constraints/crossings.sdc)
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

.PHONY: handoff handoff-views handoff-check

# Route and repair the block first, then write its views from the repaired DEF
handoff:
	$(MAKE) layout
	$(MAKE) eco
	$(MAKE) handoff-views

HANDOFF_CHECK = python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --rtl rtl/orkney_aj.sv --corners $(HANDOFF_CORNERS)

handoff-views: $(HANDOFF_DIR)/orkney_aj.gds $(HANDOFF_BLOCK) $(HANDOFF_LIBS) $(HANDOFF_SPEFS)
	$(HANDOFF_CHECK)

handoff-check:
	$(HANDOFF_CHECK)

# Views are written again only when the content of the layout, the memories' views, the script or the
# constraints changes. The stamp hashes the whole routed DEF, so it is taken only for these goals.
ifneq ($(filter handoff-views $(HANDOFF_DIR)/%,$(MAKECMDGOALS)),)
HANDOFF_DEPS := $(shell python3 scripts/stamp.py $(HANDOFF_DIR)/stamps/views.stamp $(HANDOFF_DEF) \
  $(HANDOFF_VIEWS)/*.lef $(HANDOFF_VIEWS)/*.lib flow/handoff.tcl constraints/*.sdc)
endif

$(HANDOFF_DIR)/orkney_aj.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BLOCK) &: $(HANDOFF_DEPS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_RUN) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl \
	  > $(HANDOFF_DIR)/logs/block.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/block.log; exit 1; }
	grep '^handoff:' $(HANDOFF_DIR)/logs/block.log

# One session a corner, each with only that corner's cells loaded
$(HANDOFF_DIR)/orkney_aj_%.lib $(HANDOFF_DIR)/orkney_aj_%.spef: $(HANDOFF_DEPS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_RUN) HANDOFF_CORNER=$* openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl \
	  > $(HANDOFF_DIR)/logs/$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF_DIR)/logs/$*.log
