SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
LANES ?= 4
THREADS ?= 4

.PHONY: all ci model bench signoff clean

all: tile-place top-place

include flow/tile/tile.mk
include flow/top/top.mk

ci:
	bash scripts/ci.sh

model:
	sh model/murphi/run.sh

bench:
	signoff run signoff/dispatch_top.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)/*
