# flexe_slice implementation

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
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
SETTINGS := $(TOP_FILE) $(NUM_CORES) $(DONT_USE_CELLS) $(FLOW_HOME)

RTL_FILES   := $(sort $(filter-out rtl/flexe_slice.v,$(wildcard rtl/*.v)) $(TOP_FILE))
SDC_FILES   := $(wildcard constraints/flexe_slice_*.sdc)
SYNTH_KEY   := $(call hash,$(RTL_FILES) flow/config.mk flow/synth.tcl $(SDC_FILES))-$(shell echo '$(SETTINGS)' | sha256sum | cut -c1-8)
FLOOR_FILES := flow/pin_placement.tcl flow/scan_swap.tcl flow/macro_placement.tcl flow/tapcell.tcl flow/pdn.tcl
FLOOR_KEY   := $(SYNTH_KEY)-$(call hash,$(FLOOR_FILES))
GP_KEY      := $(FLOOR_KEY)-$(call hash,flow/scan_stitch.tcl)
PLACE_KEY   := $(GP_KEY)-$(call hash,flow/buffer_test_nets.tcl)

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

# Checks run one after another on the database this run placed.
flow-ci: check-setup check-placement check-power-grid check-floorplan check-floorplan-selftest

SIGNOFF_CONFIG ?= signoff/flexe_slice.toml
signoff-early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff_early

# clock tree
# ORFS builds the tree and repairs the functional mode (POST_CTS_TCL). Hold is then repaired in
# capture and shift mode, each in a session of its own. Setup after those buffers is left to the
# repair at global routing.
CTS_KEY := $(PLACE_KEY)-$(call hash,flow/post_cts.tcl flow/repair_test_hold.tcl flow/test_clock_gates.tcl)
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

# landing checks
# The README's test command: sign-off's function checks, the flow through global placement with
# its own checks, and the early sign-off run.
.PHONY: ci bench
ci:
	scripts/ci.sh

bench:
	tb/run_bench.sh
