export DESIGN_NAME = rsu_top
export PLATFORM = asap7

# hardened slice, from the slice's own build
SLICE_VIEWS ?= build/rsu_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/rsu_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/rsu_slice_WC.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/rsu_slice_BC.lib
SLICE_GDS ?= build/rsu_slice/final.gds

# top macros, with typical views only
TOP_MACROS = fakeregfile_128x64 fakeram7_256x32
TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
# The slice's Liberty makes rsu_slice a black box. Its own units stay out,
# because their bank macro has no view at this level.
export SYNTH_HDL_FRONTEND = slang
SLICE_ONLY_RTL = $(filter-out rtl/rsu_clock_gate.sv,$(shell jq -r '.files[]' designs/rsu_slice.json))
export VERILOG_FILES ?= $(filter-out $(SLICE_ONLY_RTL),$(shell jq -r '.files[]' design.json))
export SDC_FILE = constraints/rsu_top.func.sdc
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(SLICE_LIB_SLOW)
export ADDITIONAL_GDS = $(SLICE_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fake.*
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 0
# plain gates map the credit counters faster at SS than the kit's adder cells
export ADDER_MAP_FILE :=

# both corners in timing repair
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(SLICE_LIB_SLOW)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(SLICE_LIB_FAST)

# floorplan
# The L outline follows from the slice abstract, see outline.tcl.
export DIE_AREA := $(shell tclsh flow/rsu_top/outline.tcl $(SLICE_LEF) die)
export CORE_AREA := $(shell tclsh flow/rsu_top/outline.tcl $(SLICE_LEF) core)
export MACRO_PLACEMENT_TCL = flow/rsu_top/floorplan.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = flow/rsu_top/pdn.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
# Run route1 read +1.3 ps of setup in the flow's final report and -1.4 ps in
# flat timing with both levels' extracted parasitics: a gap of 2.7 ps, which
# the setup margin covers with room to spare.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
# Slew and capacitance are repaired with margins, since nets repaired on
# estimates came out up to 32% over the 320 ps slew limit once routed (run
# route1: 61 pins, worst 422.5 ps, the enables of the split clock gates).
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# placement
# As at the slice, the platform's density packed the logic regions and the
# router's first pass left 12,864 markers, most on M2 and M3.
export PLACE_DENSITY = 0.45
export PRE_IO_PLACEMENT_TCL = flow/rsu_top/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/rsu_top/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/rsu_top/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/rsu_top/place_repair.tcl
export SCAN_SYNC_FIRST = u_reg_block.u_request_sync.stage1* u_reg_block.u_ack_sync.stage1*

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/rsu_top/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/rsu_top/grt_post.tcl
export GRT_SDC = constraints/rsu_top.func.sdc
export PRE_DETAIL_ROUTE_TCL = flow/rsu_top/drt_pre.tcl
export POST_DETAIL_ROUTE_TCL = flow/rsu_top/drt_post.tcl

# clock tree
# The routed slice's mean clock arrival at its flops at SS, in ps, as its
# sign-off measures it, which the slice's views step writes into this file
# from the same database. The top flops are clocked that much after the
# slice pins.
export SLICE_CLOCK_INSERTION_FILE ?= build/rsu_slice/views/rsu_slice_insertion.txt
export PRE_CTS_TCL = flow/rsu_top/cts_pre.tcl
# Clock wire estimate for the tree (kohm and fF per um), fitted to sign-off's
# extraction of run release3: on its final database, placement estimates with
# these values put the top's registers at a mean of 495.5 ps and the slice
# pins at 247.1 ps at SS, where the extraction reads 493.1 and 249.6 ps. M5's
# values (0.0193 and 0.1716), which the tree used before, read 525.8 and
# 255.6 ps, so the tree balanced the top's registers about 27 ps early
# against the slices, and flat timing found them 37 ps early (skew 108.2 ps).
export CLOCK_WIRE_RC = -resistance 0.031 -capacitance 0.10
export POST_CTS_TCL = flow/rsu_top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC = constraints/rsu_top.func.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree builder's own latency balancing is off: it balanced the slices'
# view insertion into the trunk, and left the gated branches up to 110 ps
# apart. The post-CTS script balances the branches by measurement.
# Without a diameter the builder clusters sinks by its buffers' load limit
# alone, and in run route1 some leaves spread over 77 um: 19 flops of
# u_wb_ingress.g_entry[1] saw 78.5 ps of clock slew at TT against 60.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -buf_list {$(CTS_BUF_LIST)} \
	-sink_clustering_max_diameter 25 -sink_clustering_size 16

# setup ECO on the routed database, threshold swaps only, down to SLVT,
# whose masters, timing and layout it brings in (the platform's names)
export ROUTE_PATCH_TCL = flow/rsu_top/route_eco.tcl
export ROUTE_PATCH_VT = SLVT
export ROUTE_PATCH_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ROUTE_PATCH_WC_LIBS = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
export ROUTE_PATCH_BC_LIBS = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
# clock loads over this slew (ps) on the flow's extraction at the slow corner
# get their driver one threshold down: sign-off's limit is 320 ps there, and
# the flow's extraction read release3's worst clock pin 0.2 ps under sign-off's
export ROUTE_PATCH_CLOCK_SLEW = 310
# the routed tree's balance (route_clock.tcl): the slices' registers within
# 3 ps of the top's on average; the top's registers no later than 590 ps, 10
# under the insertion limit, and within 90 ps of that, 10 under the skew limit
export ROUTE_PATCH_TRUNK_TOLERANCE = 3
export ROUTE_PATCH_CLOCK_LATEST = 590
export ROUTE_PATCH_CLOCK_SPREAD = 90
# hold endpoints left under the margin get their own clock branch one
# threshold down (route_eco.tcl), up to buffers that clock this many sinks;
# in release4 the entry behind mwb_slot[0] has 140 below its clock gate
export ROUTE_PATCH_HOLD_SINKS = 200
# The detailed-route hook steps clock buffers to SLVT before the fill stage,
# which needs fillers of each threshold that it meets (DPL-0050 "No fillers
# found for SLVTN" in run release4-hook); the platform adds the RVT ones
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
# The GDS merge streams the final DEF with the abstracts that it is given, and
# streamed the SLVT cells of the route patch as empty stand-ins away from
# their places (sign-off's LVS found 48 cells out of place on release2's
# patched top). Their abstract is added for the stream-out only, the one step
# that runs the do-klayout goal.
ifneq ($(filter do-klayout,$(MAKECMDGOALS)),)
export ADDITIONAL_LEFS += $(ROUTE_PATCH_LEF)
endif

# final report
export PRE_FINAL_REPORT_TCL = flow/rsu_top/final_pre.tcl
