NETCHECK := $(BUILD)/netcheck
TILE_NETLIST ?= $(BUILD)/tile/final.v
TOP_NETLIST ?= $(BUILD)/top/final.v
# the top's netlist is simulated with the tile netlist from the same build
TOP_TILE_NETLIST ?= $(BUILD)/tile/final.v

SCAN_TILE := python3 scripts/scan_shift.py --netlist $(TILE_NETLIST) --top dispatch_tile --chains 2 \
  --clock clk=10 --mask code_mask --masked 0
# The top's runs last hours with the kit's flip-flop models, so they take the
# behavioral ones, which check-seq-models holds to the kit's.
SCAN_TOP := python3 scripts/scan_shift.py --fast --netlist $(TOP_NETLIST) --netlist $(TOP_TILE_NETLIST) \
  --top dispatch_top --chains 16 --clock core_clk=10 --clock ctl_clk=10 --clock tck=20 \
  --masked 0,2,4,6,8,10,12,14 --setup tb/netlist/top_scan_setup.svh \
  --unscanned 'u_test_ctrl.*' --unscanned 'u_ijtag_network.*'
LOCK_TOP := python3 scripts/netlist_sim.py lock --fast --netlist $(TOP_NETLIST) --netlist $(TOP_TILE_NETLIST)
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: check-scan-tile check-scan-top check-r8 check-r9 check-r8-tile check-r8-rtl check-r9-rtl check-seq-models \
  top-netlist-from-place

# A fault demonstration passes only when its run fails for the planted reason.
define expect_fault
	@mkdir -p $(NETCHECK)
	@if $(1) > $(NETCHECK)/$(2).txt 2>&1; then cat $(NETCHECK)/$(2).txt; \
	  echo "$@: the run on $(2) passed, so the fault went unseen"; exit 1; fi
	@grep -q "$(3)" $(NETCHECK)/$(2).txt || { cat $(NETCHECK)/$(2).txt; \
	  echo "$@: the run on $(2) failed, but not with $(3)"; exit 1; }
	@echo "$@: $(2) found: $$(grep -m1 "$(3)" $(NETCHECK)/$(2).txt)"
endef

check-scan-tile:
	$(SCAN_TILE) --out $(NETCHECK)/scan_tile
	$(call expect_fault,$(SCAN_TILE) --fault tests/cases/scan_enable_fault.txt --out $(NETCHECK)/scan_tile_enable_fault,scan_enable_fault,^FAIL chain 1:)
	$(call expect_fault,$(SCAN_TILE) --fault tests/cases/scan_cut_fault.txt --out $(NETCHECK)/scan_tile_cut_fault,scan_cut_fault,^FAIL trace: chain 0:)

check-scan-top: check-seq-models
	$(SCAN_TOP) --out $(NETCHECK)/scan_top
	$(call expect_fault,$(SCAN_TOP) --fault tests/cases/scan_unscanned_fault.txt --out $(NETCHECK)/scan_top_unscanned_fault,scan_unscanned_fault,^FAIL unscanned: pin D of u_test_ctrl.pin_reset_stage2)

# R8 at the tile: chain 0 and the code-holding flip-flops' outputs under
# code_mask, also shown failing with the mask gate of chain 0 tied off
check-r8-tile:
	python3 scripts/netlist_sim.py tile-mask --netlist $(TILE_NETLIST) --out $(NETCHECK)/r8_tile
	$(call expect_fault,python3 scripts/netlist_sim.py tile-mask --netlist $(TILE_NETLIST) --fault tests/cases/scan_mask_fault.txt --out $(NETCHECK)/r8_tile_mask_fault,scan_mask_fault,^FAIL mask on: scan_out\[0\] reads)

check-seq-models:
	@mkdir -p $(NETCHECK)/seq_models
	iverilog -g2012 -o $(NETCHECK)/seq_models/seq_models.vvp -s seq_models_tb tb/netlist/asap7_delay.v \
	  tb/netlist/asap7_seq_fast.v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v tb/netlist/seq_models_tb.sv 2> $(NETCHECK)/seq_models/compile.log
	vvp -n $(NETCHECK)/seq_models/seq_models.vvp | tee $(NETCHECK)/seq_models/run.log
	@grep -q "^SEQ MODELS PASS" $(NETCHECK)/seq_models/run.log

check-r8: check-r8-tile check-seq-models
	$(LOCK_TOP) --test r8 --out $(NETCHECK)/r8_top

check-r9: check-seq-models
	$(LOCK_TOP) --test r9 --out $(NETCHECK)/r9_top

# the same benches on the RTL, where a dump of the scanned registers stands in for the unloads
check-r8-rtl:
	python3 scripts/netlist_sim.py lock --rtl --test r8 --out $(NETCHECK)/r8_rtl

check-r9-rtl:
	python3 scripts/netlist_sim.py lock --rtl --test r9 --out $(NETCHECK)/r9_rtl

# netlists of the placed levels, for runs before the final ones exist:
# make check-r9 TOP_NETLIST=$(NETCHECK)/top_place.v TOP_TILE_NETLIST=$(NETCHECK)/tile_place.v
top-netlist-from-place: $(NETCHECK)/top_place.v $(NETCHECK)/tile_place.v

$(NETCHECK)/%_place.v: $(BUILD)/%/place.odb
	@mkdir -p $(@D)
	echo "read_db $<; write_verilog $@" | openroad -exit -no_init -no_splash -threads 1 > $(@D)/$*_place.log 2>&1
