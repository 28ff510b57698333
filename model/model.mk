MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_NAMES := link_credit pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.run)
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	@for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.run > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name ran past $(MODEL_SECONDS) s" >&2; exit 1; \
	  fi; \
	  grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    tail -n 40 $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name failed, see $(MODEL_BUILD)/$$name.log" >&2; exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
