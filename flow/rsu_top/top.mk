# top level; the stage rules come from flow/common/block.mk
TOP := build/rsu_top

# the slice's timing views and abstract, one corner to a session
SLICE_VIEWS := build/rsu_slice/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/rsu_slice.lef $(SLICE_VIEWS)/rsu_slice_WC.lib \
	$(SLICE_VIEWS)/rsu_slice_TC.lib $(SLICE_VIEWS)/rsu_slice_BC.lib

.PHONY: synth-top floorplan-top global-top place-top cts-top route-top top early-top ci-top bumps-top timing-top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
global-top: $(TOP)/global.odb
place-top: $(TOP)/placed.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/routed.odb
top: $(TOP)/final.odb

# a new slice abstract reruns the top from synthesis
$(TOP)/synth.v: $(SLICE_VIEW_FILES)

$(SLICE_VIEW_FILES):
	@echo "the top needs the slice's views in $(SLICE_VIEWS): make views-slice" >&2
	@false

# bump feed points for the IR drop check, from the top's power grid
bumps-top: $(TOP)/floorplan.odb
	BUMPS_DB=$(TOP)/floorplan.odb BUMPS_OUT=signoff/rsu_top.bumps.toml \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/rsu_top/bumps.tcl

# placed timing at SS in both modes, with the committed SDCs
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SLOW_LIBS := $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*) \
	$(KIT_LIBS)/fakeregfile_128x64.lib $(KIT_LIBS)/fakeram7_256x32.lib $(SLICE_VIEWS)/rsu_slice_WC.lib
timing-top: $(TOP)/placed.odb
	for mode in func shift; do \
	  TIMING_DB=$(TOP)/placed.odb TIMING_MODE=$$mode TIMING_CORNER=SS TIMING_LIBS='$(TOP_SLOW_LIBS)' \
	    TIMING_REPORT=$(TOP)/timing-$$mode-SS.txt \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/rsu_top/placed_timing.tcl > $(TOP)/timing-$$mode-SS.log; \
	done
	cat $(TOP)/timing-func-SS.txt $(TOP)/timing-shift-SS.txt

# early sign-off of the placed top: constraints, exceptions and taps
early-top: $(TOP)/placed.odb
	signoff run signoff/rsu_top.toml --early $(TOP)/placed.odb

# continuous integration of the top: through global placement, then the
# early sign-off
ci-top: $(TOP)/global.odb
	signoff run signoff/rsu_top.toml --early $(TOP)/global.odb
