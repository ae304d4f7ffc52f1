export DESIGN_NAME = rsu_slice
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(shell jq -r '.files[]' designs/rsu_slice.json)
export SDC_FILE = constraints/rsu_slice.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# both corners in timing repair
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 115.56 176.04
export CORE_AREA = 2.16 2.16 113.40 173.88
export MACRO_PLACEMENT_TCL = flow/rsu_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/rsu_slice/pdn.tcl
# M4 ties under the core join the bank columns' straps to the lane grid, as
# part of the grid itself
export POST_PDN_TCL = flow/rsu_slice/grid_join.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export SETUP_SLACK_MARGIN = 0
# Flat timing of run route1 read a slice hold path 5 ps worse than the slice's
# own sign-off (+4.1 ps at FF alone, -0.9 ps flat), so the slice repairs hold
# with 6 ps more margin than the top.
export HOLD_SLACK_MARGIN = 16

# placement
# The lanes fill about 36% of the space between the bank halos. At the
# platform's 0.60 the placer packed them to 60 to 70% towards the port edge
# and left much of the south half empty, and the router's markers gathered
# in the packed part.
export PLACE_DENSITY = 0.45
export PRE_IO_PLACEMENT_TCL = flow/rsu_slice/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/common/supplies.tcl
export SCAN_CHAINS = 4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = flow/rsu_slice/grt_pre.tcl

# clock tree
export PRE_CTS_TCL = flow/rsu_slice/cts_pre.tcl
export POST_CTS_TCL = flow/rsu_slice/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC = constraints/rsu_slice.func.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree builder takes the 61 clock gates for macro sinks and puts them in
# clusters of up to four within 84 um, which share their delay buffers.
# Clusters of two within 30 um let the gates' delays differ more. CTS_ARGS
# replaces every argument that the flow would give, so the buffer list is
# repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
	-macro_clustering_size 2 -macro_clustering_max_diameter 30
