# Hand-off views of the tile and the row, from their final databases

TILE_BUILD ?= build/rtr_tile
ROW_BUILD ?= build/rtr_row
FLOW_HOME ?= /opt/orfs/flow
VIEWS_BUILD ?= build/views
VIEW_THREADS ?= 2

# Inputs
# A release hands off its patched tile, and the released row with that
# tile's GDS merged in. VIEW_TILE_BUILD=build/rtr_tile and
# VIEW_ROW_GDS=build/rtr_row/final.gds give release 1.0's views.
VIEW_TILE_BUILD ?= $(RELEASE_TILE)
VIEW_TILE_DB ?= $(VIEW_TILE_BUILD)/final.odb
VIEW_TILE_GDS ?= $(VIEW_TILE_BUILD)/final.gds
VIEW_TILE_NETLIST ?= $(VIEW_TILE_BUILD)/final.v
VIEW_TILE_SPEF ?= $(VIEW_TILE_BUILD)/spef/rtr_tile.spef
VIEW_TILE_STITCH ?= $(VIEW_TILE_BUILD)/scan_chains.txt
VIEW_ROW_DB ?= $(ROW_BUILD)/final.odb
VIEW_ROW_GDS ?= $(RELEASE_ROW)/final.gds
VIEW_ROW_NETLIST ?= $(ROW_BUILD)/final.v
VIEW_ROW_SPEF ?= $(ROW_BUILD)/spef/rtr_row.spef
VIEW_ROW_STITCH ?= $(ROW_BUILD)/scan_chains.txt
VIEW_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEW_CORNERS = SS TT FF
VIEW_KEEPOUT_LAYERS = M1,M2,M3,M4
VIEW_MODES = func shift
VIEWS_TILE = $(VIEWS_BUILD)/tile
VIEWS_ROW = $(VIEWS_BUILD)/row

# $(call view_files,DIRECTORY,DESIGN)
view_files = $(1)/$(2).gds $(1)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib) $(1)/$(2).v \
	$(1)/$(2)_max.spef $(1)/$(2)_min.spef $(foreach mode,$(VIEW_MODES),$(1)/$(2)_$(mode).sdc) $(1)/$(2)_scan_chains.txt
tile_view_files = $(call view_files,$(VIEWS_TILE),rtr_tile) $(VIEWS_TILE)/rtr_tile_keepout.txt
row_view_files = $(call view_files,$(VIEWS_ROW),rtr_row)

view_openroad = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit

# $(call view_session,LOG,COMMAND): runs COMMAND with its output in LOG, and shows the end of LOG if it fails
view_session = @mkdir -p $(dir $(1)) $(@D); echo "$(@F): running, log in $(1)"; \
	( $(2) ) > $(1) 2>&1 || { tail -n 20 $(1); rm -f $@; exit 1; }

.PHONY: views tile-views row-views-handoff views-lef-fails views-sums views-sums-fails

views: tile-views row-views-handoff

# $(call view_check,DESIGN,FILES,LEF CHECK ARGUMENTS): every file present and not empty, and the abstract
# holding its supply pins and obstructions
define view_check
	@status=0; \
	for file in $(2); do \
		if [ -s $$file ]; then printf "%10d  %s\n" $$(stat -c %s $$file) $$file; \
		else echo "missing or empty: $$file"; status=1; fi; \
	done; \
	python3 scripts/handoff_check_lef.py $(3) || status=1; \
	if [ $$status -eq 0 ]; then echo "$(1) views: complete"; else echo "$(1) views: incomplete"; fi; \
	exit $$status
endef

tile-views: $(tile_view_files)
	$(call view_check,rtr_tile,$(tile_view_files),$(VIEWS_TILE)/rtr_tile.lef --macro rtr_tile \
		--supply VDD:POWER:M6 --supply VSS:GROUND:M6 --keepout $(VIEWS_TILE)/rtr_tile_keepout.txt --keepout-layers $(VIEW_KEEPOUT_LAYERS))

row-views-handoff: $(row_view_files)
	$(call view_check,rtr_row,$(row_view_files),$(VIEWS_ROW)/rtr_row.lef --macro rtr_row \
		--supply VDD:POWER:M9 --supply VSS:GROUND:M9 --open-supply)

# Checksums of every hand-off file, so that a rebuild can be held against a release
# The GDS and the SPEF carry the time they were written, and the SDC and scan
# chain headers name the build folder, so a rebuild of the same layout can
# change their plain sums. CONTENT_SHA256SUMS hashes every file with those
# dates and paths set aside (check with scripts/content_sums.py --check).
views-sums: $(tile_view_files) $(row_view_files)
	cd $(VIEWS_BUILD) && sha256sum $(patsubst $(VIEWS_BUILD)/%,%,$^) > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS
	cd $(VIEWS_BUILD) && python3 $(CURDIR)/scripts/content_sums.py $(patsubst $(VIEWS_BUILD)/%,%,$^) > CONTENT_SHA256SUMS.part \
		&& mv CONTENT_SHA256SUMS.part CONTENT_SHA256SUMS
	@cat $(VIEWS_BUILD)/SHA256SUMS $(VIEWS_BUILD)/CONTENT_SHA256SUMS

# Content sums on small generated files: a GDS and a SPEF whose dates alone
# differ, a GDS with one coordinate changed, and inputs that must be refused
SUMS_CASES = $(VIEWS_BUILD)/cases/sums
content_sums = cd $(SUMS_CASES) && python3 $(CURDIR)/scripts/content_sums.py

views-sums-fails:
	python3 tests/cases/content_sums_cases.py $(SUMS_CASES)
	cd $(SUMS_CASES) && sha256sum dated_a.gds dated_b.gds > plain.sums
	$(content_sums) dated_a.gds dated_b.gds geometry.gds dated_a.spef dated_b.spef > content.sums
	$(call sums_case,plain.sums,dated_a.gds,dated_b.gds,differ,plain sums of GDS with other dates)
	$(call sums_case,content.sums,dated_a.gds,dated_b.gds,same,GDS with other dates)
	$(call sums_case,content.sums,dated_a.gds,geometry.gds,differ,GDS with one coordinate changed)
	$(call sums_case,content.sums,dated_a.spef,dated_b.spef,same,SPEF with another *DATE)
	$(call sums_refused,truncated.gds,truncated XY record,truncated GDS)
	$(call sums_refused,malformed.gds,LAYER record .* data type 3,GDS with a malformed record)
	$(call sums_refused,absent.gds,No such file,missing file)
	$(call sums_refused,rtr_case.def,unknown file kind,DEF)

# $(call sums_case,SUMS,FIRST,SECOND,same or differ,WHAT): FIRST and SECOND must have the same or different sums in SUMS
define sums_case
	@first=$$(awk '$$2 == "$(2)" {print $$1}' $(SUMS_CASES)/$(1)); second=$$(awk '$$2 == "$(3)" {print $$1}' $(SUMS_CASES)/$(1)); \
	if [ -z "$$first" ] || [ -z "$$second" ]; then echo "$(5): no sum in $(1)"; exit 1; fi; \
	if [ "$$first" = "$$second" ]; then found=same; else found=differ; fi; \
	if [ $$found = $(4) ]; then echo "$(5): sums $(4) as they should"; \
	else echo "$(5): sums $$found, expected $(4)"; exit 1; fi
endef

# $(call sums_refused,FILE,PATTERN,WHAT): the sums of FILE must fail with a message matching PATTERN
define sums_refused
	@if ($(content_sums) $(1)) > $(SUMS_CASES)/refused.log 2>&1; then \
		cat $(SUMS_CASES)/refused.log; echo "$(3): summed, should have been refused"; exit 1; \
	elif grep -q "$(2)" $(SUMS_CASES)/refused.log; then \
		cat $(SUMS_CASES)/refused.log; echo "$(3): refused as it should"; \
	else \
		cat $(SUMS_CASES)/refused.log; echo "$(3): refused for another reason"; exit 1; \
	fi
endef

# Layout and netlist
$(VIEWS_TILE)/rtr_tile.gds: $(VIEW_TILE_GDS)
$(VIEWS_TILE)/rtr_tile.v: $(VIEW_TILE_NETLIST)
$(VIEWS_ROW)/rtr_row.gds: $(VIEW_ROW_GDS)
$(VIEWS_ROW)/rtr_row.v: $(VIEW_ROW_NETLIST)
$(VIEWS_TILE)/rtr_tile.gds $(VIEWS_TILE)/rtr_tile.v $(VIEWS_ROW)/rtr_row.gds $(VIEWS_ROW)/rtr_row.v:
	@mkdir -p $(@D)
	cp $< $@

# Abstracts
# The tile's keep-out file lists the routing obstructions below M5 that its
# database holds, which its abstract must cover. The row's M9 holds only its
# supply pins, so the row's abstract has no obstruction there.
$(VIEWS_TILE)/rtr_tile.lef: $(VIEW_TILE_DB) scripts/handoff_lef.tcl
	$(call view_session,$(VIEWS_TILE)/logs/lef.log,VIEW_DB=$(VIEW_TILE_DB) VIEW_OUTPUT=$@ \
		VIEW_KEEPOUT=$(VIEWS_TILE)/rtr_tile_keepout.txt $(view_openroad) scripts/handoff_lef.tcl)

$(VIEWS_TILE)/rtr_tile_keepout.txt: $(VIEWS_TILE)/rtr_tile.lef
	@test -s $@ || { echo "$@ was not written with the abstract"; exit 1; }

$(VIEWS_ROW)/rtr_row.lef: $(VIEW_ROW_DB) scripts/handoff_lef.tcl
	$(call view_session,$(VIEWS_ROW)/logs/lef.log,VIEW_DB=$(VIEW_ROW_DB) VIEW_OUTPUT=$@ VIEW_OPEN_LAYERS=M9 \
		$(view_openroad) scripts/handoff_lef.tcl)

# Liberty, one corner a session
# The tile's views are written as the row's flow writes them. The row's are
# written the same way, with the tile's view of the same corner: check arcs
# measured again with the 5% derates at two input slews, and at FF the
# clock-to-output arcs at the earliest arrival (flow/row/model_arcs.tcl).
$(VIEWS_TILE)/rtr_tile_%.lib: $(VIEW_TILE_DB) $(VIEW_TILE_SPEF) flow/row/tile_views.tcl flow/row/model_arcs.tcl \
		flow/row/tile_model.sdc flow/row/kit.tcl
	$(call view_session,$(VIEWS_TILE)/logs/lib_$*.log,TILE_ODB=$(VIEW_TILE_DB) TILE_SPEF=$(VIEW_TILE_SPEF) TILE_VIEW=lib \
		TILE_CORNER=$* TILE_OUTPUT=$@ $(view_openroad) flow/row/tile_views.tcl)

$(VIEWS_ROW)/rtr_row_%.lib: $(VIEW_ROW_DB) $(VIEW_ROW_SPEF) $(VIEWS_TILE)/rtr_tile_%.lib scripts/handoff_row_liberty.tcl \
		flow/row/model_arcs.tcl scripts/handoff_row_model.sdc flow/row/kit.tcl
	$(call view_session,$(VIEWS_ROW)/logs/lib_$*.log,VIEW_DB=$(VIEW_ROW_DB) VIEW_SPEF=$(VIEW_ROW_SPEF) VIEW_CORNER=$* \
		VIEW_TILE_LIB=$(VIEWS_TILE)/rtr_tile_$*.lib VIEW_SDC=scripts/handoff_row_model.sdc VIEW_OUTPUT=$@ \
		$(view_openroad) scripts/handoff_row_liberty.tcl)

# Parasitics
# The kit's extraction rules hold a single model, so the flow's one
# extraction is both the max and the min corner. Rules with more models
# need an extraction for each, and stop here.
$(VIEWS_TILE)/rtr_tile_max.spef $(VIEWS_TILE)/rtr_tile_min.spef: $(VIEW_TILE_SPEF) $(VIEW_RULES)
$(VIEWS_ROW)/rtr_row_max.spef $(VIEWS_ROW)/rtr_row_min.spef: $(VIEW_ROW_SPEF) $(VIEW_RULES)
$(VIEWS_TILE)/rtr_tile_max.spef $(VIEWS_TILE)/rtr_tile_min.spef $(VIEWS_ROW)/rtr_row_max.spef $(VIEWS_ROW)/rtr_row_min.spef:
	@mkdir -p $(@D)
	@models=$$(grep -c "^DensityModel" $(VIEW_RULES)); \
	if [ "$$models" -ne 1 ]; then echo "$(VIEW_RULES): $$models extraction models, expected one"; exit 1; fi
	cp $< $@

# Constraints by mode, as the timer holds them on the final layout at every corner
$(VIEWS_TILE)/rtr_tile_%.sdc: flow/tile/%.sdc $(VIEW_TILE_DB) $(VIEW_TILE_SPEF) scripts/handoff_sdc.tcl flow/row/kit.tcl
	$(call view_session,$(VIEWS_TILE)/logs/sdc_$*.log,VIEW_DB=$(VIEW_TILE_DB) VIEW_SPEF=$(VIEW_TILE_SPEF) \
		VIEW_CORNERS='$(VIEW_CORNERS)' VIEW_SDC=$< VIEW_OUTPUT=$@ $(view_openroad) scripts/handoff_sdc.tcl)

$(VIEWS_ROW)/rtr_row_%.sdc: flow/row/%.sdc $(VIEW_ROW_DB) $(VIEW_ROW_SPEF) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TILE)/rtr_tile_$(corner).lib) \
		scripts/handoff_sdc.tcl flow/row/kit.tcl
	$(call view_session,$(VIEWS_ROW)/logs/sdc_$*.log,VIEW_DB=$(VIEW_ROW_DB) VIEW_SPEF=$(VIEW_ROW_SPEF) \
		VIEW_CORNERS='$(VIEW_CORNERS)' $(foreach corner,$(VIEW_CORNERS),VIEW_BLOCK_LIB_$(corner)=$(VIEWS_TILE)/rtr_tile_$(corner).lib) \
		VIEW_SDC=$< VIEW_OUTPUT=$@ $(view_openroad) scripts/handoff_sdc.tcl)

# Scan chains
# Traced in the database and held against the order that the stitch step
# recorded. The row's chains take the tile's from its own file.
$(VIEWS_TILE)/rtr_tile_scan_chains.txt: $(VIEW_TILE_DB) $(VIEW_TILE_STITCH) scripts/handoff_scan_chains.tcl
	$(call view_session,$(VIEWS_TILE)/logs/scan_chains.log,VIEW_DB=$(VIEW_TILE_DB) VIEW_STITCH=$(VIEW_TILE_STITCH) \
		VIEW_OUTPUT=$@ $(view_openroad) scripts/handoff_scan_chains.tcl)

$(VIEWS_ROW)/rtr_row_scan_chains.txt: $(VIEW_ROW_DB) $(VIEW_ROW_STITCH) $(VIEWS_TILE)/rtr_tile_scan_chains.txt scripts/handoff_scan_chains.tcl
	$(call view_session,$(VIEWS_ROW)/logs/scan_chains.log,VIEW_DB=$(VIEW_ROW_DB) VIEW_STITCH=$(VIEW_ROW_STITCH) \
		VIEW_BLOCK_CHAINS=$(VIEWS_TILE)/rtr_tile_scan_chains.txt VIEW_OUTPUT=$@ $(view_openroad) scripts/handoff_scan_chains.tcl)

# The abstract check on a copy of the tile's abstract without its obstructions
# and supply pins, and on a copy of the row's with M9 obstructed
views-lef-fails: $(VIEWS_TILE)/rtr_tile.lef $(VIEWS_TILE)/rtr_tile_keepout.txt $(VIEWS_ROW)/rtr_row.lef
	@mkdir -p $(VIEWS_BUILD)/cases
	tclsh tests/cases/lef_strip.tcl $(VIEWS_TILE)/rtr_tile.lef $(VIEWS_BUILD)/cases/rtr_tile_stripped.lef
	-python3 scripts/handoff_check_lef.py $(VIEWS_BUILD)/cases/rtr_tile_stripped.lef --macro rtr_tile \
		--supply VDD:POWER:M6 --supply VSS:GROUND:M6 --keepout $(VIEWS_TILE)/rtr_tile_keepout.txt --keepout-layers $(VIEW_KEEPOUT_LAYERS) \
		> $(VIEWS_BUILD)/cases/tile_lef_fails.log 2>&1
	$(call lef_failure,$(VIEWS_BUILD)/cases/tile_lef_fails.log,^FAIL supply VDD: no pin,^FAIL keep-out M1: .* not covered,the tile's abstract check)
	tclsh tests/cases/lef_cover_layer.tcl $(VIEWS_ROW)/rtr_row.lef $(VIEWS_BUILD)/cases/rtr_row_m9_covered.lef M9
	-python3 scripts/handoff_check_lef.py $(VIEWS_BUILD)/cases/rtr_row_m9_covered.lef --macro rtr_row \
		--supply VDD:POWER:M9 --supply VSS:GROUND:M9 --open-supply > $(VIEWS_BUILD)/cases/row_lef_fails.log 2>&1
	$(call lef_failure,$(VIEWS_BUILD)/cases/row_lef_fails.log,^FAIL supply VDD open,^FAIL supply VSS open,the row's abstract check)

# $(call lef_failure,LOG,PATTERN,PATTERN,WHAT): the check in LOG must have failed with lines matching both patterns
define lef_failure
	@if grep -q "^check_lef: all passed" $(1); then \
		cat $(1); echo "$(4): passed the bad input"; exit 1; \
	elif grep -q "$(2)" $(1) && grep -q "$(3)" $(1); then \
		grep "^FAIL" $(1); echo "$(4): failed as it should"; \
	else \
		cat $(1); echo "$(4): failed for another reason"; exit 1; \
	fi
endef
