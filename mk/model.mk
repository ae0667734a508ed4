# MURPHI MODELS
# The models run outside CI. A model passes only when it finishes within
# MODEL_LIMIT seconds with no error, and every planted bug must be caught.

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_THREADS ?= 4
MODEL_LIMIT  := 300
MODEL_BUILD  := build/model

# name:source:constant=value,...
MODEL_HELD   := INTERVALS=2,HELD_STORES=true
MODEL_FOUR   := INTERVALS=4,HELD_STORES=true,FRAMES=false
MODEL_BLOCKS := BLOCK_IDS=true,FRAMES=false
MODEL_TAGS   := DEPTH=1,LOG_DEPTH=2,INTERVALS=3,B_LOADS=false
MODEL_STUCK  := DEPTH=1,LOG_DEPTH=3,INTERVALS=2,B_LOADS=false

MODEL_RUNS := \
	interval:interval: \
	interval_held:interval:$(MODEL_HELD) \
	interval_limit:interval:$(MODEL_FOUR) \
	interval_blocks:interval:$(MODEL_BLOCKS) \
	pipeline:pipeline: \
	pipeline_tags:pipeline:$(MODEL_TAGS) \
	pipeline_stuck:pipeline:$(MODEL_STUCK)

MODEL_BUG_RUNS := \
	interval_no_frame_hold:interval:BUG_NO_FRAME_HOLD=true \
	interval_skip_compare:interval:BUG_SKIP_ENTRY_COMPARE=true \
	interval_swap_whole_frame:interval:SWAP_WHOLE_FRAME=true \
	interval_select_reset:interval:BUG_SELECT_RESET=true \
	interval_owed_passed_only:interval:BUG_OWED_PASSED_ONLY=true,$(MODEL_FOUR) \
	pipeline_early_release:pipeline:BUG_EARLY_RELEASE=true \
	pipeline_limit_passed_only:pipeline:BUG_LIMIT_PASSED_ONLY=true,$(MODEL_TAGS) \
	pipeline_no_held_forward:pipeline:BUG_NO_HELD_FORWARD=true \
	pipeline_no_stuck_lookup:pipeline:BUG_NO_STUCK_LOOKUP=true,$(MODEL_STUCK) \
	pipeline_lookup_at_l1:pipeline:LOOKUP_AT_L1=true \
	pipeline_begin_any_load:pipeline:BEGIN_ANY_LOAD=true \
	pipeline_optimistic_ready:pipeline:BUG_OPTIMISTIC_READY=true

# Build and run one model: $(1) is name:source:overrides, $(2) is pass or fail.
define model_run
	set -e; \
	name=$$(echo '$(1)' | cut -d: -f1); \
	source=$$(echo '$(1)' | cut -d: -f2); \
	overrides=$$(echo '$(1)' | cut -d: -f3 | tr ',' ' '); \
	cp murphi/$$source.m $(MODEL_BUILD)/$$name.m; \
	for pair in $$overrides; do \
	  constant=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$constant *:" $(MODEL_BUILD)/$$name.m \
	    || { echo "MODEL $$name: no constant $$constant"; exit 1; }; \
	  sed -i "s/^\(  $$constant *\): [^;]*;/\1: $$value;/" $(MODEL_BUILD)/$$name.m; \
	done; \
	deadlock=stuttering; \
	if [ $$source = interval ]; then deadlock=off; fi; \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock $(MODEL_BUILD)/$$name.m -o $(MODEL_BUILD)/$$name.c; \
	$(MODEL_CC) $(MODEL_CFLAGS) $(MODEL_BUILD)/$$name.c -o $(MODEL_BUILD)/$$name; \
	start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL $$name: FAIL, no result within $(MODEL_LIMIT) s"; exit 1; \
	elif [ $(2) = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "MODEL $$name: PASS, $$states ($$seconds s)"; \
	  else \
	    echo "MODEL $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q 'error(s) found' $(MODEL_BUILD)/$$name.log; then \
	    echo "MODEL $$name: caught ($$seconds s):$$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1)"; \
	  else \
	    echo "MODEL $$name: FAIL, planted bug not caught"; exit 1; \
	  fi; \
	fi
endef

.PHONY: model model-bugs

model:
	@mkdir -p $(MODEL_BUILD)
	@$(foreach run,$(MODEL_RUNS),$(call model_run,$(run),pass);)

model-bugs:
	@mkdir -p $(MODEL_BUILD)
	@$(foreach run,$(MODEL_BUG_RUNS),$(call model_run,$(run),fail);)
