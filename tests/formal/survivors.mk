# Proofs of the surviving mutants of release 1.1
#
# Run from the repository root, for example: make -f tests/formal/formal.mk check-formal-survivors

SURVIVORS_BUILD := $(FORMAL_BUILD)/survivors

SURVIVORS_PROOFS := age-grant bus-live-22 bus-live-26 slice-load dispatch-steer entry-load-16 entry-load-106 \
  clear-filter clear-fifo

.PHONY: check-formal-survivors check-formal-survivors-fault
.PHONY: $(addprefix check-formal-survivors-,$(SURVIVORS_PROOFS))
.PHONY: $(addsuffix -fault,$(addprefix check-formal-survivors-,$(SURVIVORS_PROOFS)))

check-formal-survivors: $(addprefix check-formal-survivors-,$(SURVIVORS_PROOFS))
check-formal-survivors-fault: $(addsuffix -fault,$(addprefix check-formal-survivors-,$(SURVIVORS_PROOFS)))

# Copy the lines of an RTL file from a first to a last pattern
# Arguments: name, RTL file, first pattern, last pattern, copy
define survivors_extract
	@mkdir -p $(dir $(5))
	@sed -n '/$(3)/,/$(4)/p' $(2) > $(5)
	@grep -q '$(3)' $(5) && [ "$$(grep -c '$(4)' $(5))" -eq 1 ] || { \
	  echo "$(1): FAIL, lines from '$(3)' to '$(4)' not found in $(2)"; exit 1; }
endef

# Age matrix: a grant goes only to a requesting entry
SURVIVORS_AGE_GRANT_BUILD := $(SURVIVORS_BUILD)/age_grant
SURVIVORS_AGE_GRANT_FILES := tests/formal/age_grant.sby tests/formal/age_grant.sv rtl/iq_age_matrix.v

check-formal-survivors-age-grant: $(SURVIVORS_AGE_GRANT_FILES)
	rm -rf $(SURVIVORS_AGE_GRANT_BUILD)/proof_rtl
	@mkdir -p $(SURVIVORS_AGE_GRANT_BUILD)/proof_rtl
	cp rtl/iq_age_matrix.v $(SURVIVORS_AGE_GRANT_BUILD)/proof_rtl/
	$(call formal_prove,$@,tests/formal/age_grant.sby,$(SURVIVORS_AGE_GRANT_BUILD)/proof,$(SURVIVORS_AGE_GRANT_BUILD)/proof_rtl)

# A grant that leaves out the entry's own request
check-formal-survivors-age-grant-fault: $(SURVIVORS_AGE_GRANT_FILES) tests/formal/age_grant_fault.patch
	rm -rf $(SURVIVORS_AGE_GRANT_BUILD)/fault_rtl
	$(call formal_patch,$@,tests/formal/age_grant_fault.patch,rtl/iq_age_matrix.v,$(SURVIVORS_AGE_GRANT_BUILD)/fault_rtl/iq_age_matrix.v)
	$(call formal_refute,$@,tests/formal/age_grant.sby,$(SURVIVORS_AGE_GRANT_BUILD)/fault,$(SURVIVORS_AGE_GRANT_BUILD)/fault_rtl)

# Slice mutants 22 and 26 against the original bus flags, on one entry
# Arguments: mutant number, folder of copies
SURVIVORS_BUS_LIVE_FILES := tests/formal/bus_live.sby tests/formal/bus_live_miter.sv tests/formal/slice_entry_state.patch \
  rtl/iq_slice.v rtl/iq_slice_entry.v rtl/iq_source_update.v

define survivors_bus_live_copy
	rm -rf $(2)
	$(call formal_patch,$@,tests/formal/slice_entry_state.patch,rtl/iq_slice_entry.v,$(2)/iq_slice_entry.v)
	$(call formal_patch,$@,tests/formal/bus_live_mutant$(1).patch,rtl/iq_slice.v,$(2)/iq_slice.v)
	$(call survivors_extract,$@,rtl/iq_slice.v,Flag buses that carry columns,wire \[15:0\] bypass_vector = ,$(2)/bus_flags_reference.vh)
	$(call survivors_extract,$@,$(2)/iq_slice.v,Flag buses that carry columns,wire \[15:0\] bypass_vector = ,$(2)/bus_flags_mutant.vh)
endef

check-formal-survivors-bus-live-22: $(SURVIVORS_BUS_LIVE_FILES) tests/formal/bus_live_mutant22.patch
	$(call survivors_bus_live_copy,22,$(SURVIVORS_BUILD)/bus_live_22/proof_rtl)
	$(call formal_prove,$@,tests/formal/bus_live.sby proof,$(SURVIVORS_BUILD)/bus_live_22/proof,$(SURVIVORS_BUILD)/bus_live_22/proof_rtl)

# The same miter with two buses free to carry one tag
check-formal-survivors-bus-live-22-fault: $(SURVIVORS_BUS_LIVE_FILES) tests/formal/bus_live_mutant22.patch
	$(call survivors_bus_live_copy,22,$(SURVIVORS_BUILD)/bus_live_22/fault_rtl)
	$(call formal_refute,$@,tests/formal/bus_live.sby fault,$(SURVIVORS_BUILD)/bus_live_22/fault,$(SURVIVORS_BUILD)/bus_live_22/fault_rtl)

check-formal-survivors-bus-live-26: $(SURVIVORS_BUS_LIVE_FILES) tests/formal/bus_live_mutant26.patch
	$(call survivors_bus_live_copy,26,$(SURVIVORS_BUILD)/bus_live_26/proof_rtl)
	$(call formal_prove,$@,tests/formal/bus_live.sby proof,$(SURVIVORS_BUILD)/bus_live_26/proof,$(SURVIVORS_BUILD)/bus_live_26/proof_rtl)

check-formal-survivors-bus-live-26-fault: $(SURVIVORS_BUS_LIVE_FILES) tests/formal/bus_live_mutant26.patch
	$(call survivors_bus_live_copy,26,$(SURVIVORS_BUILD)/bus_live_26/fault_rtl)
	$(call formal_refute,$@,tests/formal/bus_live.sby fault,$(SURVIVORS_BUILD)/bus_live_26/fault,$(SURVIVORS_BUILD)/bus_live_26/fault_rtl)

# Slice: no entry is written with a load, or holds one, while no load is dispatched to it
SURVIVORS_SLICE_LOAD_BUILD := $(SURVIVORS_BUILD)/slice_load
SURVIVORS_SLICE_LOAD_FILES := tests/formal/slice_load.sby tests/formal/slice_load.sv tests/formal/slice_entry_state.patch \
  tests/formal/slice_load_ports.patch rtl/iq_slice.v rtl/iq_slice_entry.v rtl/iq_source_update.v rtl/iq_age_matrix.v

# Arguments: folder of copies
define survivors_slice_load_copy
	rm -rf $(1)
	$(call formal_patch,$@,tests/formal/slice_entry_state.patch,rtl/iq_slice_entry.v,$(1)/iq_slice_entry.v)
	$(call formal_patch,$@,tests/formal/slice_load_ports.patch,rtl/iq_slice.v,$(1)/iq_slice.v)
endef

check-formal-survivors-slice-load: $(SURVIVORS_SLICE_LOAD_FILES)
	$(call survivors_slice_load_copy,$(SURVIVORS_SLICE_LOAD_BUILD)/proof_rtl)
	$(call formal_prove,$@,tests/formal/slice_load.sby proof,$(SURVIVORS_SLICE_LOAD_BUILD)/proof,$(SURVIVORS_SLICE_LOAD_BUILD)/proof_rtl)

# The same check with loads dispatched freely
check-formal-survivors-slice-load-fault: $(SURVIVORS_SLICE_LOAD_FILES)
	$(call survivors_slice_load_copy,$(SURVIVORS_SLICE_LOAD_BUILD)/fault_rtl)
	$(call formal_refute,$@,tests/formal/slice_load.sby fault,$(SURVIVORS_SLICE_LOAD_BUILD)/fault,$(SURVIVORS_SLICE_LOAD_BUILD)/fault_rtl)

# Dispatch and lane FIFOs: no load is sent to slices 3 to 7
SURVIVORS_DISPATCH_STEER_BUILD := $(SURVIVORS_BUILD)/dispatch_steer
SURVIVORS_DISPATCH_STEER_FILES := tests/formal/dispatch_steer.sby tests/formal/dispatch_steer.sv tests/formal/lane_fifo_enable.patch \
  tests/formal/dispatch_state.patch rtl/iq_top.v rtl/iq_dispatch.v rtl/iq_lane_fifo.v rtl/iq_top_word_update.v rtl/iq_source_update.v

# Arguments: folder of copies
define survivors_dispatch_steer_copy
	rm -rf $(1)
	$(call formal_patch,$@,tests/formal/lane_fifo_enable.patch,rtl/iq_lane_fifo.v,$(1)/iq_lane_fifo.v)
	$(call formal_patch,$@,tests/formal/dispatch_state.patch,rtl/iq_dispatch.v,$(1)/iq_dispatch.v)
	$(call survivors_extract,$@,rtl/iq_top.v,Return the four credits of every lane,wire initial_credit = ,$(1)/startup_credit.vh)
endef

check-formal-survivors-dispatch-steer: $(SURVIVORS_DISPATCH_STEER_FILES)
	$(call survivors_dispatch_steer_copy,$(SURVIVORS_DISPATCH_STEER_BUILD)/proof_rtl)
	$(call formal_prove,$@,tests/formal/dispatch_steer.sby proof,$(SURVIVORS_DISPATCH_STEER_BUILD)/proof,$(SURVIVORS_DISPATCH_STEER_BUILD)/proof_rtl)

# The same check with lane words sent without credits
check-formal-survivors-dispatch-steer-fault: $(SURVIVORS_DISPATCH_STEER_FILES)
	$(call survivors_dispatch_steer_copy,$(SURVIVORS_DISPATCH_STEER_BUILD)/fault_rtl)
	$(call formal_refute,$@,tests/formal/dispatch_steer.sby fault,$(SURVIVORS_DISPATCH_STEER_BUILD)/fault,$(SURVIVORS_DISPATCH_STEER_BUILD)/fault_rtl)

# Top mutants 16 and control 106 against the original entry
# Arguments: mutant patch, folder of copies
SURVIVORS_ENTRY_LOAD_FILES := tests/formal/entry_load.sby tests/formal/entry_load_miter.sv tests/formal/slice_entry_state.patch \
  rtl/iq_slice_entry.v rtl/iq_source_update.v

define survivors_entry_load_copy
	rm -rf $(2)
	$(call formal_patch,$@,tests/formal/slice_entry_state.patch,rtl/iq_slice_entry.v,$(2)/iq_slice_entry.v)
	$(call formal_patch,$@,$(1),$(2)/iq_slice_entry.v,$(2)/iq_slice_entry_mutant.v)
endef

check-formal-survivors-entry-load-16: $(SURVIVORS_ENTRY_LOAD_FILES) tests/formal/own_column_mutant16.patch
	$(call survivors_entry_load_copy,tests/formal/own_column_mutant16.patch,$(SURVIVORS_BUILD)/entry_load_16/proof_rtl)
	$(call formal_prove,$@,tests/formal/entry_load.sby proof,$(SURVIVORS_BUILD)/entry_load_16/proof,$(SURVIVORS_BUILD)/entry_load_16/proof_rtl)

# The same miter with loads written freely
check-formal-survivors-entry-load-16-fault: $(SURVIVORS_ENTRY_LOAD_FILES) tests/formal/own_column_mutant16.patch
	$(call survivors_entry_load_copy,tests/formal/own_column_mutant16.patch,$(SURVIVORS_BUILD)/entry_load_16/fault_rtl)
	$(call formal_refute,$@,tests/formal/entry_load.sby fault,$(SURVIVORS_BUILD)/entry_load_16/fault,$(SURVIVORS_BUILD)/entry_load_16/fault_rtl)

check-formal-survivors-entry-load-106: $(SURVIVORS_ENTRY_LOAD_FILES) tests/formal/column_killed_mutant106.patch
	$(call survivors_entry_load_copy,tests/formal/column_killed_mutant106.patch,$(SURVIVORS_BUILD)/entry_load_106/proof_rtl)
	$(call formal_prove,$@,tests/formal/entry_load.sby proof,$(SURVIVORS_BUILD)/entry_load_106/proof,$(SURVIVORS_BUILD)/entry_load_106/proof_rtl)

check-formal-survivors-entry-load-106-fault: $(SURVIVORS_ENTRY_LOAD_FILES) tests/formal/column_killed_mutant106.patch
	$(call survivors_entry_load_copy,tests/formal/column_killed_mutant106.patch,$(SURVIVORS_BUILD)/entry_load_106/fault_rtl)
	$(call formal_refute,$@,tests/formal/entry_load.sby fault,$(SURVIVORS_BUILD)/entry_load_106/fault,$(SURVIVORS_BUILD)/entry_load_106/fault_rtl)

# Top mutant 11 against the original report filter
SURVIVORS_CLEAR_FILTER_BUILD := $(SURVIVORS_BUILD)/clear_filter
SURVIVORS_CLEAR_FILTER_FILES := tests/formal/clear_reset_filter.sby tests/formal/clear_reset_filter.sv \
  tests/formal/report_filter_state.patch tests/formal/clear_reset_mutant11.patch rtl/iq_report_filter.v

check-formal-survivors-clear-filter: $(SURVIVORS_CLEAR_FILTER_FILES)
	rm -rf $(SURVIVORS_CLEAR_FILTER_BUILD)/proof_rtl
	$(call formal_patch,$@,tests/formal/report_filter_state.patch,rtl/iq_report_filter.v,$(SURVIVORS_CLEAR_FILTER_BUILD)/proof_rtl/iq_report_filter.v)
	$(call formal_patch,$@,tests/formal/clear_reset_mutant11.patch,$(SURVIVORS_CLEAR_FILTER_BUILD)/proof_rtl/iq_report_filter.v,$(SURVIVORS_CLEAR_FILTER_BUILD)/proof_rtl/iq_report_filter_mutant.v)
	$(call formal_prove,$@,tests/formal/clear_reset_filter.sby proof,$(SURVIVORS_CLEAR_FILTER_BUILD)/proof,$(SURVIVORS_CLEAR_FILTER_BUILD)/proof_rtl)

# The same miter on filters whose issue history is kept through reset
check-formal-survivors-clear-filter-fault: $(SURVIVORS_CLEAR_FILTER_FILES) tests/formal/clear_reset_filter_fault.patch
	rm -rf $(SURVIVORS_CLEAR_FILTER_BUILD)/fault_rtl
	$(call formal_patch,$@,tests/formal/report_filter_state.patch,rtl/iq_report_filter.v,$(SURVIVORS_CLEAR_FILTER_BUILD)/fault_rtl/state.v)
	$(call formal_patch,$@,tests/formal/clear_reset_filter_fault.patch,$(SURVIVORS_CLEAR_FILTER_BUILD)/fault_rtl/state.v,$(SURVIVORS_CLEAR_FILTER_BUILD)/fault_rtl/iq_report_filter.v)
	$(call formal_patch,$@,tests/formal/clear_reset_mutant11.patch,$(SURVIVORS_CLEAR_FILTER_BUILD)/fault_rtl/iq_report_filter.v,$(SURVIVORS_CLEAR_FILTER_BUILD)/fault_rtl/iq_report_filter_mutant.v)
	$(call formal_refute,$@,tests/formal/clear_reset_filter.sby fault,$(SURVIVORS_CLEAR_FILTER_BUILD)/fault,$(SURVIVORS_CLEAR_FILTER_BUILD)/fault_rtl)

# Top mutant 11 at a lane FIFO, whose clear mask gains column 0 after reset
SURVIVORS_CLEAR_FIFO_BUILD := $(SURVIVORS_BUILD)/clear_fifo
SURVIVORS_CLEAR_FIFO_FILES := tests/formal/clear_reset_fifo.sby tests/formal/clear_reset_fifo.sv tests/formal/lane_fifo_enable.patch \
  rtl/iq_lane_fifo.v rtl/iq_top_word_update.v rtl/iq_source_update.v

check-formal-survivors-clear-fifo: $(SURVIVORS_CLEAR_FIFO_FILES)
	rm -rf $(SURVIVORS_CLEAR_FIFO_BUILD)/proof_rtl
	$(call formal_patch,$@,tests/formal/lane_fifo_enable.patch,rtl/iq_lane_fifo.v,$(SURVIVORS_CLEAR_FIFO_BUILD)/proof_rtl/iq_lane_fifo.v)
	$(call formal_prove,$@,tests/formal/clear_reset_fifo.sby proof,$(SURVIVORS_CLEAR_FIFO_BUILD)/proof,$(SURVIVORS_CLEAR_FIFO_BUILD)/proof_rtl)

# The same miter with lane words sent without credits
check-formal-survivors-clear-fifo-fault: $(SURVIVORS_CLEAR_FIFO_FILES)
	rm -rf $(SURVIVORS_CLEAR_FIFO_BUILD)/fault_rtl
	$(call formal_patch,$@,tests/formal/lane_fifo_enable.patch,rtl/iq_lane_fifo.v,$(SURVIVORS_CLEAR_FIFO_BUILD)/fault_rtl/iq_lane_fifo.v)
	$(call formal_refute,$@,tests/formal/clear_reset_fifo.sby fault,$(SURVIVORS_CLEAR_FIFO_BUILD)/fault,$(SURVIVORS_CLEAR_FIFO_BUILD)/fault_rtl)
