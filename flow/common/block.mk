# stage rules shared by every hardened level; a block NAME keeps its ORFS
# config in flow/NAME/config.mk and builds in build/NAME/

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3

# DFFHQx4 has no scan twin, and the platform config overwrites this list
# unless it is given on the command line
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# build/NAME/ holds a block's run; build/SCRATCH/NAME/ holds an experiment
# with ORFS_EXTRA settings on the same config
block = $(notdir $*)
orfs_vars = DESIGN_CONFIG=flow/$(notdir $(1))/config.mk WORK_HOME=build/$(1) FLOW_VARIANT=base \
	NUM_CORES=$(or $(NUM_CORES_$(notdir $(1))),$(NUM_CORES)) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_EXTRA)
orfs = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(call orfs_vars,$(1))
ORFS_VARS = $(call orfs_vars,$*)
ORFS = $(call orfs,$*)
# a block may route with another thread count (NUM_CORES_ROUTE_NAME), when
# nothing else runs beside its routing; the route stage's hash counts it
route_cores = $(NUM_CORES_ROUTE_$(block))
RESULTS = build/$*/results/asap7/$(block)/base
STAGE_HASH = FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/common/stage_hash.py

# the RTL list comes from the block's design file
design_file = $(firstword $(wildcard designs/$(1).json) design.json)
design_rtl = $(shell jq -r '.files[]' $(call design_file,$(1)))

# A hash file is rewritten only when its content changes, so a stage runs
# again only when something that it reads has changed.
define update_hash
	@mkdir -p $(@D)
	@$(STAGE_HASH) $(1) flow/$(block)/config.mk $(2) '$(subst ','\'',$(ORFS_VARS))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* $(1): inputs changed"; fi
endef

.SECONDARY:
.PHONY: FORCE
FORCE:

build/%/hash/synth: FORCE
	$(call update_hash,synth,$(call design_rtl,$(block)) $(call design_file,$(block)))

build/%/hash/floorplan: build/%/synth.v FORCE
	$(call update_hash,floorplan,build/$*/synth.v build/$*/synth.sdc)

build/%/hash/place: build/%/floorplan.odb FORCE
	$(call update_hash,place,build/$*/floorplan.odb build/$*/floorplan.sdc)

build/%/hash/cts: build/%/placed.odb FORCE
	$(call update_hash,cts,build/$*/placed.odb build/$*/placed.sdc)

build/%/hash/route: build/%/cts.odb FORCE
	$(call update_hash,route,build/$*/cts.odb build/$*/cts.sdc $(if $(route_cores),ROUTE_CORES=$(route_cores)))

build/%/hash/final: build/%/routed.odb FORCE
	$(call update_hash,final,build/$*/routed.odb build/$*/routed.sdc)

# stages, each saving its database
build/%/synth.v: build/%/hash/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_synth.odb build/$*/synth.odb
	cp $(RESULTS)/1_synth.sdc build/$*/synth.sdc
	cp $(RESULTS)/1_2_yosys.v $@

build/%/floorplan.odb: build/%/hash/floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.sdc build/$*/floorplan.sdc
	cp $(RESULTS)/2_floorplan.odb $@

build/%/placed.odb: build/%/hash/place
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl REPORT_STAGE=place RUN_LOG_NAME_STEM=3_report
	cp $(RESULTS)/3_place.sdc build/$*/placed.sdc
	cp $(RESULTS)/3_place.odb $@

build/%/cts.odb: build/%/hash/cts
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl REPORT_STAGE=cts RUN_LOG_NAME_STEM=4_report
	cp $(RESULTS)/4_cts.sdc build/$*/cts.sdc
	cp $(RESULTS)/4_cts.odb $@

build/%/routed.odb: build/%/hash/route
	$(ORFS) $(if $(route_cores),NUM_CORES=$(route_cores)) do-route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl REPORT_STAGE=route RUN_LOG_NAME_STEM=5_report
	cp $(RESULTS)/5_route.sdc build/$*/routed.sdc
	cp $(RESULTS)/5_route.odb $@

# a block that patches its routed database names the script in its config
build/%/final.odb: build/%/hash/final
	cp build/$*/routed.odb $(RESULTS)/5_route.odb
	if grep -q '^export ROUTE_PATCH_TCL' flow/$(block)/config.mk; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_patch.tcl RUN_LOG_NAME_STEM=5_4_route_patch; \
	fi
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.gds build/$*/final.gds
	cp $(RESULTS)/6_final.v build/$*/final.v
	cp $(RESULTS)/6_final.odb $@

# global placement alone, for CI
build/%/global.odb: build/%/floorplan.odb build/%/hash/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl REPORT_STAGE=global RUN_LOG_NAME_STEM=3_3_report
	cp $(RESULTS)/3_3_place_gp.odb $@

# timing views and abstract of a block, from a stage's database
# A view is copied only when its content changed, so that the top, which
# depends on the files' dates, reruns only then.
define write_views
	mkdir -p build/$(1)/views build/$(1)/views.new
	for corner in WC TC BC; do \
	  $(call orfs,$(1)) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl VIEW_SOURCE=$(2) \
	    VIEW_DIR=$(CURDIR)/build/$(1)/views.new RUN_LOG_NAME_STEM=views_$$corner; \
	done
	for view in build/$(1)/views.new/*; do \
	  cmp -s $$view build/$(1)/views/$$(basename $$view) || cp $$view build/$(1)/views/; \
	done
endef
