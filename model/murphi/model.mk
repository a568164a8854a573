# Model checks of the update order

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model_check
MODEL_THREADS := 4
MODEL_SECONDS := 300

# Each run is model:fault. Fault 0 must pass and every other fault must be reported.
# Both models take the four-month chain from four_month_chain.m, which assemble.awk inserts.
MODEL_RUNS := \
  update_order:0 update_order:1 update_order:2 update_order:3 \
  sequencer_pipeline:0 sequencer_pipeline:1 sequencer_pipeline:2 sequencer_pipeline:3 \
  sequencer_pipeline:4 sequencer_pipeline:5 sequencer_pipeline:6

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for run in $(MODEL_RUNS); do \
	  name=$${run%:*}; \
	  fault=$${run#*:}; \
	  stem=$(MODEL_BUILD)/$$name-fault$$fault; \
	  echo "model: $$name with fault $$fault"; \
	  awk -v source=$(MODEL_SOURCE) -v fault=$$fault -f $(MODEL_SOURCE)/assemble.awk $(MODEL_SOURCE)/$$name.m > $$stem.m; \
	  grep -q "^  FAULT : $$fault;" $$stem.m; \
	  rumur --threads $(MODEL_THREADS) --output $$stem.c $$stem.m; \
	  cc -O2 -mcx16 -o $$stem $$stem.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $$stem > $$stem.log 2>&1 || status=$$?; \
	  grep "states, " $$stem.log | sed 's/^[[:space:]]*/model:   /' || true; \
	  if [ $$status = 124 ]; then \
	    echo "model: $$name did not finish in $(MODEL_SECONDS) s"; exit 1; \
	  elif [ $$fault = 0 ]; then \
	    if [ $$status != 0 ] || ! grep -q "No error found" $$stem.log; then \
	      echo "model: $$name reports an error, see $$stem.log"; exit 1; \
	    fi; \
	  else \
	    if [ $$status = 0 ] || ! grep -q "error(s) found" $$stem.log; then \
	      echo "model: $$name misses fault $$fault, see $$stem.log"; exit 1; \
	    fi; \
	    grep -m 1 "failed" $$stem.log | sed 's/^[[:space:]]*/model:   expected /'; \
	  fi; \
	done
	@echo "model: all checks passed"
