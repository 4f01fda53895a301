# Power-virus runs of both levels, from the activity that sign-off recorded

VIRUS_BUILD := build/virus
VIRUS_CHECK = python3 scripts/virus_check.py
TILE_VIRUS_ACTIVITY ?= $(RELEASE_SIGNOFF_TILE)/activity
ROW_VIRUS_ACTIVITY ?= $(RELEASE_SIGNOFF_ROW)/activity

.PHONY: virus-check virus-check-fails

# The bound on input data toggles follows from the packet length, so the depth is read from the RTL.
VIRUS_DEPTH = $(shell sed -n 's/.*int VC_DEPTH = \([0-9]*\);.*/\1/p' rtl/rtr_pkg.sv)

virus-check:
	@mkdir -p $(VIRUS_BUILD)
	$(VIRUS_CHECK) --depth $(VIRUS_DEPTH) --activity $(TILE_VIRUS_ACTIVITY) --netlist $(RELEASE_TILE)/final.v \
		| tee $(VIRUS_BUILD)/rtr_tile.rpt; \
		tile=$${PIPESTATUS[0]}; \
	$(VIRUS_CHECK) --depth $(VIRUS_DEPTH) --activity $(ROW_VIRUS_ACTIVITY) --netlist build/rtr_row/final.v \
		| tee $(VIRUS_BUILD)/rtr_row.rpt; \
		row=$${PIPESTATUS[0]}; \
	exit $$(( tile | row ))

# The check must fail on a run longer than 20,000 cycles, on an activity line cut short, on a data bit that never
# toggles and on input data that toggles less often than alternating data would.
virus-check-fails:
	@mkdir -p $(VIRUS_BUILD)
	@for case in virus_long_run:"lasts 24000 cycles" virus_bad_entry:"unreadable entry" \
		virus_stuck_data:"2 of 4 data nets never toggle on ports that carry flits" virus_slow_data:"below the bound of alternating data"; do \
		name=$${case%%:*}; pattern=$${case#*:}; \
		if $(VIRUS_CHECK) --activity tests/cases/$$name --netlist tests/cases/$$name/netlist.v > $(VIRUS_BUILD)/$$name.rpt 2>&1; then \
			echo "virus_check passed $$name"; exit 1; \
		elif grep -q "^FAIL virus_check: .*$$pattern" $(VIRUS_BUILD)/$$name.rpt; then \
			grep "^FAIL" $(VIRUS_BUILD)/$$name.rpt; echo "virus_check failed on $$name as it should"; \
		else \
			cat $(VIRUS_BUILD)/$$name.rpt; echo "virus_check failed on $$name for another reason"; exit 1; \
		fi; \
	done

# Floorplan pictures: the placed tile by unit, and the row with its links, stations and clock tree
PICTURE_BUILD := build/pictures
PICTURE_TILE_DB ?= $(dir $(TILE_ODB))7_placed.odb
PICTURE_ROW_DB ?= $(ROW_BUILD)/final.odb
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: floorplan-pictures

floorplan-pictures: runs/pictures/tile-units.png runs/pictures/row-floorplan.png

runs/pictures/tile-units.png: scripts/floorplan_picture.py $(PICTURE_TILE_DB)
	@mkdir -p $(PICTURE_BUILD)
	openroad -python -exit -no_splash scripts/floorplan_picture.py extract tile $(PICTURE_TILE_DB) $(PICTURE_BUILD)/tile.json
	$(PICTURE_PYTHON) scripts/floorplan_picture.py draw $(PICTURE_BUILD)/tile.json $@

runs/pictures/row-floorplan.png: scripts/floorplan_picture.py $(PICTURE_ROW_DB)
	@mkdir -p $(PICTURE_BUILD)
	openroad -python -exit -no_splash scripts/floorplan_picture.py extract row $(PICTURE_ROW_DB) $(PICTURE_BUILD)/row.json
	$(PICTURE_PYTHON) scripts/floorplan_picture.py draw $(PICTURE_BUILD)/row.json $@
