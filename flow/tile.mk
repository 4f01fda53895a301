# Router tile: ORFS synthesis, then the project's own OpenROAD stages through detailed placement.
# Each stage keeps a hash of its inputs and its command beside its database and runs again only when
# that hash changes.

TILE_BUILD ?= build/rtr_tile
TILE_THREADS ?= 8
export TILE_THREADS
FLOW_HOME ?= /opt/orfs/flow

# Synthesis maps to LVT only; SLVT is left to timing repair.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL *_ASAP7_75t_R
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk \
	WORK_HOME=$(CURDIR)/$(TILE_BUILD)/orfs NUM_CORES=$${TILE_THREADS} DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS_RESULTS = $(TILE_BUILD)/orfs/results/asap7/rtr_tile/base
TILE_ORFS_REPORTS = $(TILE_BUILD)/orfs/reports/asap7/rtr_tile/base

include flow/tile/sources.mk
TILE_COMMON = flow/tile/plan.tcl flow/tile/open.tcl flow/tile/func.sdc

# $(call tile_stage,OUTPUT NAME,INPUT FILES,COMMAND): runs COMMAND when it or the inputs' content has changed
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs
	@hash=$$( { cat $(2); echo '$(subst ','',$(3))'; } | sha256sum | cut -c1-64); \
	if [ -f $(TILE_BUILD)/$(1).odb ] && [ "$$hash" = "$$(cat $(TILE_BUILD)/$(1).sha256 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(TILE_BUILD)/$(1).sha256; \
		echo "$(1): running, log in $(TILE_BUILD)/logs/$(1).log"; \
		start=$$(date +%s); \
		if ! ( $(3) ) > $(TILE_BUILD)/logs/$(1).log 2>&1; then tail -n 40 $(TILE_BUILD)/logs/$(1).log; exit 1; fi; \
		echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(TILE_BUILD)/logs/times.txt; \
		echo "$$hash" > $(TILE_BUILD)/$(1).sha256; \
	fi
endef

# $(call tile_openroad,SCRIPT,INPUT DATABASE,OUTPUT NAME)
tile_openroad = TILE_INPUT=$(2) TILE_OUTPUT=$(TILE_BUILD)/$(3).odb TILE_BUILD=$(TILE_BUILD) \
	openroad -no_init -no_splash -threads $${TILE_THREADS} -exit $(1)

.PHONY: tile-synth tile-floorplan tile-scan tile-global-place tile-stitch tile-repair tile-place \
	tile-cts tile-global-route tile-route tile-eco tile-vt tile-final \
	tile-report tile-check tile-check-fails tile-early tile-lint

# The kit ships models of its RVT cells only, so the lint gets a run-time copy renamed to LVT as well.
tile-lint:
	@mkdir -p $(TILE_BUILD)
	cat $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(TILE_BUILD)/lint_cells.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(TILE_BUILD)/lint_cells.v
	verilator --lint-only -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module rtr_tile $(TILE_SOURCES) -v $(TILE_BUILD)/lint_cells.v

tile-synth:
	$(call tile_stage,1_synth,$(TILE_SOURCES) flow/tile/config.mk flow/tile/sources.mk flow/tile/func.sdc,\
		$(TILE_ORFS) clean_synth && $(TILE_ORFS) synth && \
		cp $(TILE_ORFS_RESULTS)/1_synth.odb $(TILE_BUILD)/1_synth.odb && \
		cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v && \
		cp $(TILE_ORFS_REPORTS)/synth_stat.txt $(TILE_BUILD)/1_synth_stat.txt)

tile-floorplan: tile-synth
	$(call tile_stage,2_floorplan,$(TILE_COMMON) flow/tile/pins.tcl flow/tile/floorplan.tcl $(TILE_BUILD)/1_synth.odb,\
		$(call tile_openroad,flow/tile/floorplan.tcl,$(TILE_BUILD)/1_synth.odb,2_floorplan))

tile-scan: tile-floorplan
	$(call tile_stage,3_scan,$(TILE_COMMON) flow/tile/scan_insert.tcl $(TILE_BUILD)/2_floorplan.odb,\
		$(call tile_openroad,flow/tile/scan_insert.tcl,$(TILE_BUILD)/2_floorplan.odb,3_scan))

tile-global-place: tile-scan
	$(call tile_stage,4_global_place,$(TILE_COMMON) flow/tile/pins.tcl flow/tile/global_place.tcl $(TILE_BUILD)/3_scan.odb,\
		$(call tile_openroad,flow/tile/global_place.tcl,$(TILE_BUILD)/3_scan.odb,4_global_place))

tile-stitch: tile-global-place
	$(call tile_stage,5_stitch,$(TILE_COMMON) flow/tile/scan_stitch.tcl $(TILE_BUILD)/4_global_place.odb,\
		$(call tile_openroad,flow/tile/scan_stitch.tcl,$(TILE_BUILD)/4_global_place.odb,5_stitch))

tile-repair: tile-stitch
	$(call tile_stage,6_repair,$(TILE_COMMON) flow/tile/repair.tcl $(TILE_BUILD)/5_stitch.odb,\
		$(call tile_openroad,flow/tile/repair.tcl,$(TILE_BUILD)/5_stitch.odb,6_repair))

tile-place: tile-repair
	$(call tile_stage,7_placed,$(TILE_COMMON) flow/tile/detail_place.tcl $(TILE_BUILD)/6_repair.odb,\
		$(call tile_openroad,flow/tile/detail_place.tcl,$(TILE_BUILD)/6_repair.odb,7_placed))

# Tree and repair, then the mirroring in a session of its own
tile-cts: tile-place
	$(call tile_stage,8_cts,$(TILE_COMMON) flow/tile/cts.tcl flow/tile/mirror.tcl $(TILE_BUILD)/7_placed.odb,\
		$(call tile_openroad,flow/tile/cts.tcl,$(TILE_BUILD)/7_placed.odb,8_cts_unmirrored) && \
		$(call tile_openroad,flow/tile/mirror.tcl,$(TILE_BUILD)/8_cts_unmirrored.odb,8_cts))

tile-global-route: tile-cts
	@mkdir -p $(TILE_BUILD)/reports
	$(call tile_stage,9_global_route,$(TILE_COMMON) flow/tile/global_route.tcl $(TILE_BUILD)/8_cts.odb,\
		$(call tile_openroad,flow/tile/global_route.tcl,$(TILE_BUILD)/8_cts.odb,9_global_route))

tile-route: tile-global-route
	$(call tile_stage,10_route,$(TILE_COMMON) flow/tile/detail_route.tcl $(TILE_BUILD)/9_global_route.odb,\
		$(call tile_openroad,flow/tile/detail_route.tcl,$(TILE_BUILD)/9_global_route.odb,10_route))

# Final database, DEF, netlist and SPEF; then the GDS from ORFS's merge step,
# given the final DEF in its results folder. The clock gate is an RVT cell.
TILE_GDS_ARGS = ADDITIONAL_GDS=$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
# ECO on the routed database, with the parasitics that the route gave
tile-eco: tile-route
	$(call tile_stage,11_eco,$(TILE_COMMON) flow/tile/extract.tcl flow/tile/eco.tcl $(TILE_BUILD)/10_route.odb,\
		TILE_INPUT=$(TILE_BUILD)/10_route.odb TILE_OUTPUT=$(TILE_BUILD)/10_route.spef \
		openroad -no_init -no_splash -exit flow/tile/extract.tcl && \
		TILE_SPEF=$(TILE_BUILD)/10_route.spef $(call tile_openroad,flow/tile/eco.tcl,$(TILE_BUILD)/10_route.odb,11_eco))

# Setup ECO by threshold voltage on the routed database, no wire changes
tile-vt: tile-eco
	$(call tile_stage,12_vt,$(TILE_COMMON) flow/tile/extract.tcl flow/tile/vt_swap.tcl $(TILE_BUILD)/11_eco.odb,\
		TILE_INPUT=$(TILE_BUILD)/11_eco.odb TILE_OUTPUT=$(TILE_BUILD)/11_eco.spef \
		openroad -no_init -no_splash -exit flow/tile/extract.tcl && \
		TILE_SPEF=$(TILE_BUILD)/11_eco.spef $(call tile_openroad,flow/tile/vt_swap.tcl,$(TILE_BUILD)/11_eco.odb,12_vt))

tile-final: tile-vt
	$(call tile_stage,final,$(TILE_COMMON) flow/tile/final.tcl flow/tile/latency.tcl $(TILE_BUILD)/12_vt.odb,\
		$(call tile_openroad,flow/tile/final.tcl,$(TILE_BUILD)/12_vt.odb,final) && \
		mkdir -p $(TILE_ORFS_RESULTS) && cp $(TILE_BUILD)/final.def $(TILE_ORFS_RESULTS)/6_final.def && \
		rm -f $(TILE_ORFS_RESULTS)/6_1_merged.gds $(TILE_ORFS_RESULTS)/6_final.gds && \
		$(TILE_ORFS) $(TILE_GDS_ARGS) do-gds && cp $(TILE_ORFS_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds)

tile-report: tile-place
	TILE_INPUT=$(TILE_BUILD)/7_placed.odb TILE_BUILD=$(TILE_BUILD) \
		openroad -no_init -no_splash -threads $(TILE_THREADS) -exit flow/tile/report.tcl \
		> $(TILE_BUILD)/logs/report.log 2>&1 || { tail -n 40 $(TILE_BUILD)/logs/report.log; exit 1; }
	@cat $(TILE_BUILD)/placed_summary.txt

# The checks read the final tile; CI points them at the stitched database, held to the placed band.
TILE_CHECK_STAGE ?= tile-final
TILE_CHECKED ?= $(TILE_BUILD)/final.odb
TILE_CHECK_BAND = $(if $(filter %final.odb,$(TILE_CHECKED)),final,placed)

tile-check: $(TILE_CHECK_STAGE)
	CHECK_DB=$(TILE_CHECKED) CHECK_CHAINS=$(TILE_BUILD)/scan_chains.txt CHECK_BAND=$(TILE_CHECK_BAND) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a copy of the placed tile with one cell moved into the keep-out.
tile-check-fails: $(TILE_CHECK_STAGE)
	TILE_INPUT=$(TILE_CHECKED) TILE_OUTPUT=$(TILE_BUILD)/keepout_intrusion.odb \
		openroad -no_init -no_splash -exit tests/cases/tile_keepout_intrusion.tcl > $(TILE_BUILD)/logs/keepout_intrusion.log 2>&1
	@if CHECK_DB=$(TILE_BUILD)/keepout_intrusion.odb CHECK_BAND=$(TILE_CHECK_BAND) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(TILE_BUILD)/logs/check_intrusion.log 2>&1; then \
		echo "check_floorplan passed a cell in the keep-out"; exit 1; \
	elif grep -q "^FAIL keep-out: 1 cells" $(TILE_BUILD)/logs/check_intrusion.log; then \
		grep "^FAIL" $(TILE_BUILD)/logs/check_intrusion.log; echo "check_floorplan failed as it should"; \
	else \
		cat $(TILE_BUILD)/logs/check_intrusion.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi

tile-early: tile-place
	signoff run signoff/rtr_tile.toml --early $(TILE_BUILD)/7_placed.odb --out $(TILE_BUILD)/so_early
