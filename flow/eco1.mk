# ----------------------------------------------------------------------------
# eco1.mk  First metal-only change on the rebuilt base
# ----------------------------------------------------------------------------

# The change is built beside the base and reads the base's final database,
# chain report and views. No rule here remakes a base stage: the base is
# made by flow.mk under build/coronet_ce alone.
ifneq ($(STAGE_DIR),$(ECO1_DIR))

ECO1_RTL    := $(patsubst rtl/%,$(ECO1_DIR)/src/rtl/%,$(RTL_SOURCES))
ECO1_ENV    := PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO1_DIR) SDC_FILE=$(SDC) \
               FLOW_THREADS=$(FLOW_THREADS) FLOW_SETTINGS_EXTRA=
ECO1_ROUNDS := 6

.PHONY: eco1-synth eco1-base-check eco1 eco1-final eco1-handoff

eco1-synth:  $(ECO1_DIR)/1_synth.v
eco1:        $(ECO1_DIR)/5_3_eco.odb
eco1-final:  $(ECO1_DIR)/6_final.gds
eco1-handoff: $(ECO1_DIR)/handoff/SHA256SUMS

$(ECO1_DIR)/logs:
	mkdir -p $@

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# The project's own synthesis, run on the patched copy into the change's
# folder. Its content stamp redoes it only when the copy changes.
$(ECO1_DIR)/1_synth.v: eco1-source FORCE
	$(MAKE) --no-print-directory synth STAGE_DIR=$(ECO1_DIR) RTL_SOURCES="$(ECO1_RTL)" \
	    VERILOG_INCLUDE_DIRS=$(CURDIR)/$(ECO1_DIR)/src/rtl

# Registers whose fan-in cones differ from the base's synthesis
$(ECO1_DIR)/6_1_eco1_cones.txt: $(ECO1_DIR)/1_synth.v $(STAGE_DIR)/1_synth.v scripts/changed_cones.py | $(ECO1_DIR)/logs
	status=0; python3 scripts/changed_cones.py $(STAGE_DIR)/1_synth.v $(ECO1_DIR)/1_synth.v --liberty $(CONES_LIBERTY) \
	    > $@.new || status=$$?; \
	cat $@.new; test $$status -eq 1
	mv $@.new $@

# ============================================================================
# Base comparison
# ============================================================================

# A base whose instances or outline differ from the release record is not
# the base that the change is made on, so make stops here. A base whose
# wires alone differ is kept, and the result says so. ECO1_ON_REBUILT_BASE=1
# goes on after a differing base as a trial on the rebuilt base, whose
# result is then no metal-only change of the released masks and says so.
$(ECO1_DIR)/6_0_base_check.txt: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.gds $(BASE_RECORD) scripts/base_checksum.py | $(ECO1_DIR)/logs
	rm -f $@.new
	status=0; $(MAKE) --no-print-directory base-checksum-check BASE_VERDICT=$@.new 2>&1 \
	    | tee $(ECO1_DIR)/logs/6_0_base_check.log || status=$$?; \
	if [ $$status -ne 0 ]; then \
	    if [ "$(ECO1_ON_REBUILT_BASE)" != 1 ]; then \
	        echo "eco1: the rebuilt base differs from $(BASE_RECORD) in its instances or outline, so no change is made on it"; \
	        exit 1; \
	    fi; \
	    { echo "trial: the rebuilt base differs from $(BASE_RECORD) in its instances or outline"; \
	      grep -E "differs|^FAIL" $(ECO1_DIR)/logs/6_0_base_check.log; } > $@.new; \
	fi
	mv $@.new $@

eco1-base-check: $(ECO1_DIR)/6_0_base_check.txt

# ============================================================================
# Change, route and final database
# ============================================================================

$(eval $(call stamp,$(ECO1_DIR)/stamps/edit.sha256,$(STAGE_DIR)/6_final.odb $(ECO1_DIR)/6_0_base_check.txt \
    $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/6_1_eco1_cones.txt flow/eco1.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(ECO1_DIR)/stamps/route.sha256,$(ECO1_DIR)/6_1_eco1_edit.odb flow/eco1_route.py flow/eco1_splice.py flow/eco1_check.tcl))
$(eval $(call stamp,$(ECO1_DIR)/stamps/final.sha256,$(ECO1_DIR)/5_3_eco.odb $(SDC) flow/final.tcl $(STAGE_COMMON)))
$(eval $(call stamp,$(ECO1_DIR)/stamps/handoff.sha256,$(addprefix $(ECO1_DIR)/6_final.,odb gds v spef) $(SDC) flow/views.tcl $(STAGE_COMMON)))

$(ECO1_DIR)/6_1_eco1_edit.odb: $(ECO1_DIR)/stamps/edit.sha256 | $(ECO1_DIR)/logs
	time $(ECO1_ENV) BASE_DIR=$(STAGE_DIR) CHANGED_REGISTERS=$(ECO1_DIR)/6_1_eco1_cones.txt \
	    CHANGED_NETLIST=$(ECO1_DIR)/1_synth.v $(OPENROAD) flow/eco1.tcl 2>&1 | tee $(ECO1_DIR)/logs/6_1_eco1.log

# Each round routes the changed nets with every other wire held, copies the
# route into the edited database and checks the router's rules around it.
# Exit code 3 of either step means that held neighbours blocked a pin or
# broke a rule with a routed net, and were released for the next round.
$(ECO1_DIR)/5_3_eco.odb: $(ECO1_DIR)/stamps/route.sha256 | $(ECO1_DIR)/logs
	rm -f $(ECO1_DIR)/6_2_eco1_released.txt $(ECO1_DIR)/6_2_eco1_route_scratch.odb $@
	status=3; \
	for round in $$(seq 1 $(ECO1_ROUNDS)); do \
	    status=0; \
	    $(ECO1_ENV) openroad -python -exit -threads $(FLOW_THREADS) flow/eco1_route.py 2>&1 \
	        | tee $(ECO1_DIR)/logs/6_2_eco1_route_$$round.log || status=$$?; \
	    [ $$status -eq 3 ] && continue; \
	    [ $$status -eq 0 ] || break; \
	    $(ECO1_ENV) openroad -python -exit flow/eco1_splice.py 2>&1 \
	        | tee $(ECO1_DIR)/logs/6_3_eco1_splice_$$round.log || { status=$$?; break; }; \
	    $(ECO1_ENV) $(OPENROAD) flow/eco1_check.tcl 2>&1 \
	        | tee $(ECO1_DIR)/logs/6_3_eco1_check_$$round.log || status=$$?; \
	    [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then rm -f $@; echo "eco1: route ended with status $$status"; exit 1; fi

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/stamps/final.sha256 | $(ECO1_DIR)/logs
	time $(ECO1_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO1_DIR)/logs/6_final.log

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.odb
	GDS_ALLOW_EMPTY='fakeram.*' time klayout -zz -rd design_name=coronet_ce \
	    -rd in_def=$(ECO1_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	    -rd tech_file=$(ECO1_DIR)/6_final.lyt -rd layer_map= -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_DIR)/logs/6_gds.log

# ============================================================================
# Hand-off views of the change
# ============================================================================

$(ECO1_DIR)/handoff/SHA256SUMS: $(ECO1_DIR)/stamps/handoff.sha256 | $(ECO1_DIR)/logs
	rm -rf $(ECO1_DIR)/handoff
	mkdir -p $(ECO1_DIR)/handoff
	for view in SS TT FF lef func shift; do \
	    VIEW=$$view $(ECO1_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO1_DIR)/logs/7_views_$$view.log; \
	done
	cp $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/handoff/coronet_ce.gds
	cp $(ECO1_DIR)/6_final.v $(ECO1_DIR)/handoff/coronet_ce.v
	cp $(ECO1_DIR)/6_final.spef $(ECO1_DIR)/handoff/coronet_ce.spef
	cd $(ECO1_DIR)/handoff && sha256sum coronet_ce* > SHA256SUMS

# ============================================================================
# Sign-off of the change
# ============================================================================

# The project's checks read the change's final database and views and the
# patched copy. The scan flush reads the base's chain report, since the
# change moves no flop and rebuilds no chain.
ECO1_CHECKS := eco1-check-tracks eco1-check-vt eco1-scan-flush eco1-check-revision eco1-fourstate \
               eco1-reset-random eco1-check-port-arcs eco1-power-sources-check

.PHONY: eco1-signoff eco1-record $(ECO1_CHECKS)

eco1-check-tracks: $(ECO1_DIR)/6_final.odb
	DATABASE=$< $(OPENROAD) scripts/check_track_share.tcl

eco1-check-vt: $(ECO1_DIR)/6_final.odb
	DATABASE=$< $(CHECK_OPENROAD) scripts/check_vt_share.tcl

eco1-scan-flush: $(ECO1_DIR)/6_final.odb
	NETLIST=$(ECO1_DIR)/6_final.v DATABASE=$(ECO1_DIR)/6_final.odb CHAIN_REPORT=$(STAGE_DIR)/4_cts_scan_chains.rpt \
	    scripts/scan_flush.sh $(CHECK_BUILD)/eco1_scan_flush

eco1-check-revision: $(ECO1_DIR)/6_final.odb eco1-source
	openroad -python -exit scripts/check_revision.py $< $(ECO1_DIR)/src/rtl/ce_config.sv

eco1-check-port-arcs: $(ECO1_DIR)/handoff/SHA256SUMS
	$(MAKE) --no-print-directory check-port-arcs ARCS_HANDOFF=$(ECO1_DIR)/handoff

# The change's figures against the base: checksums of its database and GDS,
# the GDS layers that differ, and the worst slack of every endpoint at SS,
# TT and FF on each build's extracted parasitics
eco1-record: $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.gds $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.gds
	openroad -python -exit scripts/base_checksum.py $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/eco1_checksum.txt \
	    --gds $(ECO1_DIR)/6_final.gds
	$(MAKE) --no-print-directory gds-layers GDS_CHANGE=$(ECO1_DIR)/6_final.gds GDS_BASE=$(STAGE_DIR)/6_final.gds \
	    GDS_MASKS=$(ECO1_DIR)/eco1_masks.txt
	for corner in SS TT FF; do \
	    for build in $(STAGE_DIR) $(ECO1_DIR); do \
	        $(ECO1_ENV) DATABASE=$$build/6_final.odb SPEF=$$build/6_final.spef CORNER=$$corner \
	            OUTPUT=$(ECO1_DIR)/endpoints_$$(basename $$build)_$$corner.txt $(OPENROAD) scripts/endpoint_slacks.tcl; \
	    done; \
	    python3 scripts/endpoint_compare.py $(ECO1_DIR)/endpoints_$$(basename $(STAGE_DIR))_$$corner.txt \
	        $(ECO1_DIR)/endpoints_$$(basename $(ECO1_DIR))_$$corner.txt > $(ECO1_DIR)/endpoints_compare_$$corner.txt; \
	done

eco1-signoff: eco1-final eco1-handoff
	rc=0; \
	( status=0; for check in $(ECO1_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "check $$check failed"; status=1; }; done; \
	  exit $$status ) > $(ECO1_DIR)/eco1_checks.log 2>&1 & checks=$$!; \
	signoff run $(ECO1_CONFIG) -j $(THREADS) --out $(BUILD)/signoff_eco1 $(SIGNOFF_FLAGS) || rc=1; \
	wait $$checks || rc=1; \
	cat $(ECO1_DIR)/eco1_checks.log; \
	exit $$rc

endif
