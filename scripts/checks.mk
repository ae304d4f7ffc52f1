# project checks beside the sign-off command; they read the databases that
# the flow has written and build nothing themselves
CHECKS := build/checks
CHECK_STAGE ?= final
CHECK_SLICE_DB = build/rsu_slice/$(CHECK_STAGE).odb
CHECK_TOP_DB = build/rsu_top/$(CHECK_STAGE).odb
# The top holds the routed slice whatever the top's own stage, and the
# slice's extracted parasitics belong to that database only.
CHECK_SLICE_BLOCK = build/rsu_slice/final.odb
CHECK_SLICE_VIEWS = build/rsu_slice/views
PYTHON ?= python3

# sign-off's extracted parasitics, once it has run on the routed levels
SLICE_PARASITICS = $(wildcard build/signoff/rsu_slice/parasitics)
TOP_PARASITICS = $(wildcard build/signoff/rsu_top/parasitics)

.PHONY: checks checks-beside checks-after scan-sim-slice scan-sim-top four-state target-checks-slice target-checks-top flat-timing
checks: checks-beside checks-after

# those that read no sign-off folder of the top, and so can run beside its
# sign-off, and those that read its extracted parasitics
checks-beside: four-state scan-sim-slice target-checks-slice scan-sim-top
checks-after: target-checks-top flat-timing

# chain placement as the interface gives it: slice s holds chains 4s to
# 4s+3, the top's core domain 16 to 21 and its clk_reg domain 22
SLICE_CHAINS = --chain-clock 0-3=clk_core --chain-owner 0-3=top
TOP_CHAINS = --chain-clock 0-21=clk_core --chain-clock 22=clk_reg \
	--chain-owner 0-3=u_slice0 --chain-owner 4-7=u_slice1 --chain-owner 8-11=u_slice2 \
	--chain-owner 12-15=u_slice3 --chain-owner 16-22=top

scan-sim-slice:
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_SLICE_DB) $(SLICE_CHAINS) --out $(CHECKS)/scan_slice

scan-sim-top:
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_TOP_DB) --block rsu_slice=$(CHECK_SLICE_BLOCK) $(TOP_CHAINS) \
	  --out $(CHECKS)/scan_top

four-state:
	$(PYTHON) scripts/four_state_sim.py --out $(CHECKS)/four_state

target-checks-slice:
	TARGET_DB=$(CHECK_SLICE_DB) $(if $(SLICE_PARASITICS),TARGET_SPEF_DIR=$(SLICE_PARASITICS)) \
	  openroad -exit -no_splash -threads 1 scripts/target_checks.tcl

target-checks-top:
	TARGET_DB=$(CHECK_TOP_DB) TARGET_VIEWS=$(CHECK_SLICE_VIEWS) TARGET_BLOCKS=rsu_slice=$(CHECK_SLICE_BLOCK) \
	  $(if $(TOP_PARASITICS),TARGET_SPEF_DIR=$(TOP_PARASITICS)) openroad -exit -no_splash -threads 1 scripts/target_checks.tcl

# FLAT_ESTIMATE=1 times a top without extracted parasitics on placement
# estimates, and never passes. FLAT_DOC=doc/clock_arrival.rst with
# FLAT_RUN_NAME copies the generated arrival table into the documents, and
# FLAT_BUDGETS reads the slice port budgets from another table than the
# specification's.
FLAT_ESTIMATE ?= 0
FLAT_JOBS ?= 1
FLAT_OUT ?= $(CHECKS)/flat
flat-timing:
	FLAT_TOP=$(CHECK_TOP_DB) FLAT_SLICE=$(CHECK_SLICE_BLOCK) FLAT_OUT=$(FLAT_OUT) \
	  FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_JOBS=$(FLAT_JOBS) \
	  $(if $(TOP_PARASITICS),FLAT_TOP_SPEF=$(TOP_PARASITICS)) $(if $(SLICE_PARASITICS),FLAT_SLICE_SPEF=$(SLICE_PARASITICS)) \
	  sta -no_splash -exit scripts/flat_timing.tcl
