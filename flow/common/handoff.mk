# hand-off views of both levels, written from their routed databases
# without running a flow stage again
HANDOFF_TOP_BUILD ?= build/rsu_top
HANDOFF_SLICE_BUILD ?= build/rsu_slice
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# run names as runs/ records them, for the manifest
HANDOFF_TOP_RUN ?= not given
HANDOFF_SLICE_RUN ?= not given

HANDOFF_STAGE := $(HANDOFF_OUT)/staging
HANDOFF_WORK := $(HANDOFF_STAGE)/logs
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_OPENROAD := openroad -exit -no_splash -threads $(HANDOFF_THREADS)

handoff_build_rsu_top = $(HANDOFF_TOP_BUILD)
handoff_build_rsu_slice = $(HANDOFF_SLICE_BUILD)
handoff_results = $(handoff_build_$(1))/results/asap7/$(1)/base

# macros of each level, and the hardened blocks that it takes from this
# hand-off
handoff_macros_rsu_slice = fakeram_256x64
handoff_macros_rsu_top = fakeregfile_128x64 fakeram7_256x32
handoff_blocks_rsu_slice =
handoff_blocks_rsu_top = rsu_slice

# the platform's corners and the kit's process names
handoff_process_WC = SS
handoff_process_TC = TT
handoff_process_BC = FF

# libraries and abstracts of a level, in the threshold voltages of its config
# and those that its route patch brings in
handoff_vts = $(shell sed -n 's/^export \(ASAP7_USE_VT\|ROUTE_PATCH_VT\) *= *//p' flow/$(1)/config.mk)
handoff_libs = $(foreach vt,$(call handoff_vts,$(1)),\
	$(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(handoff_process_$(2))_nldm_211120.lib.gz \
	$(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(handoff_process_$(2))_nldm_220122.lib.gz \
	$(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(handoff_process_$(2))_nldm_211120.lib.gz \
	$(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(handoff_process_$(2))_nldm_220123.lib \
	$(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(handoff_process_$(2))_nldm_211120.lib.gz) \
	$(foreach macro,$(handoff_macros_$(1)),$(HANDOFF_KIT)/lib/NLDM/$(macro).lib) \
	$(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_STAGE)/$(block)/$(block)_$(2).lib)
handoff_lefs = $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(call handoff_vts,$(1)),$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
	$(foreach macro,$(handoff_macros_$(1)),$(HANDOFF_KIT)/lef/$(macro).lef) \
	$(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_STAGE)/$(block)/$(block).lef)

# what a level is made from, and what it hands off
handoff_inputs = $(handoff_build_$(1))/final.odb $(addprefix $(call handoff_results,$(1))/6_final.,odb gds sdc) \
	constraints/$(1).func.sdc constraints/$(1).shift.sdc \
	$(filter-out $(HANDOFF_STAGE)/%,$(foreach corner,WC TC BC,$(call handoff_libs,$(1),$(corner))) $(call handoff_lefs,$(1))) \
	$(HANDOFF_KIT)/setRC.tcl $(HANDOFF_KIT)/rcx_patterns.rules
handoff_views = $(addprefix $(1),.gds .lef _WC.lib _TC.lib _BC.lib .v .pg.v _SS.spef _TT.spef _FF.spef .func.sdc .shift.sdc)

# an openroad session whose log is kept and, when it fails, shown in part
handoff_openroad = $(HANDOFF_OPENROAD) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || \
	{ tail -n 20 $(HANDOFF_WORK)/$(2).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(2).log" >&2; exit 1; }

handoff_timing = HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(call handoff_libs,$(1),$(2))' \
	HANDOFF_DB=$(handoff_build_$(1))/final.odb HANDOFF_SDC=$(call handoff_results,$(1))/6_final.sdc \
	HANDOFF_SPEF=$(HANDOFF_WORK)/$(1).spef HANDOFF_DIR=$(HANDOFF_STAGE)/$(1) HANDOFF_WORK=$(HANDOFF_WORK) \
	$(call handoff_openroad,flow/common/handoff_timing.tcl,$(1)_timing_$(2))

handoff_constraints = SIGNOFF_MODE=$(2) HANDOFF_DESIGN=$(1) \
	HANDOFF_LIBS_WC='$(call handoff_libs,$(1),WC)' HANDOFF_LIBS_BC='$(call handoff_libs,$(1),BC)' \
	HANDOFF_DB=$(handoff_build_$(1))/final.odb HANDOFF_SPEF=$(HANDOFF_WORK)/$(1).spef HANDOFF_DIR=$(HANDOFF_STAGE)/$(1) \
	$(call handoff_openroad,flow/common/handoff_constraints.tcl,$(1)_constraints_$(2))

# one level, once the blocks inside it are done
define handoff_level
	@echo "handoff: $(1) from $(handoff_build_$(1))"
	mkdir -p $(HANDOFF_STAGE)/$(1)
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF_STAGE)/$(1)/$(1).gds

	HANDOFF_DESIGN=$(1) HANDOFF_LIBS='$(call handoff_libs,$(1),WC)' HANDOFF_BLOCKS='$(handoff_blocks_$(1))' \
	  HANDOFF_DB=$(handoff_build_$(1))/final.odb HANDOFF_DIR=$(HANDOFF_STAGE)/$(1) HANDOFF_WORK=$(HANDOFF_WORK) \
	  PLATFORM_DIR=$(HANDOFF_KIT) $(call handoff_openroad,flow/common/handoff_design.tcl,$(1)_design)
	for corner in SS TT FF; do cp $(HANDOFF_WORK)/$(1).spef $(HANDOFF_STAGE)/$(1)/$(1)_$$corner.spef; done

	$(HANDOFF_PYTHON) flow/common/handoff_gds.py --design $(1) --gds $(HANDOFF_STAGE)/$(1)/$(1).gds \
	  --placement $(HANDOFF_WORK)/$(1).placement \
	  $(foreach block,$(handoff_blocks_$(1)),--block-gds $(block)=$(HANDOFF_STAGE)/$(block)/$(block).gds) \
	  > $(HANDOFF_WORK)/$(1)_gds.txt

	$(call handoff_timing,$(1),WC)
	$(call handoff_timing,$(1),TC)
	$(call handoff_timing,$(1),BC)
	$(call handoff_constraints,$(1),func)
	$(call handoff_constraints,$(1),shift)
	rm $(HANDOFF_WORK)/$(1).spef

	for view in $(call handoff_views,$(1)); do \
	  test -s $(HANDOFF_STAGE)/$(1)/$$view || { echo "handoff: $(1) wrote no $$view" >&2; exit 1; }; \
	done
	HANDOFF_DESIGN=$(1) HANDOFF_LEFS='$(call handoff_lefs,$(1))' HANDOFF_LIBS='$(call handoff_libs,$(1),WC)' \
	  HANDOFF_DIR=$(HANDOFF_STAGE)/$(1) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(call handoff_openroad,flow/common/handoff_check.tcl,$(1)_check)
endef

# a source and its checksum, as the manifest lists them
handoff_sum = sha256sum $(1) | awk '{ printf "  %s %s\n", $$2, $$1 }'

.PHONY: handoff
handoff:
	for file in $(foreach level,rsu_slice rsu_top,$(call handoff_inputs,$(level))); do \
	  test -s $$file || { echo "handoff: missing or empty input $$file" >&2; exit 1; }; \
	done
	for level in $(HANDOFF_SLICE_BUILD):rsu_slice $(HANDOFF_TOP_BUILD):rsu_top; do \
	  build=$${level%:*}; name=$${level#*:}; \
	  cmp -s $$build/final.odb $$build/results/asap7/$$name/base/6_final.odb || \
	    { echo "handoff: $$build/final.odb is not its results folder's 6_final.odb" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_level,rsu_slice)
	$(call handoff_level,rsu_top)

	{ \
	  echo "Hand-off manifest, generated by make handoff (flow/common/handoff.mk). Do not edit."; \
	  echo; \
	  changes=$$(git --no-optional-locks status --porcelain --untracked-files=no); \
	  echo "commit $$(git rev-parse HEAD)$${changes:+, with local changes}"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "openroad $$(openroad -version | tr -d " "), klayout $$($(HANDOFF_PYTHON) -c 'import klayout; print(klayout.__version__)')"; \
	  echo "rsu_top run: $(HANDOFF_TOP_RUN)"; \
	  echo "rsu_slice run: $(HANDOFF_SLICE_RUN)"; \
	  echo; \
	  echo "sources (sha256)"; \
	  $(call handoff_sum,$(foreach level,rsu_slice rsu_top,$(handoff_build_$(level))/final.odb \
	    $(addprefix $(call handoff_results,$(level))/6_final.,gds sdc))); \
	  echo; \
	  echo "checks"; \
	  cat $(HANDOFF_WORK)/rsu_slice_gds.txt $(HANDOFF_WORK)/rsu_top_gds.txt | sed 's/^/  /'; \
	  grep -h "views read back" $(HANDOFF_WORK)/rsu_slice_check.log $(HANDOFF_WORK)/rsu_top_check.log | sed 's/^/  /'; \
	  echo; \
	  echo "views (sha256)"; \
	  cd $(HANDOFF_STAGE) && $(call handoff_sum,$(foreach level,rsu_slice rsu_top,$(addprefix $(level)/,$(call handoff_views,$(level))))); \
	} > $(HANDOFF_STAGE)/manifest.txt
	test $$(grep -c "views read back" $(HANDOFF_STAGE)/manifest.txt) -eq 2

	rm -rf $(HANDOFF_OUT)/rsu_slice $(HANDOFF_OUT)/rsu_top $(HANDOFF_OUT)/logs $(HANDOFF_OUT)/manifest.txt
	mv $(HANDOFF_STAGE)/rsu_slice $(HANDOFF_STAGE)/rsu_top $(HANDOFF_STAGE)/logs $(HANDOFF_STAGE)/manifest.txt $(HANDOFF_OUT)/
	rmdir $(HANDOFF_STAGE)
	@echo "handoff: views of rsu_slice and rsu_top in $(HANDOFF_OUT), manifest $(HANDOFF_OUT)/manifest.txt"
