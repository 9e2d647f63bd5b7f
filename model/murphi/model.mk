# ------------------------------------------------------------------------------
# model.mk    Murphi model checks of link and loop
# ------------------------------------------------------------------------------

# Included from the top Makefile, so paths are relative to the repository root.

RUMUR          ?= rumur
MODEL_CC       ?= cc
MURPHI_SRC      = model/murphi
MURPHI_BUILD   ?= build/murphi
MURPHI_THREADS ?= 2
MURPHI_MODELS   = media_link loop_pipeline

# media_link has a rule that is enabled only once every line is finished, so a
# stuck state is a deadlock. loop_pipeline has a free-running core clock, so a
# deadlock shows as a state whose only successor is itself.
DEADLOCK_media_link    = stuck
DEADLOCK_loop_pipeline = stuttering

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }

$(MURPHI_BUILD)/%.c: $(MURPHI_SRC)/%.m | model-tools
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%
	$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 60 $@.tmp; exit 1; }
	mv $@.tmp $@

model: $(foreach m,$(MURPHI_MODELS),$(MURPHI_BUILD)/$(m).log)
	@for m in $(MURPHI_MODELS); do echo "$$m: $$(grep 'rules fired' $(MURPHI_BUILD)/$$m.log | tail -n 1 | sed 's/^[[:space:]]*//')"; done
