# Formal checks of mutant judgements
#
# Run from the repository root, for example: make -f tests/formal/formal.mk check-formal

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FORMAL_BUILD ?= build/formal
FORMAL_JOBS ?= 2

FORMAL_SBY = sby -f -j $(FORMAL_JOBS)
FORMAL_PATCH = patch -s -F 0 -r - --no-backup-if-mismatch
FORMAL_SUMMARY = sed -nE 's/^SBY +[0-9:]+ \[[^]]*\] (summary: |DONE)/  \1/p'

.PHONY: check-formal check-formal-fault
.PHONY: check-formal-source-count check-formal-source-count-fault
.PHONY: check-formal-counter-handshake check-formal-counter-handshake-fault
.PHONY: check-formal-counter-select check-formal-counter-select-fault check-formal-counter-select-mutant

check-formal: check-formal-source-count check-formal-counter-handshake check-formal-counter-select \
  check-formal-counter-carry check-formal-survivors
check-formal-fault: check-formal-source-count-fault check-formal-counter-handshake-fault check-formal-counter-select-fault \
  check-formal-counter-select-mutant check-formal-counter-carry-fault check-formal-survivors-fault

# Patch a copy of an RTL file
# Arguments: name, patch, RTL file, copy
define formal_patch
	@echo "$(1): $(3) with $(notdir $(2)) into $(4)"
	@mkdir -p $(dir $(4))
	@$(FORMAL_PATCH) -o - $(3) < $(2) > $(4) || { echo "$(1): FAIL, $(2) does not apply to $(3)"; exit 1; }
endef

# Run a proof, which must end in PASS
# Arguments: name, sby file and task, work folder, folder of patched copies if any
define formal_prove
	@echo "$(1): proving, log in $(3).log"
	@mkdir -p $(dir $(3))
	@$(if $(4),FORMAL_COPY=$(abspath $(4))) $(FORMAL_SBY) -d $(3) $(2) > $(3).log 2>&1 && status=0 || status=$$?; \
	$(FORMAL_SUMMARY) $(3).log; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(3).log; then \
	  tail -5 $(3).log; echo "$(1): FAIL, sby exit $$status"; exit 1; \
	fi
	@echo "$(1): PASS"
endef

# Run a proof on a faulted copy, which must end in FAIL with a counterexample
# Arguments: name, sby file and task, work folder, folder of patched copies
define formal_refute
	@echo "$(1): proving on the faulted copy, which must fail, log in $(3).log"
	@mkdir -p $(dir $(3))
	@FORMAL_COPY=$(abspath $(4)) $(FORMAL_SBY) -d $(3) $(2) > $(3).log 2>&1 && status=0 || status=$$?; \
	$(FORMAL_SUMMARY) $(3).log; \
	if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(3).log || ! grep -q 'summary: counterexample trace' $(3).log; then \
	  tail -5 $(3).log; echo "$(1): FAIL, sby exit $$status and no counterexample on the faulted copy"; exit 1; \
	fi
	@echo "$(1): PASS, the proof failed on the faulted copy as it must"
endef

# Slice mutant 10 against the original entry
SOURCE_COUNT_BUILD := $(FORMAL_BUILD)/source_count
SOURCE_COUNT_FILES := tests/formal/source_count.sby tests/formal/source_count_miter.sv tests/formal/slice_entry_state.patch \
  rtl/iq_slice_entry.v rtl/iq_source_update.v

check-formal-source-count: $(SOURCE_COUNT_FILES) tests/formal/source_count_mutant.patch
	rm -rf $(SOURCE_COUNT_BUILD)/proof_rtl
	$(call formal_patch,$@,tests/formal/slice_entry_state.patch,rtl/iq_slice_entry.v,$(SOURCE_COUNT_BUILD)/proof_rtl/iq_slice_entry.v)
	$(call formal_patch,$@,tests/formal/source_count_mutant.patch,rtl/iq_source_update.v,$(SOURCE_COUNT_BUILD)/proof_rtl/iq_source_update.v)
	$(call formal_prove,$@,tests/formal/source_count.sby,$(SOURCE_COUNT_BUILD)/proof,$(SOURCE_COUNT_BUILD)/proof_rtl)

# The same miter with a count of 2
check-formal-source-count-fault: $(SOURCE_COUNT_FILES) tests/formal/source_count_fault.patch
	rm -rf $(SOURCE_COUNT_BUILD)/fault_rtl
	$(call formal_patch,$@,tests/formal/slice_entry_state.patch,rtl/iq_slice_entry.v,$(SOURCE_COUNT_BUILD)/fault_rtl/iq_slice_entry.v)
	$(call formal_patch,$@,tests/formal/source_count_fault.patch,rtl/iq_source_update.v,$(SOURCE_COUNT_BUILD)/fault_rtl/iq_source_update.v)
	$(call formal_refute,$@,tests/formal/source_count.sby,$(SOURCE_COUNT_BUILD)/fault,$(SOURCE_COUNT_BUILD)/fault_rtl)

# Top mutant 9, counter handshake through a core reset of two hclk edges
COUNTER_HANDSHAKE_BUILD := $(FORMAL_BUILD)/counter_handshake
COUNTER_HANDSHAKE_FILES := tests/formal/counter_handshake.sby tests/formal/counter_handshake.sv \
  rtl/iq_sync.v rtl/iq_ahb_slave.v rtl/iq_counter_bridge.v

check-formal-counter-handshake: $(COUNTER_HANDSHAKE_FILES)
	$(call formal_prove,$@,tests/formal/counter_handshake.sby proof,$(COUNTER_HANDSHAKE_BUILD)/proof,)

# The slave of release 1.0, whose write data phase starts a clear even when
# a core reset has begun, must fail the proof
check-formal-counter-handshake-fault: $(COUNTER_HANDSHAKE_FILES) flow/iq_top/release10_slave.patch
	rm -rf $(COUNTER_HANDSHAKE_BUILD)/fault_rtl
	$(call formal_patch,$@,flow/iq_top/release10_slave.patch,rtl/iq_ahb_slave.v,$(COUNTER_HANDSHAKE_BUILD)/fault_rtl/iq_ahb_slave.v)
	$(call formal_refute,$@,tests/formal/counter_handshake.sby fault,$(COUNTER_HANDSHAKE_BUILD)/fault,$(COUNTER_HANDSHAKE_BUILD)/fault_rtl)

# Counter read select, restructured by slice, against release 1.0's
COUNTER_SELECT_BUILD := $(FORMAL_BUILD)/counter_select
COUNTER_SELECT_FILES := tests/formal/counter_select.ys tests/formal/counter_select_gold.v tests/formal/icg_model.v \
  rtl/iq_counters.v rtl/iq_clock_gate.v

# Prove the select in a folder of copies, which must end in success
# Arguments: name, folder, counters file
define formal_select
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp tests/formal/counter_select.ys tests/formal/counter_select_gold.v tests/formal/icg_model.v rtl/iq_clock_gate.v $(2)/
	@cp $(3) $(2)/iq_counters.v
	@echo "$(1): equivalence of the select, log in $(2)/equiv.log"
	@(cd $(2) && yosys -q -l equiv.log counter_select.ys > /dev/null 2>&1) && status=0 || status=$$?; \
	grep -E "ERROR|Found [0-9]+ .equiv cells|proven and|successfully proven" $(2)/equiv.log | sed 's/^/  /'; exit $$status
endef

check-formal-counter-select: $(COUNTER_SELECT_FILES)
	@$(MAKE) --no-print-directory -f tests/formal/formal.mk counter-select-proof || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

counter-select-proof:
	$(call formal_select,check-formal-counter-select,$(COUNTER_SELECT_BUILD)/proof,rtl/iq_counters.v)

# A select that reads the replay counter and its pending carry for a kill
# counter must fail on unproven cells, not on an error of the run
check-formal-counter-select-fault: $(COUNTER_SELECT_FILES) tests/formal/counter_select_fault.patch
	$(call formal_patch,$@,tests/formal/counter_select_fault.patch,rtl/iq_counters.v,$(COUNTER_SELECT_BUILD)/fault_rtl/iq_counters.v)
	@if $(MAKE) --no-print-directory -f tests/formal/formal.mk counter-select-fault-proof; then \
	  echo "$@: FAIL, the faulted select was proved equal"; exit 1; fi
	@grep -q "ERROR: Found [1-9][0-9]* unproven .equiv cells" $(COUNTER_SELECT_BUILD)/fault/equiv.log || { \
	  echo "$@: FAIL, the proof stopped for another reason"; exit 1; }
	@echo "$@: PASS, the proof failed on the faulted select as it must"

counter-select-fault-proof:
	$(call formal_select,check-formal-counter-select-fault,$(COUNTER_SELECT_BUILD)/fault,$(COUNTER_SELECT_BUILD)/fault_rtl/iq_counters.v)

# Top mutant 3 of release 1.1's draw: the index's top bit taken as 1 where
# the select picks the pending carry, so a read of an issue counter waits
# on the slice's replay counter and a kill counter's never. The bench reads
# no issue or kill counter at a carry, and the proof must fail on it.
check-formal-counter-select-mutant: $(COUNTER_SELECT_FILES) tests/formal/counter_select_mutant3.patch
	$(call formal_patch,$@,tests/formal/counter_select_mutant3.patch,rtl/iq_counters.v,$(COUNTER_SELECT_BUILD)/mutant_rtl/iq_counters.v)
	@if $(MAKE) --no-print-directory -f tests/formal/formal.mk counter-select-mutant-proof; then \
	  echo "$@: FAIL, the mutant's select was proved equal"; exit 1; fi
	@grep -q "ERROR: Found [1-9][0-9]* unproven .equiv cells" $(COUNTER_SELECT_BUILD)/mutant/equiv.log || { \
	  echo "$@: FAIL, the proof stopped for another reason"; exit 1; }
	@echo "$@: PASS, the proof catches mutant 3"

counter-select-mutant-proof:
	$(call formal_select,check-formal-counter-select-mutant,$(COUNTER_SELECT_BUILD)/mutant,$(COUNTER_SELECT_BUILD)/mutant_rtl/iq_counters.v)

include tests/formal/survivors.mk
include tests/formal/counter_carry.mk
