BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16 -pthread
THREADS ?= 4
TIME_LIMIT ?= 300

# name := model and the constants it overrides
messages-one-tile := messages TILES=1
messages-one-tile-eco1 := messages TILES=1 RELEASE_TERM=1
messages-two-tiles := messages TILES=2 SLOTS=1 FLIP=0
messages-two-tiles-eco1 := messages TILES=2 SLOTS=1 FLIP=0 RELEASE_TERM=1
messages-no-hold-eco1 := messages TILES=1 VARIANT=7 RELEASE_TERM=1
pipeline-one-tile := bank_pipeline TILES=1 SLOTS=1
pipeline-one-tile-eco1 := bank_pipeline TILES=1 SLOTS=1 RELEASE_TERM=1
pipeline-foreign := bank_pipeline TILES=1 SLOTS=1 POSITIONS=2 FOREIGN=1
pipeline-two-tiles := bank_pipeline TILES=2 SLOTS=2 POSITIONS=1
pipeline-two-tiles-eco1 := bank_pipeline TILES=2 SLOTS=2 POSITIONS=1 RELEASE_TERM=1

CHECKS := messages-one-tile messages-one-tile-eco1 messages-two-tiles messages-two-tiles-eco1 messages-no-hold-eco1 \
  pipeline-one-tile pipeline-one-tile-eco1 pipeline-foreign pipeline-two-tiles pipeline-two-tiles-eco1

# each of these removes one rule of the design and must give this counterexample
messages-early-fill := messages TILES=1 VARIANT=1
messages-early-fill.expect := fill returns a stale tile
messages-cleared-untracked := messages TILES=1 VARIANT=2
messages-cleared-untracked.expect := one owner of each tile and plane
messages-no-victim-register := messages TILES=1 VARIANT=3
messages-no-victim-register.expect := fill returns a stale tile
messages-held-eviction := messages TILES=1 VARIANT=4
messages-held-eviction.expect := deadlock
messages-no-hold-no-lock := messages TILES=1 VARIANT=5
messages-no-hold-no-lock.expect := a parked quad's slots hold its tile
messages-bank-link := messages TILES=1 VARIANT=6
messages-bank-link.expect := deadlock
pipeline-ungated-input := bank_pipeline TILES=1 SLOTS=1 VARIANT=1
pipeline-ungated-input.expect := deadlock
pipeline-unfilled-hit-eco1 := bank_pipeline TILES=1 SLOTS=1 VARIANT=2 RELEASE_TERM=1
pipeline-unfilled-hit-eco1.expect := quad reads a stale stencil word
pipeline-no-buffer-bypass := bank_pipeline TILES=1 SLOTS=1 VARIANT=3
pipeline-no-buffer-bypass.expect := quad reads a stale depth word
pipeline-buffer-unlocked := bank_pipeline TILES=2 SLOTS=2 POSITIONS=1 VARIANT=4
pipeline-buffer-unlocked.expect := slot evicted under a buffered write
pipeline-drain-on-hold := bank_pipeline TILES=2 SLOTS=2 POSITIONS=1 VARIANT=5
pipeline-drain-on-hold.expect := quad reads a stale stencil word
pipeline-few-slots := bank_pipeline TILES=2 SLOTS=1 POSITIONS=1
pipeline-few-slots.expect := deadlock

BROKEN := messages-early-fill messages-cleared-untracked messages-no-victim-register \
  messages-held-eviction messages-no-hold-no-lock messages-bank-link \
  pipeline-ungated-input pipeline-unfilled-hit-eco1 pipeline-no-buffer-bypass \
  pipeline-buffer-unlocked pipeline-drain-on-hold pipeline-few-slots

.PHONY: all broken tool $(CHECKS) $(BROKEN)
.NOTPARALLEL:
.SECONDEXPANSION:
.SECONDARY:

all: tool $(CHECKS)

broken: tool $(BROKEN)

tool:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found; it is the Debian package rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

# a copy of the model with its constants set; every override must have matched
$(BUILD)/%.m: $$(firstword $$($$*)).m Makefile | $(BUILD)
	sed $(foreach kv,$(wordlist 2,99,$($*)),-e 's/^\( *$(word 1,$(subst =, ,$(kv))):\) [0-9]*;/\1 $(word 2,$(subst =, ,$(kv)));/') $< > $@.tmp
	@for kv in $(wordlist 2,99,$($*)); do \
	  grep -q "^ *$${kv%%=*}: $${kv#*=};" $@.tmp || { echo "$*: constant $${kv%%=*} not set"; exit 1; }; \
	done
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m | tool
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# a time-out, a crash or a run without its closing line fails like an error
$(CHECKS): %: $(BUILD)/%.checker
	@start=$$(date +%s); status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(BUILD)/$@.log); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "$@: pass, $$states states, $$seconds s"; \
	elif [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, time-out after $(TIME_LIMIT) s"; exit 1; \
	else \
	  echo "$@: FAIL, see $(BUILD)/$@.log"; grep -m1 -A2 "error trace" $(BUILD)/$@.log; exit 1; \
	fi

$(BROKEN): %: $(BUILD)/%.checker
	@status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -A2 "error trace" $(BUILD)/$@.log | grep -qF "$($@.expect)"; then \
	  echo "$@: counterexample as expected ($($@.expect))"; \
	else \
	  echo "$@: FAIL, expected a counterexample: $($@.expect)"; exit 1; \
	fi
