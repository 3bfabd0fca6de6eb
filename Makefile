# =============================================================================
# Makefile
# Implementation flow of salvia_pcl
# =============================================================================

include flow/config.mk

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-place grt clean-flow FORCE

SDC_FILES     := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))
RTL_FILES     := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export RTL_FILES

OPENROAD      := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PY   := openroad -no_splash -python -exit -threads $(THREADS)
LOG           := $(BUILD_DIR)/logs
STAMP         := $(BUILD_DIR)/stamps

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
ci-place:  $(BUILD_DIR)/3_3_scan_stitch.odb
place:     $(BUILD_DIR)/3_place.odb
grt:       $(BUILD_DIR)/4_global_route.odb

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs (files and settings)
# changes, because each stamp is rewritten only then.
define stamp
	@mkdir -p $(STAMP)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

SYNTH_SETTINGS     = $(SYNTH_CLOCK_PS) $(FLOP_CELL) $(SYNTH_DONT_USE) $(ABC_DRIVER) $(ABC_LOAD_FF)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(TAP_CELL) $(TAP_DISTANCE) \
                     $(MACRO_HALO) $(MACRO_STACK_GAP) $(BAND_MINIMUM) $(WEST_WIDTH) $(BANK_CHANNEL) $(TABLE_CHANNEL) \
                     $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
PLACE_SETTINGS     = $(PLACE_DENSITY) $(PLACE_DONT_USE) $(CLOCK_WIRE_LAYER) $(CHANNEL_LIMIT)

$(STAMP)/synth.sha: FORCE flow/synth.tcl flow/units.py $(RTL_FILES) $(SLOW_LIBS)
	$(call stamp,$(SYNTH_SETTINGS))

$(STAMP)/floorplan.sha: FORCE $(BUILD_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/macros.py \
                        flow/pins.py flow/pdn.tcl
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(STAMP)/global_place.sha: FORCE $(BUILD_DIR)/2_floorplan.odb flow/scan_swap.py flow/setup.tcl \
                           flow/place.tcl flow/reports.tcl $(SDC_FILES)
	$(call stamp,$(PLACE_SETTINGS))

$(STAMP)/detail_place.sha: FORCE $(BUILD_DIR)/3_3_scan_stitch.odb flow/setup.tcl flow/place.tcl \
                           flow/reports.tcl flow/picture.py $(SDC_FILES)
	$(call stamp,$(PLACE_SETTINGS))

$(STAMP)/global_route.sha: FORCE $(BUILD_DIR)/3_place.odb flow/setup.tcl flow/route.tcl flow/reports.tcl \
                           $(SDC_FILES)
	$(call stamp,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENT))

# -----------------------------------------------------------------------------
# Unpacked Liberty
# -----------------------------------------------------------------------------

$(BUILD_DIR)/lib/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(dir $@)
	zcat $< > $@

# -----------------------------------------------------------------------------
# 1 Synthesis
# -----------------------------------------------------------------------------

$(BUILD_DIR)/1_synth.v: $(STAMP)/synth.sha
	@mkdir -p $(LOG) $(BUILD_DIR)/reports
	TMPDIR=/tmp yosys -q -l $(LOG)/1_synth.log -c flow/synth.tcl
	$(OPENROAD_PY) flow/units.py 2>&1 | tee $(LOG)/1_units.log

# -----------------------------------------------------------------------------
# 2 Floorplan, macros, pins, taps and power grid
# -----------------------------------------------------------------------------

$(BUILD_DIR)/2_floorplan.odb: $(STAMP)/floorplan.sha
	@mkdir -p $(LOG) $(BUILD_DIR)/reports
	$(OPENROAD) -log $(LOG)/2_1_floorplan.log flow/floorplan.tcl
	$(OPENROAD_PY) flow/macros.py 2>&1 | tee $(LOG)/2_2_macros.log
	$(OPENROAD_PY) flow/pins.py 2>&1 | tee $(LOG)/2_3_pins.log
	$(OPENROAD) -log $(LOG)/2_4_pdn.log flow/pdn.tcl

# -----------------------------------------------------------------------------
# 3 Scan swap, global placement, repair and detailed placement
# -----------------------------------------------------------------------------

$(BUILD_DIR)/3_2_global_place.odb: $(STAMP)/global_place.sha
	@mkdir -p $(LOG)
	$(OPENROAD_PY) flow/scan_swap.py 2>&1 | tee $(LOG)/3_1_scan_swap.log
	PLACE_STEP=global $(OPENROAD) -log $(LOG)/3_2_global_place.log flow/place.tcl

$(BUILD_DIR)/3_place.odb: $(STAMP)/detail_place.sha
	@mkdir -p $(LOG)
	PLACE_STEP=detail $(OPENROAD) -log $(LOG)/3_3_detail_place.log flow/place.tcl
	$(OPENROAD_PY) flow/picture.py 3_place.odb runs/salvia_pcl_place.png 2>&1 | tee $(LOG)/3_4_picture.log

# -----------------------------------------------------------------------------
# 4 Global route
# -----------------------------------------------------------------------------

$(BUILD_DIR)/4_global_route.odb: $(STAMP)/global_route.sha
	@mkdir -p $(LOG)
	$(OPENROAD) -log $(LOG)/4_global_route.log flow/route.tcl
	$(OPENROAD_PY) flow/picture.py 4_global_route.odb runs/salvia_pcl_global_route.png 2>&1 | tee $(LOG)/4_picture.log

clean-flow:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.v $(STAMP)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Each run of signoff gets its own output folder, so that none empties another.
.PHONY: ci ci-model ci-bench ci-proof ci-reset ci-early ci-checks ci-failing

CI_DATABASE := $(BUILD_DIR)/3_3_scan_stitch.odb

ci: ci-model ci-bench ci-proof ci-reset ci-early ci-checks ci-failing

ci-model:
	python3 -m unittest discover -s model -p 'test_*.py'

ci-bench:
	signoff run signoff/salvia_pcl.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

# The surviving MBIST mutant's equivalence proof, and the same proof failing
# on an observable mutation.
ci-proof:
	tests/mutant_equivalence/prove.sh
	status=0; tests/mutant_equivalence/prove.sh --bad || status=$$?; test $$status -eq 1

# The four-state reset simulation of the RTL, and the same simulation
# failing on a register left out of reset and on a tables_valid kept through
# the power-up resets.
ci-reset:
	python3 scripts/reset_x_sim.py --work build/reset_sim
	python3 tests/checks/simulation_faults.py --only reset --work build/checks/simulation

ci-early: ci-place
	signoff run signoff/salvia_pcl.toml --early $(CI_DATABASE) --out build/signoff_early

ci-checks: ci-place
	$(OPENROAD_PY) scripts/check_floorplan.py $(CI_DATABASE)
	$(OPENROAD_PY) scripts/check_vt.py $(CI_DATABASE)
	$(OPENROAD_PY) scripts/check_scan.py $(CI_DATABASE)
	$(OPENROAD_PY) scripts/power_sources.py $(BUILD_DIR)/2_floorplan.odb signoff/salvia_pcl.sources.toml --check

ci-failing: ci-place
	python3 tests/checks/run_failing.py $(CI_DATABASE) --work build/checks --only floorplan vt scan clock_input
	python3 tests/checks/capture_failing.py --only missing_netlist --work build/checks/capture
	python3 tests/checks/pin_order_failing.py $(CI_DATABASE) --work build/checks/pin_order

# -----------------------------------------------------------------------------
# Scan stitching, clock tree, routing, finishing, views and sign-off
# -----------------------------------------------------------------------------

include flow/backend.mk
include flow/views.mk
