# ----------------------------------------------------------------------------
# flow.mk  Platform, synthesis, layout stages and hand-off views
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

.PHONY: platform synth floorplan pdn scan gplace place cts grt route hold eco clock final handoff \
        check-floorplan check-tracks check-crossings check-macro-access FORCE

platform:  build/platform/asap7/lef/asap7_tech_1x_201209.lef
synth:     $(STAGE_DIR)/1_synth.v
floorplan: $(STAGE_DIR)/2_1_floorplan.odb
pdn:       $(STAGE_DIR)/2_2_pdn.odb
scan:      $(STAGE_DIR)/2_3_scan.odb
gplace:    $(STAGE_DIR)/3_1_gplace.odb
place:     $(STAGE_DIR)/3_place.odb
cts:       $(STAGE_DIR)/4_cts.odb
grt:       $(STAGE_DIR)/5_1_grt.odb
route:     $(STAGE_DIR)/5_2_route.odb
hold:      $(STAGE_DIR)/5_2_hold.odb
eco:       $(STAGE_DIR)/5_3_eco.odb
clock:     $(STAGE_DIR)/5_4_clock.odb
final:     $(STAGE_DIR)/6_final.gds
handoff:   $(STAGE_DIR)/handoff/SHA256SUMS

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
# The netlist does not depend on the SDC, since config.mk gives ABC its period
$(eval $(call stamp,$(STAGE_DIR)/stamps/synth.sha256,$(RTL_SOURCES) flow/config.mk flow/synth_canonicalize.tcl build/platform/inputs.sha256))
$(eval $(call stamp,$(STAGE_DIR)/stamps/floorplan.sha256,$(STAGE_DIR)/1_synth.v $(SDC) flow/floorplan.tcl $(STAGE_COMMON) build/platform/inputs.sha256))
$(eval $(call stamp,$(STAGE_DIR)/stamps/pdn.sha256,$(STAGE_DIR)/2_1_floorplan.odb flow/pdn.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/scan.sha256,$(STAGE_DIR)/2_2_pdn.odb $(SDC) flow/scan.tcl flow/scan_stitch.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/gplace.sha256,$(STAGE_DIR)/2_3_scan.odb $(SDC) flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl $(STAGE_DIR)/stamps/gplace_mode $(STAGE_COMMON)))

# The global placement's own stage runs with or without its timing-driven
# pass, and the mode joins its stamp, so CI's untimed database is redone for
# any other run
$(STAGE_DIR)/stamps/gplace_mode: FORCE
	@mkdir -p $(dir $@)
	@echo "$(if $(filter 1,$(UNTIMED_GLOBAL_PLACEMENT)),untimed,timing-driven)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call stamp,$(STAGE_DIR)/stamps/place.sha256,$(STAGE_DIR)/2_3_scan.odb $(SDC) flow/global_place.tcl flow/spares.tcl flow/place.tcl flow/scan_stitch.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/cts.sha256,$(STAGE_DIR)/3_place.odb $(SDC) flow/cts.tcl flow/scan_leaf_order.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/grt.sha256,$(STAGE_DIR)/4_cts.odb $(SDC) flow/global_route.tcl flow/pin_margin.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/route.sha256,$(STAGE_DIR)/5_1_grt.odb $(SDC) flow/detail_route.tcl flow/pin_access.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/hold.sha256,$(STAGE_DIR)/5_2_route.odb $(SDC) flow/hold_eco.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/eco.sha256,$(STAGE_DIR)/5_2_hold.odb $(SDC) flow/eco.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/clock.sha256,$(STAGE_DIR)/5_3_eco.odb $(SDC) flow/clock_eco.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/final.sha256,$(STAGE_DIR)/5_4_clock.odb $(SDC) flow/final.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(STAGE_DIR)/stamps/handoff.sha256,$(addprefix $(STAGE_DIR)/6_final.,odb gds v spef) $(SDC) flow/views.tcl $(STAGE_COMMON)))

# ============================================================================
# Stages
# ============================================================================

build/platform/asap7/lef/asap7_tech_1x_201209.lef: build/platform/inputs.sha256
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/make_platform.tcl build/platform/asap7

$(STAGE_DIR)/logs:
	mkdir -p $@

# ORFS keeps its own time stamps, so its work folder starts empty. Its rule
# for the netlist and its SDC is not a grouped target, and make's synth goal
# runs Yosys twice, so the netlist is made first.
$(STAGE_DIR)/1_synth.v: $(STAGE_DIR)/stamps/synth.sha256 build/platform/asap7/lef/asap7_tech_1x_201209.lef | $(STAGE_DIR)/logs
	rm -rf $(ORFS_WORK)
	for goal in $(ORFS_RESULTS)/1_2_yosys.v synth; do \
	    time $(MAKE) --no-print-directory -C $(FLOW_HOME) $$goal \
	        DESIGN_CONFIG=$(CURDIR)/flow/config.mk CORONET_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) \
	        VERILOG_FILES="$(addprefix $(CURDIR)/,$(RTL_SOURCES))" \
	        NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)" 2>&1 | tee -a $(STAGE_DIR)/logs/1_synth.log; \
	done
	cp $(ORFS_REPORTS)/synth_stat.txt $(STAGE_DIR)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(STAGE_DIR)/2_1_floorplan.odb: $(STAGE_DIR)/stamps/floorplan.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) NETLIST=$(STAGE_DIR)/1_synth.v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGE_DIR)/logs/2_1_floorplan.log

$(STAGE_DIR)/2_2_pdn.odb: $(STAGE_DIR)/stamps/pdn.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(STAGE_DIR)/logs/2_2_pdn.log

$(STAGE_DIR)/2_3_scan.odb: $(STAGE_DIR)/stamps/scan.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(STAGE_DIR)/logs/2_3_scan.log

# A stage of its own for runs that stop at global placement. The place stage
# repeats it in its own session and starts from the scan database.
$(STAGE_DIR)/3_1_gplace.odb: $(STAGE_DIR)/stamps/gplace.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(STAGE_DIR)/logs/3_1_gplace.log

$(STAGE_DIR)/3_place.odb: $(STAGE_DIR)/stamps/place.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGE_DIR)/logs/3_place.log

$(STAGE_DIR)/4_cts.odb: $(STAGE_DIR)/stamps/cts.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(STAGE_DIR)/logs/4_cts.log

$(STAGE_DIR)/5_1_grt.odb: $(STAGE_DIR)/stamps/grt.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(STAGE_DIR)/logs/5_1_grt.log

$(STAGE_DIR)/5_2_route.odb: $(STAGE_DIR)/stamps/route.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/pin_access.tcl 2>&1 | tee $(STAGE_DIR)/logs/5_2_pins.log
	time $(STAGE_ENV) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(STAGE_DIR)/logs/5_2_route.log

# Hold misses that no Vt swap can mend get buffers, and their nets are routed
# again on the routed database
$(STAGE_DIR)/5_2_hold.odb: $(STAGE_DIR)/stamps/hold.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/hold_eco.tcl 2>&1 | tee $(STAGE_DIR)/logs/5_2_hold.log

# The last setup and slew misses are repaired on the routed database by Vt
# swaps alone, which leave every wire as routed
$(STAGE_DIR)/5_3_eco.odb: $(STAGE_DIR)/stamps/eco.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(STAGE_DIR)/logs/5_3_eco.log

# Clock leaf drivers whose loads see a slow edge or whose port registers
# arrive far from the mean take another Vt flavour
$(STAGE_DIR)/5_4_clock.odb: $(STAGE_DIR)/stamps/clock.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(STAGE_DIR)/logs/5_4_clock.log

$(STAGE_DIR)/6_final.odb: $(STAGE_DIR)/stamps/final.sha256 | $(STAGE_DIR)/logs
	time $(STAGE_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(STAGE_DIR)/logs/6_final.log

# The macros have no layout and stay empty cells in the GDS
GDS_FILES := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.odb
	GDS_ALLOW_EMPTY='fakeram.*' time klayout -zz -rd design_name=coronet_ce \
	    -rd in_def=$(STAGE_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	    -rd tech_file=$(STAGE_DIR)/6_final.lyt -rd layer_map= -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(STAGE_DIR)/logs/6_gds.log

# Every view comes from the final database, into one folder. Each view has a
# session of its own, so that no Liberty corner takes another corner's
# delays. The checksum list is written last and marks the folder complete.
HANDOFF_DIR := $(STAGE_DIR)/handoff

$(HANDOFF_DIR)/SHA256SUMS: $(STAGE_DIR)/stamps/handoff.sha256 | $(STAGE_DIR)/logs
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for view in SS TT FF lef func shift; do \
	    VIEW=$$view $(STAGE_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(STAGE_DIR)/logs/7_views_$$view.log; \
	done
	cp $(STAGE_DIR)/6_final.gds $(HANDOFF_DIR)/coronet_ce.gds
	cp $(STAGE_DIR)/6_final.v $(HANDOFF_DIR)/coronet_ce.v
	cp $(STAGE_DIR)/6_final.spef $(HANDOFF_DIR)/coronet_ce.spef
	cd $(HANDOFF_DIR) && sha256sum coronet_ce* > SHA256SUMS

# ============================================================================
# Project checks
# ============================================================================

check-floorplan: $(STAGE_DIR)/3_place.odb
	$(STAGE_ENV) FLOORPLAN_DATABASE=$(STAGE_DIR)/2_1_floorplan.odb DATABASE=$(STAGE_DIR)/3_place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl

check-tracks: $(STAGE_DIR)/3_place.odb
	DATABASE=$(STAGE_DIR)/3_place.odb $(OPENROAD) scripts/check_track_share.tcl

check-crossings: $(STAGE_DIR)/3_place.odb
	DATABASE=$(STAGE_DIR)/3_place.odb $(OPENROAD) scripts/column_crossings.tcl

check-macro-access: $(STAGE_DIR)/3_place.odb
	DATABASE=$(STAGE_DIR)/3_place.odb $(OPENROAD) scripts/check_macro_access.tcl
