MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_NAMES := link_credit pipeline pipeline_rivals
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# a seeded fault of pipeline.m (its FAULT constant) builds in a folder of its own
MODEL_FAULT ?= 0
MODEL_OUT := $(MODEL_BUILD)$(if $(filter-out 0,$(MODEL_FAULT)),/fault$(MODEL_FAULT))

.PHONY: model
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c
model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.run)
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	@for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$name.run > $(MODEL_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name ran past $(MODEL_SECONDS) s" >&2; exit 1; \
	  fi; \
	  grep -E 'states, [0-9]+ rules fired' $(MODEL_OUT)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	    tail -n 40 $(MODEL_OUT)/$$name.log; \
	    echo "model: $$name failed, see $(MODEL_OUT)/$$name.log" >&2; exit 1; \
	  fi; \
	done

$(MODEL_OUT)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	sed 's/^  FAULT: 0;/  FAULT: $(MODEL_FAULT);/' $< > $@
	@grep -q '^  FAULT: $(MODEL_FAULT);' $@ || ! grep -q '^  FAULT:' $< \
	  || { echo "model: FAULT $(MODEL_FAULT) not set in $@" >&2; rm -f $@; exit 1; }

# the second pipeline run adds contenders for the write port from inputs outside the model
$(MODEL_OUT)/pipeline_rivals.m: $(MODEL_DIR)/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  RIVALS: 0;/  RIVALS: 1;/' -e 's/^  FAULT: 0;/  FAULT: $(MODEL_FAULT);/' $< > $@
	@grep -q '^  RIVALS: 1;' $@ && grep -q '^  FAULT: $(MODEL_FAULT);' $@ \
	  || { echo "model: RIVALS or FAULT not set in $@" >&2; rm -f $@; exit 1; }

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_OUT)/%.run: $(MODEL_OUT)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
