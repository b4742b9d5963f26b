MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_PYTHON ?= python3

.PHONY: model model-tools model-selftest model-policer model-merge model-staging model-staging-gaps model-staging-search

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

# staging and grant order over the lock-step family: the RTL's order (waiting lines first, then the
# oldest backlog) and the earlier round robin among waiting lines must lose no line, the frozen order must
model-staging:
	$(MODEL_PYTHON) model/staging.py --order waiting-age --threads $(MODEL_THREADS)
	$(MODEL_PYTHON) model/staging.py --order waiting --threads $(MODEL_THREADS)
	$(MODEL_PYTHON) model/staging.py --order last-first --expect-loss --threads $(MODEL_THREADS)

# Replays of single schedules. word_gaps and start_gaps have single idle cycles between words: with
# round robin among waiting lines, a preemptable last line is granted 11 cycles after its end event,
# and a flush is still pending at the next start. fragments_express and fragments_preemptable are
# two losses of that order that the wider search found with preempted frames. The RTL's order must
# lose none of them, nor a line of tight_start, where its flush leaves latest before a start.
GAPS_CASES := word_gaps start_gaps fragments_express fragments_preemptable

model-staging-gaps:
	@for case in $(GAPS_CASES) tight_start; do \
	  $(MODEL_PYTHON) model/staging.py --order waiting-age --replay tests/cases/staging_$$case.json || exit 1; \
	done
	@for case in $(GAPS_CASES); do \
	  $(MODEL_PYTHON) model/staging.py --order waiting --expect-loss --replay tests/cases/staging_$$case.json || exit 1; \
	done

# Wider staging search over free schedules, outside make model (about 25 minutes on four threads):
# random schedules and hill climbs towards each loss. The RTL's order must lose no line; the round
# robin among waiting lines must lose one, as it did on the two replayed schedules. Seed and thread
# count are fixed, so that a run repeats.
SEARCH_FLAGS := --seed 1 --threads 4 --random 1000000 --climbs 96 --steps 20000

model-staging-search:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CC) -O2 -pthread -o $(MODEL_BUILD)/staging_search model/staging_search.c
	$(MODEL_BUILD)/staging_search --family --order waiting-age --seed 1 --threads 4
	$(MODEL_BUILD)/staging_search --search --order waiting-age $(SEARCH_FLAGS) --output $(MODEL_BUILD)/staging_search.json
	$(MODEL_BUILD)/staging_search --search --order waiting --expect-loss $(SEARCH_FLAGS) --output $(MODEL_BUILD)/staging_search_waiting.json
