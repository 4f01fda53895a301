# Project checks beyond sign-off: flat timing, clock skew and the layout targets of the final views

CHECK_BUILD ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Final views of both levels
# The kit has one set of extraction rules, so the flow writes one SPEF a level
# for both corners. A file named after the corner (SS.spef) is taken instead
# where it exists.
TILE_FINAL_NETLIST ?= $(RELEASE_TILE)/final.v
ROW_FINAL_NETLIST ?= build/rtr_row/final.v
TILE_SPEF_DIR ?= $(RELEASE_TILE)/spef
ROW_SPEF_DIR ?= build/rtr_row/spef
TILE_FINAL_ODB ?= $(RELEASE_TILE)/final.odb
ROW_FINAL_ODB ?= build/rtr_row/final.odb
tile_spef = $(or $(wildcard $(TILE_SPEF_DIR)/$(1).spef),$(TILE_SPEF_DIR)/rtr_tile.spef)
row_spef = $(or $(wildcard $(ROW_SPEF_DIR)/$(1).spef),$(ROW_SPEF_DIR)/rtr_row.spef)

# FLAT_LEVEL=tile times the tile alone against its own constraints.
FLAT_LEVEL ?= row
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

ifeq ($(FLAT_LEVEL),tile)
flat_top = rtr_tile
flat_netlists = $(TILE_FINAL_NETLIST)
flat_spef = $(call tile_spef,$(1))
flat_block_spef =
flat_sdc = flow/tile/$(1).sdc
else
flat_top = rtr_row
flat_netlists = $(TILE_FINAL_NETLIST) $(ROW_FINAL_NETLIST)
flat_spef = $(call row_spef,$(1))
flat_block_spef = $(call tile_spef,$(1))
flat_sdc = flow/row/$(1).sdc
endif

# Sequential Liberty with open clock gates
# The copies drop the condition ENA + !ENA*SE from each clock gate's CLK to
# GCLK fall arc, which would otherwise make OpenSTA disable the gate's rising
# arc with SE at 1 (see make clock-gate-case). Exactly one line goes for each
# ICG cell of the library.
KIT_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LIBERTY ?= $(CHECK_BUILD)/liberty
kit_seq = $(firstword $(sort $(wildcard $(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_*.lib)))
flat_seq = $(foreach vt,LVT SLVT RVT,$(FLAT_LIBERTY)/$(or $(notdir $(call kit_seq,$(vt),$(1))),asap7sc7p5t_SEQ_$(vt)_$(1)_nldm.lib))

$(FLAT_LIBERTY)/%.lib: $(KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.part
	@gates=$$(grep -c "cell (ICG" $<); dropped=$$(diff $< $@.part | grep -c "^<"); \
	if [ "$$gates" -gt 0 ] && [ "$$dropped" -eq "$$gates" ]; then mv $@.part $@; \
	else echo "$@: $$dropped conditions dropped for $$gates clock gates"; rm -f $@.part; exit 1; fi

# $(call flat_session,MODE,CORNER,SDC,TOP SPEF,TILE SPEF,NAME[,SEQUENTIAL LIBERTY]): one sta session, log and
# report under NAME
flat_session = FLAT_TOP=$(flat_top) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_NETLISTS='$(flat_netlists)' \
	FLAT_SDC=$(strip $(3)) FLAT_SPEF=$(strip $(4)) FLAT_BLOCK_SPEF=$(strip $(5)) FLAT_REPORT=$(CHECK_BUILD)/timing/$(strip $(6)).rpt \
	FLAT_SEQ_LIBERTY='$(or $(strip $(7)),$(call flat_seq,$(2)))' \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_BUILD)/timing/$(strip $(6)).log 2>&1

# $(call flat_run,MODE,CORNER): the session of one mode and corner on the final views
flat_run = $(call flat_session,$(1),$(2),$(call flat_sdc,$(1)),$(call flat_spef,$(2)),$(call flat_block_spef,$(2)),$(FLAT_LEVEL)_$(1)_$(2))

# A bad copy of the tile's SPEF takes the place of the tile's own: $(call bad_top_spef,FILE,CORNER) and
# $(call bad_tile_spef,FILE) give the two parasitics arguments of flat_session.
bad_top_spef = $(if $(filter tile,$(FLAT_LEVEL)),$(1),$(call flat_spef,$(2)))
bad_tile_spef = $(if $(filter tile,$(FLAT_LEVEL)),,$(1))

# $(call expect_failure,LOG,PATTERN,WHAT): the run in LOG must have failed with a line matching PATTERN
define expect_failure
	@if grep -q ": all passed$$" $(1); then \
		echo "$(3): the check passed the bad input"; exit 1; \
	elif grep -q "$(2)" $(1); then \
		grep "^FAIL" $(1); echo "$(3): failed as it should"; \
	else \
		cat $(1); echo "$(3): failed for another reason"; exit 1; \
	fi
endef

.PHONY: flat-timing flat-timing-period-fails flat-timing-load-fails flat-timing-annotation-fails skew-fails \
	clock-gate-case flat-timing-shift-gate-fails flat-timing-shift-period-fails \
	layout-check tile-layout-check row-layout-check slvt-fails layers-fails row-keepout-fails row-stack-fails

# Flat timing and skew
# Each mode and corner is a session of its own, and the two modes of a corner run side by side.
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(call flat_seq,$(corner)))
	@mkdir -p $(CHECK_BUILD)/timing
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),( $(call flat_run,$(mode),$(corner)) ) & ) wait;)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			log=$(CHECK_BUILD)/timing/$(FLAT_LEVEL)_$${mode}_$$corner.log; \
			echo "== $(FLAT_LEVEL) $$mode $$corner"; \
			grep -E "^(PASS|FAIL|segments)" $$log; \
			grep -q "^flat_timing: all passed" $$log || { grep "^flat_timing:" $$log || tail -n 3 $$log; status=1; }; \
		done; \
	done; \
	exit $$status

# Each *-fails target runs one check on a copy with a planted fault, and passes only when the check fails
# for that fault.

# The functional clock at 500 ps instead of 888.9
flat-timing-period-fails: $(call flat_seq,SS)
	@mkdir -p $(CHECK_BUILD)/timing $(CHECK_BUILD)/cases
	tclsh tests/cases/sdc_tight_period.tcl $(call flat_sdc,func) $(CHECK_BUILD)/cases/tight_period.sdc 500
	-$(call flat_session,func,SS,$(CHECK_BUILD)/cases/tight_period.sdc,$(call flat_spef,SS),$(call flat_block_spef,SS),period_fails)
	$(call expect_failure,$(CHECK_BUILD)/timing/period_fails.log,^FAIL setup,flat timing with a 500 ps clock)
	@grep -q "500.0 *clock clk (rise edge)" $(CHECK_BUILD)/timing/period_fails.rpt || \
		{ echo "the worst path is not timed against the 500 ps clock"; exit 1; }

# 20 pF on the net behind the tile's xe_in_data[0] pin
HEAVY_NET ?= xe_in_data?0?
flat-timing-load-fails: $(call flat_seq,SS)
	@mkdir -p $(CHECK_BUILD)/timing $(CHECK_BUILD)/cases
	tclsh tests/cases/spef_heavy_net.tcl $(call tile_spef,SS) $(CHECK_BUILD)/cases/heavy_net.spef '$(HEAVY_NET)' 20000
	-$(call flat_session,func,SS,$(call flat_sdc,func),$(call bad_top_spef,$(CHECK_BUILD)/cases/heavy_net.spef,SS),\
		$(call bad_tile_spef,$(CHECK_BUILD)/cases/heavy_net.spef),load_fails)
	$(call expect_failure,$(CHECK_BUILD)/timing/load_fails.log,^FAIL setup,flat timing with a heavily loaded net)
	@grep -qE "^ +[0-9]+ +2[0-9]{4}\.[0-9] " $(CHECK_BUILD)/timing/load_fails.rpt || \
		{ echo "no reported path drives the added 20 pF"; exit 1; }

# One net of the tile left out of its parasitics
DROPPED_NET ?= xw_out_data?0?
flat-timing-annotation-fails: $(call flat_seq,SS)
	@mkdir -p $(CHECK_BUILD)/timing $(CHECK_BUILD)/cases
	tclsh tests/cases/spef_drop_net.tcl $(call tile_spef,SS) $(CHECK_BUILD)/cases/dropped_net.spef '$(DROPPED_NET)'
	-$(call flat_session,func,SS,$(call flat_sdc,func),$(call bad_top_spef,$(CHECK_BUILD)/cases/dropped_net.spef,SS),\
		$(call bad_tile_spef,$(CHECK_BUILD)/cases/dropped_net.spef),annotation_fails)
	$(call expect_failure,$(CHECK_BUILD)/timing/annotation_fails.log,^FAIL annotation,flat timing with an unannotated net)

# 2 pF on the output of one of the tile's leaf clock buffers
DELAYED_CLOCK_NET ?= clknet_*leaf*
skew-fails: $(call flat_seq,FF)
	@mkdir -p $(CHECK_BUILD)/timing $(CHECK_BUILD)/cases
	tclsh tests/cases/spef_heavy_net.tcl $(call tile_spef,FF) $(CHECK_BUILD)/cases/late_clock.spef '$(DELAYED_CLOCK_NET)' 2000
	-$(call flat_session,func,FF,$(call flat_sdc,func),$(call bad_top_spef,$(CHECK_BUILD)/cases/late_clock.spef,FF),\
		$(call bad_tile_spef,$(CHECK_BUILD)/cases/late_clock.spef),skew_fails)
	$(call expect_failure,$(CHECK_BUILD)/timing/skew_fails.log,^FAIL skew \(rtr_tile\|g_tile\),clock skew with a delayed clock buffer)

# One clock gate with SE at 1: the kit's view passes no rising edge to its
# register in OpenSTA, and the run-time copy passes the same edge as with SE free.
clock-gate-case: $(foreach corner,$(FLAT_CORNERS),$(call flat_seq,$(corner)))
	@mkdir -p $(CHECK_BUILD)/cases
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
		for view in kit copy; do \
			if [ $$view = kit ]; then liberty=$(KIT_LIBERTY); expect=blocked; else liberty=$(FLAT_LIBERTY); expect=open; fi; \
			log=$(CHECK_BUILD)/cases/clock_gate_$${view}_$$corner.log; \
			CASE_LIBERTY=$$(ls $$liberty/asap7sc7p5t_SEQ_RVT_$${corner}_nldm_*.lib | sort | head -n 1) CASE_EXPECT=$$expect \
				sta -no_init -no_splash -exit tests/cases/clock_gate_scan_enable.tcl > $$log 2>&1; \
			echo "== $$corner, $$view view"; \
			grep -v "^Warning" $$log; \
			grep -q "^clock_gate_scan_enable: $$expect as expected" $$log || status=1; \
		done; \
	done; \
	exit $$status

# The shift mode with the kit's own sequential views, whose clock gates stop
# the clock to every gated register
flat-timing-shift-gate-fails: $(call kit_seq,RVT,SS)
	@mkdir -p $(CHECK_BUILD)/timing
	-$(call flat_session,shift,SS,$(call flat_sdc,shift),$(call flat_spef,SS),$(call flat_block_spef,SS),shift_gate_fails,\
		$(foreach vt,LVT SLVT RVT,$(call kit_seq,$(vt),SS)))
	$(call expect_failure,$(CHECK_BUILD)/timing/shift_gate_fails.log,^FAIL skew g_tile.* [1-9][0-9]* without a clock arrival,flat shift timing with the kit's clock gate views)

# The shift clock at 500 ps instead of 5 ns
flat-timing-shift-period-fails: $(call flat_seq,SS)
	@mkdir -p $(CHECK_BUILD)/timing $(CHECK_BUILD)/cases
	tclsh tests/cases/sdc_tight_period.tcl $(call flat_sdc,shift) $(CHECK_BUILD)/cases/tight_shift_period.sdc 500
	-$(call flat_session,shift,SS,$(CHECK_BUILD)/cases/tight_shift_period.sdc,$(call flat_spef,SS),$(call flat_block_spef,SS),shift_period_fails)
	$(call expect_failure,$(CHECK_BUILD)/timing/shift_period_fails.log,^FAIL setup,flat shift timing with a 500 ps clock)
	@grep -q "500.0 *clock clk (rise edge)" $(CHECK_BUILD)/timing/shift_period_fails.rpt || \
		{ echo "the worst path is not timed against the 500 ps clock"; exit 1; }

# Layout
# The tile's chains are compared with the stitch order where that file exists.
TILE_SCAN_CHAINS ?= $(RELEASE_TILE)/scan_chains.txt
tile-layout-check:
	@mkdir -p $(CHECK_BUILD)/layout
	CHECK_DB=$(TILE_FINAL_ODB) $(if $(wildcard $(TILE_SCAN_CHAINS)),CHECK_CHAINS=$(TILE_SCAN_CHAINS)) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(CHECK_BUILD)/layout/tile.log 2>&1; grep -E "^(PASS|FAIL|NOTE)" $(CHECK_BUILD)/layout/tile.log; \
		grep -q "^check_floorplan: all passed" $(CHECK_BUILD)/layout/tile.log || { tail -n 1 $(CHECK_BUILD)/layout/tile.log; exit 1; }

row-layout-check:
	@mkdir -p $(CHECK_BUILD)/layout
	CHECK_DB=$(ROW_FINAL_ODB) CHECK_TILE_DB=$(TILE_FINAL_ODB) openroad -no_init -no_splash -exit scripts/check_row_floorplan.tcl \
		> $(CHECK_BUILD)/layout/row.log 2>&1; grep -E "^(PASS|FAIL)" $(CHECK_BUILD)/layout/row.log; \
		grep -q "^check_row_floorplan: all passed" $(CHECK_BUILD)/layout/row.log || { tail -n 1 $(CHECK_BUILD)/layout/row.log; exit 1; }

layout-check: tile-layout-check row-layout-check

slvt-fails:
	@mkdir -p $(CHECK_BUILD)/layout $(CHECK_BUILD)/cases
	TILE_INPUT=$(TILE_FINAL_ODB) TILE_OUTPUT=$(CHECK_BUILD)/cases/slvt_swap.odb \
		openroad -no_init -no_splash -exit tests/cases/tile_slvt_swap.tcl > $(CHECK_BUILD)/cases/slvt_swap.log 2>&1
	-CHECK_DB=$(CHECK_BUILD)/cases/slvt_swap.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(CHECK_BUILD)/layout/slvt_fails.log 2>&1
	$(call expect_failure,$(CHECK_BUILD)/layout/slvt_fails.log,^FAIL slvt,SLVT share with the tile swapped to SLVT)

layers-fails:
	@mkdir -p $(CHECK_BUILD)/layout $(CHECK_BUILD)/cases
	TILE_INPUT=$(TILE_FINAL_ODB) TILE_OUTPUT=$(CHECK_BUILD)/cases/wire_m7.odb \
		openroad -no_init -no_splash -exit tests/cases/tile_wire_m7.tcl > $(CHECK_BUILD)/cases/wire_m7.log 2>&1
	-CHECK_DB=$(CHECK_BUILD)/cases/wire_m7.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(CHECK_BUILD)/layout/layers_fails.log 2>&1
	$(call expect_failure,$(CHECK_BUILD)/layout/layers_fails.log,^FAIL layers: .* M7,routing layers with an M7 wire in the tile)

row-keepout-fails:
	@mkdir -p $(CHECK_BUILD)/layout $(CHECK_BUILD)/cases
	ROW_INPUT=$(ROW_FINAL_ODB) ROW_OUTPUT=$(CHECK_BUILD)/cases/row_keepout.odb \
		openroad -no_init -no_splash -exit tests/cases/row_keepout_intrusion.tcl > $(CHECK_BUILD)/cases/row_keepout.log 2>&1
	-CHECK_DB=$(CHECK_BUILD)/cases/row_keepout.odb CHECK_TILE_DB=$(TILE_FINAL_ODB) openroad -no_init -no_splash -exit \
		scripts/check_row_floorplan.tcl > $(CHECK_BUILD)/layout/row_keepout_fails.log 2>&1
	$(call expect_failure,$(CHECK_BUILD)/layout/row_keepout_fails.log,^FAIL keep-out: 1 row cells,row floorplan with a cell in a tile's hole)

row-stack-fails:
	@mkdir -p $(CHECK_BUILD)/layout $(CHECK_BUILD)/cases
	ROW_INPUT=$(ROW_FINAL_ODB) ROW_OUTPUT=$(CHECK_BUILD)/cases/row_stack.odb \
		openroad -no_init -no_splash -exit tests/cases/row_pin_under_stack.tcl > $(CHECK_BUILD)/cases/row_stack.log 2>&1
	-CHECK_DB=$(CHECK_BUILD)/cases/row_stack.odb CHECK_TILE_DB=$(TILE_FINAL_ODB) openroad -no_init -no_splash -exit \
		scripts/check_row_floorplan.tcl > $(CHECK_BUILD)/layout/row_stack_fails.log 2>&1
	$(call expect_failure,$(CHECK_BUILD)/layout/row_stack_fails.log,^FAIL stacks: [1-9],row floorplan with a pin under a supply stack)
