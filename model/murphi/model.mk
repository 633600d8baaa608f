# Murphi protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODELS := spmv_rmw spmv_links
RUMUR := rumur
RUMUR_FLAGS := --threads 2
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-fault model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.m

# Install the model checker from the distribution where it is missing
model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: installing the rumur package"; \
	  apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur > /dev/null; }
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found after install"; exit 1; }

# Generate and compile the verifiers
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	@echo "model: generating $@"
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# Run every model, failing on the first error
model: $(MODELS:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODELS); do \
	  echo "model: checking $$name"; \
	  if ! $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -A3 'error trace for' $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED, trace in $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep 'states, ' $(MODEL_BUILD)/$$name.log; \
	  echo "model: $$name passed"; \
	done

# Derive the fault variants from the checked models
$(MODEL_BUILD)/spmv_rmw_short.m: $(MODEL_SOURCE)/spmv_rmw.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  HAZARD: 6;$$/  HAZARD: 5;/' $< > $@
	@grep -q '^  HAZARD: 5;$$' $@ || { echo "model-fault: HAZARD not found in $<"; exit 1; }

$(MODEL_BUILD)/spmv_links_wake.m: $(MODEL_SOURCE)/spmv_links.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  ENABLE_ON_MESSAGE: true;$$/  ENABLE_ON_MESSAGE: false;/' $< > $@
	@grep -q '^  ENABLE_ON_MESSAGE: false;$$' $@ || { echo "model-fault: ENABLE_ON_MESSAGE not found in $<"; exit 1; }

# Each fault run passes only if its checker finds the expected counterexample
model-fault: $(MODEL_BUILD)/spmv_rmw_short.bin $(MODEL_BUILD)/spmv_links_wake.bin
	@for run in "spmv_rmw_short:read misses an earlier update of its row" \
	            "spmv_links_wake:drain reply out of step"; do \
	  name=$${run%%:*}; \
	  expected=$${run#*:}; \
	  echo "model-fault: checking $$name, expecting \"$$expected\""; \
	  if $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "model-fault: $$name found no error, the property has no effect"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "$$expected" $(MODEL_BUILD)/$$name.log; then \
	    grep -A3 'error trace for' $(MODEL_BUILD)/$$name.log; \
	    echo "model-fault: $$name failed for another reason"; \
	    exit 1; \
	  fi; \
	  echo "model-fault: $$name gave the expected counterexample, trace in $(MODEL_BUILD)/$$name.log"; \
	done
