MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_PYTHON ?= python3

.PHONY: model model-tools model-selftest model-policer model-merge model-staging model-staging-gaps

model: model-selftest model-policer model-merge model-staging model-staging-gaps

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: no C compiler $(MODEL_CC)" >&2; exit 1; }

model-selftest:
	$(MODEL_PYTHON) model/mmrx_model.py --selftest

# the generated verifier is compiled without -march=native
$(MODEL_BUILD)/%: model/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

model-policer model-merge: model-%: $(MODEL_BUILD)/%
	@status=0; timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || status=$$?; \
	sed -n '/^Status:/,$$p' $<.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  echo "model: $* failed (exit $$status, log in $<.log)" >&2; exit 1; fi

# staging and grant order over the lock-step family, which the frozen order must fail
model-staging:
	$(MODEL_PYTHON) model/staging.py --order waiting --threads $(MODEL_THREADS)
	$(MODEL_PYTHON) model/staging.py --order last-first --expect-loss --threads $(MODEL_THREADS)

# two schedules with single idle cycles between words: a preemptable last line granted 11 cycles after
# its end event, and a flush still pending at the next start; both fail until the grant order changes
model-staging-gaps:
	-$(MODEL_PYTHON) model/staging.py --replay tests/cases/staging_start_gaps.json
	$(MODEL_PYTHON) model/staging.py --replay tests/cases/staging_word_gaps.json
