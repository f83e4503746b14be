# ----------------------------------------------------------------------------
# Makefile  Murphi protocol models, run outside CI
# ----------------------------------------------------------------------------

MODELS       := messages pipeline
BUILD        := ../build/model
THREADS      := 4
LIMIT        := 300
MUTANT_LIMIT := 900

RUMUR        := rumur
CC           := cc
CFLAGS       := -O2 -mcx16

.PHONY: all model mutants clean $(MODELS)

all model: $(MODELS)

# verifier per model
$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# A run passes only if the verifier exits 0 within LIMIT seconds and says
# that it found no error, so a time-out or crash is a failure.
$(MODELS): %: $(BUILD)/%
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "cover |error|failed|states, .* rules fired" $(BUILD)/$*.log | grep -v "thread"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, log $(BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	echo "model $*: pass"

# each known-bad variant must be caught
mutants:
	@./mutants.sh $(BUILD)/mutants $(THREADS) $(MUTANT_LIMIT)

clean:
	rm -rf $(BUILD)
