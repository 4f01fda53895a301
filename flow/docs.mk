# Power-virus runs of both levels, from the activity that sign-off recorded

VIRUS_BUILD := build/virus
VIRUS_CHECK = python3 scripts/virus_check.py
TILE_VIRUS_ACTIVITY ?= build/signoff/rtr_tile/activity
ROW_VIRUS_ACTIVITY ?= build/signoff/rtr_row/activity

.PHONY: virus-check virus-check-fails

virus-check:
	@mkdir -p $(VIRUS_BUILD)
	$(VIRUS_CHECK) --activity $(TILE_VIRUS_ACTIVITY) --netlist build/rtr_tile/final.v | tee $(VIRUS_BUILD)/rtr_tile.rpt; \
		tile=$${PIPESTATUS[0]}; \
	$(VIRUS_CHECK) --activity $(ROW_VIRUS_ACTIVITY) --netlist build/rtr_row/final.v | tee $(VIRUS_BUILD)/rtr_row.rpt; \
		row=$${PIPESTATUS[0]}; \
	exit $$(( tile | row ))

# The check must fail on a run longer than 20,000 cycles and on an activity line cut short.
virus-check-fails:
	@mkdir -p $(VIRUS_BUILD)
	@for case in virus_long_run:"lasts 24000 cycles" virus_bad_entry:"unreadable entry"; do \
		name=$${case%%:*}; pattern=$${case#*:}; \
		if $(VIRUS_CHECK) --activity tests/cases/$$name --netlist tests/cases/$$name/netlist.v > $(VIRUS_BUILD)/$$name.rpt 2>&1; then \
			echo "virus_check passed $$name"; exit 1; \
		elif grep -q "^FAIL virus_check: .*$$pattern" $(VIRUS_BUILD)/$$name.rpt; then \
			grep "^FAIL" $(VIRUS_BUILD)/$$name.rpt; echo "virus_check failed on $$name as it should"; \
		else \
			cat $(VIRUS_BUILD)/$$name.rpt; echo "virus_check failed on $$name for another reason"; exit 1; \
		fi; \
	done
