# flexe_slice implementation

FLOW_HOME  ?= /opt/orfs/flow
# Stages repeat exactly only at a fixed thread count, so the final database is built at this one.
NUM_CORES  ?= 12
WORK_HOME  ?= $(CURDIR)/build/flow
TOP_FILE   ?= $(CURDIR)/rtl/flexe_slice.v
OPENROAD   ?= openroad

# The platform overwrites DONT_USE_CELLS, so it goes on the flow's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RESULTS := $(WORK_HOME)/results/asap7/flexe_slice/base
CHECKS  := $(WORK_HOME)/checks

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(WORK_HOME) TOP_FILE=$(TOP_FILE) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# stage keys
# A stage reruns when the content of its inputs changes, never for a date alone. Each key hashes
# the stage's files, the settings on this command line and the key of the stage before it.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)
# The top file is keyed by its path within the checkout, so that a checkout elsewhere keeps its keys.
SETTINGS := $(patsubst $(CURDIR)/%,%,$(TOP_FILE)) $(NUM_CORES) $(DONT_USE_CELLS) $(FLOW_HOME)

RTL_FILES   := $(sort $(filter-out rtl/flexe_slice.v,$(wildcard rtl/*.v)) $(TOP_FILE))
SDC_FILES   := $(wildcard constraints/flexe_slice_*.sdc)
SYNTH_KEY   := $(call hash,$(RTL_FILES) flow/config.mk flow/layer_rc.tcl flow/synth.tcl $(SDC_FILES))-$(shell echo '$(SETTINGS)' | sha256sum | cut -c1-8)
FLOOR_FILES := flow/pin_placement.tcl flow/scan_swap.tcl flow/macro_placement.tcl flow/tapcell.tcl flow/pdn.tcl
FLOOR_KEY   := $(SYNTH_KEY)-$(call hash,$(FLOOR_FILES))
GP_KEY      := $(FLOOR_KEY)-$(call hash,flow/scan_stitch.tcl)
PLACE_KEY   := $(GP_KEY)-$(call hash,flow/buffer_test_nets.tcl flow/pin_access_padding.tcl)

# Rewrites a key file only when the key differs, so make sees a new date only then.
define key_rule
$(RESULTS)/$(1).key: FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef
$(eval $(call key_rule,synth,$(SYNTH_KEY)))
$(eval $(call key_rule,floorplan,$(FLOOR_KEY)))
$(eval $(call key_rule,global_place,$(GP_KEY)))
$(eval $(call key_rule,place,$(PLACE_KEY)))

.PHONY: synth floorplan global-place place flow-ci check-floorplan check-floorplan-selftest \
	check-setup check-placement check-power-grid signoff-early FORCE

# stages
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/1_synth.odb: $(RESULTS)/synth.key
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(RESULTS)/floorplan.key
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(RESULTS)/global_place.key
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(RESULTS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# checks
# Each check reads the globally placed database and fails when its report finds anything.
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) CHECKS=$(CHECKS) BANK_MASTER=fakeregfile_128x64
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
MODES := func shift capture

check-setup: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	@for mode in $(MODES); do \
	  $(CHECK_ENV) DATABASE=$(CHECK_DB) MODE=$$mode MODE_SDC=$(CURDIR)/constraints/flexe_slice_$$mode.sdc \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_setup.tcl > $(CHECKS)/check_setup_$$mode.log 2>&1; \
	  grep '^check_setup:' $(CHECKS)/check_setup_$$mode.log; \
	  grep -q '^check_setup: pass' $(CHECKS)/check_setup_$$mode.log || exit 1; \
	done

check-placement: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) DATABASE=$(CHECK_DB) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_macros.tcl > $(CHECKS)/check_placement.log 2>&1
	@grep '^check_placement:' $(CHECKS)/check_placement.log
	@grep -q '^check_placement: pass' $(CHECKS)/check_placement.log

check-power-grid: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) DATABASE=$(CHECK_DB) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_grid.tcl > $(CHECKS)/check_power_grid.log 2>&1
	@grep '^check_power_grid:' $(CHECKS)/check_power_grid.log
	@grep -q '^check_power_grid: pass' $(CHECKS)/check_power_grid.log

check-floorplan: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) DATABASE=$(CHECK_DB) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(CHECKS)/check_floorplan.log 2>&1 \
	  || { tail -20 $(CHECKS)/check_floorplan.log; exit 1; }
	@grep '^check_floorplan:' $(CHECKS)/check_floorplan.log

# The check must reject a copy of the database with one bank macro turned.
check-floorplan-selftest: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	$(OPENROAD) -exit -no_init -python scripts/make_bad_floorplan.py $(CHECK_DB) $(CHECKS)/turned_macro.odb turn
	@if $(CHECK_ENV) DATABASE=$(CHECKS)/turned_macro.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > $(CHECKS)/check_floorplan_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the turned macro passed"; exit 1; fi
	@grep -q 'is MX, not R0' $(CHECKS)/check_floorplan_selftest.log
	@grep '^check_floorplan: FAIL' $(CHECKS)/check_floorplan_selftest.log
	@echo "check-floorplan-selftest: pass (the turned macro was rejected)"

# The bump feed points in the sign-off configuration must match the grid of this floorplan.
.PHONY: power-sources check-power-sources
power-sources: $(RESULTS)/2_floorplan.odb
	@DATABASE=$< $(OPENROAD) -exit -no_init scripts/power_sources.tcl | sed -n '/^sources/,$$p'

check-power-sources: $(RESULTS)/2_floorplan.odb
	@mkdir -p $(CHECKS)
	DATABASE=$< $(OPENROAD) -exit -no_init scripts/power_sources.tcl > $(CHECKS)/power_sources.log 2>&1 \
	  || { tail -5 $(CHECKS)/power_sources.log; exit 1; }
	@sed -n '/^sources/,$$p' $(CHECKS)/power_sources.log > $(CHECKS)/power_sources.toml
	@sed -n '/^sources/,$$p' $(SIGNOFF_CONFIG) | diff - $(CHECKS)/power_sources.toml \
	  || { echo "check-power-sources: the sources in $(SIGNOFF_CONFIG) are not this floorplan's (make power-sources)"; exit 1; }
	@echo "check-power-sources: pass ($$(grep -c M9 $(CHECKS)/power_sources.toml) feed points)"

# Checks run one after another on the database this run placed.
flow-ci: check-setup check-placement check-power-grid check-floorplan check-floorplan-selftest check-power-sources

SIGNOFF_CONFIG ?= signoff/flexe_slice.toml
signoff-early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff_early

# clock tree
# ORFS builds the tree and repairs the functional mode (POST_CTS_TCL). Hold is then repaired in
# capture and shift mode, each in a session of its own. Setup after those buffers is left to the
# repair at global routing.
CTS_FILES := flow/pre_cts.tcl flow/gate_clocks.tcl flow/bank_clocks.tcl flow/port_clocks.tcl flow/scan_order.tcl flow/clock_cells.tcl flow/clock_row_ends.tcl flow/clock_slew.tcl flow/post_cts.tcl flow/hold_cells.tcl flow/repair_test_hold.tcl \
	flow/test_clock_gates.tcl
CTS_KEY := $(PLACE_KEY)-$(call hash,$(CTS_FILES))
$(eval $(call key_rule,cts,$(CTS_KEY)))
TEST_HOLD = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair_test_hold.tcl

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(RESULTS)/cts.key
	$(ORFS) do-4_1_cts
	: > $(RESULTS)/no_constraints.sdc
	$(TEST_HOLD) RUN_LOG_NAME_STEM=4_2_capture_hold TEST_SDC_FILE=$(CURDIR)/constraints/flexe_slice_capture.sdc \
		TEST_HOLD_INPUT=4_1_cts.odb TEST_HOLD_OUTPUT=4_2_capture_hold.odb
	$(TEST_HOLD) RUN_LOG_NAME_STEM=4_3_shift_hold TEST_SDC_FILE=$(CURDIR)/constraints/flexe_slice_shift.sdc \
		TEST_HOLD_INPUT=4_2_capture_hold.odb TEST_HOLD_OUTPUT=4_3_shift_hold.odb
	cp $(RESULTS)/4_3_shift_hold.odb $(RESULTS)/4_cts.odb
	cp $(RESULTS)/3_place.sdc $(RESULTS)/4_cts.sdc

# Insertion delay and skew at the registers, bank input hold and hold buffers of the built tree
.PHONY: clock-report
clock-report: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_4_clock_report REPORT_INPUT=4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_slew_report.tcl RUN_LOG_NAME_STEM=4_5_clock_slew REPORT_INPUT=4_cts.odb \
	  CORNERS= CORNER=TC
	@grep 'FLW-062' $(WORK_HOME)/logs/asap7/flexe_slice/base/4_4_clock_report.log $(WORK_HOME)/logs/asap7/flexe_slice/base/4_5_clock_slew.log

# Clock cells, insertion delay by branch and hold cells by the endpoint they serve, one figure a
# line, so that two trials compare with diff. Without a SPEF the wires are estimated from the
# placement, as at the clock-tree stage. Each hold cell is credited to the first of the stage
# databases that holds it, and to CENSUS_STAGE if none does.
CENSUS_DB     ?= $(FINAL_ODB)
CENSUS_SPEF   ?= $(FINAL_RESULTS)/6_final.spef
CENSUS_STAGE  ?= $(SIGNOFF_VARIANT)
CENSUS_STAGES ?= 4_1_cts=$(RESULTS)/4_1_cts.odb 4_2_capture_hold=$(RESULTS)/4_2_capture_hold.odb \
	4_3_shift_hold=$(RESULTS)/4_3_shift_hold.odb 5_1_grt=$(RESULTS)/5_1_grt.odb 6_final=$(RESULTS)/6_final.odb
CENSUS_OUT    ?= $(CHECK_OUT)/clock_census
.PHONY: clock-census
clock-census:
	@if [ "$(CENSUS_DB)" = "$(FINAL_ODB)" ]; then $(MAKE) --no-print-directory $(FINAL_ODB); fi
	@mkdir -p $(CENSUS_OUT)
	FLOW_HOME=$(FLOW_HOME) DATABASE=$(CENSUS_DB) SPEF=$(CENSUS_SPEF) DATABASE_STAGE=$(CENSUS_STAGE) \
	  STAGE_DATABASES="$(CENSUS_STAGES)" OUTPUT_DIR=$(CENSUS_OUT) \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/clock_census.tcl > $(CENSUS_OUT)/census.log 2>&1; \
	  status=$$?; grep -v '^\[\|^OpenROAD \|^Features \|^This program \|^Components ' $(CENSUS_OUT)/census.log \
	    > $(CENSUS_OUT)/census.txt; \
	  grep -q '^clock_census: pass' $(CENSUS_OUT)/census.txt && [ $$status -eq 0 ] \
	  || { tail -5 $(CENSUS_OUT)/census.txt; exit 1; }
	@cat $(CENSUS_OUT)/census.txt

# routing
# Global routing repairs against its own parasitics, and flow/post_global_route.tcl repairs slew
# and hold again after the stage's last reroute. Its congestion report and map are judged before
# detailed routing, so it has a target of its own.
# The repair at global routing may use the HB delay cells for hold, as the clock-tree stage does.
# The flow sets the dont-use list again after the stage's hook, so the list is given here.
GRT_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* SDF* ICG* DFFHQx4*
# Routed slew and capacitance came out up to 14% and 16% above the global-route estimate on the
# nets that crossed the bank array in run 21 (143 slew pins, one capacitance pin at sign-off), so
# the repair at this stage keeps 15% in hand on both.
GRT_MARGINS := SLEW_MARGIN=15 CAP_MARGIN=15
GRT_KEY   := $(CTS_KEY)-$(call hash,flow/pre_global_route.tcl flow/post_global_route.tcl)-$(shell echo '$(GRT_DONT_USE) $(GRT_MARGINS)' | sha256sum | cut -c1-8)
# The detailed router stops after iteration ROUTE_END_ITERATION (counted from 0), clean or not.
# A first pass with an early stop gives a dirty but complete database for sign-off. The key holds
# the number, so a plain make routes again to the flow's default of 64.
ROUTE_END_ITERATION ?= 64
ROUTE_KEY := $(GRT_KEY)-$(ROUTE_END_ITERATION)
$(eval $(call key_rule,global_route,$(GRT_KEY)))
$(eval $(call key_rule,route,$(ROUTE_KEY)))

.PHONY: global-route route finish
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(RESULTS)/global_route.key
	rm -f $(RESULTS)/5_*.odb $(RESULTS)/5_*.sdc
	$(ORFS) do-5_1_grt DONT_USE_CELLS="$(GRT_DONT_USE)" $(GRT_MARGINS) \
		POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/post_global_route.tcl

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(RESULTS)/route.key
	$(ORFS) DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# finishing
# Density fill, the final report with extracted parasitics, and the GDS from the final database
FINISH_KEY := $(ROUTE_KEY)-$(call hash,flow/final_report_rc.tcl)
$(eval $(call key_rule,finish,$(FINISH_KEY)))

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(RESULTS)/finish.key
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO on the routed database
# flow/eco.tcl repairs slew, setup and hold against extracted parasitics, hold in the shift and
# capture modes too (flow/eco_test_hold.tcl), and routes again only the nets that the repair
# changed, in up to two rounds, and fails if a miss is left. It works in a flow variant of its
# own, so the base results stay as routed.
ECO_RESULTS := $(WORK_HOME)/results/asap7/flexe_slice/eco
ECO_KEY := $(FINISH_KEY)-$(call hash,flow/eco.tcl flow/eco_test_hold.tcl flow/scan_out_gates.tcl)
$(eval $(call key_rule,eco,$(ECO_KEY)))

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(RESULTS)/eco.key
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_input.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_input.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Setup and hold per corner on the final database, and the layout picture for runs/
.PHONY: final-timing layout-image
final-timing: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing
	@grep 'FLW-063' $(WORK_HOME)/logs/asap7/flexe_slice/base/6_final_timing.log

PYTHON_EXE ?= python3
layout-image: $(RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/layout_image.py $< runs/flexe_slice_layout.png 600

# landing checks
# The README's test command: sign-off's function checks, the flow through global placement with
# its own checks, and the early sign-off run.
.PHONY: ci bench
ci:
	scripts/ci.sh

bench:
	tb/run_bench.sh

# project checks
# Targets that sign-off does not measure, each run by a script of its own. Each check has a
# -selftest target that feeds it a bad input and passes only when the check rejects it for the
# expected reason.

RESULTS   ?= $(CURDIR)/build/flow/results/asap7/flexe_slice/base
CHECK_OUT ?= build/checks
IR_DIR    ?= build/signoff/flexe_slice/ir

# The flow rewrites its results when it reruns, so the checks read copies. The final database is
# the ECO's unless SIGNOFF_VARIANT=base.
SIGNOFF_VARIANT ?= eco
FINAL_RESULTS := $(WORK_HOME)/results/asap7/flexe_slice/$(SIGNOFF_VARIANT)
PLACED_ODB := $(CHECK_OUT)/db/3_place.odb
FINAL_ODB  := $(CHECK_OUT)/db/6_final.odb
NETLIST_BENCH := $(CHECK_OUT)/netlist_bench

.PHONY: checks netlist-bench \
	check-power-ratio check-power-ratio-selftest check-vt-share check-vt-share-selftest \
	check-utilization check-utilization-selftest four-state-sim four-state-sim-selftest \
	scan-shift-sim scan-shift-sim-selftest mbist-netlist-sim mbist-netlist-sim-selftest \
	check-clock-cell-drop check-clock-cell-drop-selftest

checks: check-power-ratio check-vt-share check-utilization four-state-sim formal scan-shift-sim \
	mbist-netlist-sim check-clock-cell-drop

$(PLACED_ODB): $(RESULTS)/3_place.odb
	@mkdir -p $(@D)
	cp $< $@

$(FINAL_ODB): $(FINAL_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

# The power ratio, the Vt mix, scan shift and the memory BIST read the final database, and the
# utilization of the outline reads the placed one. CHECK_ODB=$(PLACED_ODB) runs them before routing.
CHECK_ODB ?= $(FINAL_ODB)

# Built once for both power runs, so that they don't build it side by side.
netlist-bench: $(CHECK_ODB)
	scripts/netlist_bench $(CHECK_ODB) $(NETLIST_BENCH)

# power ratio
check-power-ratio: netlist-bench
	NETLIST_BENCH=$(NETLIST_BENCH) scripts/power_ratio $(CHECK_ODB) $(CHECK_OUT)/power_ratio

# The sustained run measured against itself gives 1.0.
check-power-ratio-selftest: netlist-bench
	@if NETLIST_BENCH=$(NETLIST_BENCH) scripts/power_ratio $(PLACED_ODB) $(CHECK_OUT)/power_ratio_selftest \
	    sustained sustained > $(CHECK_OUT)/power_ratio_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/power_ratio_selftest.log; echo "check-power-ratio-selftest: a ratio of 1 passed"; exit 1; fi
	@grep -q 'power_ratio: FAIL (ratio 1.000 is below 1.3)' $(CHECK_OUT)/power_ratio_selftest.log \
	  || { cat $(CHECK_OUT)/power_ratio_selftest.log; echo "check-power-ratio-selftest: failed for another reason"; exit 1; }
	@echo "check-power-ratio-selftest: pass (a ratio of 1 was rejected)"

# Vt mix
check-vt-share: $(CHECK_ODB)
	scripts/check_vt_share $(CHECK_ODB)

check-vt-share-selftest:
	@mkdir -p $(CHECK_OUT)
	@if scripts/check_vt_share tests/cases/vt_share_slvt.v > $(CHECK_OUT)/vt_share_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/vt_share_selftest.log; echo "check-vt-share-selftest: 40% SLVT passed"; exit 1; fi
	@grep -q 'SLVT share 40.00% is above 32%' $(CHECK_OUT)/vt_share_selftest.log \
	  || { cat $(CHECK_OUT)/vt_share_selftest.log; echo "check-vt-share-selftest: failed for another reason"; exit 1; }
	@echo "check-vt-share-selftest: pass (40% SLVT was rejected)"

# utilization and outline
check-utilization: $(PLACED_ODB)
	scripts/check_utilization $(PLACED_ODB)

check-utilization-selftest: $(PLACED_ODB)
	DATABASE=$(PLACED_ODB) OUTPUT=$(CHECK_OUT)/wide_die.odb openroad -exit -no_init tests/cases/widen_die.tcl \
	  > $(CHECK_OUT)/wide_die.log 2>&1
	@if scripts/check_utilization $(CHECK_OUT)/wide_die.odb > $(CHECK_OUT)/utilization_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/utilization_selftest.log; echo "check-utilization-selftest: the wide die passed"; exit 1; fi
	@grep -q 'die aspect 1.08.. is not 1.3' $(CHECK_OUT)/utilization_selftest.log \
	  || { cat $(CHECK_OUT)/utilization_selftest.log; echo "check-utilization-selftest: failed for another reason"; exit 1; }
	@echo "check-utilization-selftest: pass (the wide die was rejected)"

# four-state simulation of the RTL
four-state-sim:
	scripts/four_state_sim $(CHECK_OUT)/four_state

four-state-sim-selftest:
	@mkdir -p $(CHECK_OUT)
	@if scripts/four_state_sim $(CHECK_OUT)/four_state_selftest tests/cases/reset_synchronizer_open.v \
	    > $(CHECK_OUT)/four_state_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/four_state_selftest.log; echo "four-state-sim-selftest: the open reset passed"; exit 1; fi
	@grep -q '^traffic off: 500 cycles, 500 with an unknown control output' $(CHECK_OUT)/four_state_selftest.log \
	  || { cat $(CHECK_OUT)/four_state_selftest.log; echo "four-state-sim-selftest: failed for another reason"; exit 1; }
	@echo "four-state-sim-selftest: pass (the open reset was rejected)"

# scan shift on the placed netlist
scan-shift-sim: $(CHECK_ODB)
	scripts/scan_shift_sim $(CHECK_ODB) $(CHECK_OUT)/scan_shift

# One scan flop has its scan enable tied low, so its chain loads functional data there.
scan-shift-sim-selftest: $(PLACED_ODB)
	scripts/gate_netlist $(PLACED_ODB) $(CHECK_OUT)/scan_shift_selftest
	python3 tests/cases/break_scan_enable.py $(CHECK_OUT)/scan_shift_selftest/netlist.v \
	  $(CHECK_OUT)/scan_shift_selftest/broken.v
	@if scripts/scan_shift_sim $(CHECK_OUT)/scan_shift_selftest/broken.v $(CHECK_OUT)/scan_shift_selftest \
	    > $(CHECK_OUT)/scan_shift_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/scan_shift_selftest.log; echo "scan-shift-sim-selftest: the broken chain passed"; exit 1; fi
	@grep -q 'scan_shift_sim: FAIL ([0-9]* wrong bits)' $(CHECK_OUT)/scan_shift_selftest.log \
	  || { cat $(CHECK_OUT)/scan_shift_selftest.log; echo "scan-shift-sim-selftest: failed for another reason"; exit 1; }
	@grep '^chain .*[1-9][0-9]* wrong$$' $(CHECK_OUT)/scan_shift_selftest.log
	@echo "scan-shift-sim-selftest: pass (the broken chain was rejected)"

# The verdict of an MBIST self-test with the stuck bit in bank 5: the script (1) failed on the
# status register alone, 0x0020_0002 (done, not passed, bank 5 alone in the failed-bank mask), with
# the whole march seen at all twelve macros and the 256 wrong reads in bank 5 alone (log 2).
define mbist_fault_named
@grep -q '^$(1): FAIL (BENCH FAIL memory BIST result 00200002 ' $(2) \
  && grep -q '^march: all six March C- elements on 12 of 12 banks$$' $(2) \
  && grep -q '^wrong reads: bank 5 (256)$$' $(2) \
  || { cat $(2); echo "$(3): failed for another reason"; exit 1; }
@echo "$(3): pass (the BIST named bank 5 alone)"
endef

# memory BIST on the netlist
# It builds a bench of its own, with a monitor of the march at every bank macro.
mbist-netlist-sim: $(CHECK_ODB)
	NETLIST_BENCH=$(CHECK_OUT)/netlist_bench_mbist scripts/mbist_netlist_sim $(CHECK_ODB) $(CHECK_OUT)/mbist

# The macro of bank 5 alone loses bit 17 of an all-ones word, which only the march test writes.
# The BIST status register (0x014) must then read done and not passed, with bank 5 alone in the
# failed-bank mask (0x0020_0002), and the monitor must find the wrong reads in bank 5 alone.
mbist-netlist-sim-selftest: $(CHECK_ODB)
	@mkdir -p $(CHECK_OUT)
	@if MACRO_MODEL=tests/cases/fakeregfile_128x64_stuck_bit.v NETLIST_BENCH=$(CHECK_OUT)/netlist_bench_stuck_bit \
	    scripts/mbist_netlist_sim $(CHECK_ODB) $(CHECK_OUT)/mbist_selftest > $(CHECK_OUT)/mbist_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/mbist_selftest.log; echo "mbist-netlist-sim-selftest: the macro fault passed"; exit 1; fi
	$(call mbist_fault_named,mbist_netlist_sim,$(CHECK_OUT)/mbist_selftest.log,mbist-netlist-sim-selftest)

# memory BIST on the RTL, as on the netlist: the bench's BIST run with the march monitor at every
# bank macro, and the same stuck bit in bank 5's macro for the self-test. CI runs both.
.PHONY: mbist-rtl-sim mbist-rtl-sim-selftest
mbist-rtl-sim:
	scripts/mbist_rtl_sim $(CHECK_OUT)/mbist_rtl

mbist-rtl-sim-selftest:
	@mkdir -p $(CHECK_OUT)
	@if MACRO_MODEL=tests/cases/fakeregfile_128x64_stuck_bit.v \
	    scripts/mbist_rtl_sim $(CHECK_OUT)/mbist_rtl_selftest > $(CHECK_OUT)/mbist_rtl_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/mbist_rtl_selftest.log; echo "mbist-rtl-sim-selftest: the macro fault passed"; exit 1; fi
	$(call mbist_fault_named,mbist_rtl_sim,$(CHECK_OUT)/mbist_rtl_selftest.log,mbist-rtl-sim-selftest)

# IR drop at clock cells, from sign-off's voltage files of the routed database
check-clock-cell-drop:
	@test -f $(FINAL_RESULTS)/6_final.odb \
	  || { echo "check_clock_cell_drop: FAIL (no routed database $(FINAL_RESULTS)/6_final.odb)"; exit 1; }
	$(MAKE) --no-print-directory $(FINAL_ODB)
	scripts/check_clock_cell_drop $(FINAL_ODB) $(IR_DIR)

# Hand-made voltage files put one clock gate above the limit on each rail.
check-clock-cell-drop-selftest: $(PLACED_ODB)
	@if scripts/check_clock_cell_drop $(PLACED_ODB) tests/cases/clock_cell_drop \
	    > $(CHECK_OUT)/clock_cell_drop_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/clock_cell_drop_selftest.log; echo "check-clock-cell-drop-selftest: the drops passed"; exit 1; fi
	@grep -q 'VDD u_slot_crossbar.u_stage4_gate.u_icg (ICGx1_ASAP7_75t_L): 1.93%' $(CHECK_OUT)/clock_cell_drop_selftest.log \
	  && grep -q 'VSS u_register_file.u_underflow_counter.u_clock_gate.u_icg (ICGx1_ASAP7_75t_L): 1.80%' \
	    $(CHECK_OUT)/clock_cell_drop_selftest.log \
	  || { cat $(CHECK_OUT)/clock_cell_drop_selftest.log; echo "check-clock-cell-drop-selftest: failed for another reason"; exit 1; }
	@echo "check-clock-cell-drop-selftest: pass (both drops were found)"

# IR drop per grid layer
# Sign-off's voltage files hold the cells' pins only, so the drop is solved again on its copy of
# the database, with its instance power and the same feed points, and read at every layer.
SIGNOFF_OUT ?= build/signoff/flexe_slice
.PHONY: ir-layers ir-layers-selftest
ir-layers:
	scripts/ir_layers $(SIGNOFF_OUT)/layout/final.odb $(SIGNOFF_OUT)/power/instances.tsv $(CHECK_OUT)/ir_layers

# A power table cut short leaves most instances without power.
ir-layers-selftest:
	@mkdir -p $(CHECK_OUT)
	head -n 100 $(SIGNOFF_OUT)/power/instances.tsv > $(CHECK_OUT)/instances_short.tsv
	@if scripts/ir_layers $(SIGNOFF_OUT)/layout/final.odb $(CHECK_OUT)/instances_short.tsv \
	    $(CHECK_OUT)/ir_layers_selftest > $(CHECK_OUT)/ir_layers_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/ir_layers_selftest.log; echo "ir-layers-selftest: the short table passed"; exit 1; fi
	@grep -q 'ir_layers: FAIL ([0-9]* instances have no power' $(CHECK_OUT)/ir_layers_selftest.log \
	  || { cat $(CHECK_OUT)/ir_layers_selftest.log; echo "ir-layers-selftest: failed for another reason"; exit 1; }
	@echo "ir-layers-selftest: pass (the short table was rejected)"

# table read proof
# The functional constraints give the APB address two core cycles into the connection table's
# read register. SymbiYosys proves that on the bridge and register file RTL by k-induction, and
# covers a table read after reset so that the proof is not vacuous.
SBY ?= sby
FORMAL_OUT ?= $(CHECK_OUT)/formal
.PHONY: formal formal-selftest
formal:
	@mkdir -p $(FORMAL_OUT)
	@$(SBY) -f -j 1 --prefix $(FORMAL_OUT)/table_read formal/table_read_multicycle.sby proof reach \
	  > $(FORMAL_OUT)/formal.log 2>&1 || { tail -20 $(FORMAL_OUT)/formal.log; echo "formal: FAIL"; exit 1; }
	@grep -q 'table_read_proof\] summary: successful proof by k-induction' $(FORMAL_OUT)/formal.log \
	  && grep -q 'reached cover statement table_read_multicycle.table_read_reached' $(FORMAL_OUT)/formal.log \
	  || { cat $(FORMAL_OUT)/formal.log; echo "formal: FAIL"; exit 1; }
	@echo "formal: pass (table_read_stable proved by k-induction, a table read reached after reset)"

# The bridge copy loads its address a cycle late, at the edge that raises table_request.
formal-selftest:
	@mkdir -p $(FORMAL_OUT)
	@if $(SBY) -f --prefix $(FORMAL_OUT)/table_read formal/table_read_multicycle.sby late_address \
	    > $(FORMAL_OUT)/formal_selftest.log 2>&1; then \
	  cat $(FORMAL_OUT)/formal_selftest.log; echo "formal-selftest: the late address passed"; exit 1; fi
	@grep -q 'failed assertion table_read_multicycle.table_read_stable' $(FORMAL_OUT)/formal_selftest.log \
	  && grep -q 'counterexample trace' $(FORMAL_OUT)/formal_selftest.log \
	  || { cat $(FORMAL_OUT)/formal_selftest.log; echo "formal-selftest: failed for another reason"; exit 1; }
	@echo "formal-selftest: pass (the late address was caught)"

# IR trial of a grid
# The grid of PDN_SCRIPT replaces the one of a signed-off database, and the drop is solved with
# that run's instance power and feed points, per layer and at every clock cell. A trial takes
# minutes, where a rebuild takes hours.
PDN_SCRIPT ?= flow/pdn.tcl
IR_TRIAL := $(CHECK_OUT)/ir_trial
HALO_X := $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' flow/config.mk)
HALO_Y := $(shell sed -n 's/^export MACRO_ROWS_HALO_Y *= *//p' flow/config.mk)
.PHONY: ir-trial
ir-trial:
	@mkdir -p $(IR_TRIAL)
	BANK_MASTER=fakeregfile_128x64 MACRO_ROWS_HALO_X=$(HALO_X) MACRO_ROWS_HALO_Y=$(HALO_Y) \
	  DATABASE=$(SIGNOFF_OUT)/layout/final.odb PDN_SCRIPT=$(PDN_SCRIPT) OUTPUT=$(IR_TRIAL)/final.odb \
	  $(OPENROAD) -exit -no_init scripts/regrid.tcl > $(IR_TRIAL)/regrid.log 2>&1 \
	  || { tail -20 $(IR_TRIAL)/regrid.log; exit 1; }
	scripts/ir_layers $(IR_TRIAL)/final.odb $(SIGNOFF_OUT)/power/instances.tsv $(IR_TRIAL)
	scripts/check_clock_cell_drop $(IR_TRIAL)/final.odb $(IR_TRIAL)

# IR trial of a clock tree
# A database before routing has no sign-off power, so OpenSTA gives it a virus table of its own
# (TREE_SAIF at TT, placement estimate) and the drop is solved on its grid with sign-off's feed
# points and macro estimates. The solve reads a copy whose late cells have their supply pins
# connected. The SAIF's steady window draws more than sign-off's whole run, so the clock-cell check
# fails here on release 1.0 itself (1.71% against sign-off's 1.57%). A trial is therefore judged
# against the signed-off database run through this target (TREE_DB=$(FINAL_ODB)).
TREE_DB   ?= $(RESULTS)/4_cts.odb
TREE_SAIF ?= $(CHECK_OUT)/power_ratio/virus.saif
TREE_LIBRARIES ?= $(NETLIST_BENCH)/libraries.txt
TREE_OUT  ?= $(CHECK_OUT)/ir_trial_tree
.PHONY: ir-trial-tree
ir-trial-tree:
	@mkdir -p $(TREE_OUT)
	python3 scripts/ir_trial_power.py table --database $(TREE_DB) --saif $(TREE_SAIF) \
	  --libraries $(TREE_LIBRARIES) --out $(TREE_OUT)
	scripts/ir_layers $(TREE_OUT)/database.odb $(TREE_OUT)/instances.tsv $(TREE_OUT)
	python3 scripts/ir_trial_power.py clock-cells --database $(TREE_OUT)/database.odb --ir $(TREE_OUT) \
	  --table $(TREE_OUT)/instances.tsv
	scripts/check_clock_cell_drop $(TREE_OUT)/database.odb $(TREE_OUT)

# full sign-off
# Rebuilds the level to GDS where its inputs changed, runs the sign-off command and then the
# project's own checks, and fails if either failed. It takes hours, so it runs outside CI.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: $(FINAL_RESULTS)/6_final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory ir-layers || status=1; \
	echo "sign-off: build/signoff/flexe_slice/report.json; own checks: $(CHECK_OUT)/"; \
	exit $$status

# hand-off views
# The views are written from the final database (the ECO's unless SIGNOFF_VARIANT=base) and then
# read back by the tools that take them at chip level. They never start the flow, so the final
# database must exist (make eco, or make finish for the routed one).
VIEWS_DIR    ?= build/views
VIEW_CORNERS := SS TT FF
VIEWS_RUN = $(ORFS) FLOW_VARIANT=$(SIGNOFF_VARIANT) run \
	VIEWS_SOURCE=$(abspath $(FINAL_RESULTS)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

.PHONY: views check-views views-selftest
views:
	@test -s $(FINAL_RESULTS)/6_final.odb -a -s $(FINAL_RESULTS)/6_final.gds \
	  || { echo "views: FAIL (no final database and GDS in $(FINAL_RESULTS))"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/flexe_slice.gds
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=8_1_views_layout
	for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_corner.tcl RUN_LOG_NAME_STEM=8_2_views_$$corner \
	    VIEWS_CORNER=$$corner || exit 1; \
	done
	for mode in $(MODES); do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=8_3_views_$$mode \
	    VIEWS_MODE=$$mode || exit 1; \
	done
	$(MAKE) --no-print-directory check-views

VIEWS_CHECK_ENV = JOBS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE)
check-views:
	$(VIEWS_CHECK_ENV) scripts/check_views $(VIEWS_DIR) $(FINAL_RESULTS)/6_final.odb

# A copy of the views with the abstract cut in half must be rejected.
views-selftest:
	@test -s $(VIEWS_DIR)/flexe_slice.lef || { echo "views-selftest: FAIL (no views in $(VIEWS_DIR), make views)"; exit 1; }
	rm -rf $(CHECK_OUT)/views_selftest
	mkdir -p $(CHECK_OUT)/views_selftest
	ln -s $(abspath $(VIEWS_DIR))/flexe_slice* $(CHECK_OUT)/views_selftest/
	rm $(CHECK_OUT)/views_selftest/flexe_slice.lef
	head -c $$(( $$(stat -c %s $(VIEWS_DIR)/flexe_slice.lef) / 2 )) $(VIEWS_DIR)/flexe_slice.lef \
	  > $(CHECK_OUT)/views_selftest/flexe_slice.lef
	@if $(VIEWS_CHECK_ENV) scripts/check_views $(CHECK_OUT)/views_selftest $(FINAL_RESULTS)/6_final.odb \
	    > $(CHECK_OUT)/views_selftest.log 2>&1; then \
	  cat $(CHECK_OUT)/views_selftest.log; echo "views-selftest: the cut abstract passed"; exit 1; fi
	@grep -q 'ODB-0292\] LEF data from .*/flexe_slice.lef is discarded' $(CHECK_OUT)/views_selftest.log \
	  || { cat $(CHECK_OUT)/views_selftest.log; echo "views-selftest: failed for another reason"; exit 1; }
	@grep '^check_views: FAIL' $(CHECK_OUT)/views_selftest.log
	@echo "views-selftest: pass (the cut abstract was rejected)"
