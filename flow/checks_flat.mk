FLAT_DIR := $(BUILD)/checks_flat

# planted_fault is defined in checks_misc.mk, which the Makefile includes first
ifndef planted_fault
include flow/checks_misc.mk
endif

# Inputs in build/top and build/tile are read where they stand and are no prerequisites,
# so that these checks never start a stage of either flow. A missing input fails the check.

.PHONY: check-code-mask check-code-mask-any-state check-code-mask-fault check-flat-timing check-flat-timing-place \
  check-flat-timing-fault check-flat-ir check-flat-ir-fault

# code_mask reset relation
# The func mode holds test_mode at 0, which the settled proof assumes. From any state the
# relation fails where test mode is left as the locking SIB opens, which no mode times.
check-code-mask:
	CODE_MASK_PROOFS=settled:4 bash scripts/prove_code_mask.sh

check-code-mask-any-state:
	CODE_MASK_PROOFS=any_state:1 bash scripts/prove_code_mask.sh

check-code-mask-fault: CHECKS_DIR := $(FLAT_DIR)
check-code-mask-fault:
	$(call planted_fault,code_mask_fault,bash scripts/prove_code_mask.sh --fault tests/cases/code_mask_fault.patch,^CODE_MASK FAIL settled: counterexample)

# flat timing across the hierarchy
FLAT_TOP_NETLIST ?= $(BUILD)/top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/top/final.spef
FLAT_CLOCKS ?= propagated
FLAT_TIMING = bash scripts/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) \
  $(if $(FLAT_TOP_SPEF),--top-spef $(FLAT_TOP_SPEF),--no-top-spef) --clocks $(FLAT_CLOCKS)

check-flat-timing:
	$(FLAT_TIMING) --out $(FLAT_DIR)/timing

# The placed top, until the routed one exists, with parasitics estimated from placement
# and ideal clocks, since it has no tree yet
check-flat-timing-place:
	bash scripts/flat_timing.sh --placed-database $(BUILD)/top/place.odb --clocks ideal --out $(FLAT_DIR)/timing_place

# Tile copy 5 reads parasitics whose units are three times too large. The fault is seen
# when the worst setup path at the slow corner ends in that copy.
check-flat-timing-fault: CHECKS_DIR := $(FLAT_DIR)
check-flat-timing-fault:
	@mkdir -p $(FLAT_DIR)
	sed -f tests/cases/flat_timing_fault.sed $(BUILD)/tile/final.spef > $(FLAT_DIR)/tile_fault.spef
	$(call planted_fault,flat_timing_fault,$(FLAT_TIMING) --copy-spef 5 $(FLAT_DIR)/tile_fault.spef --corners slow --modes func --out $(FLAT_DIR)/timing_fault,^FLAT FAIL slow func setup .* worst at u_tile_5/)

# flat static drop
# The power-virus maps of both levels, from the sign-off runs, and the top database that
# places the tile copies.
FLAT_IR_TOP_MAP ?= $(BUILD)/signoff/dispatch_top/ir/{rail}.voltage.csv
FLAT_IR_TILE_MAP ?= $(BUILD)/signoff/dispatch_tile/ir/{rail}.voltage.csv
FLAT_IR_DATABASE ?= $(BUILD)/top/final.odb
FLAT_IR = python3 scripts/flat_ir.py --tile-map '$(FLAT_IR_TILE_MAP)' --database $(FLAT_IR_DATABASE)

check-flat-ir:
	$(FLAT_IR) --top-map '$(FLAT_IR_TOP_MAP)' --out $(FLAT_DIR)/ir

# the top's map with every drop half as large again
check-flat-ir-fault: CHECKS_DIR := $(FLAT_DIR)
check-flat-ir-fault:
	@mkdir -p $(FLAT_DIR)/ir_fault
	for rail in VDD VSS; do \
	  awk -f tests/cases/flat_ir_fault.awk $(subst {rail},$$rail,$(FLAT_IR_TOP_MAP)) > $(FLAT_DIR)/ir_fault/top.$$rail.csv || exit 1; \
	done
	$(call planted_fault,flat_ir_fault,$(FLAT_IR) --top-map '$(FLAT_DIR)/ir_fault/top.{rail}.csv' --out $(FLAT_DIR)/ir_fault,^FLAT_IR FAIL VDD: worst)
