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
	bash scripts/four_state.sh

check-four-state-fault:
	$(call planted_fault,four_state_fault,bash scripts/four_state.sh --fault tests/cases/four_state_fault.patch,^FOUR_STATE FAIL axil_bvalid has)
	$(call planted_fault,four_state_gate_fault,bash scripts/four_state.sh --fault tests/cases/four_state_gate_fault.patch,^FOUR_STATE FAIL \S+u_lane\.u_clock_gate has an unknown enable)

# threshold voltage mix
# Each level is read from the newer of its final and placed database, unless
# VT_TILE_DATABASE or VT_TOP_DATABASE names one.
check-vt-tile:
	python3 scripts/vt_mix.py $(if $(VT_TILE_DATABASE),--database $(VT_TILE_DATABASE),--level tile)

check-vt-top:
	python3 scripts/vt_mix.py $(if $(VT_TOP_DATABASE),--database $(VT_TOP_DATABASE),--level top)

check-vt-fault:
	$(call planted_fault,vt_fault,python3 scripts/vt_mix.py --netlist tests/cases/vt_fault.v --top vt_fault,^FAIL slvt share: 33\.3%.* 4 of 12 cells)

# bench at the other accepted lane counts
# The sign-off bench runs at the package's LANES alone, so a copy of the
# sources is built with the package constant changed.
LANES_CHECKED := 5 3
LANES_SOURCES = $(shell jq -r '.files[], .bench.files[]' designs/dispatch_top.json)

.PHONY: check-lanes $(LANES_CHECKED:%=check-lanes%)

check-lanes: $(LANES_CHECKED:%=check-lanes%)

$(LANES_CHECKED:%=check-lanes%): check-lanes%:
	rm -rf $(CHECKS_DIR)/lanes$*
	mkdir -p $(CHECKS_DIR)/lanes$*
	cp --parents $(LANES_SOURCES) $(CHECKS_DIR)/lanes$*
	sed -E -i 's/^(  localparam int LANES = )[0-9]+;$$/\1$*;/' $(CHECKS_DIR)/lanes$*/rtl/amdu_pkg.sv
	grep -q '^  localparam int LANES = $*;$$' $(CHECKS_DIR)/lanes$*/rtl/amdu_pkg.sv
	cd $(CHECKS_DIR)/lanes$* && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module dispatch_tb --Mdir obj -o bench -j $(THREADS) \
	  $(LANES_SOURCES) > build.log 2>&1 || { tail -20 build.log; exit 1; }
	@mapfile -t runs < <(jq -r '.bench.plusargs[]' designs/dispatch_top.json); \
	period=$$(jq -r '.clocks[0].period_ns' designs/dispatch_top.json); \
	seconds=$$(jq -r '.bench.seconds' designs/dispatch_top.json); \
	[ $${#runs[@]} -gt 0 ] || { echo "check-lanes$*: no bench runs listed"; exit 1; }; \
	failed=0; \
	for plusargs in "$${runs[@]}"; do \
	  log=$(CHECKS_DIR)/lanes$*/$$(echo $$plusargs | tr -d + | tr ' ' _).log; \
	  timeout $$seconds $(CHECKS_DIR)/lanes$*/obj/bench +verilator+seed+1 $$plusargs +period_ns=$$period > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "LANES=$* $$plusargs: pass"; \
	  else \
	    grep -m 5 'BENCH FAIL' $$log; \
	    echo "LANES=$* $$plusargs: FAIL, see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-lanes$*: $$(( $${#runs[@]} - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BIST status crossing with late synchronizer bits, also shown failing with
# the status words taken straight from the synchronizers
.PHONY: check-status-crossing check-status-crossing-fault

check-status-crossing:
	THREADS=$(THREADS) bash scripts/status_crossing.sh

check-status-crossing-fault:
	$(call planted_fault,status_crossing_fault,THREADS=$(THREADS) bash scripts/status_crossing.sh --fault tests/cases/status_crossing_fault.patch,captured done without the fail|captured fail [01] with address)

# bench cases shown failing on planted faults of the RTL, each a patch on a
# copy of the sources, with the lines that the run must print
.PHONY: check-bench-faults

check-bench-faults:
	$(call planted_fault,axil_release_fault,THREADS=$(THREADS) bash scripts/bench_fault.sh --fault tests/cases/axil_release_fault.patch +test=tables,^BENCH FAIL tables .*address 4 cycles before data. after a refused write: 0 of 1 writes answered)
	@grep -m 1 -E "^BENCH FAIL tables .*four writes back to back: 3 of 4 writes answered" $(CHECKS_DIR)/axil_release_fault.log || { echo "axil_release_fault: the back-to-back case did not report the fault"; exit 1; }
	$(call planted_fault,ucode_drop_fault,THREADS=$(THREADS) bash scripts/bench_fault.sh --fault tests/cases/ucode_drop_fault.patch +test=scan_guard,^BENCH FAIL scan_guard .*raised [0-9]+ cycles in for 60. answered OKAY: the word reads)
	$(call planted_fault,ucode_merge_fault,THREADS=$(THREADS) bash scripts/bench_fault.sh --fault tests/cases/ucode_merge_fault.patch +test=lsib_write,^BENCH FAIL lsib_write .*microcode word [0-9]+ reads 00000000 after test mode)
	$(call planted_fault,ucode_refuse_fault,THREADS=$(THREADS) bash scripts/bench_fault.sh --fault tests/cases/ucode_refuse_fault.patch +test=scan_guard,^BENCH FAIL scan_guard .*microcode write in test mode answered 0. expected SLVERR)
	$(call planted_fault,ucode_lsib_fault,THREADS=$(THREADS) bash scripts/bench_fault.sh --fault tests/cases/ucode_lsib_fault.patch +test=lsib_write,^BENCH FAIL lsib_write .*update at offset [0-9]+ not answered in 400 ctl_clk cycles)
