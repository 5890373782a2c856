# ------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Noctule-WCP
# ------------------------------------------------------------------

PYTHON   ?= python3
SIGNOFF  ?= signoff
# OUTLINE=compact selects the derivative's flow, sign-off configuration
# and output folders (flow/flow.mk).
CONFIG    = $(if $(filter compact,$(OUTLINE)),signoff/noctule_wcp_compact.toml,signoff/noctule_wcp.toml)
OUT       = $(if $(filter compact,$(OUTLINE)),build/signoff/compact,build/signoff)

RTL_FILES   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: all ci test model cases lint xcheck bench mutants signoff-ci early signoff picture
.PHONY: clock_check scan_shift vt_final vt_leakage scan_en_paths pin_table own_checks handoff

all: place

include flow/flow.mk

# ==================================================================
# Model and test vectors
# ==================================================================

model:
	cd model && $(PYTHON) test_model.py

# The committed vectors must be what the generator writes now.
cases:
	$(PYTHON) tests/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# ==================================================================
# RTL checks
# ==================================================================

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module noctule_wcp $(RTL_FILES) models/*.v

# Four-state simulation: no control output is unknown after the resets.
xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/xcheck.vvp -s noctule_wcp_xcheck_tb $(RTL_FILES) models/*.v tests/xcheck/noctule_wcp_xcheck_tb.sv
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/xcheck.log
	grep -q "^XCHECK PASS" build/xcheck/xcheck.log

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants,coverage --out $(OUT)/mutants

# ==================================================================
# Layout picture of the placed block
# ==================================================================

PICTURE_ODB ?= $(FLOW_RESULTS)/3_place.odb

picture:
	DUMP_ODB=$(PICTURE_ODB) DUMP_TXT=$(FLOW_WORK)/layout_boxes.txt openroad -no_splash -exit scripts/layout_dump.tcl
	$(PYTHON) scripts/layout_picture.py $(FLOW_WORK)/layout_boxes.txt runs/layout.png 1200

# ==================================================================
# Continuous integration
# ==================================================================

signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(OUT)/ci

early: place_global
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(OUT)/early

ci: model cases lint xcheck signoff-ci early floorplan_check power_sources_check

test: ci

# ==================================================================
# Project checks on the built block
# ==================================================================

FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_ODB ?= $(FINAL_ODB)

clock_check:
	env NOCTULE_CLOCK_ODB=$(abspath $(CLOCK_ODB)) \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_check.tcl RUN_LOG_NAME_STEM=clock_check

# Scan shift through every chain
SCAN_ODB    ?= $(FINAL_ODB)
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

scan_shift:
	SCAN_RESULTS=$(FLOW_RESULTS) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh $(SCAN_ODB)

vt_final:
	env VT_ODB=$(abspath $(FINAL_ODB)) VT_RVT_FLOOR=35 \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_final

# The shift mode's paths from scan_en at SS and FF, on the extraction
# that sign-off judged.
scan_en_paths:
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%%:*}; key=$${pair##*:}; \
	  spef=$$(ls $(HANDOFF_SIGNED)/parasitics/*$$key*.spef 2>/dev/null | head -1); \
	  if [ -z "$$spef" ]; then echo "no sign-off extraction for $$key in $(HANDOFF_SIGNED)/parasitics"; exit 1; fi; \
	  env SCAN_EN_SPEF=$$spef $(FLOW_ORFS) CORNERS=$$corner \
	    run RUN_SCRIPT=$(FLOW_ROOT)/scripts/scan_en_paths.tcl RUN_LOG_NAME_STEM=scan_en_paths_$$corner || exit 1; \
	done

# Leakage before the Vt recovery (6_1_fill, whose swaps the final stage
# applies) and after it (6_final), at TT and SS, one session each.
vt_leakage:
	for odb in 6_1_fill 6_final; do for corner in typical slow; do \
	  env LEAK_ODB=$(abspath $(FLOW_RESULTS))/$$odb.odb LEAK_OUT=$(abspath $(FLOW_REPORTS))/leakage_$${odb}_$$corner.txt \
	    $(FLOW_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(FLOW_ROOT)/scripts/vt_leakage.tcl RUN_LOG_NAME_STEM=leakage_$${odb}_$$corner || exit 1; \
	done; done
	cat $(FLOW_REPORTS)/leakage_*.txt

# The pin table of the integration notes (doc/pins.rst, a generated file)
# from the final database.
pin_table:
	PIN_ODB=$(abspath $(FINAL_ODB)) PIN_OUT=doc/pins.rst openroad -no_splash -exit scripts/pin_table.tcl

# Each check runs, and the target fails at the end if any of them failed.
own_checks:
	status=0; \
	for check in xcheck floorplan_check scan_shift clock_check vt_final; do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

# ==================================================================
# Hand-off views of the final block
# ==================================================================

# Written from the database and the extraction that sign-off judged
# (build/signoff/full), the timing views one session a corner and the SDC
# views one session a mode with all three corners. A view that fails to
# write fails the target, and so does the check that reads them back.
HANDOFF        = $(abspath $(if $(filter compact,$(OUTLINE)),build/handoff_compact,build/handoff))
HANDOFF_SIGNED = $(abspath $(OUT)/full)

.PHONY: handoff_check

handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%%:*}; key=$${pair##*:}; \
	  spef=$$(ls $(HANDOFF_SIGNED)/parasitics/*$$key*.spef 2>/dev/null | head -1); \
	  if [ -z "$$spef" ]; then echo "HANDOFF FAIL: no sign-off extraction for $$key in $(HANDOFF_SIGNED)/parasitics"; exit 1; fi; \
	  env NOCTULE_HANDOFF=$(HANDOFF) NOCTULE_SPEF=$$spef $(FLOW_ORFS) CORNERS=$$corner \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_view.tcl RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	  test -s $(HANDOFF)/noctule_wcp_$$corner.lib || { echo "HANDOFF FAIL: no timing view at $$corner"; exit 1; }; \
	  cp $$spef $(HANDOFF)/noctule_wcp_$$key.spef; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/noctule_wcp.gds
	mkdir -p $(HANDOFF)/sdc
	for mode in func shift; do \
	  env NOCTULE_HANDOFF=$(HANDOFF) NOCTULE_MODE=$$mode $(FLOW_ORFS) CORNERS='slow typical fast' \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	  test -s $(HANDOFF)/sdc/$$mode.sdc || { echo "HANDOFF FAIL: no SDC view of $$mode"; exit 1; }; \
	done
	for view in noctule_wcp.gds noctule_wcp.lef noctule_wcp.v noctule_wcp_pg.v; do \
	  test -s $(HANDOFF)/$$view || { echo "HANDOFF FAIL: $$view missing"; exit 1; }; \
	done
	ls -l $(HANDOFF) $(HANDOFF)/sdc
	$(MAKE) --no-print-directory handoff_check || { echo "HANDOFF FAIL: the views do not read back"; exit 1; }
	@echo "HANDOFF PASS: every view written and read back"

# The views read back as a chip flow reads them: sta with the netlist,
# the SPEF and SDC views, and the kit's Liberty as the flow reads it at
# each corner. Nothing else from the block's build or sign-off is read.
HANDOFF_CHECK = $(FLOW_LOGS)/handoff_check

handoff_check:
	mkdir -p $(HANDOFF_CHECK)
	$(FLOW_ORFS) print-SLOW_LIB_FILES print-TYPICAL_LIB_FILES print-FAST_LIB_FILES > $(HANDOFF_CHECK)/liberty.txt \
	  || { echo "HANDOFF CHECK FAIL: no Liberty lists from the flow"; exit 1; }
	scripts/handoff_check.sh $(HANDOFF) $(HANDOFF_CHECK)

# ==================================================================
# Full sign-off (hours; outside CI)
# ==================================================================

# The feed points that sign-off reads must be the floorplan's, the views
# are written from what sign-off judged, and the own checks run on the
# same database. The target fails if any of them fails.
signoff: final power_sources_check
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(OUT)/full || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status
