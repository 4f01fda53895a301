# Release 1.1: the functional ECO on the released tile
# The patches in eco/ apply to a copy of rtl/ and tb/, which the ECO's bench, coverage, mutants and
# proofs read. rtl/ and tb/ stay as release 1.0 froze them.

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/tb_row.patch

.PHONY: eco-src

# The copy is made again when a patch or a frozen source changes its content.
eco-src:
	@mkdir -p $(ECO_BUILD)
	@hash=$$(cat $(ECO_PATCHES) rtl/*.sv tb/*.sv | sha256sum | cut -c1-64); \
	if [ -f $(ECO_SRC)/.sha256 ] && [ "$$hash" = "$$(cat $(ECO_SRC)/.sha256)" ]; then \
		echo "eco-src: inputs unchanged"; \
	else \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
		for p in $(ECO_PATCHES); do \
			if [ -s $$p ]; then patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$p || exit 1; fi; \
		done && \
		echo "$$hash" > $(ECO_SRC)/.sha256 && echo "eco-src: $(ECO_SRC) patched"; \
	fi

# ECO tile stages, each run again when its inputs' content or its command changes
ECO_TILE := $(ECO_BUILD)/rtr_tile
ECO_SOURCES = $(ECO_SRC)/rtl/rtr_pkg.sv $(sort $(filter-out $(ECO_SRC)/rtl/rtr_pkg.sv \
	$(addprefix $(ECO_SRC)/,$(TILE_ROW_ONLY)),$(wildcard $(ECO_SRC)/rtl/rtr_*.sv)))
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_TILE)/orfs NUM_CORES=$${TILE_THREADS} DONT_USE_CELLS='$(TILE_DONT_USE)' \
	TILE_SOURCES='$(ECO_SOURCES)'
ECO_ORFS_RESULTS = $(ECO_TILE)/orfs/results/asap7/rtr_tile/base
ECO_ORFS_REPORTS = $(ECO_TILE)/orfs/reports/asap7/rtr_tile/base

# $(call eco_stage,OUTPUT,INPUT FILES,COMMAND): as tile_stage, in the ECO's folder
define eco_stage
	@mkdir -p $(ECO_TILE)/logs $(ECO_TILE)/reports
	@hash=$$( { cat $(2); echo '$(subst ','',$(3))'; } | sha256sum | cut -c1-64); \
	if [ -f $(ECO_TILE)/$(1) ] && [ "$$hash" = "$$(cat $(ECO_TILE)/$(basename $(1)).sha256 2>/dev/null)" ]; then \
		echo "eco $(basename $(1)): inputs unchanged"; \
	else \
		rm -f $(ECO_TILE)/$(basename $(1)).sha256; \
		echo "eco $(basename $(1)): running, log in $(ECO_TILE)/logs/$(basename $(1)).log"; \
		start=$$(date +%s); \
		if ! ( $(3) ) > $(ECO_TILE)/logs/$(basename $(1)).log 2>&1; then tail -n 40 $(ECO_TILE)/logs/$(basename $(1)).log; exit 1; fi; \
		echo "eco $(basename $(1)): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_TILE)/logs/times.txt; \
		echo "$$hash" > $(ECO_TILE)/$(basename $(1)).sha256; \
	fi
endef

# $(call eco_openroad,SCRIPT,INPUT DATABASE,OUTPUT DATABASE)
eco_openroad = TILE_INPUT=$(2) TILE_OUTPUT=$(3) TILE_BUILD=$(ECO_TILE) \
	openroad -no_init -no_splash -threads $${TILE_THREADS} -exit $(1)

.PHONY: eco-synth

# The resynthesised ECO netlist, which only the equivalence proof reads
eco-synth: eco-src
	$(call eco_stage,1_synth.v,$(ECO_SOURCES) flow/tile/config.mk flow/tile/func.sdc,\
		$(ECO_ORFS) clean_synth && $(ECO_ORFS) synth && \
		cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_TILE)/1_synth.v && \
		cp $(ECO_ORFS_REPORTS)/synth_stat.txt $(ECO_TILE)/1_synth_stat.txt)

.PHONY: eco-start eco-patch eco-route eco-vt eco-final eco-tile

# The released tile that the ECO starts from
ECO_START_DB = $(TILE_BUILD)/final.odb
ECO_START_FILES = $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.v $(TILE_BUILD)/final.def
ECO_RELEASE_SUMS = runs/release-1.0c.content.sha256

# The start's date-free sums against release 1.0's. A start that is not the
# released layout stops the ECO unless ECO_START=rebuild names it a rebuild.
ECO_START ?= released
eco-start: tile-final
	@mkdir -p $(ECO_TILE)
	python3 scripts/eco_start.py --release $(ECO_RELEASE_SUMS) --start $(ECO_START) \
		--file tile/rtr_tile.gds=$(TILE_BUILD)/final.gds --file tile/rtr_tile.v=$(TILE_BUILD)/final.v \
		--output $(ECO_TILE)/start.txt

eco-patch: eco-start eco-synth
	$(call eco_stage,1_patch.odb,$(TILE_COMMON) eco/tile/patch.tcl $(ECO_START_DB) $(TILE_BUILD)/spef/rtr_tile.spef \
		$(TILE_BUILD)/scan_chains.txt,\
		TILE_SPEF=$(TILE_BUILD)/spef/rtr_tile.spef TILE_CHAINS=$(TILE_BUILD)/scan_chains.txt \
		$(call eco_openroad,eco/tile/patch.tcl,$(ECO_START_DB),$(ECO_TILE)/1_patch.odb))

eco-route: eco-patch
	$(call eco_stage,2_route.odb,$(TILE_COMMON) eco/tile/route.tcl $(ECO_TILE)/1_patch.odb,\
		$(call eco_openroad,eco/tile/route.tcl,$(ECO_TILE)/1_patch.odb,$(ECO_TILE)/2_route.odb))

# Setup recovery by same-footprint Vt swaps, the tile's own Vt stage on the ECO's database
eco-vt: eco-route
	$(call eco_stage,3_vt.odb,$(TILE_COMMON) flow/tile/extract.tcl flow/tile/vt_swap.tcl $(ECO_TILE)/2_route.odb,\
		TILE_INPUT=$(ECO_TILE)/2_route.odb TILE_OUTPUT=$(ECO_TILE)/2_route.spef \
		openroad -no_init -no_splash -exit flow/tile/extract.tcl && \
		TILE_SPEF=$(ECO_TILE)/2_route.spef $(call eco_openroad,flow/tile/vt_swap.tcl,$(ECO_TILE)/2_route.odb,$(ECO_TILE)/3_vt.odb))

# Final database, DEF, netlist, SPEF and X port latency by the tile's own final stage, then the GDS
eco-final: eco-vt
	$(call eco_stage,final.odb,$(TILE_COMMON) flow/tile/final.tcl flow/tile/latency.tcl $(ECO_TILE)/3_vt.odb,\
		$(call eco_openroad,flow/tile/final.tcl,$(ECO_TILE)/3_vt.odb,$(ECO_TILE)/final.odb) && \
		mkdir -p $(ECO_ORFS_RESULTS) && cp $(ECO_TILE)/final.def $(ECO_ORFS_RESULTS)/6_final.def && \
		rm -f $(ECO_ORFS_RESULTS)/6_1_merged.gds $(ECO_ORFS_RESULTS)/6_final.gds && \
		$(ECO_ORFS) $(TILE_GDS_ARGS) do-gds && cp $(ECO_ORFS_RESULTS)/6_final.gds $(ECO_TILE)/final.gds)

eco-tile: eco-final

# Row ECO: the released row takes the patched tile's views and GDS
ECO_ROW := $(ECO_BUILD)/rtr_row
ECO_ROW_VIEWS := $(ECO_ROW)/views
ECO_ROW_RESULTS = $(ECO_ROW)/orfs/results/asap7/rtr_row/base
ECO_TILE_VIEW = TILE_ODB=$(ECO_TILE)/final.odb TILE_SPEF=$(ECO_TILE)/spef/rtr_tile.spef
ECO_VIEW_INPUTS = $(ECO_TILE)/final.odb $(ECO_TILE)/spef/rtr_tile.spef flow/row/tile_views.tcl flow/row/model_arcs.tcl \
	flow/row/tile_model.sdc flow/row/kit.tcl

# $(call eco_row_stage,OUTPUT,INPUT FILES,COMMAND)
define eco_row_stage
	@mkdir -p $(ECO_ROW)/logs $(dir $(1))
	@hash=$$( { cat $(2); echo '$(subst ','',$(3))'; } | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$hash" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
		echo "eco $(notdir $(1)): inputs unchanged"; \
	else \
		rm -f $(1).sha256; \
		echo "eco $(notdir $(1)): running, log in $(ECO_ROW)/logs/$(notdir $(1)).log"; \
		start=$$(date +%s); \
		if ! ( $(3) ) > $(ECO_ROW)/logs/$(notdir $(1)).log 2>&1; then tail -n 40 $(ECO_ROW)/logs/$(notdir $(1)).log; exit 1; fi; \
		echo "eco $(notdir $(1)): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_ROW)/logs/times.txt; \
		echo "$$hash" > $(1).sha256; \
	fi
endef

# $(call eco_view_lib,CORNER): one corner a session
eco_view_lib = $(call eco_row_stage,$(ECO_ROW_VIEWS)/rtr_tile_$(1).lib,$(ECO_VIEW_INPUTS),\
	$(ECO_TILE_VIEW) TILE_VIEW=lib TILE_CORNER=$(1) TILE_OUTPUT=$(ECO_ROW_VIEWS)/rtr_tile_$(1).lib \
	openroad -no_init -no_splash -threads 2 -exit flow/row/tile_views.tcl)

.PHONY: eco-row-views eco-row-view-SS eco-row-view-TT eco-row-view-FF eco-row-compare eco-row-compare-fails eco-row

eco-row-view-SS eco-row-view-TT eco-row-view-FF: eco-row-view-%: eco-final
	$(call eco_view_lib,$*)

eco-row-views: eco-final
	$(call eco_row_stage,$(ECO_ROW_VIEWS)/rtr_tile.lef,$(ECO_TILE)/final.odb flow/row/tile_views.tcl,\
		TILE_ODB=$(ECO_TILE)/final.odb TILE_VIEW=lef TILE_OUTPUT=$(ECO_ROW_VIEWS)/rtr_tile.lef \
		openroad -no_init -no_splash -exit flow/row/tile_views.tcl)
	$(MAKE) --no-print-directory -j 3 eco-row-view-SS eco-row-view-TT eco-row-view-FF

# The abstract must equal the released one. X port latency and arcs that move by more than 1 ps are
# reported, and the row's sign-off and flat timing then judge the row on the new views. The row's own
# database must equal the released row's, since release 1.1 changes no row cell or wire: the row that this
# build made from release 1.0's scripts is held to release 1.0's date-free sums (a rebuild goes on under
# ECO_START=rebuild, as at the tile), and the ECO's database to that row, by a DEF written from each.
ECO_COMPARE = python3 scripts/eco_compare_views.py --latency $(TILE_BUILD)/x_port_latency.txt $(ECO_TILE)/x_port_latency.txt
ECO_ROW_COMPARE = $(ECO_ROW)/compare
write_row_def = DEF_INPUT=$(1) DEF_OUTPUT=$(2) openroad -no_init -no_splash -exit scripts/write_def.tcl > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }

.PHONY: eco-row-defs
eco-row-defs: eco-row
	@mkdir -p $(ECO_ROW_COMPARE)
	$(call write_row_def,$(ROW_BUILD)/final.odb,$(ECO_ROW_COMPARE)/released_row.def)
	$(call write_row_def,$(ECO_ROW)/final.odb,$(ECO_ROW_COMPARE)/eco_row.def)

eco-row-compare: eco-row-defs row-views
	python3 scripts/eco_start.py --release $(ECO_RELEASE_SUMS) --start $(ECO_START) \
		--file row/rtr_row.gds=$(ROW_BUILD)/final.gds --file row/rtr_row.v=$(ROW_BUILD)/final.v \
		--output $(ECO_ROW)/start.txt
	$(ECO_COMPARE) --lef $(ROW_VIEWS)/rtr_tile.lef $(ECO_ROW_VIEWS)/rtr_tile.lef \
		--lib $(ROW_VIEWS)/rtr_tile_SS.lib $(ECO_ROW_VIEWS)/rtr_tile_SS.lib \
		--lib $(ROW_VIEWS)/rtr_tile_FF.lib $(ECO_ROW_VIEWS)/rtr_tile_FF.lib \
		--def $(ECO_ROW_COMPARE)/released_row.def $(ECO_ROW_COMPARE)/eco_row.def | tee $(ECO_ROW)/compare.txt; \
		exit $${PIPESTATUS[0]}

# The comparison must fail on a copy of the abstract with one pin moved and on a copy of the row's DEF
# with one component moved, and report an X port arc moved by 2 ps in a copy of the slow view. COMPARE_ROW
# names the row ECO's folder, with its views and its row's DEF.
.PHONY: row-compare-fails eco-row-compare-fails
eco-row-compare-fails: eco-row-defs
	@$(MAKE) --no-print-directory row-compare-fails COMPARE_ROW=$(ECO_ROW)

row-compare-fails:
	@mkdir -p $(COMPARE_ROW)/cases
	sed -E '0,/^ +RECT /s/^( +RECT +)([0-9.]+) /\1\2001 /' $(COMPARE_ROW)/views/rtr_tile.lef > $(COMPARE_ROW)/cases/rtr_tile_moved.lef
	sed -E '0,/\+ (PLACED|FIXED) \( [0-9]+ /s/\+ (PLACED|FIXED) \( ([0-9]+) /+ \1 ( \20 /' $(COMPARE_ROW)/compare/eco_row.def \
		> $(COMPARE_ROW)/cases/eco_row_moved.def
	python3 tests/cases/lib_shift_arc.py $(COMPARE_ROW)/views/rtr_tile_SS.lib xe_out_head 2.0 $(COMPARE_ROW)/cases/rtr_tile_SS_late.lib
	@if $(ECO_COMPARE) --lef $(COMPARE_ROW)/views/rtr_tile.lef $(COMPARE_ROW)/cases/rtr_tile_moved.lef \
		--lib $(COMPARE_ROW)/views/rtr_tile_SS.lib $(COMPARE_ROW)/views/rtr_tile_SS.lib > $(COMPARE_ROW)/cases/compare_lef.log 2>&1; then \
		cat $(COMPARE_ROW)/cases/compare_lef.log; echo "the comparison passed an abstract that differs"; exit 1; \
	elif grep -q "^FAIL the patched abstract differs" $(COMPARE_ROW)/cases/compare_lef.log; then \
		grep "^FAIL" $(COMPARE_ROW)/cases/compare_lef.log; echo "the comparison failed as it should"; \
	else \
		cat $(COMPARE_ROW)/cases/compare_lef.log; echo "the comparison failed for another reason"; exit 1; \
	fi
	@if $(ECO_COMPARE) --lef $(COMPARE_ROW)/views/rtr_tile.lef $(COMPARE_ROW)/views/rtr_tile.lef \
		--lib $(COMPARE_ROW)/views/rtr_tile_SS.lib $(COMPARE_ROW)/views/rtr_tile_SS.lib \
		--def $(COMPARE_ROW)/compare/eco_row.def $(COMPARE_ROW)/cases/eco_row_moved.def > $(COMPARE_ROW)/cases/compare_def.log 2>&1; then \
		cat $(COMPARE_ROW)/cases/compare_def.log; echo "the comparison passed a row database that differs"; exit 1; \
	elif grep -q "^FAIL the database differs" $(COMPARE_ROW)/cases/compare_def.log \
		&& ! grep -q "^FAIL the patched abstract" $(COMPARE_ROW)/cases/compare_def.log; then \
		grep "^database\|^FAIL" $(COMPARE_ROW)/cases/compare_def.log; echo "the comparison failed as it should"; \
	else \
		cat $(COMPARE_ROW)/cases/compare_def.log; echo "the comparison failed for another reason"; exit 1; \
	fi
	@$(ECO_COMPARE) --lef $(COMPARE_ROW)/views/rtr_tile.lef $(COMPARE_ROW)/views/rtr_tile.lef \
		--lib $(COMPARE_ROW)/views/rtr_tile_SS.lib $(COMPARE_ROW)/cases/rtr_tile_SS_late.lib > $(COMPARE_ROW)/cases/compare_arc.log 2>&1; \
	if grep -q "largest change 2.00 ps (xe_out_head" $(COMPARE_ROW)/cases/compare_arc.log && grep -q "^BEYOND" $(COMPARE_ROW)/cases/compare_arc.log; then \
		grep "^BEYOND" $(COMPARE_ROW)/cases/compare_arc.log; echo "the comparison reported the late arc as it should"; \
	else \
		cat $(COMPARE_ROW)/cases/compare_arc.log; echo "the comparison did not report the late arc"; exit 1; \
	fi

# The row's GDS with the patched tile merged in, from the released row's DEF, and the released
# row's database as the ECO's own
ECO_ROW_GDS_ARGS = ADDITIONAL_GDS="$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(CURDIR)/$(ECO_TILE)/final.gds" \
	ADDITIONAL_LEFS="$(CURDIR)/$(ECO_ROW_VIEWS)/rtr_tile.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
eco-row: eco-row-views row-final
	$(call eco_row_stage,$(ECO_ROW)/final.gds,$(ROW_BUILD)/final.def $(ROW_BUILD)/final.odb $(ECO_TILE)/final.gds $(ECO_ROW_VIEWS)/rtr_tile.lef,\
		mkdir -p $(ECO_ROW_RESULTS) $(ECO_ROW)/orfs/logs/asap7/rtr_row/base && \
		cp $(ROW_BUILD)/final.def $(ECO_ROW_RESULTS)/6_final.def && \
		rm -f $(ECO_ROW_RESULTS)/6_1_merged.gds $(ECO_ROW_RESULTS)/6_final.gds && \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/row/config.mk \
			WORK_HOME=$(CURDIR)/$(ECO_ROW)/orfs NUM_CORES=$(ROW_THREADS) DONT_USE_CELLS='$(ROW_DONT_USE)' \
			ROW_TILE_LIB=$(CURDIR)/$(ECO_ROW_VIEWS)/rtr_tile_SS.lib $(ECO_ROW_GDS_ARGS) do-gds && \
		cp $(ECO_ROW_RESULTS)/6_final.gds $(ECO_ROW)/final.gds && cp $(ROW_BUILD)/final.odb $(ECO_ROW)/final.odb)

# The start check must stop on a start whose netlist is not the released one: the patched tile's
.PHONY: eco-start-fails
eco-start-fails: eco-final
	@mkdir -p $(ECO_TILE)/cases
	@if python3 scripts/eco_start.py --release $(ECO_RELEASE_SUMS) --file tile/rtr_tile.v=$(ECO_TILE)/final.v \
		--output $(ECO_TILE)/cases/start.txt > $(ECO_TILE)/cases/start.log 2>&1; then \
		cat $(ECO_TILE)/cases/start.log; echo "eco_start passed the patched netlist as the released one"; exit 1; \
	elif grep -q "^start: not the released layout, 1 of 1 files differ" $(ECO_TILE)/cases/start.log; then \
		tail -n 1 $(ECO_TILE)/cases/start.log; echo "eco_start stopped as it should"; \
	else \
		cat $(ECO_TILE)/cases/start.log; echo "eco_start failed for another reason"; exit 1; \
	fi
