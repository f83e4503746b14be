# ------------------------------------------------------------------------------
# eco1.mk  First metal-only change: patched sources and function checks
# ------------------------------------------------------------------------------

ECO1         := coronet_ce_eco1
ECO1_CONFIG  := signoff/$(ECO1).toml
ECO1_DIR     := $(BUILD)/$(ECO1)
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCH   := eco/$(ECO1).patch
ECO1_THREADS ?= 4

.PHONY: eco1-source eco1-test eco1-test-base ci-eco1 eco1-fourstate eco1-reset-random eco1-power-sources-check

# ==============================================================================
# Patched source copy
# ==============================================================================

# The copy holds every source that the patch, the benches and the checks read.
# It is made again whenever the content of the patch or of a copied file
# changes, and the checkout itself is never patched.
ECO1_FOLDERS := rtl tb model doc tests
ECO1_COPIED  := $(shell find $(ECO1_FOLDERS) -type f | sort)

$(eval $(call stamp,$(ECO1_DIR)/stamps/source.sha256,$(ECO1_PATCH) eco/eco1_design.py design.json $(ECO1_COPIED)))

eco1-source: $(ECO1_SRC)/design.json

# The design description is written last, so a failed patch leaves no target
$(ECO1_SRC)/design.json: $(ECO1_DIR)/stamps/source.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_FOLDERS) $(ECO1_SRC)/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_SRC) -i $(CURDIR)/$(ECO1_PATCH)
	python3 eco/eco1_design.py design.json $(ECO1_SRC) $@

# ==============================================================================
# Test of the change
# ==============================================================================

ECO1_BENCH       := eco1_reset_values_tb
ECO1_CELL_MODELS := ICGx1_ASAP7_75t_R.sv TIEHIx1_ASAP7_75t_R.sv TIELOx1_ASAP7_75t_R.sv
ECO1_BASE_RTL    ?= rtl

# Icarus build and run of the change's bench on the RTL folder $(1), in $(2)
define eco1_bench
	@mkdir -p $(2)
	@echo "building $(ECO1_BENCH) on $(1) in $(2)"
	@iverilog -g2012 -o $(2)/bench.vvp -s $(ECO1_BENCH) -I $(1) $(addprefix $(1)/,$(notdir $(RTL_FILES))) \
	    $(ECO1_SRC)/tb/models/*.sv $(addprefix $(ECO1_SRC)/tests/unit/,$(ECO1_CELL_MODELS)) \
	    $(ECO1_SRC)/tests/eco1/$(ECO1_BENCH).sv > $(2)/build.log 2>&1 \
	    || { grep -i "error" $(2)/build.log | grep -v "System task" | head -20; \
	         echo "FAIL: the bench does not build (see $(2)/build.log)"; exit 1; }
	@vvp -n $(2)/bench.vvp > $(2)/run.log 2>&1 || echo "FAIL: vvp ended with status $$?" >> $(2)/run.log
	@grep -E "^(FAIL|ERROR|TEST|sweep|ID|DEFAULT_RANGE|open)" $(2)/run.log
endef

eco1-test: eco1-source
	$(call eco1_bench,$(ECO1_SRC)/rtl,$(ECO1_DIR)/test)
	@log=$(ECO1_DIR)/test/run.log; \
	if grep -q -E "^(FAIL|ERROR)" $$log || [ "$$(grep -E '^TEST (PASS|FAIL)' $$log | tail -1)" != "TEST PASS" ]; then \
	    echo "FAIL: eco1-test on the patched RTL (see $$log)"; exit 1; \
	fi; \
	echo "PASS: eco1-test on the patched RTL"

# The same bench on release 1.3's RTL must fail, and only on the identifier,
# DEFAULT_RANGE and the range that the sweep writes and an open takes, once
# after power-up and once after the core reset
ECO1_BASE_FAILURES := \
    'ID reads 43450001 after (power-up|core reset), expected 43450002' \
    'DEFAULT_RANGE reads 10 after (power-up|core reset), expected 12' \
    'sweep after (power-up|core reset) wrote range 10 to 256 groups, expected 12' \
    '256 generation words hold other than range 12 and version 0 after (power-up|core reset)' \
    'open after (power-up|core reset) has a range of 1024, expected 4096'

eco1-test-base: eco1-source
	$(call eco1_bench,$(ECO1_BASE_RTL),$(ECO1_DIR)/test_base)
	@log=$(ECO1_DIR)/test_base/run.log; status=0; expected=0; \
	for failure in $(ECO1_BASE_FAILURES); do \
	    count=$$(grep -c -E "^FAIL: [0-9.]+ ns: $$failure$$" $$log || true); \
	    expected=$$((expected + 2)); \
	    [ "$$count" -eq 2 ] || { echo "FAIL: \"$$failure\" seen $$count times, twice expected"; status=1; }; \
	done; \
	failures=$$(grep -c "^FAIL" $$log || true); \
	[ "$$failures" -eq "$$expected" ] || { echo "FAIL: $$failures failure lines, $$expected expected"; status=1; }; \
	! grep -q "^ERROR" $$log || { echo "FAIL: assertion errors on release 1.3's RTL"; status=1; }; \
	[ "$$(grep -E '^TEST (PASS|FAIL)' $$log | tail -1)" = "TEST FAIL: $$expected errors" ] \
	    || { echo "FAIL: the bench did not end with TEST FAIL: $$expected errors"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "FAIL: eco1-test-base (see $$log)"; exit 1; fi; \
	echo "PASS: eco1-test-base, the bench fails on release 1.3's RTL with the $$expected expected lines"

# ==============================================================================
# Continuous integration
# ==============================================================================

ci-eco1: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(ECO1_THREADS) --out $(BUILD)/signoff_eco1_bench
	$(MAKE) --no-print-directory eco1-test
	$(MAKE) --no-print-directory eco1-test-base

# ==============================================================================
# Project checks on the patched copy
# ==============================================================================

eco1-fourstate: eco1-source
	SOURCE_ROOT=$(ECO1_SRC) scripts/fourstate.sh $(ECO1_DIR)/checks/fourstate

eco1-reset-random: eco1-source
	SOURCE_ROOT=$(ECO1_SRC) SEEDS="$(RESET_SEEDS)" JOBS=$(ECO1_THREADS) \
	    scripts/reset_random.sh $(ECO1_DIR)/checks/reset_random

# The change keeps the base's grid, so its feed points are the base
# configuration's block, which must also match the change's final database
ECO1_FEED_POINTS := sed -n '/^\# Begin of the feed points/,/^\# End of the generated feed points/p'

eco1-power-sources-check: $(ECO1_DIR)/6_final.odb
	diff <($(ECO1_FEED_POINTS) $(CONFIG)) <($(ECO1_FEED_POINTS) $(ECO1_CONFIG)) \
	    || { echo "FAIL: the feed points of $(ECO1_CONFIG) differ from those of $(CONFIG)"; exit 1; }
	openroad -python -exit scripts/power_sources.py $< $(ECO1_CONFIG) check
