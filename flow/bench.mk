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

# The benches' C++ is compiled at -O0, which takes 3 minutes for the tile's bench against 27 at the
# default level, while each run still ends within a few seconds.
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--x-initial unique --x-assign unique --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Itb

# $(call bench_build,LEVEL): build LEVEL's bench into $(BENCH_BUILD)/LEVEL/obj/bench
define bench_build
	@mkdir -p $(BENCH_BUILD)/$(1)
	$(BENCH_VERILATOR) -Irtl --top-module $(1)_tb --Mdir $(BENCH_BUILD)/$(1)/obj -o bench $(BENCH_CELLS) \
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

# Earlier RTL for the known misses: the RTL before the mend of the link VC loop and the station
# counters (tests/cases/pre_mend.patch), release 1.1's without the claims of eco/rtl2.patch, and
# release 1.0's without the mask of eco/rtl.patch
OLD_RTL_pre_mend = tests/cases/pre_mend.patch
OLD_RTL_release_1.1 = $(OLD_RTL_pre_mend) eco/rtl2.patch:R
OLD_RTL_release_1.0 = $(OLD_RTL_release_1.1) eco/rtl.patch:R

# $(call old_bench,LEVEL,RTL): LEVEL's bench on that earlier RTL, in $(BENCH_BUILD)/RTL/LEVEL/obj/bench, with
# the RTL copy beside it
define old_bench
	@dir=$(BENCH_BUILD)/$(2)/$(1); rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && \
	for step in $(OLD_RTL_$(2)); do \
		case $$step in *:R) flags=-R; file=$${step%:R} ;; *) flags=; file=$$step ;; esac; \
		patch --quiet --no-backup-if-mismatch $$flags -p1 -d $$dir < $$file || { echo "$$file does not apply"; exit 1; }; \
	done && \
	files=$$(echo "$(call bench_files,$(1))" | sed "s# rtl/# $$dir/rtl/#g; s#^rtl/#$$dir/rtl/#"); \
	$(BENCH_VERILATOR) -I$$dir/rtl --top-module $(1)_tb --Mdir $$dir/obj -o bench $(BENCH_CELLS) $$files \
		> $$dir/build.log 2>&1 || { tail -n 20 $$dir/build.log; exit 1; }
endef

# $(call known_miss,TEST,MESSAGE,BENCH[,PLUSARGS]): BENCH must fail TEST with MESSAGE and nothing else
define known_miss
	@bench=$(3); log=$$(dirname $$(dirname $$bench))/$(1).log; \
	$$bench +test=$(1) $(4) > $$log 2>&1; \
	if grep -q "^BENCH PASS" $$log; then \
		echo "$$bench passed +test=$(1), so the fault no longer shows"; exit 1; \
	elif grep -q "^BENCH FAIL cycle [0-9]*: $(1).*: $(2)" $$log \
		&& ! grep "^BENCH FAIL cycle" $$log | grep -qv ": $(1).*: $(2)"; then \
		grep "^BENCH FAIL cycle" $$log | head -n 5; echo "$$bench: +test=$(1) failed on its known fault as it should"; \
	else \
		tail -n 20 $$log; echo "$$bench failed +test=$(1) for another reason"; exit 1; \
	fi
endef

comma := ,
OLD_BENCH_INPUTS = rtl/*.sv tests/cases/pre_mend.patch eco/rtl.patch eco/rtl2.patch

$(BENCH_BUILD)/pre_mend/rtr_tile/obj/bench: $(BENCH_DESIGN_rtr_tile) $(call bench_files,rtr_tile) $(OLD_BENCH_INPUTS)
	$(call old_bench,rtr_tile,pre_mend)

$(BENCH_BUILD)/pre_mend/rtr_row/obj/bench: $(BENCH_DESIGN_rtr_row) $(call bench_files,rtr_row) $(OLD_BENCH_INPUTS)
	$(call old_bench,rtr_row,pre_mend)

$(BENCH_BUILD)/release_1.1/rtr_tile/obj/bench: $(BENCH_DESIGN_rtr_tile) $(call bench_files,rtr_tile) $(OLD_BENCH_INPUTS)
	$(call old_bench,rtr_tile,release_1.1)

$(BENCH_BUILD)/release_1.0/rtr_tile/obj/bench: $(BENCH_DESIGN_rtr_tile) $(call bench_files,rtr_tile) $(OLD_BENCH_INPUTS)
	$(call old_bench,rtr_tile,release_1.0)

OLD_BENCHES = $(BENCH_BUILD)/pre_mend/rtr_tile/obj/bench $(BENCH_BUILD)/pre_mend/rtr_row/obj/bench \
	$(BENCH_BUILD)/release_1.1/rtr_tile/obj/bench $(BENCH_BUILD)/release_1.0/rtr_tile/obj/bench

# Listed miss H8: the row's per-core count under sustained row-wide multicasts, which the row bench's
# claim_span run leaves out with +no_per_core_count. The earlier RTL must fail the tests of the faults
# that each later one mended: the link VC loop and the station counters before their mend, finding F1
# on release 1.1, and findings D1 and D2 on release 1.0.
known-misses: $(BENCH_BUILD)/rtr_row/obj/bench $(OLD_BENCHES)
	$(call known_miss,claim_span,at [0-9]* hops the next core took more than 10 (K + 1) + 3,$(BENCH_BUILD)/rtr_row/obj/bench,+seed=9)
	$(call known_miss,data_first_link,yp VC [01],$(BENCH_BUILD)/pre_mend/rtr_tile/obj/bench)
	$(call known_miss,data_first_input,\(yp\|xe\) VC [01],$(BENCH_BUILD)/pre_mend/rtr_tile/obj/bench)
	$(call known_miss,link_loop_y,heads on yp VC [01] of tile [0-7] 8 cycles apart,$(BENCH_BUILD)/pre_mend/rtr_row/obj/bench,+seed=2)
	$(call known_miss,link_loop_x,X+ link of logical [0-9] carries heads on one VC more than 9 cycles apart,$(BENCH_BUILD)/pre_mend/rtr_row/obj/bench,+seed=1)
	$(call known_miss,station_reset,after rst_n low for 1 cycles and no traffic$(comma) counters read .* expected 0,$(BENCH_BUILD)/pre_mend/rtr_row/obj/bench,+seed=8)
	$(call known_miss,barrier_wait_late_credit,token waited .* unicasts from the core,$(BENCH_BUILD)/release_1.1/rtr_tile/obj/bench)
	$(call known_miss,open_head,X+ VC 0 still owned,$(BENCH_BUILD)/release_1.0/rtr_tile/obj/bench)
	$(call known_miss,open_head_vc1,X+ VC 0 still owned,$(BENCH_BUILD)/release_1.0/rtr_tile/obj/bench)
	$(call known_miss,open_head_held,packet [0-9]* was not closed on X+ VC 0,$(BENCH_BUILD)/release_1.0/rtr_tile/obj/bench)
	$(call known_miss,barrier_wait,token waited .* unicasts from the core,$(BENCH_BUILD)/release_1.0/rtr_tile/obj/bench)
	$(call known_miss,barrier_wait_yp,token waited .* unicasts from yp,$(BENCH_BUILD)/release_1.0/rtr_tile/obj/bench)
	$(call known_miss,barrier_wait_ym,token waited .* unicasts from ym,$(BENCH_BUILD)/release_1.0/rtr_tile/obj/bench)
