# ----------------------------------------------------------------------------
# murphi.mk
# Build and run the Murphi models
# ----------------------------------------------------------------------------

# Two threads, so that every run explores the same states in the same order
# of work and its time can be compared with doc/models.rst.
MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model-murphi
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODELS        := handshake update_order

RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.run)
model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any error fails the target.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.run
	@rm -f $@
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -40 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || \
	  { tail -40 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep "states," $(MODEL_BUILD)/$*.log | tail -1 | sed "s/^\s*/model $*: pass, /"
	@touch $@
