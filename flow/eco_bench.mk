# Tile bench of release 1.1, built on the patched RTL and on the frozen RTL

ECO_BENCH_BUILD ?= build/bench_eco
ECO_DESIGN = designs/rtr_tile_eco.json
FROZEN_BENCH = $(ECO_BENCH_BUILD)/rtr_tile_frozen

# $(call design_list,DESIGN,KEY): the RTL files (files) or the bench files (bench) that DESIGN names
design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(d["files"] if sys.argv[2] == "files" else d["bench"]["files"]))' $(1) $(2))

ECO_RTL = $(call design_list,$(ECO_DESIGN),files)
ECO_TB = $(call design_list,$(ECO_DESIGN),bench)
FROZEN_RTL = $(call design_list,$(BENCH_DESIGN_rtr_tile),files)

ECO_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--x-initial unique --x-assign unique --build-jobs 4

# $(call eco_bench_build,FOLDER,RTL): the 1.1 bench on RTL, into FOLDER/obj/bench
define eco_bench_build
	@mkdir -p $(1)
	$(ECO_VERILATOR) --top-module rtr_tile_tb --Mdir $(1)/obj -o bench $(BENCH_CELLS) $(2) $(ECO_TB) \
		> $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

$(ECO_BENCH_BUILD)/rtr_tile/obj/bench: $(ECO_DESIGN) $(ECO_RTL) $(ECO_TB)
	$(call eco_bench_build,$(ECO_BENCH_BUILD)/rtr_tile,$(ECO_RTL))

$(FROZEN_BENCH)/obj/bench: $(ECO_DESIGN) $(FROZEN_RTL) $(ECO_TB)
	$(call eco_bench_build,$(FROZEN_BENCH),$(FROZEN_RTL))

.PHONY: eco-bench-build eco-known-misses

# The copy is brought up to date first, so that the bench rules see its files.
eco-bench-build: eco-src
	@$(MAKE) --no-print-directory $(ECO_BENCH_BUILD)/rtr_tile/obj/bench $(FROZEN_BENCH)/obj/bench

# The frozen RTL still has findings D1 and D2, so the 1.1 bench must fail each of their tests on its own fault.
# Release 1.1 still has finding F1: with round-robin and the X+ receiver returning each credit 6 cycles after its
# flit, the token never reserves and waits while the core's unicasts take X+ VC 0 (seed 1).
eco-known-misses: eco-src
	@$(MAKE) --no-print-directory -j 2 $(FROZEN_BENCH)/obj/bench $(ECO_BENCH_BUILD)/rtr_tile/obj/bench
	$(call known_miss,barrier_wait_late_credit,token waited .* unicasts from the core,$(ECO_BENCH_BUILD)/rtr_tile)
	$(call known_miss,open_head,X+ VC 0 still owned,$(FROZEN_BENCH))
	$(call known_miss,open_head_vc1,X+ VC 0 still owned,$(FROZEN_BENCH))
	$(call known_miss,open_head_held,packet [0-9]* was not closed on X+ VC 0,$(FROZEN_BENCH))
	$(call known_miss,barrier_wait,token waited .* unicasts from the core,$(FROZEN_BENCH))
	$(call known_miss,barrier_wait_yp,token waited .* unicasts from yp,$(FROZEN_BENCH))
	$(call known_miss,barrier_wait_ym,token waited .* unicasts from ym,$(FROZEN_BENCH))
