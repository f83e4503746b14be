# ----------------------------------------------------------------------------
# checks.mk  Project checks of targets that sign-off does not measure
# ----------------------------------------------------------------------------

CHECK_STAGE       ?= $(STAGE_DIR)
CHECK_BUILD       ?= build/checks
CHECK_OPENROAD    := openroad -exit -no_init -threads 4

VT_DATABASE       ?= $(CHECK_STAGE)/3_place.odb
SCAN_DATABASE     ?= $(CHECK_STAGE)/3_place.odb
SCAN_NETLIST      ?=
CHAIN_REPORT      ?= $(CHECK_STAGE)/2_3_scan_chains.rpt
FOURSTATE_RTL     ?= rtl
FOURSTATE_NETLIST ?=
RESET_RTL         ?= rtl
RESET_SEEDS       ?= 1 2 3 4 5 6

.PHONY: check-vt fourstate scan-flush checks checks-bad reset-random

checks: check-vt fourstate scan-flush

# ============================================================================
# Checks
# ============================================================================

check-vt: $(VT_DATABASE)
	DATABASE=$(VT_DATABASE) $(CHECK_OPENROAD) scripts/check_vt_share.tcl

fourstate: $(FOURSTATE_NETLIST)
	RTL_DIR=$(FOURSTATE_RTL) NETLIST=$(FOURSTATE_NETLIST) scripts/fourstate.sh $(CHECK_BUILD)/fourstate

scan-flush: $(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(SCAN_DATABASE)) $(CHAIN_REPORT)
	NETLIST=$(SCAN_NETLIST) DATABASE=$(SCAN_DATABASE) CHAIN_REPORT=$(CHAIN_REPORT) \
	    scripts/scan_flush.sh $(CHECK_BUILD)/scan_flush

# Reset tests of the bench from random register and memory contents
reset-random:
	RTL_DIR=$(RESET_RTL) SEEDS="$(RESET_SEEDS)" scripts/reset_random.sh $(CHECK_BUILD)/reset_random

# ============================================================================
# Bad inputs
# ============================================================================

# Each check must fail on its own bad input, with the failure it exists for
CASES := $(CHECK_BUILD)/cases

define expect_failure
	@if $(2) > $(CASES)/$(1).log 2>&1; then cat $(CASES)/$(1).log; echo "FAIL: $(1) passed its bad input"; exit 1; fi
	@cat $(CASES)/$(1).log
	@grep -q -E '$(3)' $(CASES)/$(1).log || { echo "FAIL: $(1) failed for another reason"; exit 1; }
endef

checks-bad: $(VT_DATABASE) $(SCAN_DATABASE) $(CHAIN_REPORT)
	@mkdir -p $(CASES)
	SOURCE=$(VT_DATABASE) TARGET=$(CASES)/vt_slvt_heavy.odb $(CHECK_OPENROAD) tests/cases/vt_slvt_heavy.tcl
	$(call expect_failure,check_vt,DATABASE=$(CASES)/vt_slvt_heavy.odb $(CHECK_OPENROAD) scripts/check_vt_share.tcl,^FAIL: SLVT is)
	tests/cases/fourstate_unreset_flop.sh $(CASES)/unreset_rtl
	$(call expect_failure,fourstate,RTL_DIR=$(CASES)/unreset_rtl scripts/fourstate.sh $(CASES)/fourstate,^FAIL: .* is x)
	SOURCE=$(SCAN_DATABASE) TARGET=$(CASES)/scan_swapped.v $(CHECK_OPENROAD) tests/cases/scan_swapped_links.tcl
	$(call expect_failure,scan_flush,NETLIST=$(CASES)/scan_swapped.v CHAIN_REPORT=$(CHAIN_REPORT) scripts/scan_flush.sh $(CASES)/scan_flush,chains do not flush as reported)
	SOURCE=$(SCAN_DATABASE) TARGET=$(CASES)/column_blocked.odb $(CHECK_OPENROAD) tests/cases/column_blocked.tcl
	$(call expect_failure,column_crossings,DATABASE=$(CASES)/column_blocked.odb $(CHECK_OPENROAD) scripts/column_crossings.tcl,^FAIL: 1 columns crossed)
	SOURCE=$(SCAN_DATABASE) TARGET=$(CASES)/turned_macro.odb $(CHECK_OPENROAD) tests/cases/floorplan_turned_macro.tcl
	$(call expect_failure,check_floorplan,$(STAGE_ENV) FLOORPLAN_DATABASE=$(CHECK_STAGE)/2_1_floorplan.odb DATABASE=$(CASES)/turned_macro.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl,^FAIL: .*u_tag_sram.* is turned)
	SOURCE=$(SCAN_DATABASE) TARGET=$(CASES)/banks_abutting.odb $(CHECK_OPENROAD) tests/cases/floorplan_banks_abutting.tcl
	$(call expect_failure,check_floorplan_stack,$(STAGE_ENV) FLOORPLAN_DATABASE=$(CHECK_STAGE)/2_1_floorplan.odb DATABASE=$(CASES)/banks_abutting.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl,^FAIL: .*u_conn_sram1.* stands 0.000 um above)
	SOURCE=$(SCAN_DATABASE) TARGET=$(CASES)/bay_rows_cut.odb $(CHECK_OPENROAD) tests/cases/floorplan_bay_rows_cut.tcl
	$(call expect_failure,check_floorplan_rows,$(STAGE_ENV) FLOORPLAN_DATABASE=$(CHECK_STAGE)/2_1_floorplan.odb DATABASE=$(CASES)/bay_rows_cut.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl,^FAIL: bay 0 .* row levels have no row)
	SOURCE=$(SCAN_DATABASE) TARGET=$(CASES)/revision_tie_removed.odb $(CHECK_OPENROAD) tests/cases/floorplan_revision_tie_removed.tcl
	$(call expect_failure,check_floorplan_tie_removed,$(STAGE_ENV) FLOORPLAN_DATABASE=$(CHECK_STAGE)/2_1_floorplan.odb DATABASE=$(CASES)/revision_tie_removed.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl,^FAIL: revision bit 0: no u_(hi|lo))
	SOURCE=$(SCAN_DATABASE) TARGET=$(CASES)/revision_tie_apart.odb $(CHECK_OPENROAD) tests/cases/floorplan_revision_tie_apart.tcl
	$(call expect_failure,check_floorplan_tie_apart,$(STAGE_ENV) FLOORPLAN_DATABASE=$(CHECK_STAGE)/2_1_floorplan.odb DATABASE=$(CASES)/revision_tie_apart.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl,^FAIL: revision bit 5: 20\.[0-9]+ um apart)
	$(call expect_failure,power_sources,openroad -python -exit scripts/power_sources.py $(CHECK_STAGE)/2_2_pdn.odb tests/cases/power_sources_release_1_1.toml check,^FAIL: the feed points of .* disagree with the grid)
	openroad -python -exit scripts/base_checksum.py $(CHECK_STAGE)/6_final.odb $(CASES)/base_checksum.txt
	openroad -python -exit tests/cases/base_checksum_moved_cell.py $(CHECK_STAGE)/6_final.odb $(CASES)/moved_cell.odb
	$(call expect_failure,base_checksum,openroad -python -exit scripts/base_checksum.py $(CASES)/moved_cell.odb --check $(CASES)/base_checksum.txt --result $(CASES)/base_checksum_check.txt,^instances +differs)
	$(call expect_failure,check_revision_expected,openroad -python -exit scripts/check_revision.py $(CHECK_STAGE)/6_final.odb 0x01,^FAIL: revision 0x02 from .* 0x01 expected)
	openroad -python -exit tests/cases/revision_tie_moved.py $(CHECK_STAGE)/6_final.odb $(CASES)/revision_flipped.odb $(CASES)/revision_crossed.odb
	$(call expect_failure,check_revision_flipped,openroad -python -exit scripts/check_revision.py $(CASES)/revision_flipped.odb rtl/ce_config.sv,^FAIL: revision 0x03 from .* 0x01 expected)
	$(call expect_failure,check_revision_crossed,openroad -python -exit scripts/check_revision.py $(CASES)/revision_crossed.odb rtl/ce_config.sv,^  revision bit 2: .* driven by u_config.u_revision.g_bit\[3\].u_hi)
	$(PYTHON_EXE) tests/cases/gds_moved_shape.py $(CHECK_STAGE)/6_final.gds $(CASES)/moved_shape.gds
	$(call expect_failure,gds_layers,$(PYTHON_EXE) scripts/gds_layers.py $(CASES)/moved_shape.gds $(CHECK_STAGE)/6_final.gds,^masks: 30/0$$)
	$(call expect_failure,changed_cones_structure,python3 scripts/changed_cones.py $(CONES_CASES)/base.v $(CONES_CASES)/gate_type.v,^differs +register +count_q\[1\] +D$$)
	$(call expect_failure,changed_cones_function,python3 scripts/changed_cones.py $(CONES_CASES)/base.v $(CONES_CASES)/gate_type.v --liberty $(CONES_LIBERTY),^differs +register +count_q\[1\] +D$$)
	$(call expect_failure,changed_cones_unparsed,python3 scripts/changed_cones.py $(CONES_CASES)/base.v $(CONES_CASES)/unparsed_line.v,^FAIL: .*unparsed_line.v:43: cannot parse)
	@echo "checks-bad: 18 checks failed on their bad inputs"

# ============================================================================
# Changed cones
# ============================================================================

# Registers, clock gates, macro inputs and output ports whose fan-in cones
# differ between two synthesized netlists. The cones are compared by function,
# because a changed constant makes ABC map most of the design differently.
# A difference is the expected result, so only a netlist that cannot be read
# (status 2) fails the target.
BASE    ?= build/coronet_ce/1_synth.v
CHANGED ?=

# A shell pattern, expanded when the recipe runs after the platform is built
CONES_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*
CONES_CASES   := tests/cases/changed_cones

.PHONY: changed-cones

changed-cones: $(BASE) $(CHANGED) platform
	@test -n "$(CHANGED)" || { echo "FAIL: CHANGED names no netlist"; exit 1; }
	@mkdir -p $(CHECK_BUILD)
	status=0; python3 scripts/changed_cones.py $(BASE) $(CHANGED) --liberty $(CONES_LIBERTY) \
	    > $(CHECK_BUILD)/changed_cones.txt || status=$$?; \
	    cat $(CHECK_BUILD)/changed_cones.txt; test $$status -le 1

# ============================================================================
# Base checksums
# ============================================================================

BASE_RECORD  := runs/base_checksum.txt
BASE_VERDICT ?= $(CHECK_BUILD)/base_checksum_check.txt

.PHONY: base-checksum base-checksum-check check-revision gds-layers

base-checksum: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.gds
	openroad -python -exit scripts/base_checksum.py $< $(BASE_RECORD) --gds $(STAGE_DIR)/6_final.gds

# Fails when the instances or the outline and pins differ. When only the
# wires differ it passes and writes that verdict, since every metal and via
# mask of the change is then new.
base-checksum-check: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.gds $(BASE_RECORD)
	openroad -python -exit scripts/base_checksum.py $< --check $(BASE_RECORD) --result $(BASE_VERDICT) \
	    --gds $(STAGE_DIR)/6_final.gds

# ============================================================================
# Revision byte
# ============================================================================

REVISION_DATABASE ?= $(CHECK_STAGE)/6_final.odb
REVISION_EXPECTED ?= rtl/ce_config.sv

check-revision: $(REVISION_DATABASE)
	openroad -python -exit scripts/check_revision.py $(REVISION_DATABASE) $(REVISION_EXPECTED)

# ============================================================================
# GDS mask list
# ============================================================================

GDS_CHANGE ?=
GDS_BASE   ?= $(CHECK_STAGE)/6_final.gds
GDS_MASKS  ?= $(CHECK_BUILD)/gds_masks.txt

# The comparison exits 1 when a layer differs, which is the normal answer
# for a change, so only its exit 2 (no comparison) stops make
gds-layers: $(GDS_CHANGE) $(GDS_BASE) | platform
	@test -n "$(GDS_CHANGE)" || { echo "FAIL: GDS_CHANGE names no GDS"; exit 1; }
	mkdir -p $(dir $(GDS_MASKS))
	status=0; \
	$(PYTHON_EXE) scripts/gds_layers.py $(GDS_CHANGE) $(GDS_BASE) --names $(PLATFORM_DIR)/KLayout/asap7.lyp \
	    --out $(GDS_MASKS) || status=$$?; \
	test $$status -le 1

# ============================================================================
# Floorplan picture
# ============================================================================

PICTURE_DATABASE ?= $(CHECK_STAGE)/6_final.odb

.PHONY: floorplan-picture

floorplan-picture: $(PICTURE_DATABASE)
	mkdir -p $(CHECK_BUILD)
	DATABASE=$(PICTURE_DATABASE) BOXES=$(CHECK_BUILD)/floorplan_boxes.txt $(CHECK_OPENROAD) scripts/floorplan_boxes.tcl
	$(PYTHON_EXE) scripts/floorplan_picture.py $(CHECK_BUILD)/floorplan_boxes.txt runs/floorplan.png 1600

# ============================================================================
# Placed picture
# ============================================================================

PLACED_DATABASE ?= $(CHECK_STAGE)/3_place.odb

.PHONY: placed-picture

placed-picture: $(PLACED_DATABASE)
	mkdir -p $(CHECK_BUILD)
	DATABASE=$(PLACED_DATABASE) BOXES=$(CHECK_BUILD)/placed_boxes.txt $(CHECK_OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(CHECK_BUILD)/placed_boxes.txt runs/placed.png 1600

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: check-port-arcs top-access

# Port arcs of every Liberty corner against the interface specification
ARCS_HANDOFF ?= $(HANDOFF_DIR)

check-port-arcs: $(ARCS_HANDOFF)/SHA256SUMS
	status=0; \
	for corner in SS TT FF; do \
	    python3 scripts/port_arcs.py $(ARCS_HANDOFF)/coronet_ce_$$corner.lib || status=1; \
	done; \
	exit $$status

# Test top routed to every pin of a block LEF, once for each offset (um) of
# the block from the top's track grid
LEF                ?= $(HANDOFF_DIR)/coronet_ce.lef
TOP_ACCESS_OFFSETS ?= 0 0.008 0.016 0.024

$(HANDOFF_DIR)/coronet_ce.lef: $(HANDOFF_DIR)/SHA256SUMS
	@test -f $@

top-access: platform $(LEF)
	status=0; \
	for offset in $(TOP_ACCESS_OFFSETS); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	        tests/cases/top_access/run.sh $(LEF) $(CHECK_BUILD)/top_access/$$offset $$offset || status=1; \
	done; \
	exit $$status
