# Protocol models and test vectors

# keep the including Makefile's default goal
model_saved_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
RUMUR ?= rumur
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -pthread

# fill_pipeline_one_beat is fill_pipeline with one-beat bursts, so fill events
# can follow each other on consecutive cycles
MURPHI_RUNS := fill_messages fill_pipeline fill_pipeline_one_beat

.PHONY: model cases cases-check

# translate and compile the verifiers
$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/fill_pipeline_one_beat.c: model/murphi/fill_pipeline.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	sed 's/^  BEAT_COUNT: 2;$$/  BEAT_COUNT: 1;/' $< > $(MODEL_BUILD)/fill_pipeline_one_beat.m
	grep -q '^  BEAT_COUNT: 1;$$' $(MODEL_BUILD)/fill_pipeline_one_beat.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $(MODEL_BUILD)/fill_pipeline_one_beat.m

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# run every model; a time-out, a violation or a missing summary fails
model: $(MURPHI_RUNS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MURPHI_RUNS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  grep -h "states, .* rules fired" $$log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model: $$name FAILED (exit $$status), see $$log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed in $$(( $$(date +%s) - start )) s"; \
	done

# regenerate the committed cases
cases:
	$(PYTHON) model/gen_cases.py --output tests/cases

# regenerate into a scratch folder and compare with the committed cases
cases-check:
	$(PYTHON) model/aiu_model.py
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/gen_cases.py --output $(MODEL_BUILD)/cases
	@for entry in $$(ls $(MODEL_BUILD)/cases); do \
	  if ! diff -rq tests/cases/$$entry $(MODEL_BUILD)/cases/$$entry; then \
	    echo "cases-check: tests/cases/$$entry differs from the generator, run make cases"; \
	    exit 1; \
	  fi; \
	done
	@echo "cases-check: tests/cases matches model/gen_cases.py"

.DEFAULT_GOAL := $(model_saved_goal)
