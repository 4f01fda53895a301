# Static IR drop: the tile alone, the row alone and both grids together, fed at the bumps

IR_BUILD := build/irflat
FLOW_HOME ?= /opt/orfs/flow
IR_KIT = $(FLOW_HOME)/platforms/asap7

# Routed databases by default; the placed ones have the same supply grids.
IR_TILE_ODB ?= $(RELEASE_TILE)/final.odb
IR_ROW_ODB ?= build/rtr_row/final.odb
IR_BUMPS ?= build/rtr_row/bumps.toml

# The tile's abstract as the row was built and signed off with it
IR_TILE_LEF ?= $(RELEASE_ROW)/views/rtr_tile.lef

# Sign-off runs on those databases: each level's IR figures (report.json) and
# its power per instance at virus load (power/instances.tsv: instance, cell,
# then internal, switching, leakage and total power in W). uniform:MW as a
# power file spreads MW over the cells of the level by area instead, and the
# report marks it as a stand-in.
IR_TILE_SIGNOFF ?= $(RELEASE_SIGNOFF_TILE)
IR_ROW_SIGNOFF ?= $(RELEASE_SIGNOFF_ROW)
IR_TILE_POWER ?= $(IR_TILE_SIGNOFF)/power/instances.tsv
IR_ROW_POWER ?= $(IR_ROW_SIGNOFF)/power/instances.tsv

# The power figures come from sign-off's default corner, the kit's TT at 0.7 V.
IR_SUPPLY ?= 0.70
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= 3.0
IR_MATCH_PCT ?= 5

# Places whose flat drop the report lists beside their row-f1 figure
IR_HOT_SPOTS ?= flow/ir_hot_spots.txt

IR_PYTHON = $(IR_BUILD)/venv/bin/python
IR_PACKAGES = $(IR_BUILD)/venv/packages.installed

# A DEF is named after its database's path, so that no two databases share one.
ir_def_of = $(IR_BUILD)/$(subst /,-,$(patsubst build/%,%,$(basename $(1)))).def
IR_TILE_DEF = $(call ir_def_of,$(IR_TILE_ODB))
IR_ROW_DEF = $(call ir_def_of,$(IR_ROW_ODB))
IR_CASE_ROW_DEF = $(IR_BUILD)/case_row_without_tile_vias.def
IR_CASE_TILE_DEF = $(IR_BUILD)/case_tile_without_pin_vias.def

IR_FLAT = OPENBLAS_NUM_THREADS=2 OMP_NUM_THREADS=2 $(IR_PYTHON) scripts/ir_flat.py \
	--tile-master rtr_tile --tile-lef $(IR_TILE_LEF) --bumps $(IR_BUMPS) \
	--tile-power $(IR_TILE_POWER) --row-power $(IR_ROW_POWER) \
	--tile-report $(IR_TILE_SIGNOFF)/report.json --row-report $(IR_ROW_SIGNOFF)/report.json \
	--tile-odb $(IR_TILE_ODB) --row-odb $(IR_ROW_ODB) \
	--supply $(IR_SUPPLY) --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) --match-pct $(IR_MATCH_PCT) \
	--tech-lef $(IR_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,--cell-lef $(IR_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--platform-rc $(IR_KIT)/setRC.tcl --rc-rules $(IR_KIT)/rcx_patterns.rules

.PHONY: ir-flat ir-flat-fails ir-flat-fails-flat ir-flat-fails-row ir-flat-fails-tile ir-hot-spots-fails ir-maps-publish

# SciPy for the sparse solve and Matplotlib for the maps, beside the NumPy of the Python that runs make
$(IR_PACKAGES):
	python3 -m venv --system-site-packages $(IR_BUILD)/venv
	$(IR_BUILD)/venv/bin/pip install --quiet scipy matplotlib
	$(IR_PYTHON) -c "import numpy, scipy, matplotlib; print('numpy', numpy.__version__, 'scipy', scipy.__version__, 'matplotlib', matplotlib.__version__)" > $@

$(IR_BUILD)/%.def:
	@mkdir -p $(IR_BUILD)
	DEF_INPUT=$< DEF_OUTPUT=$@ openroad -no_init -no_splash -exit scripts/write_def.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(IR_TILE_DEF): $(IR_TILE_ODB)
$(IR_ROW_DEF): $(IR_ROW_ODB)

# Report, a drop map per level and rail, and the hot-spot table (hot_spots.rst) in $(IR_BUILD)/maps
ir-flat: $(IR_PACKAGES) $(IR_TILE_DEF) $(IR_ROW_DEF)
	$(IR_FLAT) --tile-def $(IR_TILE_DEF) --row-def $(IR_ROW_DEF) --hot-spots $(IR_HOT_SPOTS) --maps $(IR_BUILD)/maps | tee $(IR_BUILD)/ir_flat.rpt; exit $${PIPESTATUS[0]}

# Copies maps to runs/pictures, named after the run: make ir-maps-publish IR_RUN=row-f2 IR_PUBLISH="flat-VDD tile-VSS"
IR_PUBLISH ?= flat-VDD flat-VSS
ir-maps-publish:
	@test -n "$(IR_RUN)" || { echo "give the run's name, as in IR_RUN=row-f2"; exit 1; }
	@for map in $(IR_PUBLISH); do \
		test -f $(IR_BUILD)/maps/$$map.png || { echo "no map $(IR_BUILD)/maps/$$map.png: run make ir-flat first"; exit 1; }; \
		cp $(IR_BUILD)/maps/$$map.png runs/pictures/ir-$(IR_RUN)-$$map.png && echo "runs/pictures/ir-$(IR_RUN)-$$map.png"; \
	done

# Each level of the check must fail where the grid cannot carry the current: the
# row with the vias onto its tiles' pins removed leaves every tile's grid (flat)
# or every tile's current sink (row) on an island, and the tile with the vias up
# to its pins removed leaves its cells on islands.
ir-flat-fails: ir-flat-fails-flat ir-flat-fails-row ir-flat-fails-tile

$(IR_CASE_ROW_DEF): $(IR_ROW_ODB) tests/cases/ir_row_without_tile_vias.tcl
	@mkdir -p $(IR_BUILD)
	ROW_INPUT=$(IR_ROW_ODB) ROW_OUTPUT=$@ openroad -no_init -no_splash -exit \
		tests/cases/ir_row_without_tile_vias.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@grep "^removed" $@.log

$(IR_CASE_TILE_DEF): $(IR_TILE_ODB) tests/cases/ir_tile_without_pin_vias.tcl
	@mkdir -p $(IR_BUILD)
	TILE_INPUT=$(IR_TILE_ODB) TILE_OUTPUT=$@ openroad -no_init -no_splash -exit \
		tests/cases/ir_tile_without_pin_vias.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@grep "^removed" $@.log

# $(1): the case, $(2): the script's inputs, $(3): the failure it must report
define ir_must_fail
	@if $(IR_FLAT) $(2) --maps $(IR_BUILD)/case_maps > $(IR_BUILD)/case_$(1).rpt 2>&1; then \
		cat $(IR_BUILD)/case_$(1).rpt; echo "ir_flat passed the case $(1)"; exit 1; \
	elif grep -q "^FAIL ir_flat: $(3)" $(IR_BUILD)/case_$(1).rpt; then \
		grep "^FAIL" $(IR_BUILD)/case_$(1).rpt; echo "ir_flat failed on the case $(1) as it should"; \
	else \
		cat $(IR_BUILD)/case_$(1).rpt; echo "ir_flat failed on the case $(1) for another reason"; exit 1; \
	fi
endef

ir-flat-fails-flat: $(IR_PACKAGES) $(IR_TILE_DEF) $(IR_CASE_ROW_DEF)
	$(call ir_must_fail,flat,--level flat --tile-def $(IR_TILE_DEF) --row-def $(IR_CASE_ROW_DEF),flat .* floating islands hold [0-9]* cells)

ir-flat-fails-row: $(IR_PACKAGES) $(IR_TILE_DEF) $(IR_CASE_ROW_DEF)
	$(call ir_must_fail,row,--level row --tile-def $(IR_TILE_DEF) --row-def $(IR_CASE_ROW_DEF),row .* floating islands hold .* tile current sinks)

ir-flat-fails-tile: $(IR_PACKAGES) $(IR_CASE_TILE_DEF)
	$(call ir_must_fail,tile,--level tile --tile-def $(IR_CASE_TILE_DEF),tile .* floating islands hold [0-9]* cells)

# A place off the row's outline stops the script after the DEFs are read, ahead of every solve.
ir-hot-spots-fails: $(IR_PACKAGES) $(IR_TILE_DEF) $(IR_ROW_DEF) tests/cases/ir_hot_spot_off_row.txt
	$(call ir_must_fail,hot_spots,--level flat --tile-def $(IR_TILE_DEF) --row-def $(IR_ROW_DEF) --hot-spots tests/cases/ir_hot_spot_off_row.txt,hot spot .*: no node within)
