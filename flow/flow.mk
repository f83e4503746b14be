# ----------------------------------------------------------------------------
# flow.mk  Platform, synthesis and layout stages through placement
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
THREADS      ?= 8
FLOW_THREADS ?= $(THREADS)

PLATFORM_DIR := $(CURDIR)/build/platform/asap7
STAGE_DIR    ?= build/coronet_ce
ORFS_WORK    := $(CURDIR)/$(STAGE_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/coronet_ce/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/coronet_ce/base

RTL_SOURCES  := rtl/ce_pkg.sv $(filter-out rtl/ce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC          := constraints/coronet_ce.sdc
STAGE_COMMON := flow/load.tcl flow/settings.tcl $(FLOW_SETTINGS_EXTRA)

# DFFHQx4 has no scan twin, and the platform's own list would be replaced by
# the design configuration, so the whole list is given here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Layout stages run in the project root with these settings
STAGE_ENV := PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(STAGE_DIR) SDC_FILE=$(SDC) \
             FLOW_THREADS=$(FLOW_THREADS) FLOW_SETTINGS_EXTRA=$(FLOW_SETTINGS_EXTRA)
OPENROAD  := openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: platform synth floorplan pdn scan place check-floorplan check-tracks FORCE

platform:  build/platform/asap7/lef/asap7_tech_1x_201209.lef
synth:     $(STAGE_DIR)/1_synth.v
floorplan: $(STAGE_DIR)/2_1_floorplan.odb
pdn:       $(STAGE_DIR)/2_2_pdn.odb
scan:      $(STAGE_DIR)/2_3_scan.odb
place:     $(STAGE_DIR)/3_place.odb

# ============================================================================
# Input stamps
# ============================================================================

# A stamp holds the sha256 of a stage's inputs and is rewritten only when that
# changes, so a stage reruns on changed content and never on a touched file
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

KIT := $(FLOW_HOME)/platforms/asap7
$(eval $(call stamp,build/platform/inputs.sha256,scripts/make_platform.tcl $(KIT)/lef/asap7_tech_1x_201209.lef \
    $(KIT)/openRoad/make_tracks.tcl $(KIT)/setRC.tcl $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp))
$(eval $(call stamp,$(STAGE_DIR)/stamps/synth.sha256,$(RTL_SOURCES) $(SDC) flow/config.mk build/platform/inputs.sha256))
$(eval $(call stamp,$(STAGE_DIR)/stamps/floorplan.sha256,$(STAGE_DIR)/1_synth.v $(SDC) flow/floorplan.tcl $(STAGE_COMMON) build/platform/inputs.sha256))
$(eval $(call stamp,$(STAGE_DIR)/stamps/pdn.sha256,$(STAGE_DIR)/2_1_floorplan.odb flow/pdn.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/scan.sha256,$(STAGE_DIR)/2_2_pdn.odb $(SDC) flow/scan.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/place.sha256,$(STAGE_DIR)/2_3_scan.odb $(SDC) flow/place.tcl $(STAGE_COMMON)))

# ============================================================================
# Stages
# ============================================================================

build/platform/asap7/lef/asap7_tech_1x_201209.lef: build/platform/inputs.sha256
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/make_platform.tcl build/platform/asap7

$(STAGE_DIR)/logs:
	mkdir -p $@

# ORFS keeps its own time stamps, so its work folder starts empty
$(STAGE_DIR)/1_synth.v: $(STAGE_DIR)/stamps/synth.sha256 build/platform/asap7/lef/asap7_tech_1x_201209.lef | $(STAGE_DIR)/logs
	rm -rf $(ORFS_WORK)
	time $(MAKE) --no-print-directory -C $(FLOW_HOME) synth \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk CORONET_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) \
	    VERILOG_FILES="$(addprefix $(CURDIR)/,$(RTL_SOURCES))" \
	    NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)" 2>&1 | tee $(STAGE_DIR)/logs/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(STAGE_DIR)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(STAGE_DIR)/2_1_floorplan.odb: $(STAGE_DIR)/stamps/floorplan.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) NETLIST=$(STAGE_DIR)/1_synth.v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGE_DIR)/logs/2_1_floorplan.log

$(STAGE_DIR)/2_2_pdn.odb: $(STAGE_DIR)/stamps/pdn.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(STAGE_DIR)/logs/2_2_pdn.log

$(STAGE_DIR)/2_3_scan.odb: $(STAGE_DIR)/stamps/scan.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(STAGE_DIR)/logs/2_3_scan.log

$(STAGE_DIR)/3_place.odb: $(STAGE_DIR)/stamps/place.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGE_DIR)/logs/3_place.log

# ============================================================================
# Project checks
# ============================================================================

check-floorplan: $(STAGE_DIR)/3_place.odb
	$(STAGE_ENV) FLOORPLAN_DATABASE=$(STAGE_DIR)/2_1_floorplan.odb DATABASE=$(STAGE_DIR)/3_place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl

check-tracks: $(STAGE_DIR)/3_place.odb
	DATABASE=$(STAGE_DIR)/3_place.odb $(OPENROAD) scripts/check_track_share.tcl
