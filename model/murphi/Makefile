# Murphi models of the memory protocol

BUILD := $(abspath $(CURDIR)/../../build/model)
THREADS := 4
TIME_LIMIT := 300
MODELS := smc_messages smc_pick smc_release

# The pick and release models clock every cycle, so a stuck state cannot occur
# there. Progress is checked by the wait bounds and by a liveness property.
DEADLOCK_smc_messages := stuck
DEADLOCK_smc_pick := off
DEADLOCK_smc_release := off

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# generate a verifier
$(BUILD)/%.c: %.m | $(BUILD)
	@echo "rumur: generating $*"
	rumur --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) $< --output $@

# compile it
$(BUILD)/%: $(BUILD)/%.c
	@echo "cc: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

# run it, failing on any error and on the time limit
$(BUILD)/%.log: $(BUILD)/%
	@echo "check: running $* (limit $(TIME_LIMIT) s)"
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $@.run 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "check: $* ran past $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  grep -A2 "error trace for the error" $@.run; \
	  grep "states, " $@.run; \
	  echo "check: $* failed, full output in $@.run"; exit 1; \
	fi
	@mv $@.run $@
	@grep -E "cover|No error found|states, " $@ | sort -u
	@echo "check: $* passed"

clean:
	rm -rf $(BUILD)
