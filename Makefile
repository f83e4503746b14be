# ------------------------------------------------------------------------------
# Makefile  Coronet-CE build, checks, sign-off and hand-off
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
DESIGN       := coronet_ce
CONFIG       := signoff/$(DESIGN).toml
BUILD        := build
THREADS      ?= 8

.PHONY: all model lint bench reset-values ci ci-function ci-flow ci-early signoff power-sources power-sources-check check-tracks-final check-vt-final scan-flush-final layout-picture clean

all: place

# ------------------------------------------------------------------------------
# Physical flow stages
# ------------------------------------------------------------------------------
include flow/flow.mk

# ------------------------------------------------------------------------------
# Project checks of targets that sign-off does not measure
# ------------------------------------------------------------------------------
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------
model:
	$(MAKE) -C model all

# ------------------------------------------------------------------------------
# RTL lint and local bench runs
# ------------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES  := $(wildcard tb/models/*.sv) $(wildcard tb/*.sv)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl --top-module $(DESIGN) $(RTL_FILES) tb/models/*.sv tests/unit/ICGx1_ASAP7_75t_R.sv tests/unit/TIEHIx1_ASAP7_75t_R.sv tests/unit/TIELOx1_ASAP7_75t_R.sv

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS)

# Identifier, DEFAULT_RANGE and the generation words written by the sweep,
# after power-up and after a core reset
RESET_VALUES_BUILD := $(BUILD)/reset_values
RESET_VALUES_CELLS := $(addprefix tests/unit/,ICGx1_ASAP7_75t_R.sv TIEHIx1_ASAP7_75t_R.sv TIELOx1_ASAP7_75t_R.sv)

reset-values:
	@mkdir -p $(RESET_VALUES_BUILD)
	iverilog -g2012 -o $(RESET_VALUES_BUILD)/bench.vvp -s reset_values_tb -I rtl $(RTL_FILES) tb/models/*.sv \
	    $(RESET_VALUES_CELLS) tests/reset_values/reset_values_tb.sv > $(RESET_VALUES_BUILD)/build.log 2>&1 \
	    || { cat $(RESET_VALUES_BUILD)/build.log; echo "FAIL: reset-values does not build"; exit 1; }
	vvp -n $(RESET_VALUES_BUILD)/bench.vvp > $(RESET_VALUES_BUILD)/run.log 2>&1 \
	    || { tail -20 $(RESET_VALUES_BUILD)/run.log; echo "FAIL: vvp ended with an error"; exit 1; }
	@grep -E "^(FAIL|ERROR|TEST|sweep|ID|DEFAULT_RANGE|open)" $(RESET_VALUES_BUILD)/run.log
	@! grep -q -E "^(FAIL|ERROR)" $(RESET_VALUES_BUILD)/run.log \
	    && [ "$$(grep -E '^TEST (PASS|FAIL)' $(RESET_VALUES_BUILD)/run.log | tail -1)" = "TEST PASS" ] \
	    || { echo "FAIL: reset-values (see $(RESET_VALUES_BUILD)/run.log)"; exit 1; }
	@echo "PASS: reset-values"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# CI judges the global placement by its netlist, rows, pins, supplies and
# constraints, never by its timing, so the stage runs there without its
# timing-driven pass. The place stage keeps that pass in every run.
ci ci-flow ci-early: export UNTIMED_GLOBAL_PLACEMENT = 1

ci: ci-function ci-flow ci-early reset-values
	@echo "ci: 4 passed, 0 failed"

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

# The flow in CI ends at global placement
ci-flow: $(STAGE_DIR)/3_1_gplace.odb
	$(STAGE_ENV) FLOORPLAN_DATABASE=$(STAGE_DIR)/2_1_floorplan.odb DATABASE=$< GLOBAL_PLACEMENT=1 \
	    $(OPENROAD) scripts/check_floorplan.tcl
	DATABASE=$< $(OPENROAD) scripts/check_track_share.tcl
	DATABASE=$< $(OPENROAD) scripts/column_crossings.tcl

ci-early: $(STAGE_DIR)/3_1_gplace.odb
	signoff run $(CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff_early

# ------------------------------------------------------------------------------
# Full sign-off and hand-off views
# ------------------------------------------------------------------------------
# Every stage to GDS, the hand-off views, the sign-off command and, beside
# it, the project's own checks on the routed design. A failing check does not
# stop the others, and the target fails at the end if any did. SIGNOFF_FLAGS
# passes --record to the sign-off run of a closing build.
FINAL_CHECKS := check-floorplan check-crossings check-macro-access check-tracks-final check-vt-final fourstate scan-flush-final \
                check-port-arcs check-revision

signoff: final handoff
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory power-sources power-sources-check
	rc=0; \
	( status=0; for check in $(FINAL_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "check $$check failed"; status=1; }; done; \
	  exit $$status ) > $(BUILD)/final_checks.log 2>&1 & checks=$$!; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || rc=1; \
	wait $$checks || rc=1; \
	cat $(BUILD)/final_checks.log; \
	exit $$rc

# The IR-drop feed points of the configuration come from the build's grid,
# and the database that sign-off reads must have a strap end at each
power-sources: $(STAGE_DIR)/2_2_pdn.odb
	openroad -python -exit scripts/power_sources.py $< $(CONFIG) write

power-sources-check: $(STAGE_DIR)/6_final.odb
	openroad -python -exit scripts/power_sources.py $< $(CONFIG) check

check-tracks-final: $(STAGE_DIR)/6_final.odb
	DATABASE=$(STAGE_DIR)/6_final.odb $(OPENROAD) scripts/check_track_share.tcl

check-vt-final: $(STAGE_DIR)/6_final.odb
	$(MAKE) --no-print-directory check-vt VT_DATABASE=$(STAGE_DIR)/6_final.odb

scan-flush-final: $(STAGE_DIR)/6_final.odb
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(STAGE_DIR)/6_final.v SCAN_DATABASE=$(STAGE_DIR)/6_final.odb \
	    CHAIN_REPORT=$(STAGE_DIR)/4_cts_scan_chains.rpt

# Picture of the routed layout, metal layers M4 to M7
layout-picture: $(STAGE_DIR)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $(STAGE_DIR)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp \
	    $(STAGE_DIR)/6_final.png 2400 40,50,60,70,100

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/bench $(BUILD)/signoff
