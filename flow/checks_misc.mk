CHECKS_DIR := $(BUILD)/checks

.PHONY: check-four-state check-four-state-fault check-vt-tile check-vt-top check-vt-fault

# A planted fault passes only when its check fails and names the fault.
# $(1) run name, $(2) the check, $(3) the line that its report must hold
define planted_fault
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then cat $(CHECKS_DIR)/$(1).log; echo "$(1): the check passed on the fault"; exit 1; fi
	@grep -m 3 -E "$(3)" $(CHECKS_DIR)/$(1).log || { cat $(CHECKS_DIR)/$(1).log; echo "$(1): the check failed without naming the fault"; exit 1; }
	@echo "$(1): the fault was reported"
endef

# four-state reset
check-four-state:
	LANES=$(LANES) bash scripts/four_state.sh

check-four-state-fault:
	$(call planted_fault,four_state_fault,LANES=$(LANES) bash scripts/four_state.sh --fault tests/cases/four_state_fault.patch,^FOUR_STATE FAIL axil_bvalid has)
	$(call planted_fault,four_state_gate_fault,LANES=$(LANES) bash scripts/four_state.sh --fault tests/cases/four_state_gate_fault.patch,^FOUR_STATE FAIL \S+u_lane\.u_clock_gate has an unknown enable)

# threshold voltage mix
# Each level is read from the newer of its final and placed database, unless
# VT_TILE_DATABASE or VT_TOP_DATABASE names one.
check-vt-tile:
	python3 scripts/vt_mix.py $(if $(VT_TILE_DATABASE),--database $(VT_TILE_DATABASE),--level tile)

check-vt-top:
	python3 scripts/vt_mix.py $(if $(VT_TOP_DATABASE),--database $(VT_TOP_DATABASE),--level top)

check-vt-fault:
	$(call planted_fault,vt_fault,python3 scripts/vt_mix.py --netlist tests/cases/vt_fault.v --top vt_fault,^FAIL slvt share: 33\.3%.* 4 of 12 cells)
