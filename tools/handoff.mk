# Executables for the hand-off views

# laypnr writes the abstract, the netlists and the timing models. Its model writer puts the macros'
# pulse widths on clk_core's phases, which the model step undoes (tools/README.rst). The parasitics
# come from OpenROAD's extractor, which sign-off runs, because laypnr's own put the worst setup slack
# at the slow corner 158 ps below sign-off's.
HANDOFF_VIEW_EXE ?= $(OPENROAD_EXE)
HANDOFF_EXTRACT_EXE ?= openroad

# The port budgets are resolved by sign-off's arrival helper, whose OpenSTA branch runs in openroad
HANDOFF_SDC_EXE ?= openroad
HANDOFF_TIMER_EXE ?= sta
