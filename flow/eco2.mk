# Release 1.2: X VC claims, a functional ECO on the release 1.1 tile
# eco/rtl2.patch and its bench patches apply after release 1.1's, to a copy of rtl/ and tb/.

ECO2_BUILD ?= build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl2.patch $(wildcard eco/tb2.patch eco/tb_row2.patch)

.PHONY: eco2-src

eco2-src:
	@mkdir -p $(ECO2_BUILD)
	@hash=$$(cat $(ECO2_PATCHES) rtl/*.sv tb/*.sv | sha256sum | cut -c1-64); \
	if [ -f $(ECO2_SRC)/.sha256 ] && [ "$$hash" = "$$(cat $(ECO2_SRC)/.sha256)" ]; then \
		echo "eco2-src: inputs unchanged"; \
	else \
		rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r rtl tb $(ECO2_SRC)/ && \
		for p in $(ECO2_PATCHES); do \
			patch --quiet --no-backup-if-mismatch -p1 -d $(ECO2_SRC) < $$p || exit 1; \
		done && \
		echo "$$hash" > $(ECO2_SRC)/.sha256 && echo "eco2-src: $(ECO2_SRC) patched"; \
	fi

# Tile stages, each run again when its inputs' content or its command changes
ECO2_TILE := $(ECO2_BUILD)/rtr_tile
ECO2_SOURCES = $(ECO2_SRC)/rtl/rtr_pkg.sv $(sort $(filter-out $(ECO2_SRC)/rtl/rtr_pkg.sv \
	$(addprefix $(ECO2_SRC)/,$(TILE_ROW_ONLY)),$(wildcard $(ECO2_SRC)/rtl/rtr_*.sv)))
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO2_TILE)/orfs NUM_CORES=$${TILE_THREADS} DONT_USE_CELLS='$(TILE_DONT_USE)' \
	TILE_SOURCES='$(ECO2_SOURCES)'
ECO2_ORFS_RESULTS = $(ECO2_TILE)/orfs/results/asap7/rtr_tile/base
ECO2_ORFS_REPORTS = $(ECO2_TILE)/orfs/reports/asap7/rtr_tile/base

# $(call eco2_stage,OUTPUT,INPUT FILES,COMMAND)
define eco2_stage
	@mkdir -p $(ECO2_TILE)/logs $(ECO2_TILE)/reports
	@hash=$$( { cat $(2); echo '$(subst ','',$(3))'; } | sha256sum | cut -c1-64); \
	if [ -f $(ECO2_TILE)/$(1) ] && [ "$$hash" = "$$(cat $(ECO2_TILE)/$(basename $(1)).sha256 2>/dev/null)" ]; then \
		echo "eco2 $(basename $(1)): inputs unchanged"; \
	else \
		rm -f $(ECO2_TILE)/$(basename $(1)).sha256; \
		echo "eco2 $(basename $(1)): running, log in $(ECO2_TILE)/logs/$(basename $(1)).log"; \
		start=$$(date +%s); \
		if ! ( $(3) ) > $(ECO2_TILE)/logs/$(basename $(1)).log 2>&1; then tail -n 40 $(ECO2_TILE)/logs/$(basename $(1)).log; exit 1; fi; \
		echo "eco2 $(basename $(1)): $$(( $$(date +%s) - start )) s" | tee -a $(ECO2_TILE)/logs/times.txt; \
		echo "$$hash" > $(ECO2_TILE)/$(basename $(1)).sha256; \
	fi
endef

# $(call eco2_openroad,SCRIPT,INPUT DATABASE,OUTPUT DATABASE)
# The thread count is written out, so that a stage runs again when it changes.
eco2_openroad = TILE_INPUT=$(2) TILE_OUTPUT=$(3) TILE_BUILD=$(ECO2_TILE) \
	openroad -no_init -no_splash -threads $(TILE_THREADS) -exit $(1)

.PHONY: eco2-synth

# The resynthesised netlist, which the patch copies the new registers' cones from and the equivalence proof reads
eco2-synth: eco2-src
	$(call eco2_stage,1_synth.v,$(ECO2_SOURCES) flow/tile/config.mk flow/tile/func.sdc,\
		$(ECO2_ORFS) clean_synth && $(ECO2_ORFS) synth && \
		cp $(ECO2_ORFS_RESULTS)/1_2_yosys.v $(ECO2_TILE)/1_synth.v && \
		cp $(ECO2_ORFS_REPORTS)/synth_stat.txt $(ECO2_TILE)/1_synth_stat.txt)

.PHONY: eco2-start eco2-cones eco2-patch eco2-route eco2-vt eco2-final eco2-tile

# The release 1.1 tile that the ECO starts from, by its date-free sums
ECO2_START_DB = $(ECO_TILE)/final.odb
ECO2_RELEASE_SUMS = runs/release-1.1.content.sha256
eco2-start: eco-final
	@mkdir -p $(ECO2_TILE)
	python3 scripts/eco_start.py --release $(ECO2_RELEASE_SUMS) --start $(ECO_START) \
		--file tile/rtr_tile.gds=$(ECO_TILE)/final.gds --file tile/rtr_tile.v=$(ECO_TILE)/final.v \
		--output $(ECO2_TILE)/start.txt

# Next-state cones of the claim, turn and open registers
ECO2_REGISTERS = ^alloc\.(claim|unicast_turn|head_open)\[
eco2-cones: eco2-synth
	$(call eco2_stage,cones.tcl,scripts/eco_cones.py $(ECO2_TILE)/1_synth.v,\
		python3 scripts/eco_cones.py --netlist $(ECO2_TILE)/1_synth.v --registers '$(ECO2_REGISTERS)' \
			--output $(ECO2_TILE)/cones.tcl)

eco2-patch: eco2-start eco2-cones
	$(call eco2_stage,1_patch.odb,$(TILE_COMMON) eco/tile/patch2.tcl eco/tile/keep_out.py $(ECO2_TILE)/cones.tcl $(ECO2_START_DB) \
		$(ECO_TILE)/spef/rtr_tile.spef $(ECO_TILE)/scan_chains.txt,\
		TILE_SPEF=$(ECO_TILE)/spef/rtr_tile.spef TILE_CHAINS=$(ECO_TILE)/scan_chains.txt ECO_CONES=$(ECO2_TILE)/cones.tcl \
		$(call eco2_openroad,eco/tile/patch2.tcl,$(ECO2_START_DB),$(ECO2_TILE)/1_patch.odb))

# Only the patch's nets and those with wires over its cells are routed, with every
# other net held as special wires in a scratch database from the DEF, and their
# wiring is spliced into the patched DEF, from which the database is read again.
# ECO2_ROUTE=guides routes every signal net again from its guides, as in release 1.1.
ECO2_ROUTE ?= held
ECO2_ROUTE_DIR = $(ECO2_TILE)/route
ECO2_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO2_HELD_ROUTE = mkdir -p $(ECO2_ROUTE_DIR) && \
	DEF_INPUT=$(ECO2_TILE)/1_patch.odb DEF_OUTPUT=$(ECO2_ROUTE_DIR)/patched.def \
		openroad -no_init -no_splash -exit scripts/write_def.tcl && \
	TILE_SCRATCH=$(ECO2_ROUTE_DIR)/scratch.odb TILE_DEF=$(ECO2_ROUTE_DIR)/patched.def TILE_LEFS='$(ECO2_LEFS)' \
		TILE_NETS=$(ECO2_TILE)/patch_nets.txt TILE_CELLS=$(ECO2_TILE)/patch_cells.txt TILE_KEPT_NETS=$(ECO2_TILE)/kept_nets.txt \
		TILE_ROUTED_NETS=$(ECO2_ROUTE_DIR)/nets.txt openroad -python -no_splash -exit eco/tile/hold_nets.py && \
	TILE_DEF_OUTPUT=$(ECO2_TILE)/2_routed.def \
		$(call eco2_openroad,eco/tile/route_held.tcl,$(ECO2_ROUTE_DIR)/scratch.odb,$(ECO2_ROUTE_DIR)/routed.odb)
ECO2_SPLICE = TILE_INPUT=$(ECO2_TILE)/1_patch.odb TILE_PIN_ORDER=$(ECO2_ROUTE_DIR)/pins.txt \
		openroad -no_init -no_splash -exit eco/tile/pin_order.tcl && \
	python3 eco/tile/splice_nets.py --patched $(ECO2_ROUTE_DIR)/patched.def --routed $(ECO2_TILE)/2_routed.def \
		--nets $(ECO2_ROUTE_DIR)/nets.txt --pin-order $(ECO2_ROUTE_DIR)/pins.txt --output $(ECO2_ROUTE_DIR)/spliced.def && \
	TILE_SPLICED_DEF=$(ECO2_ROUTE_DIR)/spliced.def TILE_NETS=$(ECO2_ROUTE_DIR)/nets.txt \
		$(call eco2_openroad,eco/tile/splice.tcl,$(ECO2_TILE)/1_patch.odb,$(ECO2_TILE)/2_route.odb)
ECO2_GUIDE_ROUTE = $(call eco2_openroad,eco/tile/route.tcl,$(ECO2_TILE)/1_patch.odb,$(ECO2_TILE)/2_route.odb)

.PHONY: eco2-route-held

eco2-route-held: eco2-patch
	$(call eco2_stage,2_routed.def,$(TILE_COMMON) eco/tile/hold_nets.py eco/tile/route_held.tcl \
		$(ECO2_TILE)/1_patch.odb $(ECO2_TILE)/patch_nets.txt $(ECO2_TILE)/patch_cells.txt $(ECO2_TILE)/kept_nets.txt,$(ECO2_HELD_ROUTE))

eco2-route: $(if $(filter held,$(ECO2_ROUTE)),eco2-route-held,eco2-patch)
	$(call eco2_stage,2_route.odb,$(TILE_COMMON) eco/tile/pin_order.tcl eco/tile/splice_nets.py eco/tile/splice.tcl eco/tile/route.tcl \
		$(ECO2_TILE)/1_patch.odb $(if $(filter held,$(ECO2_ROUTE)),$(ECO2_TILE)/2_routed.def),\
		$(if $(filter held,$(ECO2_ROUTE)),$(ECO2_SPLICE),$(ECO2_GUIDE_ROUTE)))

# The held-net route's router could not see its rules against the held nets'
# special wires. On the spliced database every net is regular, and the nets of
# each violation between two nets are routed again.
.PHONY: eco2-repair
eco2-repair: eco2-route
	$(call eco2_stage,2_repair.odb,$(TILE_COMMON) eco/tile/repair.tcl $(ECO2_TILE)/2_route.odb \
		$(ECO2_ROUTE_DIR)/nets.txt $(ECO2_TILE)/kept_nets.txt,\
		TILE_ROUTED_NETS=$(ECO2_ROUTE_DIR)/nets.txt TILE_KEPT_NETS=$(ECO2_TILE)/kept_nets.txt \
		$(call eco2_openroad,eco/tile/repair.tcl,$(ECO2_TILE)/2_route.odb,$(ECO2_TILE)/2_repair.odb))

ECO2_ROUTED = $(ECO2_TILE)/$(if $(filter held,$(ECO2_ROUTE)),2_repair,2_route).odb

# Setup recovery by same-footprint Vt swaps
eco2-vt: $(if $(filter held,$(ECO2_ROUTE)),eco2-repair,eco2-route)
	$(call eco2_stage,3_vt.odb,$(TILE_COMMON) flow/tile/extract.tcl eco/tile/vt2.tcl $(ECO2_ROUTED) $(ECO2_TILE)/kept_cells.txt,\
		TILE_INPUT=$(ECO2_ROUTED) TILE_OUTPUT=$(ECO2_TILE)/2_route.spef \
		openroad -no_init -no_splash -exit flow/tile/extract.tcl && \
		TILE_SPEF=$(ECO2_TILE)/2_route.spef TILE_KEPT_CELLS=$(ECO2_TILE)/kept_cells.txt \
		$(call eco2_openroad,eco/tile/vt2.tcl,$(ECO2_ROUTED),$(ECO2_TILE)/3_vt.odb))

# Final database, DEF, netlist, SPEF and X port latency, then the GDS
eco2-final: eco2-vt
	$(call eco2_stage,final.odb,$(TILE_COMMON) flow/tile/final.tcl flow/tile/latency.tcl $(ECO2_TILE)/3_vt.odb,\
		$(call eco2_openroad,flow/tile/final.tcl,$(ECO2_TILE)/3_vt.odb,$(ECO2_TILE)/final.odb) && \
		mkdir -p $(ECO2_ORFS_RESULTS) && cp $(ECO2_TILE)/final.def $(ECO2_ORFS_RESULTS)/6_final.def && \
		rm -f $(ECO2_ORFS_RESULTS)/6_1_merged.gds $(ECO2_ORFS_RESULTS)/6_final.gds && \
		$(ECO2_ORFS) $(TILE_GDS_ARGS) do-gds && cp $(ECO2_ORFS_RESULTS)/6_final.gds $(ECO2_TILE)/final.gds)

eco2-tile: eco2-final

# Row: the released row takes the 1.2 tile's views and GDS, as in release 1.1
ECO2_ROW := $(ECO2_BUILD)/rtr_row
ECO2_ROW_VIEWS := $(ECO2_ROW)/views
ECO2_ROW_RESULTS = $(ECO2_ROW)/orfs/results/asap7/rtr_row/base
ECO2_TILE_VIEW = TILE_ODB=$(ECO2_TILE)/final.odb TILE_SPEF=$(ECO2_TILE)/spef/rtr_tile.spef
ECO2_VIEW_INPUTS = $(ECO2_TILE)/final.odb $(ECO2_TILE)/spef/rtr_tile.spef flow/row/tile_views.tcl flow/row/model_arcs.tcl \
	flow/row/tile_model.sdc flow/row/kit.tcl

# $(call eco2_row_stage,OUTPUT,INPUT FILES,COMMAND)
define eco2_row_stage
	@mkdir -p $(ECO2_ROW)/logs $(dir $(1))
	@hash=$$( { cat $(2); echo '$(subst ','',$(3))'; } | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$hash" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
		echo "eco2 $(notdir $(1)): inputs unchanged"; \
	else \
		rm -f $(1).sha256; \
		echo "eco2 $(notdir $(1)): running, log in $(ECO2_ROW)/logs/$(notdir $(1)).log"; \
		start=$$(date +%s); \
		if ! ( $(3) ) > $(ECO2_ROW)/logs/$(notdir $(1)).log 2>&1; then tail -n 40 $(ECO2_ROW)/logs/$(notdir $(1)).log; exit 1; fi; \
		echo "eco2 $(notdir $(1)): $$(( $$(date +%s) - start )) s" | tee -a $(ECO2_ROW)/logs/times.txt; \
		echo "$$hash" > $(1).sha256; \
	fi
endef

# $(call eco2_view_lib,CORNER): one corner a session
eco2_view_lib = $(call eco2_row_stage,$(ECO2_ROW_VIEWS)/rtr_tile_$(1).lib,$(ECO2_VIEW_INPUTS),\
	$(ECO2_TILE_VIEW) TILE_VIEW=lib TILE_CORNER=$(1) TILE_OUTPUT=$(ECO2_ROW_VIEWS)/rtr_tile_$(1).lib \
	openroad -no_init -no_splash -threads 2 -exit flow/row/tile_views.tcl)

.PHONY: eco2-row-views eco2-row-view-SS eco2-row-view-TT eco2-row-view-FF eco2-row-compare eco2-row

eco2-row-view-SS eco2-row-view-TT eco2-row-view-FF: eco2-row-view-%: eco2-final
	$(call eco2_view_lib,$*)

eco2-row-views: eco2-final
	$(call eco2_row_stage,$(ECO2_ROW_VIEWS)/rtr_tile.lef,$(ECO2_TILE)/final.odb flow/row/tile_views.tcl,\
		TILE_ODB=$(ECO2_TILE)/final.odb TILE_VIEW=lef TILE_OUTPUT=$(ECO2_ROW_VIEWS)/rtr_tile.lef \
		openroad -no_init -no_splash -exit flow/row/tile_views.tcl)
	$(MAKE) --no-print-directory -j 3 eco2-row-view-SS eco2-row-view-TT eco2-row-view-FF

# The comparison of release 1.1 (flow/eco.mk), against the released views and row.
ECO2_COMPARE = python3 scripts/eco_compare_views.py --latency $(TILE_BUILD)/x_port_latency.txt $(ECO2_TILE)/x_port_latency.txt
ECO2_ROW_COMPARE = $(ECO2_ROW)/compare
write_row_def2 = DEF_INPUT=$(1) DEF_OUTPUT=$(2) openroad -no_init -no_splash -exit scripts/write_def.tcl > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }

.PHONY: eco2-row-defs
eco2-row-defs: eco2-row
	@mkdir -p $(ECO2_ROW_COMPARE)
	$(call write_row_def2,$(ROW_BUILD)/final.odb,$(ECO2_ROW_COMPARE)/released_row.def)
	$(call write_row_def2,$(ECO2_ROW)/final.odb,$(ECO2_ROW_COMPARE)/eco_row.def)

eco2-row-compare: eco2-row-defs row-views
	python3 scripts/eco_start.py --release $(ECO_RELEASE_SUMS) --start $(ECO_START) \
		--file row/rtr_row.gds=$(ROW_BUILD)/final.gds --file row/rtr_row.v=$(ROW_BUILD)/final.v \
		--output $(ECO2_ROW)/start.txt
	$(ECO2_COMPARE) --lef $(ROW_VIEWS)/rtr_tile.lef $(ECO2_ROW_VIEWS)/rtr_tile.lef \
		--lib $(ROW_VIEWS)/rtr_tile_SS.lib $(ECO2_ROW_VIEWS)/rtr_tile_SS.lib \
		--lib $(ROW_VIEWS)/rtr_tile_FF.lib $(ECO2_ROW_VIEWS)/rtr_tile_FF.lib \
		--def $(ECO2_ROW_COMPARE)/released_row.def $(ECO2_ROW_COMPARE)/eco_row.def | tee $(ECO2_ROW)/compare.txt; \
		exit $${PIPESTATUS[0]}

# The row's GDS with the patched tile merged in, from the released row's DEF, and the released
# row's database as the ECO's own
ECO2_ROW_GDS_ARGS = ADDITIONAL_GDS="$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(CURDIR)/$(ECO2_TILE)/final.gds" \
	ADDITIONAL_LEFS="$(CURDIR)/$(ECO2_ROW_VIEWS)/rtr_tile.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
eco2-row: eco2-row-views row-final
	$(call eco2_row_stage,$(ECO2_ROW)/final.gds,$(ROW_BUILD)/final.def $(ROW_BUILD)/final.odb $(ECO2_TILE)/final.gds $(ECO2_ROW_VIEWS)/rtr_tile.lef,\
		mkdir -p $(ECO2_ROW_RESULTS) $(ECO2_ROW)/orfs/logs/asap7/rtr_row/base && \
		cp $(ROW_BUILD)/final.def $(ECO2_ROW_RESULTS)/6_final.def && \
		rm -f $(ECO2_ROW_RESULTS)/6_1_merged.gds $(ECO2_ROW_RESULTS)/6_final.gds && \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/row/config.mk \
			WORK_HOME=$(CURDIR)/$(ECO2_ROW)/orfs NUM_CORES=$(ROW_THREADS) DONT_USE_CELLS='$(ROW_DONT_USE)' \
			ROW_TILE_LIB=$(CURDIR)/$(ECO2_ROW_VIEWS)/rtr_tile_SS.lib $(ECO2_ROW_GDS_ARGS) do-gds && \
		cp $(ECO2_ROW_RESULTS)/6_final.gds $(ECO2_ROW)/final.gds && cp $(ROW_BUILD)/final.odb $(ECO2_ROW)/final.odb)


.PHONY: eco2-row-compare-fails
eco2-row-compare-fails: eco2-row-defs
	@$(MAKE) --no-print-directory row-compare-fails COMPARE_ROW=$(ECO2_ROW)

# Release 1.2 row bench. The row's bound per core of a span, as the first 1.2 specification
# stated it, does not hold under sustained row-wide multicasts, in release 1.1 as in 1.2,
# because the ring's bandwidth splits at each tile upstream. +test=claim_span keeps that count
# and must fail on it alone, in both passes.
ECO2_BENCH_BUILD ?= build/eco2/bench
ECO2_ROW_DESIGN = designs/rtr_row_eco2.json
ECO2_ROW_BENCH = $(ECO2_BENCH_BUILD)/rtr_row/obj/bench

.PHONY: eco2-known-misses
eco2-known-misses: eco2-src
	@mkdir -p $(ECO2_BENCH_BUILD)/rtr_row
	@files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
		$(ECO2_ROW_DESIGN)); \
	hash=$$(cat $$files | sha256sum | cut -c1-64); \
	if [ ! -x $(ECO2_ROW_BENCH) ] || [ "$$hash" != "$$(cat $(ECO2_BENCH_BUILD)/rtr_row/.sha256 2>/dev/null)" ]; then \
		$(ECO_VERILATOR) -Ibuild/eco2/src/tb -Ibuild/eco2/src/rtl --top-module rtr_row_tb \
			--Mdir $(ECO2_BENCH_BUILD)/rtr_row/obj -o bench $(BENCH_CELLS) $$files \
			> $(ECO2_BENCH_BUILD)/rtr_row/build.log 2>&1 || { tail -n 20 $(ECO2_BENCH_BUILD)/rtr_row/build.log; exit 1; }; \
		echo "$$hash" > $(ECO2_BENCH_BUILD)/rtr_row/.sha256; \
	fi
	@log=$(ECO2_BENCH_BUILD)/rtr_row/claim_span.log; \
	$(ECO2_ROW_BENCH) +test=claim_span +seed=9 > $$log 2>&1; \
	if grep -q "^BENCH PASS" $$log; then \
		echo "row bench passed +test=claim_span, so the count now holds"; exit 1; \
	elif [ "$$(grep -c '^BENCH FAIL cycle [0-9]*: claim_span, pass [01]: at [0-9]* hops the next core took more than 10 (K + 1) + 3' $$log)" = 2 ] \
		&& [ "$$(grep -c '^BENCH FAIL cycle' $$log)" = 2 ]; then \
		grep "^BENCH FAIL cycle" $$log; echo "row bench: +test=claim_span failed on the per-core count as it should"; \
	else \
		tail -n 20 $$log; echo "row bench failed +test=claim_span for another reason"; exit 1; \
	fi
