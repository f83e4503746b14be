# ------------------------------------------------------------------------------
# Makefile  Coronet-CE build, checks, sign-off and hand-off
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
DESIGN       := coronet_ce
CONFIG       := signoff/$(DESIGN).toml
BUILD        := build
THREADS      ?= 8

.PHONY: all model lint bench ci ci-function ci-flow ci-early signoff handoff clean

all: place

# ------------------------------------------------------------------------------
# Physical flow stages
# ------------------------------------------------------------------------------
include flow/flow.mk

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
	verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl --top-module $(DESIGN) $(RTL_FILES) tb/models/*.sv

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci: ci-function ci-flow ci-early
	@echo "ci: 3 passed, 0 failed"

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS)

ci-flow: place check-floorplan check-tracks

ci-early: place
	signoff run $(CONFIG) --early $(BUILD)/$(DESIGN)/3_place.odb -j $(THREADS)

# ------------------------------------------------------------------------------
# Full sign-off and hand-off views
# ------------------------------------------------------------------------------
signoff: final
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/bench $(BUILD)/signoff
