# Replay protocol models

BUILD ?= ../build/murphi
THREADS ?= 2
TIME_LIMIT ?= 300
MUTANT_TIME_LIMIT ?= 900
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
LDLIBS ?= -lpthread

MODELS := column kill_pipeline

.PHONY: model mutants clean
.SECONDARY:

# Check both models and keep each log with its state count and time
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A verifier that finds an error, crashes or runs past the limit fails the target.
$(BUILD)/%.log: $(BUILD)/%
	@echo "model $*: checking with $(THREADS) threads"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "wall time $$((end - start)) s" >> $@.tmp; \
	grep -E 'states,|cover' $@.tmp | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  grep -A3 'error trace for' $@.tmp | sed 's/^[[:space:]]*/  /'; \
	  echo "model $*: FAIL (exit $$status, see $@.tmp)"; exit 1; \
	fi; \
	mv $@.tmp $@; \
	echo "model $*: pass in $$((end - start)) s"

# Build each model once per BREAK_ switch and expect the check to fail
mutants: | $(BUILD)
	@mkdir -p $(BUILD)/mutants
	@failed=0; \
	for model in $(MODELS); do \
	  for switch in $$(sed -n 's/^  \(BREAK_[A-Z_]*\): 0;/\1/p' $$model.m); do \
	    name=$(BUILD)/mutants/$${model}_$$switch; \
	    sed "s/^  $$switch: 0;/  $$switch: 1;/" $$model.m > $$name.m; \
	    $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $$name.c $$name.m || exit 1; \
	    $(CC) $(CFLAGS) -o $$name $$name.c $(LDLIBS) || exit 1; \
	    timeout $(MUTANT_TIME_LIMIT) $$name > $$name.log 2>&1; status=$$?; \
	    finding=$$(grep -E -A2 'error trace for|violated' $$name.log | grep -v -e '^[[:space:]]*$$' -e 'error trace for' | head -1 | sed 's/^[[:space:]]*//'); \
	    if [ $$status -eq 1 ] && [ -n "$$finding" ]; then \
	      echo "mutant $$model $$switch: caught ($$finding)"; \
	    else \
	      echo "mutant $$model $$switch: NOT caught (exit $$status)"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
