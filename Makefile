# ------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Noctule-WCP
# ------------------------------------------------------------------

PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG    = signoff/noctule_wcp.toml
OUT       = build/signoff

RTL_FILES   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: all ci test model cases lint xcheck bench mutants signoff-ci early signoff picture
.PHONY: clock_check scan_shift vt_final own_checks handoff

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

ci: model cases lint xcheck signoff-ci early floorplan_check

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
	SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh $(SCAN_ODB)

vt_final:
	env VT_ODB=$(abspath $(FINAL_ODB)) VT_RVT_FLOOR=35 \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_final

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

HANDOFF = $(abspath build/handoff)

handoff:
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	  env NOCTULE_HANDOFF=$(HANDOFF) $(FLOW_ORFS) CORNERS=$$corner \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_view.tcl RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds  $(HANDOFF)/noctule_wcp.gds
	cp $(FLOW_RESULTS)/6_final.v    $(HANDOFF)/noctule_wcp.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/noctule_wcp.spef
	cp constraints/noctule_wcp.sdc constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# ==================================================================
# Full sign-off (hours; outside CI)
# ==================================================================

signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(OUT)/full || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status
