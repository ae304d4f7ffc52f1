# project checks beside the sign-off command; they read the databases that
# the flow has written and build nothing themselves
CHECKS := build/checks
CHECK_STAGE ?= final
CHECK_SLICE_DB = build/rsu_slice/$(CHECK_STAGE).odb
CHECK_TOP_DB = build/rsu_top/$(CHECK_STAGE).odb
CHECK_SLICE_VIEWS = build/rsu_slice/views
PYTHON ?= python3

# sign-off's extracted parasitics, once it has run on the routed levels
SLICE_PARASITICS = $(wildcard build/signoff/rsu_slice/parasitics)
TOP_PARASITICS = $(wildcard build/signoff/rsu_top/parasitics)

.PHONY: checks scan-sim-slice scan-sim-top four-state target-checks-slice target-checks-top flat-timing
checks: four-state scan-sim-slice target-checks-slice scan-sim-top target-checks-top flat-timing

scan-sim-slice:
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_SLICE_DB) --out $(CHECKS)/scan_slice

scan-sim-top:
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_TOP_DB) --block rsu_slice=$(CHECK_SLICE_DB) --out $(CHECKS)/scan_top

four-state:
	$(PYTHON) scripts/four_state_sim.py --out $(CHECKS)/four_state

target-checks-slice:
	TARGET_DB=$(CHECK_SLICE_DB) $(if $(SLICE_PARASITICS),TARGET_SPEF_DIR=$(SLICE_PARASITICS)) \
	  openroad -exit -no_splash -threads 1 scripts/target_checks.tcl

target-checks-top:
	TARGET_DB=$(CHECK_TOP_DB) TARGET_VIEWS=$(CHECK_SLICE_VIEWS) $(if $(TOP_PARASITICS),TARGET_SPEF_DIR=$(TOP_PARASITICS)) \
	  openroad -exit -no_splash -threads 1 scripts/target_checks.tcl

flat-timing:
	FLAT_TOP=$(CHECK_TOP_DB) FLAT_SLICE=$(CHECK_SLICE_DB) FLAT_OUT=$(CHECKS)/flat \
	  $(if $(TOP_PARASITICS),FLAT_TOP_SPEF=$(TOP_PARASITICS)) $(if $(SLICE_PARASITICS),FLAT_SLICE_SPEF=$(SLICE_PARASITICS)) \
	  sta -no_splash -exit scripts/flat_timing.tcl
