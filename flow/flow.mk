# ------------------------------------------------------------------
# flow.mk  Physical design targets of the block
# ------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_CORES   := 8

# Outline: base, requirement 13's strip at 52% (the default and release
# 1.0), or compact, the derivative of release 1.1. Each has a results
# folder of its own.
OUTLINE      ?= base
ifeq ($(filter $(OUTLINE),base compact),)
$(error OUTLINE is base or compact, not '$(OUTLINE)')
endif
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/noctule_wcp/$(OUTLINE)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/noctule_wcp/$(OUTLINE)
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/noctule_wcp/$(OUTLINE)

# Each outline's sign-off feed points, written from its own floorplan
ifeq ($(OUTLINE),compact)
FLOW_POWER_TOML = signoff/noctule_wcp_compact.power.toml
else
FLOW_POWER_TOML = signoff/noctule_wcp.power.toml
endif

# The platform sets its own list, so ours goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow rebuilds a stage when an input is newer than its result, and a
# fresh checkout writes every file anew. Tracked files are therefore dated
# by their last commit first, so that a stage reruns only when the content
# of an input changed.
FLOW_RESTAMPED := $(shell $(FLOW_ROOT)/scripts/restamp.sh && echo yes)
ifneq ($(FLOW_RESTAMPED),yes)
$(warning Files keep their own dates: scripts/restamp.sh failed.)
endif

# The flow's own rules know the power grid and macro scripts as inputs,
# but not the other hook scripts. A stage result older than one of its
# hooks is removed here, so that it and every later stage are built again.
FLOW_HOOKS = 2_1_floorplan.odb:scan_swap.tcl \
             3_1_place_gp_skip_io.odb:scan_stitch.tcl \
             3_2_place_iop.odb:pins.tcl \
             3_5_place_dp.odb:place_repair.tcl \
             4_1_cts.odb:pre_cts.tcl,post_cts.tcl,scan_reorder.tcl \
             5_1_grt.odb:grt_repair.tcl
FLOW_SWEPT := $(shell $(FLOW_ROOT)/scripts/sweep_hooks.sh $(FLOW_RESULTS) $(FLOW_DIR) $(FLOW_HOOKS) || echo failed)
ifneq ($(filter failed,$(FLOW_SWEPT)),)
$(error scripts/sweep_hooks.sh failed)
endif
ifneq ($(strip $(FLOW_SWEPT)),)
$(info Stage results older than their hook scripts, built again: $(FLOW_SWEPT))
endif

# Another file list, such as a frozen copy of the RTL, may replace rtl/*.sv.
FLOW_RTL     ?=

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
            WORK_HOME=$(FLOW_WORK) \
            NUM_CORES=$(FLOW_CORES) \
            FLOW_VARIANT=$(OUTLINE) \
            NOCTULE_OUTLINE=$(OUTLINE) \
            DONT_USE_CELLS='$(FLOW_DONT_USE)' \
            $(if $(FLOW_RTL),VERILOG_FILES='$(FLOW_RTL)')

# A recipe that fails part way leaves no result that looks up to date
# (the ECO stage writes 5_route_pre_eco before it reads its verdicts).
.DELETE_ON_ERROR:

.PHONY: synth floorplan place_global place cts global_route route eco vt_recover final
.PHONY: ir_floorplan power_sources power_sources_check power_sources_update floorplan_check place_report clean_flow

# ==================================================================
# Stages
# ==================================================================

synth:
	$(FLOW_ORFS) synth

floorplan:
	$(FLOW_ORFS) floorplan

place_global:
	$(FLOW_ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place:
	$(FLOW_ORFS) place

cts:
	$(FLOW_ORFS) cts

global_route:
	$(FLOW_ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route:
	$(FLOW_ORFS) route

# The ECO stage repairs the routed block on its own extraction and routes
# the whole block again in detail along its global routes. It always starts from the routed block
# (5_3_fillcell), which is also kept as 5_route_pre_eco, whose date tells
# whether the ECO has run on the current route. 5_route becomes the ECO's
# result only if eco_route.tcl judged it no worse than the routed block.
# A kept result goes through the ECO a second time, on the first pass's
# own extraction, where that extraction leaves setup or hold under 3 ps
# (eco_margin.txt, written by eco_route.tcl): in run F8 the first pass
# read +15.1 ps of setup on its estimates and -20.9 ps once routed and
# extracted, on two endpoints. A first pass that split clock nets is
# carried to the second pass unjudged, and the second pass's verdict,
# against the first pass's start, decides between the two passes' result
# and the routed block. A kept second pass whose margin is thin goes
# through a third pass on its own extraction, judged against its own
# start: in run F18 the second pass read +15.1 ps of setup by estimate
# and -6.5 ps once routed.
$(FLOW_RESULTS)/5_route_pre_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_clock.tcl
	rm -f $(FLOW_RESULTS)/eco_verdict.txt $(FLOW_RESULTS)/eco_verdict_1.txt $(FLOW_RESULTS)/eco_margin.txt \
	  $(FLOW_RESULTS)/eco_reference.txt $(FLOW_RESULTS)/eco_clock_split.txt
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	env ECO_SPEF=$(FLOW_RESULTS)/5_route.spef \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $@
	verdict=$$(cat $(FLOW_RESULTS)/eco_verdict.txt) && echo "ECO $$verdict" && \
	if [ "$$verdict" = kept ] || [ "$$verdict" = carried ]; then \
	  first=$$verdict; \
	  cp $(FLOW_RESULTS)/5_route_eco.odb $(FLOW_RESULTS)/5_route.odb; \
	  cp $(FLOW_RESULTS)/5_route_eco.spef $(FLOW_RESULTS)/5_route_pass1.spef; \
	  mv $(FLOW_RESULTS)/eco_verdict.txt $(FLOW_RESULTS)/eco_verdict_1.txt; \
	  if [ "$$first" = kept ]; then \
	    margin=$$(cat $(FLOW_RESULTS)/eco_margin.txt) && \
	    if [ "$$margin" = enough ]; then echo "ECO second pass not needed: setup and hold at 3 ps or more"; exit 0; \
	    elif [ "$$margin" != thin ]; then echo "ECO margin unreadable: $$margin" >&2; exit 1; fi; \
	  fi; \
	  env ECO_SPEF=$(FLOW_RESULTS)/5_route_pass1.spef ECO_PASS=2 \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_2 || exit 1; \
	  verdict=$$(cat $(FLOW_RESULTS)/eco_verdict.txt) && echo "ECO second pass $$verdict" && \
	  if [ "$$verdict" = kept ]; then \
	    cp $(FLOW_RESULTS)/5_route_eco.odb $(FLOW_RESULTS)/5_route.odb; \
	    margin=$$(cat $(FLOW_RESULTS)/eco_margin.txt) && \
	    if [ "$$margin" = thin ]; then \
	      cp $(FLOW_RESULTS)/5_route_eco.spef $(FLOW_RESULTS)/5_route_pass2.spef; \
	      env ECO_SPEF=$(FLOW_RESULTS)/5_route_pass2.spef ECO_PASS=3 \
	        $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_3 || exit 1; \
	      verdict=$$(cat $(FLOW_RESULTS)/eco_verdict.txt) && echo "ECO third pass $$verdict" && \
	      if [ "$$verdict" = kept ]; then \
	        cp $(FLOW_RESULTS)/5_route_eco.odb $(FLOW_RESULTS)/5_route.odb; \
	      elif [ "$$verdict" != rejected ]; then \
	        echo "ECO verdict unreadable: $$verdict" >&2; exit 1; \
	      fi; \
	    elif [ "$$margin" != enough ]; then echo "ECO margin unreadable: $$margin" >&2; exit 1; fi; \
	  elif [ "$$verdict" = rejected ] && [ "$$first" = carried ]; then \
	    cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb; \
	  elif [ "$$verdict" != rejected ]; then \
	    echo "ECO verdict unreadable: $$verdict" >&2; exit 1; \
	  fi; \
	elif [ "$$verdict" = rejected ]; then \
	  cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb; \
	else \
	  echo "ECO verdict unreadable: $$verdict" >&2; exit 1; \
	fi

eco: route
	$(MAKE) -f $(FLOW_DIR)/flow.mk $(FLOW_RESULTS)/5_route_pre_eco.odb

# The recovery stage chooses its swaps on the filled database and makes
# the final report run again, which applies them.
vt_recover: eco
	$(FLOW_ORFS) $(FLOW_RESULTS)/6_1_fill.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/vt_recover.tcl RUN_LOG_NAME_STEM=vt_recover
	rm -f $(FLOW_LOGS)/6_report.log

final: vt_recover
	$(FLOW_ORFS) finish

# ==================================================================
# Analyses
# ==================================================================

# Scripts run in the flow's environment (views, corners, folders).
ir_floorplan: floorplan
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/ir_floorplan.tcl RUN_LOG_NAME_STEM=ir_floorplan

# The bump feed points for sign-off's drop analysis follow the floorplan
# and its grid. power_sources writes them in the build; the committed copy,
# which sign-off reads, must be the same file, and power_sources_check
# fails where it is not (CI and make signoff run it). power_sources_update
# writes the committed copy anew after a change of the floorplan.
power_sources: floorplan
	env NOCTULE_POWER_TOML=$(notdir $(FLOW_POWER_TOML)) \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/power_sources.tcl RUN_LOG_NAME_STEM=power_sources

power_sources_check: power_sources
	@if diff -u $(FLOW_ROOT)/$(FLOW_POWER_TOML) $(FLOW_REPORTS)/power_sources.toml; then \
	  echo "POWER SOURCES PASS: $(FLOW_POWER_TOML) is the floorplan's"; \
	else \
	  echo "POWER SOURCES FAIL: $(FLOW_POWER_TOML) differs from the floorplan's feed points (make power_sources_update)"; \
	  exit 1; \
	fi

power_sources_update: power_sources
	cp $(FLOW_REPORTS)/power_sources.toml $(FLOW_ROOT)/$(FLOW_POWER_TOML)

place_report: place
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/place_report.tcl RUN_LOG_NAME_STEM=place_report

# CI checks the database after global placement, the first with pins and
# chains; FLOW_CHECK_ODB names a later one.
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

floorplan_check: place_global
	env CHECK_ODB=$(FLOW_CHECK_ODB) \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	env VT_ODB=$(FLOW_CHECK_ODB) \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share

clean_flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
