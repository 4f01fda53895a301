# Standalone bench builds, and the planted faults that the strap assertions must catch

BENCH_BUILD ?= build/bench
FLOW_HOME ?= /opt/orfs/flow

# The clock gate wrapper instantiates the kit's ICG cell, whose model is among the kit's sequential cells.
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The row's design.json is at the top, the tile's under designs/.
BENCH_DESIGN_rtr_tile = designs/rtr_tile.json
BENCH_DESIGN_rtr_row = design.json

# $(call bench_files,LEVEL): RTL and bench sources as LEVEL's design.json lists them
bench_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(d["files"] + d["bench"]["files"]))' $(BENCH_DESIGN_$(1)))

BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--x-initial unique --x-assign unique --build-jobs 4 -Itb -Irtl

# $(call bench_build,LEVEL): build LEVEL's bench into $(BENCH_BUILD)/LEVEL/obj/bench
define bench_build
	@mkdir -p $(BENCH_BUILD)/$(1)
	$(BENCH_VERILATOR) --top-module $(1)_tb --Mdir $(BENCH_BUILD)/$(1)/obj -o bench $(BENCH_CELLS) \
		$(call bench_files,$(1)) > $(BENCH_BUILD)/$(1)/build.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/$(1)/build.log; exit 1; }
endef

$(BENCH_BUILD)/rtr_tile/obj/bench: $(BENCH_DESIGN_rtr_tile) $(call bench_files,rtr_tile)
	$(call bench_build,rtr_tile)

$(BENCH_BUILD)/rtr_row/obj/bench: $(BENCH_DESIGN_rtr_row) $(call bench_files,rtr_row)
	$(call bench_build,rtr_row)

.PHONY: bench-build strap-fails known-misses

bench-build: $(BENCH_BUILD)/rtr_tile/obj/bench $(BENCH_BUILD)/rtr_row/obj/bench

# $(call strap_case,LEVEL,RUN,STRAP): LEVEL's bench passes RUN, and with bit 0 of STRAP pulsed for one cycle while
# the logic runs it must fail on the strap assertion and on nothing else
define strap_case
	@log=$(BENCH_BUILD)/$(1)/strap_$(3).log; \
	$(BENCH_BUILD)/$(1)/obj/bench $(2) > $$log 2>&1; \
	grep -q "^BENCH PASS" $$log || { tail -n 20 $$log; echo "$(1) bench fails $(2) without a planted fault"; exit 1; }; \
	$(BENCH_BUILD)/$(1)/obj/bench $(2) +strap_fault=$(3) > $$log 2>&1; \
	if grep -q "^BENCH PASS" $$log; then \
		echo "$(1) bench passed with $(3) pulsed while running"; exit 1; \
	elif grep -q "^BENCH FAIL cycle [0-9]*: strap: $(3) changed" $$log \
		&& ! grep "^BENCH FAIL cycle" $$log | grep -qv ": strap: $(3) changed"; then \
		grep "^BENCH FAIL" $$log; echo "$(1) bench: the $(3) assertion failed as it should"; \
	else \
		tail -n 20 $$log; echo "$(1) bench failed for another reason"; exit 1; \
	fi
endef

# The pulse changes nothing else that the tile's registers run or the row's X link run checks, so only the
# assertion can fail them.
strap-fails: bench-build
	$(call strap_case,rtr_tile,+test=registers,tile_index)
	$(call strap_case,rtr_tile,+test=registers,row_id)
	$(call strap_case,rtr_row,+test=xvc +seed=9,row_id)

# $(call known_miss,TEST,MESSAGE[,FOLDER]): the tile bench built in FOLDER (the 1.0 bench on the frozen RTL by
# default) must fail TEST with MESSAGE and nothing else
define known_miss
	@dir=$(or $(3),$(BENCH_BUILD)/rtr_tile); log=$$dir/$(1).log; \
	$$dir/obj/bench +test=$(1) > $$log 2>&1; \
	if grep -q "^BENCH PASS" $$log; then \
		echo "$$dir bench passed +test=$(1), so the fault no longer shows"; exit 1; \
	elif grep -q "^BENCH FAIL cycle [0-9]*: $(1): $(2)" $$log \
		&& ! grep "^BENCH FAIL cycle" $$log | grep -qv ": $(1): $(2)" \
		&& grep -q "^BENCH FAIL 1 errors" $$log; then \
		grep "^BENCH FAIL cycle" $$log; echo "$$dir bench: +test=$(1) failed on its known fault as it should"; \
	else \
		tail -n 20 $$log; echo "$$dir bench failed +test=$(1) for another reason"; exit 1; \
	fi
endef

# Findings D1 and D2 of the design review's depth-2 round are still in the frozen RTL, so both tests must fail, and
# so must the release 1.1 bench's tests of them (eco-known-misses)
known-misses: $(BENCH_BUILD)/rtr_tile/obj/bench eco-known-misses eco2-known-misses
	$(call known_miss,open_head,X+ VC 0 still owned)
	$(call known_miss,barrier_wait,token waited)
