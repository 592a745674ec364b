# Counter byte carries at full width

COUNTER_CARRY_BUILD := $(FORMAL_BUILD)/counter_carry
COUNTER_CARRY_FILES := tests/formal/counter_carry.sby tests/formal/counter_carry.sv tests/formal/icg_latch_model.v \
  rtl/iq_counters.v rtl/iq_clock_gate.v
COUNTER_CARRY_FAULTS := late pending gate wrap clear

.PHONY: check-formal-counter-carry check-formal-counter-carry-fault

# Prove all 24 counters against 32-bit reference counts
check-formal-counter-carry: $(COUNTER_CARRY_FILES)
	$(call formal_prove,$@,tests/formal/counter_carry.sby proof,$(COUNTER_CARRY_BUILD)/proof,)

# Patch one fault into a copy and refute the proof on it
# Arguments: name, fault
define counter_carry_refute
	@rm -rf $(COUNTER_CARRY_BUILD)/$(2)_rtl
	$(call formal_patch,$(1),tests/formal/counter_carry_$(2).patch,rtl/iq_counters.v,$(COUNTER_CARRY_BUILD)/$(2)_rtl/iq_counters.v)
	$(call formal_refute,$(1),tests/formal/counter_carry.sby fault,$(COUNTER_CARRY_BUILD)/$(2),$(COUNTER_CARRY_BUILD)/$(2)_rtl)
endef

# Every faulted copy must fail with a counterexample: the carry into the
# fourth byte a cycle late, the pending flag or the clock gate without that
# carry, a first-byte carry that only a count of 1 takes correctly, and a
# clear that also takes the cycle after it
check-formal-counter-carry-fault: $(COUNTER_CARRY_FILES) $(COUNTER_CARRY_FAULTS:%=tests/formal/counter_carry_%.patch)
	$(call counter_carry_refute,$@,late)
	$(call counter_carry_refute,$@,pending)
	$(call counter_carry_refute,$@,gate)
	$(call counter_carry_refute,$@,wrap)
	$(call counter_carry_refute,$@,clear)
