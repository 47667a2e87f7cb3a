# ============================================================================
# Makefile            Murphi runs of the flush, deskew and replay models
# ============================================================================

BUILD   ?= ../build/formal
THREADS ?= 4
LIMIT   ?= 300
CC      ?= cc

RUMUR   = rumur --threads $(THREADS)

# ============================================================================
# Configurations
# ============================================================================

# One lane with every reset and late synchronizer
FLUSH   = -e 's/^  LANES       : 2;/  LANES       : 1;/' \
          -e 's/^  SEEKING     : true;/  SEEKING     : false;/' \
          -e 's/^  LOCK_FAULTS : true;/  LOCK_FAULTS : false;/' \
          -e 's/^  DEPTH       : 8;/  DEPTH       : 4;/' \
          -e 's/^  MARK_PERIOD : 4;/  MARK_PERIOD : 2;/' \
          -e 's/^  SEQ_COUNT   : 4;/  SEQ_COUNT   : 2;/'

# Two lanes seeking, with overflow flushes only
ALIGN   = -e 's/^  LANE_RESETS : true;/  LANE_RESETS : false;/' \
          -e 's/^  CORE_RESETS : true;/  CORE_RESETS : false;/' \
          -e 's/^  LOCK_FAULTS : true;/  LOCK_FAULTS : false;/' \
          -e 's/^  LATE_SYNCS  : true; /  LATE_SYNCS  : false;/' \
          -e 's/^  DEPTH       : 8;/  DEPTH       : 3;/' \
          -e 's/^  MARK_PERIOD : 4;/  MARK_PERIOD : 2;/' \
          -e 's/^  SEQ_COUNT   : 4;/  SEQ_COUNT   : 2;/' \
          -e 's/^  WINDOW      : 3;/  WINDOW      : 2;/' \
          -e 's/^  RUN_WORDS   : 3;/  RUN_WORDS   : 1;/'

# ============================================================================
# Mutations that each model must catch
# ============================================================================

# Lane side writes in WAIT, before the acknowledgement falls
MUTATE_FLUSH  = -e 's/  writing := old.requester = RUN \&/  writing := old.requester != REQ \&/'

# Training ignores its deadline and reads one word past the overwrite bound.
# The first pass and late context checks are turned off so that they do not
# use up the error count first.
MUTATE_REPLAY = -e 's/if deadline_passed(burst, w) | minus(w, pointer) > DEPTH - 1 then/if minus(w, pointer) > DEPTH then/' \
                -e 's/if pass = 1 \& burst.fits then/if false then/' \
                -e 's/error "context written after the output job reached V";//'

# ============================================================================
# Runs
# ============================================================================

# run(name, model, rumur options): generate, compile and check within LIMIT
define run
	$(RUMUR) $(3) --output $(BUILD)/$(1).c $(2) > $(BUILD)/$(1).gen 2>&1
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread > $(BUILD)/$(1).cc 2>&1
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/$(1).log; \
	  grep -q "No error found" $(BUILD)/$(1).log && exit 0; \
	  echo "$(1): failed (exit $$status)"; exit 1
endef

# mutant(name, model, sed options, message): the run must report the message
define mutant
	sed $(3) $(2) > $(BUILD)/$(1).m
	! cmp -s $(2) $(BUILD)/$(1).m
	$(RUMUR) --max-errors 20 --deadlock-detection off --output $(BUILD)/$(1).c $(BUILD)/$(1).m > $(BUILD)/$(1).gen 2>&1
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread > $(BUILD)/$(1).cc 2>&1
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	  grep -m1 "$(4)" $(BUILD)/$(1).log && exit 0; \
	  echo "$(1): mutation not caught"; exit 1
endef

.PHONY: all model flush align replay mutate chain tools clean

all: flush align replay

model: all

tools:
	@command -v rumur > /dev/null || { echo "rumur not found: install Rumur (2025.02.02 was used) and retry"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found: a C11 compiler is needed"; exit 1; }

$(BUILD):
	mkdir -p $(BUILD)

flush: tools | $(BUILD)
	sed $(FLUSH) deskew.m > $(BUILD)/flush.m
	$(call run,flush,$(BUILD)/flush.m,)

align: tools | $(BUILD)
	sed $(ALIGN) deskew.m > $(BUILD)/align.m
	$(call run,align,$(BUILD)/align.m,)

replay: tools | $(BUILD)
	$(call run,replay,replay.m,)

mutate: tools | $(BUILD)
	sed $(FLUSH) deskew.m > $(BUILD)/flush.m
	$(call mutant,flush_mutant,$(BUILD)/flush.m,$(MUTATE_FLUSH),reader takes an entry)
	$(call mutant,replay_mutant,replay.m,$(MUTATE_REPLAY),read of a word)

# Full-size first pass check of runs of short bursts
chain:
	python3 replay_chain.py

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.gen $(BUILD)/*.cc $(BUILD)/*.log
	rm -f $(BUILD)/flush $(BUILD)/align $(BUILD)/replay
	rm -f $(BUILD)/flush_mutant $(BUILD)/replay_mutant
