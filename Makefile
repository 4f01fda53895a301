# Leerfish-RTR build

SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 8

# The release that the own checks read: its tile, its row and the sign-off runs of both levels
RELEASE_TILE ?= build/rtr_tile
RELEASE_ROW ?= build/rtr_row
RELEASE_SIGNOFF_TILE ?= build/signoff/rtr_tile
RELEASE_SIGNOFF_ROW ?= build/signoff/rtr_row

.PHONY: all ci bench model signoff clean

all: tile-place row-place

-include flow/tile.mk
-include flow/row.mk
-include flow/checks.mk
-include flow/sim.mk
-include flow/ir.mk
-include flow/bench.mk
-include flow/handoff.mk
-include flow/docs.mk

# function checks
bench:
	signoff run signoff/rtr_tile.toml --only lock,design,bench --out build/signoff/rtr_tile.bench
	signoff run signoff/rtr_row.toml --only lock,design,bench --out build/signoff/rtr_row.bench

# Murphi models, outside CI
model:
	model/run.sh

# Both levels from a clean checkout to GDS, the sign-off command and the
# project's own checks; hours long, outside CI
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

# checks that every landing must pass
ci:
	.ci/checks

clean:
	rm -rf build/*
