# MURPHI MODELS

MODEL_SOURCES := model/pfe_messages.m model/pfe_pipeline.m
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model
model: $(patsubst model/%.m,$(MODEL_BUILD)/%.result,$(MODEL_SOURCES))

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A counterexample, a verifier that exits non-zero or a run over five minutes
# fails the target, and no result is written.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -A 3 "State Space Explored" $(MODEL_BUILD)/$*.log | tee $@
