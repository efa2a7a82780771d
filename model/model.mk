# Murphi protocol models, checked with rumur (make model, outside CI)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_NAMES := read_protocol tag_pipeline
MODEL_CASES := $(wildcard tests/cases/model/*.sed)

.PHONY: model model-cases $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --colour off --pack-state off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, crashes or runs past the limit fails the target.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.verifier
	@status=0; \
	  timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	  grep -v 'states explored' $(MODEL_BUILD)/$*.log | tail -n 12; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; \
	  fi; \
	  echo "model $*: PASS"

# Each case (MODEL.WHAT.sed) is a sed script that breaks one rule of a model;
# its verifier must report the error named on the case's "# expect:" line.
model-cases:
	@mkdir -p $(MODEL_BUILD)/cases
	@test -n "$(MODEL_CASES)" || { echo "model-cases: no cases in tests/cases/model"; exit 1; }
	@failed=0; \
	for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .sed); \
	  base=$${name%%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  dir=$(MODEL_BUILD)/cases; \
	  sed -f $$case model/$$base.m > $$dir/$$name.m || { echo "case $$name: sed failed"; failed=1; continue; }; \
	  if cmp -s model/$$base.m $$dir/$$name.m; then echo "case $$name: changes nothing in model/$$base.m"; failed=1; continue; fi; \
	  rumur --quiet --colour off --pack-state off --threads $(MODEL_THREADS) --output $$dir/$$name.c $$dir/$$name.m && \
	  cc -O2 -mcx16 -o $$dir/$$name.verifier $$dir/$$name.c -lpthread || { echo "case $$name: could not build"; failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$dir/$$name.verifier > $$dir/$$name.log 2>&1; \
	  if [ -n "$$expect" ] && grep -qF "$$expect" $$dir/$$name.log && grep -q 'error(s) found' $$dir/$$name.log; then \
	    echo "case $$name: fails as expected ($$expect)"; \
	  else \
	    echo "case $$name: did not fail as expected (log $$dir/$$name.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
