# ----------------------------------------------------------------------
# model.mk    Murphi models of the retry protocol, checked with rumur
# ----------------------------------------------------------------------

MODEL_DIR      := $(CURDIR)/model
MODEL_BUILD    := $(CURDIR)/$(BUILD)/model
MODEL_NAMES    := llr_messages llr_pipeline
RUMUR          ?= rumur
MODEL_CC       ?= gcc
MODEL_THREADS  ?= 4
MODEL_TIMEOUT  ?= 300
PYTHON         ?= python3

# The seen-state set starts at 1 GiB, so that the runs do not stop to grow it.
RUMUR_FLAGS    := --threads $(MODEL_THREADS) --deadlock-detection stuck \
                  --set-capacity 1073741824 --colour off
MODEL_CFLAGS   := -std=c11 -O2 -mcx16

.PHONY: model model-variants $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m mk/model.mk | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the checker ends by itself and reports no error.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.check
	@echo "model: checking $*"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 "error trace for the error" $(MODEL_BUILD)/$*.log || true; \
	tail -4 $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then \
	    echo "model: $* FAILED, not complete after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed"

# Each broken variant of a model must be caught by the check it names.
model-variants: | $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/variants.py --build $(MODEL_BUILD)/variants \
	    --rumur "$(RUMUR) $(RUMUR_FLAGS)" --cc "$(MODEL_CC) $(MODEL_CFLAGS)" \
	    --timeout $(MODEL_TIMEOUT)
