SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
THREADS ?= 4

.PHONY: all ci signoff model bench clean pictures

all: tile-place top-place

include flow/tile/tile.mk
include flow/top/top.mk
include flow/checks_misc.mk
include flow/checks_flat.mk
include flow/checks_scan.mk

ci:
	bash scripts/ci.sh

# every level to GDS with the sign-off command and the project's own checks (hours)
signoff:
	bash scripts/signoff.sh

model:
	sh model/murphi/run.sh

bench:
	signoff run signoff/dispatch_top.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)/*

# layout pictures for runs/, scaled from the flow's reports
RUN_PICTURES := runs/tile_place.png runs/top_place.png runs/tile_final.png runs/top_final.png

pictures: $(RUN_PICTURES)

runs/tile_place.png: $(BUILD)/tile/reports/place.png scripts/scale_picture.py
	klayout -zz -rd src=$< -rd dst=$@ -rd width=500 -r scripts/scale_picture.py

runs/top_place.png: $(BUILD)/top/reports/place.png scripts/scale_picture.py
	klayout -zz -rd src=$< -rd dst=$@ -rd width=700 -r scripts/scale_picture.py

# the place stages write these pictures
$(BUILD)/tile/reports/place.png: $(BUILD)/tile/place.odb ;
$(BUILD)/top/reports/place.png: $(BUILD)/top/place.odb ;

runs/tile_final.png: $(BUILD)/tile/reports/final.png scripts/scale_picture.py
	klayout -zz -rd src=$< -rd dst=$@ -rd width=500 -r scripts/scale_picture.py

# overflow of the top's global route after the clock tree, in 2 um bins, with the spine's edges
runs/top_congestion.png: $(BUILD)/top/reports/groute.congestion.rpt scripts/congestion_map.py
	python3 scripts/congestion_map.py --report $< --die 400.24 437.18 --rows 105.84 331.34 --out $@

runs/top_final.png: $(BUILD)/top/reports/final.png scripts/scale_picture.py
	klayout -zz -rd src=$< -rd dst=$@ -rd width=700 -r scripts/scale_picture.py

$(BUILD)/top/reports/final.png: $(BUILD)/top/final.odb ;
