MODEL_DIR   ?= model
MODEL_BUILD ?= build/model/murphi
MODELS      := fov_messages crossbar_pipeline
RUMUR       ?= rumur
MODEL_CC    ?= cc
MODEL_TIME  ?= 300

# Each entry names a model and the constant whose proposed change, turned
# off, must bring back the counterexample of its finding.
MODEL_FINDINGS := \
  fov_messages:HOLD_UNDECIDED \
  fov_messages:SKIP_WITHDRAWN_EPOCH \
  fov_messages:LATE_COMMIT_COUNTS \
  fov_messages:EXTRA_ACK_IGNORED \
  crossbar_pipeline:RESYNC_BEATS_ARM \
  crossbar_pipeline:MARKER_BYPASS

.PHONY: model model-findings

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads 2 --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIME) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.out 2>&1; \
	  status=$$?; grep -v 'states explored in' $(MODEL_BUILD)/$*.out | tail -n 4; \
	  if [ $$status -ne 0 ]; then echo "$*: failed or timed out ($$status)"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.out
	mv $(MODEL_BUILD)/$*.out $@

# Rumur has no command line constants, so each variant is a copy of the
# model with one constant turned off.
model-findings:
	@mkdir -p $(MODEL_BUILD)
	@for entry in $(MODEL_FINDINGS); do \
	  model=$${entry%%:*}; constant=$${entry##*:}; \
	  variant=$(MODEL_BUILD)/$${model}_$${constant}; \
	  sed "s/^\(  $$constant : \)true;/\1false;/" $(MODEL_DIR)/$$model.m > $$variant.m || exit 1; \
	  $(RUMUR) --quiet --threads 2 --output $$variant.c $$variant.m || exit 1; \
	  $(MODEL_CC) -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME) $$variant > $$variant.out 2>&1; \
	  if grep -q 'error(s) found' $$variant.out; then \
	    echo "$$model $$constant: counterexample found"; \
	  else \
	    echo "$$model $$constant: no counterexample"; exit 1; \
	  fi; \
	done
