# evpn_engine build

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 4
MAC_WAYS ?= 5

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/evpn_engine/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/evpn_engine/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/evpn_engine/$(FLOW_VARIANT)
PLACED_ODB ?= $(RESULTS)/3_place.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	MAC_WAYS=$(MAC_WAYS) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# ORFS does not track the hook scripts. Each stage keeps a hash of its scripts' contents beside its database, and a
# stage whose scripts changed is removed, so that it and every stage after it are rebuilt. Dates are not used, since a
# fresh checkout gives every file a new one.
define restart
	@mkdir -p $(RESULTS); \
	now=$$(cat $(2) | sha1sum | cut -d' ' -f1); stamp=$(RESULTS)/$(1).inputs; \
	if [ -e $(RESULTS)/$(1) ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$now" ]; then \
	  echo "$(2) changed: rebuilding from $(1)"; rm -f $(RESULTS)/$(1); \
	fi; \
	echo $$now > $$stamp
endef

# ORFS also rebuilds a stage when a file it depends on is newer than the stage's result, and a fresh checkout dates
# every file anew, so it would rebuild a build/ of the same sources from synthesis. The repository's files among
# ORFS's dependencies (the RTL, constraints, sensor views, the floorplan and grid scripts) are hashed by content into
# build/flow/sources.sha1 when a build starts from an empty results folder; in a later checkout with the same
# content, they are dated back to 2000-01-01, so that ORFS keeps the stages, which the content stamps of the hook
# scripts above still guard. With other content nothing is touched and ORFS's dates decide.
FLOW_DATED = $(sort $(shell git ls-files rtl constraints views) flow/floorplan.tcl flow/pdn.tcl)
define source_dates
	@mkdir -p $(WORK_HOME); \
	now=$$(sha1sum $(FLOW_DATED) | sha1sum | cut -d' ' -f1); stamp=$(WORK_HOME)/sources.sha1; \
	if [ -z "$$(ls -A $(WORK_HOME)/results 2>/dev/null)" ]; then \
	  echo $$now > $$stamp; \
	elif [ "$$(cat $$stamp 2>/dev/null)" = "$$now" ]; then \
	  touch -d 2000-01-01 $(FLOW_DATED); echo "sources as in $$stamp: dated back for ORFS"; \
	else \
	  echo "sources differ from $$stamp or it is missing: ORFS's dates decide"; \
	fi
endef

.PHONY: source-dates
source-dates:
	$(source_dates)

FLOORPLAN_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl
GRID_SCRIPTS = flow/pdn.tcl flow/sensor_supply.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl
RESIZE_SCRIPTS = flow/place.tcl
# Output port buffers at their pins (flow/config.mk); 0 gives release 1.0's clock tree hooks.
OUTPUT_BUFFERS_AT_PINS ?= 1
export OUTPUT_BUFFERS_AT_PINS
CTS_SCRIPTS = flow/rows.tcl flow/port_buffers.tcl flow/cts_prepare.tcl flow/cts_tree.tcl flow/cts.tcl
ifeq ($(OUTPUT_BUFFERS_AT_PINS),1)
CTS_SCRIPTS += flow/cts_prepare_pins.tcl flow/port_buffers_at_pins.tcl
endif
GRT_SCRIPTS = flow/rows.tcl flow/grt.tcl

.PHONY: synth floorplan place cts grt route final model ci ci-flow early check-floorplan stage-report clock-report hold-buffer-report ir-estimate flow-clean

synth:
	$(source_dates)
	$(ORFS) synth
	tclsh scripts/synth_cells.tcl $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/synth_cells.txt

floorplan:
	$(source_dates)
	$(call restart,2_1_floorplan.odb,$(FLOORPLAN_SCRIPTS))
	$(call restart,2_4_floorplan_pdn.odb,$(GRID_SCRIPTS))
	$(ORFS) floorplan

place: floorplan
	$(call restart,3_3_place_gp.odb,$(PLACE_SCRIPTS))
	$(call restart,3_4_place_resized.odb,$(RESIZE_SCRIPTS))
	$(ORFS) place

cts: place
	$(call restart,4_1_cts.odb,$(CTS_SCRIPTS))
	$(ORFS) cts

# Global route first, to be judged on overflow and slack before the detailed route
grt: cts
	$(call restart,5_1_grt.odb,$(GRT_SCRIPTS))
	$(ORFS) grt

route: grt
	$(ORFS) route

final: route
	$(ORFS) finish

model:
	$(MAKE) -C model model

# CI: through detailed placement, then the checks that stop a landing. The sensor halo is only enforced when cells
# are legalized, so the floorplan check reads the detailed placement, not the global one.
ci-flow: place
	tclsh scripts/synth_cells.tcl $(RESULTS)/1_2_yosys.v
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_MODE=func \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ci_flow_check.tcl RUN_LOG_NAME_STEM=ci_flow_check_func
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_MODE=shift \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ci_flow_check.tcl RUN_LOG_NAME_STEM=ci_flow_check_shift
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(RESULTS)/3_place.odb

# Landing checks: sign-off on the sources, the flow through placement and the early sign-off run on it
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
ci:
	signoff run signoff/evpn_engine.toml --only $(SIGNOFF_CI_CHECKS)
	$(MAKE) --no-print-directory secded-mutant-check
	$(MAKE) --no-print-directory bench-window-bad
	$(MAKE) --no-print-directory bench-failed-list-bad
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early PLACED_ODB=$(RESULTS)/3_place.odb

early:
	signoff run signoff/evpn_engine.toml --early $(PLACED_ODB) --out build/signoff/early

check-floorplan:
	CHECK_ODB=$(PLACED_ODB) CHECK_CASE=$(CHECK_CASE) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

STAGE ?= 3_place
stage-report:
	STAGE=$(STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_report.tcl RUN_LOG_NAME_STEM=stage_report_$(STAGE)

flow-clean:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(WORK_HOME)/objects/asap7/evpn_engine/$(FLOW_VARIANT)

# Scan shift and four-state reset simulations
.PHONY: four-state four-state-bad scan-shift scan-shift-bad

four-state:
	MAC_WAYS=$(MAC_WAYS) scripts/four_state_sim.sh

scan-shift:
	scripts/scan_shift_sim.sh $(PLACED_ODB)

# Each check must reach its verdict and fail on its bad cases
four-state-bad:
	if MAC_WAYS=$(MAC_WAYS) scripts/four_state_sim.sh --patch tests/cases/four_state_bad_reset.patch \
	     --out build/dft/four_state_bad; then exit 1; fi
	grep -q '^FOUR_STATE FAIL: ' build/dft/four_state_bad/run.log

SCAN_BAD_CASES = scan_chain_swap scan_enable_bad scan_sensor_clock_bad
scan-shift-bad:
	for case in $(SCAN_BAD_CASES); do \
	  if scripts/scan_shift_sim.sh $(PLACED_ODB) --case tests/cases/$$case.tcl --out build/dft/$$case; then exit 1; fi; \
	  grep -q '^SCAN_SHIFT FAIL$$' build/dft/$$case/run.log || exit 1; \
	done

# Static drop estimate with the flow's own grid analysis, to judge a grid or a placement before routing
ir-estimate:
	STAGE=$(STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate_$(STAGE)

# Clock tree figures: insertion delay of each tree and skew at the port registers
clock-report:
	STAGE=$(STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(STAGE)

# Hold buffers of a stage, by what they feed
hold-buffer-report:
	STAGE=$(STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffer_report.tcl RUN_LOG_NAME_STEM=hold_buffers_$(STAGE)

# Routed keep-out and band cases: each must fail on its own check alone, and wires that the keep-outs allow pass
.PHONY: check-floorplan-bad check-vdda-drop check-vdda-drop-bad views signoff signoff-checks signoff-checks-layout signoff-bad
ROUTED_BAD_CASES = routed_keepout_m3:keepout_wires routed_keepout_via:keepout_wires routed_sensor_m4:keepout_wires routed_band_m7:m7_band
check-floorplan-bad:
	$(MAKE) --no-print-directory check-floorplan CHECK_CASE=tests/cases/routed_allowed.tcl
	for pair in $(ROUTED_BAD_CASES); do \
	  name=$${pair%%:*}; check=$${pair##*:}; \
	  if $(MAKE) --no-print-directory check-floorplan CHECK_CASE=tests/cases/$$name.tcl; then exit 1; fi; \
	  grep -q "^FAIL  $$check " $(LOGS)/check_floorplan.log || exit 1; \
	  test $$(grep -c '^FAIL ' $(LOGS)/check_floorplan.log) -eq 1 || exit 1; \
	done

# VDDA drop, read from the ir check of a whole sign-off run
SIGNOFF_RUN ?= build/signoff/evpn_engine
# Further options of the sign-off run of make signoff, such as --record or --release
SIGNOFF_FLAGS ?=
check-vdda-drop:
	python3 scripts/check_vdda_drop.py $(SIGNOFF_RUN)

VDDA_BAD_CASES = vdda_over_limit vdda_missing_net vdda_error vdda_not_run
check-vdda-drop-bad:
	@mkdir -p build/checks
	python3 scripts/check_vdda_drop.py tests/cases/vdda_within_limit
	for name in $(VDDA_BAD_CASES); do \
	  if python3 scripts/check_vdda_drop.py tests/cases/$$name > build/checks/$$name.log; then exit 1; fi; \
	  grep -q '^FAIL  vdda_drop ' build/checks/$$name.log || exit 1; \
	done

# Hand-off views in build/views, each timing view in a session of its own. VIEWS_ODB and VIEWS_GDS take another
# database, such as a placed one, to try the script on.
# VIEWS_DIR, VIEWS_STEPS and VIEWS_LOG let a trial write a few of the views elsewhere, with logs of its own.
VIEWS_ODB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_DIR ?= build/views
# The SDC of each mode is resolved at each corner in a session of its own, then read back alone. Every resolve step
# must come before the readback steps.
VIEWS_SDC_STEPS = $(foreach action,resolve readback,$(foreach mode,func shift,\
	$(foreach corner,slow typical fast,$(action)_$(mode)_$(corner))))
VIEWS_STEPS ?= layout slow typical fast $(VIEWS_SDC_STEPS) check
# Empty: clocks are propagated when the database is routed. 1 propagates them on a clock tree or global route trial.
VIEWS_CLOCK_TREE ?=
VIEWS_LOG ?= views
# The sign-off run whose constraints, as its sessions read them, the SDC views must match
VIEWS_SIGNOFF ?= $(SIGNOFF_RUN)
views:
	for step in $(VIEWS_STEPS); do \
	  VIEWS_STEP=$$step VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_GDS=$(abspath $(VIEWS_GDS)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) VIEWS_SIGNOFF=$(abspath $(VIEWS_SIGNOFF)) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=$(VIEWS_LOG)_$$step || exit 1; \
	done

# Bad SDC views: each case edits the slow functional SDC of a copy of VIEWS_DIR, whose other views are links. The
# check on the copy must fail, and its slow functional result must name the edited port.
VIEWS_BAD_CASES = views_sdc_value views_sdc_reference
.PHONY: views-sdc-bad
views-sdc-bad:
	for case in $(VIEWS_BAD_CASES); do \
	  good=$(abspath $(VIEWS_DIR)); bad=$(abspath $(VIEWS_DIR))_bad/$$case; \
	  rm -rf $$bad $(LOGS)/$${case}_check.log; mkdir -p $$bad; \
	  ln -s $$good/* $$bad/ && rm $$bad/work $$bad/evpn_engine_func_slow.sdc && cp -r $$good/work $$bad/work || exit 1; \
	  port=$$(tclsh tests/cases/$$case.tcl $$good/evpn_engine_func_slow.sdc $$bad/evpn_engine_func_slow.sdc) || exit 1; \
	  echo "$$case: $$port"; \
	  if $(MAKE) --no-print-directory views VIEWS_DIR=$$bad VIEWS_LOG=$$case \
	       VIEWS_STEPS="readback_func_slow check"; then exit 1; fi; \
	  grep '^FAIL  sdc_func_slow ' $(LOGS)/$${case}_check.log | grep -F "$$port" || exit 1; \
	done

# Trial of the scan chains in clock leaf order (SCAN_LEAF_ORDER, flow/scan_leaf_order.tcl through
# flow/trial_post_cts.tcl), which the signed-off flow
# does not set: the clock tree and global route in a variant of their own from the base variant's placed database,
# then the hold buffer report of both variants at the clock tree and at global route.
SCAN_TRIAL_VARIANT ?= scan_trial
SCAN_TRIAL_RESULTS := $(WORK_HOME)/results/asap7/evpn_engine/$(SCAN_TRIAL_VARIANT)
ORFS_SCAN_TRIAL = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(SCAN_TRIAL_VARIANT),$(ORFS)) SCAN_LEAF_ORDER=1
.PHONY: scan-order-trial
scan-order-trial:
	@test -e $(RESULTS)/3_place.odb || { echo "scan-order-trial: no placed database in $(RESULTS)"; exit 1; }
	rm -rf $(SCAN_TRIAL_RESULTS) $(WORK_HOME)/reports/asap7/evpn_engine/$(SCAN_TRIAL_VARIANT) \
	  $(WORK_HOME)/logs/asap7/evpn_engine/$(SCAN_TRIAL_VARIANT)
	mkdir -p $(SCAN_TRIAL_RESULTS) $(WORK_HOME)/reports/asap7/evpn_engine/$(SCAN_TRIAL_VARIANT)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(RESULTS)/clock_period.txt $(RESULTS)/mem.json $(SCAN_TRIAL_RESULTS)/
	cp $(REPORTS)/scan_chains.txt $(WORK_HOME)/reports/asap7/evpn_engine/$(SCAN_TRIAL_VARIANT)/
	$(ORFS_SCAN_TRIAL) do-cts
	$(ORFS_SCAN_TRIAL) do-grt
	for stage in 4_cts 5_1_grt; do \
	  $(MAKE) --no-print-directory hold-buffer-report FLOW_VARIANT=$(SCAN_TRIAL_VARIANT) STAGE=$$stage || exit 1; \
	  $(MAKE) --no-print-directory hold-buffer-report STAGE=$$stage || exit 1; \
	done
	grep -h "FLW-09\(18\|19\)" $(WORK_HOME)/logs/asap7/evpn_engine/$(SCAN_TRIAL_VARIANT)/4_1_cts.log

# Trial of a hold margin of its own on the scan shift paths (SHIFT_HOLD_MARGIN, flow/shift_hold_margin.tcl through
# flow/trial_shift_hold_cts.tcl and flow/trial_shift_hold_grt.tcl), which the signed-off flow does not set: the clock
# tree and global route in a variant of their own from the base variant's placed database, then the hold buffer
# report of both variants at the clock tree and at global route. 10 ps is the ECO round's own hold margin
# (ECO_HOLD_MARGIN), so that a round would not add back what the trial leaves out, and below the +14.3 ps that f18
# read on a hop within one clock leaf.
SHIFT_TRIAL_VARIANT ?= shift_trial
SHIFT_TRIAL_MARGIN ?= 10
SHIFT_TRIAL_RESULTS := $(WORK_HOME)/results/asap7/evpn_engine/$(SHIFT_TRIAL_VARIANT)
ORFS_SHIFT_TRIAL = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(SHIFT_TRIAL_VARIANT),$(ORFS)) \
	SHIFT_HOLD_MARGIN=$(SHIFT_TRIAL_MARGIN)
.PHONY: shift-hold-trial
shift-hold-trial:
	@test -e $(RESULTS)/3_place.odb || { echo "shift-hold-trial: no placed database in $(RESULTS)"; exit 1; }
	rm -rf $(SHIFT_TRIAL_RESULTS) $(WORK_HOME)/reports/asap7/evpn_engine/$(SHIFT_TRIAL_VARIANT) \
	  $(WORK_HOME)/logs/asap7/evpn_engine/$(SHIFT_TRIAL_VARIANT)
	mkdir -p $(SHIFT_TRIAL_RESULTS) $(WORK_HOME)/reports/asap7/evpn_engine/$(SHIFT_TRIAL_VARIANT)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(RESULTS)/clock_period.txt $(RESULTS)/mem.json $(SHIFT_TRIAL_RESULTS)/
	cp $(REPORTS)/scan_chains.txt $(WORK_HOME)/reports/asap7/evpn_engine/$(SHIFT_TRIAL_VARIANT)/
	$(ORFS_SHIFT_TRIAL) do-cts
	$(ORFS_SHIFT_TRIAL) do-grt
	for stage in 4_cts 5_1_grt; do \
	  $(MAKE) --no-print-directory hold-buffer-report FLOW_VARIANT=$(SHIFT_TRIAL_VARIANT) STAGE=$$stage || exit 1; \
	  $(MAKE) --no-print-directory hold-buffer-report STAGE=$$stage || exit 1; \
	done
	grep -h "shift hold margin" $(WORK_HOME)/logs/asap7/evpn_engine/$(SHIFT_TRIAL_VARIANT)/4_1_cts.log \
	  $(WORK_HOME)/logs/asap7/evpn_engine/$(SHIFT_TRIAL_VARIANT)/5_1_grt.log

# The held route (flow/eco_final_route.py) in rounds, in the results folder $(1) through the ORFS command $(2), with the
# file names of stem $(3) and the settings $(4): after the first, each round has the kept nets that touched a marker on
# a changed net released and the changed nets left in a marker given guides widened by FINAL_GUIDE_DILATION
# global-route cells, at most FINAL_RELEASE_ROUNDS more rounds. $(5) names the stage in its messages.
define held_route
round=0; \
	  until HELD_ROUTE_STEM=$(3) FINAL_GUIDE_DILATION=$(FINAL_GUIDE_DILATION) $(4) \
	    $(2) run RUN_SCRIPT=$(CURDIR)/flow/eco_final_route.py RUN_LOG_NAME_STEM=$(3)_route_$$round; do \
	    round=$$((round + 1)); \
	    if [ $$round -gt $(FINAL_RELEASE_ROUNDS) ] || { [ ! -s $(1)/$(3)_release_next ] && \
	      [ ! -s $(1)/$(3)_widen_next ]; }; then \
	      echo "$(5): held route failed in round $$((round - 1))"; exit 1; \
	    fi; \
	    touch $(1)/$(3)_release_next $(1)/$(3)_widen_next; \
	    cat $(1)/$(3)_release_next >> $(1)/$(3)_released_nets; \
	    cat $(1)/$(3)_widen_next >> $(1)/$(3)_widened_nets; \
	    echo "$(5): held route round $$round, kept nets released: $$(cat $(1)/$(3)_release_next)," \
	      "changed nets with widened guides: $$(cat $(1)/$(3)_widen_next)"; \
	  done
endef

# ECO round on the routed database: repair against the extracted parasitics of the base variant (the flow's own
# 6_final.spef, from the same extraction rules as sign-off's), an incremental route, then the flow's own final report
# and GDS steps in the ECO variant. The round is redone when the content of its inputs changes.
ECO_VARIANT ?= eco
.PHONY: eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/evpn_engine/$(ECO_VARIANT)
ECO_SPEF_SLOW ?= $(RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(RESULTS)/6_final.spef
# The round routes the whole block again (flow/eco.tcl, ECO_REROUTE), so its repair keeps 10 ps of hold, 30 ps of
# setup and 30% of slew in hand against the change of every wire. f15's round, at 10% of slew and no setup margin,
# left a 225 um address net to a top-tier SRAM at 375.9 ps (below 288 ps before the route) and setup at -11.0 ps.
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 30
ECO_SLEW_MARGIN ?= 30
# all: the whole block routed again (as above); held: only the changed nets and the kept nets over the cells that the
# repairs added, resized or moved, with every other wire held (flow/eco_final_route.py, in rounds as the last repairs)
ECO_REROUTE ?= all
ECO_INPUTS = flow/eco.tcl flow/clock_outliers.tcl flow/rows.tcl flow/setup.tcl $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
eco: final
	@now=$$( (cat $(ECO_INPUTS); echo $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) \
	  $(if $(filter-out all,$(ECO_REROUTE)),$(ECO_REROUTE) $(FINAL_GUIDE_DILATION) $(FINAL_RELEASE_ROUNDS) && cat flow/eco_final_route.py)) | sha1sum | cut -d' ' -f1); \
	if [ -e $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.inputs 2>/dev/null)" = "$$now" ]; then \
	  echo "ECO round up to date"; exit 0; \
	fi; \
	set -e; \
	rm -rf $(ECO_RESULTS) $(WORK_HOME)/logs/asap7/evpn_engine/$(ECO_VARIANT) $(WORK_HOME)/reports/asap7/evpn_engine/$(ECO_VARIANT); \
	mkdir -p $(ECO_RESULTS); \
	cp $(RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_9_eco_in.odb; \
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_9_eco_in.sdc; \
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v; \
	ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_REROUTE=$(ECO_REROUTE) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_9_eco; \
	if [ "$(ECO_REROUTE)" = held ]; then \
	  test -e $(ECO_RESULTS)/5_9_eco_route_in.odb; \
	  $(call held_route,$(ECO_RESULTS),$(ORFS_ECO),5_9_eco,,ECO round); \
	  cp $(ECO_RESULTS)/5_9_eco_in.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	fi; \
	test -e $(ECO_RESULTS)/6_1_fill.odb; \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	$(ORFS_ECO) do-6_report do-gds; \
	echo $$now > $(ECO_RESULTS)/eco.inputs

# Last repairs on the ECO variant's routed database against its own extraction (flow/eco_final.tcl): setup by
# threshold-voltage swaps, slew and hold by buffers, and each router marker of the round by routing its nets again
# inside their pins' bounding box. By default (FINAL_ROUTER = held) flow/eco_final_route.py then routes only the
# changed nets, with every other wire held as fixed shapes; FINAL_ROUTER = router runs the router on the whole
# database in attempts instead, which in f15 and f16's first trial stopped at DRT-1231 on an untouched net. Redone
# when its inputs change.
FINAL_VARIANT ?= eco_final
FINAL_RESULTS := $(WORK_HOME)/results/asap7/evpn_engine/$(FINAL_VARIANT)
# Setup: the ECO variant's own extraction and sign-off's differ by a few picoseconds, so the swaps aim above zero.
FINAL_SETUP_MARGIN ?= 15
FINAL_SLEW_MARGIN ?= 5
# Hold: the ECO variant already passes at FF (+0.3 ps in f15), and each new cell is routed among kept wires, so the
# stage repairs only a miss; f15's trial at a 5 ps margin added 11 hold buffers, three at SRAM data inputs.
FINAL_HOLD_MARGIN ?= 0
FINAL_ROUTER ?= held
# Held route rounds after the first, each with the kept nets that touched a marker on a changed net released, and
# the changed nets left in a marker given guides widened by FINAL_GUIDE_DILATION global-route cells on every side
# (f16's held route, with the guides as global route left them, kept one marker against the sensor halo's blockage)
FINAL_RELEASE_ROUNDS ?= 2
FINAL_GUIDE_DILATION ?= 1
# The ECO round's router markers: their nets routed again inside their pins' bounding box grown by FINAL_BOX_MARGIN
# um, outside the sensor keep-out on M1 to M4 (1), or left as routed for sign-off's routing check (0)
FINAL_MARKER_ROUTE ?= 1
FINAL_BOX_MARGIN ?= 3.0
# Route attempts after the first, each after a DRT-1231 stop (FINAL_ROUTER = router only)
FINAL_ROUTE_RETRIES ?= 3
FINAL_INPUTS = flow/eco_final.tcl flow/eco_final_route.py flow/eco_final_avoid.txt flow/rows.tcl flow/setup.tcl $(ECO_RESULTS)/6_1_fill.odb \
	$(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.spef $(WORK_HOME)/reports/asap7/evpn_engine/$(ECO_VARIANT)/5_9_eco_drc.rpt
ORFS_FINAL = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(FINAL_VARIANT),$(ORFS))
FINAL_ENV = ECO_FINAL_ROUTER=$(FINAL_ROUTER) ECO_SPEF_SLOW=$(ECO_RESULTS)/6_final.spef ECO_SPEF_FAST=$(ECO_RESULTS)/6_final.spef \
	ECO_MARKERS=$(WORK_HOME)/reports/asap7/evpn_engine/$(ECO_VARIANT)/5_9_eco_drc.rpt \
	ECO_SETUP_MARGIN=$(FINAL_SETUP_MARGIN) ECO_SLEW_MARGIN=$(FINAL_SLEW_MARGIN) ECO_HOLD_MARGIN=$(FINAL_HOLD_MARGIN) \
	ECO_MARKER_ROUTE=$(FINAL_MARKER_ROUTE)
.PHONY: eco-final
eco-final: eco
	@now=$$( (cat $(FINAL_INPUTS); echo $(FINAL_SETUP_MARGIN) $(FINAL_SLEW_MARGIN) $(FINAL_HOLD_MARGIN) $(FINAL_ROUTER) $(FINAL_RELEASE_ROUNDS) $(FINAL_GUIDE_DILATION) $(FINAL_MARKER_ROUTE) $(FINAL_BOX_MARGIN) $(FINAL_ROUTE_RETRIES)) | sha1sum | cut -d' ' -f1); \
	if [ -e $(FINAL_RESULTS)/6_final.gds ] && [ "$$(cat $(FINAL_RESULTS)/final.inputs 2>/dev/null)" = "$$now" ]; then \
	  echo "final repairs up to date"; exit 0; \
	fi; \
	set -e; \
	rm -rf $(FINAL_RESULTS) $(WORK_HOME)/logs/asap7/evpn_engine/$(FINAL_VARIANT) $(WORK_HOME)/reports/asap7/evpn_engine/$(FINAL_VARIANT); \
	mkdir -p $(FINAL_RESULTS); \
	cp $(ECO_RESULTS)/6_1_fill.odb $(FINAL_RESULTS)/5_10_final_in.odb; \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/5_10_final_in.sdc; \
	cp $(ECO_RESULTS)/1_2_yosys.v $(FINAL_RESULTS)/1_2_yosys.v; \
	if [ "$(FINAL_ROUTER)" = held ]; then \
	  $(FINAL_ENV) $(ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_10_final_0; \
	  test -e $(FINAL_RESULTS)/5_10_final_route_in.odb; \
	  $(call held_route,$(FINAL_RESULTS),$(ORFS_FINAL),5_10_final,FINAL_BOX_MARGIN=$(FINAL_BOX_MARGIN) FINAL_AVOID_FILE=$(CURDIR)/flow/eco_final_avoid.txt,final repairs); \
	  cp $(FINAL_RESULTS)/5_10_final_in.sdc $(FINAL_RESULTS)/6_1_fill.sdc; \
	else \
	  attempt=0; \
	  until ECO_FINAL_ATTEMPT=$$attempt $(FINAL_ENV) $(ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl \
	    RUN_LOG_NAME_STEM=5_10_final_$$attempt; do \
	    attempt=$$((attempt + 1)); \
	    if [ $$attempt -gt $(FINAL_ROUTE_RETRIES) ] || [ ! -s $(FINAL_RESULTS)/5_10_final_retry_nets.$$attempt ]; then \
	      echo "final repairs failed in attempt $$((attempt - 1))"; exit 1; \
	    fi; \
	    echo "final repairs: route attempt $$attempt, nets of $(FINAL_RESULTS)/5_10_final_retry_nets.$$attempt"; \
	  done; \
	fi; \
	test -e $(FINAL_RESULTS)/6_1_fill.odb; \
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/6_final.sdc; \
	$(ORFS_FINAL) do-6_report do-gds; \
	echo $$now > $(FINAL_RESULTS)/final.inputs

# Sign-off: the flow to GDS, the ECO round, the last repairs, the whole sign-off run on their variant (eco_final), then
# the project's own checks on its final database and their bad cases. The own checks but the VDDA drop, which reads
# sign-off's ir, run beside the sign-off run. Every part runs, and the target fails if any part failed.
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
signoff: eco-final
	@mkdir -p build/checks
	status=0; \
	( $(MAKE) --no-print-directory signoff-bad && $(MAKE) --no-print-directory signoff-checks-layout ) \
	  > build/checks/signoff_own.log 2>&1 & own=$$!; \
	signoff run signoff/evpn_engine.toml --out $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-vdda-drop || status=1; \
	wait $$own || { status=1; echo "own checks or their bad cases failed"; }; \
	cat build/checks/signoff_own.log; \
	exit $$status

signoff-checks: signoff-checks-layout check-vdda-drop

signoff-checks-layout:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory scan-shift PLACED_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	exit $$status

signoff-bad:
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-vdda-drop-bad
	$(MAKE) --no-print-directory scan-shift-bad
	$(MAKE) --no-print-directory four-state-bad
	$(MAKE) --no-print-directory bench-window-bad
	$(MAKE) --no-print-directory bench-failed-list-bad

# SEC-DED decoder mutants: the surviving one must match the original wherever the design uses the decoder, and an
# observable one must be caught
.PHONY: secded-mutant-check
SECDED_OUT ?= build/checks/secded_mutant
secded-mutant-check:
	@mkdir -p $(SECDED_OUT)
	scripts/secded_mutant_check.sh --patch tests/cases/secded_column_bit4_stuck.patch --out $(SECDED_OUT)/bit4_stuck
	if scripts/secded_mutant_check.sh --patch tests/cases/secded_column_bit5_stuck.patch \
	     --out $(SECDED_OUT)/bit5_stuck > $(SECDED_OUT)/bit5_stuck.log; then exit 1; fi
	grep -q '^SECDED_CHECK FAIL: the patched decoder differs' $(SECDED_OUT)/bit5_stuck.log

# The bench's sensor reset window (sensor_trip between sensor_clk edges 22 and 37 after the second sensor reset of
# test sensor) on the RTL, and on two patched copies, one late and one early, each of which must fail it alone
.PHONY: bench-window-bad
BENCH_WINDOW_CASES = sensor_settings_late_after_reset sensor_clock_stopped_in_reset
bench-window-bad:
	scripts/bench_bad.sh --out build/bench_bad/unpatched
	for case in $(BENCH_WINDOW_CASES); do \
	  scripts/bench_bad.sh --patch tests/cases/$$case.patch --out build/bench_bad/$$case \
	    > build/bench_bad/$$case.log 2>&1 || { cat build/bench_bad/$$case.log; exit 1; }; \
	  grep -q "^BENCH_BAD PASS: the window check, and nothing else, fails on $$case" build/bench_bad/$$case.log \
	    || exit 1; \
	done

# The failed-list cases of test learn (a key refused after a failed learn is learned once software frees a way of
# its buckets or writes the key) on the RTL, and on a patched copy whose failed list is emptied only by aging steps,
# which must fail all three
.PHONY: bench-failed-list-bad
FAILED_LIST_CHECKS = --expect '^BENCH FAIL: freed by RAW_WRITE' --expect '^BENCH FAIL: freed by DELETE' \
	--expect '^BENCH FAIL: written over an occupant'
bench-failed-list-bad:
	scripts/bench_bad.sh --test learn $(FAILED_LIST_CHECKS) --out build/bench_bad/learn_unpatched
	scripts/bench_bad.sh --patch tests/cases/failed_list_cleared_by_aging_only.patch --test learn $(FAILED_LIST_CHECKS) \
	  --out build/bench_bad/failed_list_cleared_by_aging_only > build/bench_bad/failed_list_cleared_by_aging_only.log 2>&1 \
	  || { cat build/bench_bad/failed_list_cleared_by_aging_only.log; exit 1; }
	cat build/bench_bad/failed_list_cleared_by_aging_only.log

# The held route of the last repairs (flow/eco_final_route.py) on the flow's gcd design: routed clean with its
# changed nets; stopped when the router runs only its first iteration and leaves markers on them, naming the kept net
# in those markers for release and the changed nets for wider guides; and routed clean again with that net released
# and those guides widened. The first route also keeps off a box of an avoid file, and a malformed avoid file stops
# the script.
.PHONY: eco-final-route-trial
TRIAL_DIR ?= $(CURDIR)/build/eco_final_route_trial
TRIAL_FILL = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R
eco-final-route-trial:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(TRIAL_DIR)/gcd NUM_CORES=2 route
	rm -rf $(TRIAL_DIR)/res $(TRIAL_DIR)/rep; mkdir -p $(TRIAL_DIR)/rep
	GCD_ODB=$(TRIAL_DIR)/gcd/results/asap7/gcd/base/5_route.odb TRIAL_DIR=$(TRIAL_DIR) \
	  openroad -exit -no_splash tests/cases/eco_final_route_gcd.tcl > $(TRIAL_DIR)/prep.log 2>&1
	FINAL_GUIDE_DILATION=1 FINAL_AVOID_FILE=tests/cases/eco_final_avoid_gcd.txt RESULTS_DIR=$(TRIAL_DIR)/res \
	  REPORTS_DIR=$(TRIAL_DIR)/rep FILL_CELLS="$(TRIAL_FILL)" \
	  openroad -python -exit -no_splash -threads 2 flow/eco_final_route.py > $(TRIAL_DIR)/good.log 2>&1
	grep -q 'FLW-0960\] 6_1_fill.odb written' $(TRIAL_DIR)/good.log
	grep -q 'FLW-0960\] route keeps off M3 at (0.100, 0.100) to (0.200, 0.200) um' $(TRIAL_DIR)/good.log
	if FINAL_AVOID_FILE=tests/cases/eco_final_avoid_bad.txt RESULTS_DIR=$(TRIAL_DIR)/res REPORTS_DIR=$(TRIAL_DIR)/rep \
	  FILL_CELLS="$(TRIAL_FILL)" openroad -python -exit -no_splash -threads 2 flow/eco_final_route.py \
	  > $(TRIAL_DIR)/avoid_bad.log 2>&1; then echo "a malformed avoid file passed"; exit 1; fi
	grep -q 'FLW-0961\] tests/cases/eco_final_avoid_bad.txt:1: no layer M2 or an empty box' $(TRIAL_DIR)/avoid_bad.log
	if FINAL_GUIDE_DILATION=1 DETAILED_ROUTE_END_ITERATION=0 RESULTS_DIR=$(TRIAL_DIR)/res REPORTS_DIR=$(TRIAL_DIR)/rep FILL_CELLS="$(TRIAL_FILL)" \
	  openroad -python -exit -no_splash -threads 2 flow/eco_final_route.py > $(TRIAL_DIR)/bad.log 2>&1; then \
	  echo "the route stopped after its first iteration passed"; exit 1; fi
	grep -q 'FLW-0961\] [0-9]* router markers on the changed nets' $(TRIAL_DIR)/bad.log
	test -s $(TRIAL_DIR)/res/5_10_final_release_next
	cp $(TRIAL_DIR)/res/5_10_final_release_next $(TRIAL_DIR)/res/5_10_final_released_nets
	test -s $(TRIAL_DIR)/res/5_10_final_widen_next
	cp $(TRIAL_DIR)/res/5_10_final_widen_next $(TRIAL_DIR)/res/5_10_final_widened_nets
	FINAL_GUIDE_DILATION=1 RESULTS_DIR=$(TRIAL_DIR)/res REPORTS_DIR=$(TRIAL_DIR)/rep FILL_CELLS="$(TRIAL_FILL)" \
	  openroad -python -exit -no_splash -threads 2 flow/eco_final_route.py > $(TRIAL_DIR)/released.log 2>&1
	grep -q 'FLW-0960\] 6_1_fill.odb written' $(TRIAL_DIR)/released.log
	grep -q 'FLW-0960\] [0-9]* guides of [0-9]* nets widened by 1 global-route cells' $(TRIAL_DIR)/released.log
	grep -E 'FLW-096' $(TRIAL_DIR)/good.log $(TRIAL_DIR)/bad.log $(TRIAL_DIR)/released.log
