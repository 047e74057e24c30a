TILE_DIR := $(BUILD)/tile
TILE_DESIGN := designs/dispatch_tile.json
TILE_RTL := $(shell jq -r '.files[]' $(TILE_DESIGN))
TILE_SDC := $(wildcard sdc/dispatch_tile_*.sdc)
TILE_ENV = FLOW_SETUP=flow/tile/setup.tcl BUILD_DIR=$(TILE_DIR) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen
TILE_OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
FLOW_SYNTH := flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/clock_gate.v
FLOW_STAGE := flow/lib/stage.tcl flow/lib/kit.tcl flow/lib/scan.tcl flow/lib/report.tcl

# Each stage runs at a fixed thread count, whatever THREADS is given, since the
# router's and the placer's results depend on it and a make must repeat them:
# four to the clock tree, twelve from routing on.
$(TILE_DIR)/floorplan.odb $(TILE_DIR)/gplace.odb $(TILE_DIR)/place.odb $(TILE_DIR)/reports/ir.VDD.rpt: override THREADS = 4
$(TILE_DIR)/cts.odb: override THREADS = 4
$(TILE_DIR)/route.odb: override THREADS = 12
$(TILE_DIR)/eco.odb $(TILE_DIR)/eco_timing.odb $(TILE_DIR)/final.odb $(TILE_DIR)/views/dispatch_tile.lef $(TILE_DIR)/views/dispatch_tile_%.lib: override THREADS = 12

.PHONY: tile-synth tile-floorplan tile-gplace tile-place tile-ir tile-ci FORCE

tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-gplace: $(TILE_DIR)/gplace.odb
tile-place: $(TILE_DIR)/place.odb
tile-ir: $(TILE_DIR)/reports/ir.VDD.rpt
tile-ci: tile-gplace

# Each stage depends on a key file that is rewritten only when the content
# of its inputs changes, so a touched file with the same text rebuilds nothing.
define content_key
	@mkdir -p $(@D)/reports
	@{ echo "$(2)"; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

define run_stage
	@echo "$(1): log in $(TILE_DIR)/$(1).log"
	@$(2) > $(TILE_DIR)/$(1).log 2>&1 || { tail -20 $(TILE_DIR)/$(1).log; exit 1; }
endef

$(TILE_DIR)/synth.key: FORCE
	$(call content_key,$(TILE_DESIGN) $(TILE_RTL) $(FLOW_SYNTH) flow/tile/setup.tcl)

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.key
	$(call run_stage,synth,$(TILE_ENV) DESIGN_TOP=dispatch_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_PARAMS="" yosys -c flow/lib/synth.tcl)
	@grep -m1 -A1 "cells$$" $(TILE_DIR)/reports/synth_stat.txt | head -1

$(TILE_DIR)/floorplan.key: $(TILE_DIR)/synth.v FORCE
	$(call content_key,$< $(FLOW_STAGE) flow/tile/setup.tcl flow/tile/floorplan.tcl)

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.key
	$(call run_stage,floorplan,$(TILE_ENV) $(TILE_OPENROAD) flow/tile/floorplan.tcl)
	@cat $(TILE_DIR)/reports/floorplan.rpt

$(TILE_DIR)/gplace.key: $(TILE_DIR)/floorplan.odb FORCE
	$(call content_key,$< $(FLOW_STAGE) flow/lib/global_place.tcl $(TILE_SDC) flow/tile/setup.tcl flow/tile/clock.tcl)

$(TILE_DIR)/gplace.odb: $(TILE_DIR)/gplace.key
	$(call run_stage,gplace,$(TILE_ENV) $(TILE_OPENROAD) flow/lib/global_place.tcl)
	@cat $(TILE_DIR)/reports/gplace.rpt

$(TILE_DIR)/place.key: $(TILE_DIR)/gplace.odb FORCE
	$(call content_key,$< $(FLOW_STAGE) flow/lib/place.tcl $(TILE_SDC) flow/tile/setup.tcl flow/tile/clock.tcl)

$(TILE_DIR)/place.odb: $(TILE_DIR)/place.key
	$(call run_stage,place,$(TILE_ENV) $(TILE_OPENROAD) flow/lib/place.tcl)
	@cat $(TILE_DIR)/reports/place.rpt

$(TILE_DIR)/reports/ir.VDD.rpt: $(TILE_DIR)/place.odb flow/lib/ir.tcl
	$(call run_stage,ir,$(TILE_ENV) $(TILE_OPENROAD) flow/lib/ir.tcl)
	@grep -h "Total\|Worstcase\|Average" $(TILE_DIR)/reports/power.rpt $(TILE_DIR)/reports/ir.*.rpt

FORCE:

# clock tree, routing, fill and hand-off views
FLOW_CLOSE := $(FLOW_STAGE) flow/lib/tree.tcl $(TILE_SDC) flow/tile/setup.tcl flow/tile/clock.tcl
TILE_VIEWS := $(TILE_DIR)/views/dispatch_tile.lef $(foreach corner,slow fast typical,$(TILE_DIR)/views/dispatch_tile_$(corner).lib)

.PHONY: tile-cts tile-route tile-eco tile-eco-timing tile-final tile-views

tile-cts: $(TILE_DIR)/cts.odb
tile-route: $(TILE_DIR)/route.odb
tile-eco: $(TILE_DIR)/eco.odb
tile-eco-timing: $(TILE_DIR)/eco_timing.odb
tile-final: $(TILE_DIR)/final.odb
tile-views: $(TILE_VIEWS)

$(TILE_DIR)/cts.key: $(TILE_DIR)/place.odb FORCE
	$(call content_key,$< $(FLOW_CLOSE) flow/lib/cts.tcl)

$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.key
	$(call run_stage,cts,$(TILE_ENV) $(TILE_OPENROAD) flow/lib/cts.tcl)
	@cat $(TILE_DIR)/reports/cts.rpt $(TILE_DIR)/reports/cts.clock.rpt

$(TILE_DIR)/route.key: $(TILE_DIR)/cts.odb FORCE
	$(call content_key,$< $(FLOW_CLOSE) flow/lib/route.tcl)

$(TILE_DIR)/route.odb: $(TILE_DIR)/route.key
	$(call run_stage,route,$(TILE_ENV) $(TILE_OPENROAD) flow/lib/route.tcl)
	@cat $(TILE_DIR)/reports/groute.rpt
	@grep -h "Total wire length\|Total number of vias\|violations" $(TILE_DIR)/route.log | tail -3

# route.odb stands for the SPEF extracted from it, which the repair reads.
$(TILE_DIR)/eco.key: $(TILE_DIR)/route.odb FORCE
	$(call content_key,$< $(FLOW_CLOSE) flow/tile/eco.tcl flow/tile/eco_lib.tcl flow/lib/extract.tcl)

# The stage runs until it routes, at most four times, each time with the nets of
# the pins on which the router found no access point unrouted (eco_unroute.txt).
$(TILE_DIR)/eco.odb: $(TILE_DIR)/eco.key
	@rm -f $(TILE_DIR)/eco_unroute.txt
	@for attempt in 1 2 3 4; do \
	  echo "eco, attempt $$attempt: log in $(TILE_DIR)/eco_$$attempt.log"; \
	  $(TILE_ENV) $(TILE_OPENROAD) flow/tile/eco.tcl > $(TILE_DIR)/eco_$$attempt.log 2>&1; status=$$?; \
	  test $$status -eq 0 && { cp $(TILE_DIR)/eco_$$attempt.log $(TILE_DIR)/eco.log; break; }; \
	  tail -5 $(TILE_DIR)/eco_$$attempt.log; \
	  test $$status -eq 3 -a $$attempt -lt 4 || exit 1; \
	done
	@cat $(TILE_DIR)/reports/eco_routed.rpt $(TILE_DIR)/reports/eco_repaired.rpt | grep -h "_ps\|cells "
	@grep -h "new or resized\|violations" $(TILE_DIR)/eco.log | tail -2

# a second repair on the rerouted tile's own extraction, run until it routes as above
$(TILE_DIR)/eco_timing.key: $(TILE_DIR)/eco.odb FORCE
	$(call content_key,$< $(FLOW_CLOSE) flow/tile/eco_timing.tcl flow/tile/eco_lib.tcl flow/lib/extract.tcl flow/lib/spef_merge.py)

$(TILE_DIR)/eco_timing.odb: $(TILE_DIR)/eco_timing.key
	@rm -f $(TILE_DIR)/eco_timing_unroute.txt
	@for attempt in 1 2 3 4; do \
	  echo "eco_timing, attempt $$attempt: log in $(TILE_DIR)/eco_timing_$$attempt.log"; \
	  $(TILE_ENV) $(TILE_OPENROAD) flow/tile/eco_timing.tcl > $(TILE_DIR)/eco_timing_$$attempt.log 2>&1; status=$$?; \
	  test $$status -eq 0 && { cp $(TILE_DIR)/eco_timing_$$attempt.log $(TILE_DIR)/eco_timing.log; break; }; \
	  tail -5 $(TILE_DIR)/eco_timing_$$attempt.log; \
	  test $$status -eq 3 -a $$attempt -lt 4 || exit 1; \
	done
	@grep -h "^eco_timing" $(TILE_DIR)/eco_timing.log
	@cat $(TILE_DIR)/reports/eco_timing_routed.rpt | grep -h "_ps"

# final.odb stands for the GDS, DEF, netlist and SPEF written with it.
$(TILE_DIR)/final.key: $(TILE_DIR)/eco_timing.odb FORCE
	$(call content_key,$< $(FLOW_CLOSE) flow/lib/final.tcl)

$(TILE_DIR)/final.odb: $(TILE_DIR)/final.key
	$(call run_stage,final,$(TILE_ENV) FINAL_INPUT=eco_timing.odb $(TILE_OPENROAD) flow/lib/final.tcl)
	@cat $(TILE_DIR)/reports/final.rpt $(TILE_DIR)/reports/final.clock.rpt

$(TILE_DIR)/views.key: $(TILE_DIR)/final.odb FORCE
	$(call content_key,$< $(FLOW_CLOSE) flow/lib/views.tcl)

$(TILE_DIR)/views/dispatch_tile.lef: $(TILE_DIR)/views.key
	$(call run_stage,views_abstract,$(TILE_ENV) VIEW=abstract $(TILE_OPENROAD) flow/lib/views.tcl)

$(TILE_DIR)/views/dispatch_tile_%.lib: $(TILE_DIR)/views.key
	$(call run_stage,views_$*,$(TILE_ENV) VIEW=$* $(TILE_OPENROAD) flow/lib/views.tcl)
