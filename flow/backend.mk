# =============================================================================
# backend.mk
# Scan stitching, clock tree, routing and finishing
# =============================================================================

# -----------------------------------------------------------------------------
# Fast corner views
# -----------------------------------------------------------------------------

FAST_VTS               := L R
FAST_ZIPPED            := AO_%VT_FF_nldm_211120 INVBUF_%VT_FF_nldm_220122 \
                          OA_%VT_FF_nldm_211120 SIMPLE_%VT_FF_nldm_211120
export FAST_CELL_LIBS            := $(foreach v,$(FAST_VTS),\
                            $(foreach f,$(FAST_ZIPPED),$(BUILD_DIR)/lib/asap7sc7p5t_$(subst %,$(v),$(f)).lib) \
                            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(v)VT_FF_nldm_220123.lib)
export SLVT_FAST_LIB             := $(BUILD_DIR)/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib
export FAST_LIBS                 := $(FAST_CELL_LIBS) $(SLVT_FAST_LIB) $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# 3 Spare cells
# -----------------------------------------------------------------------------

# The kit has no two-input mux, so AO22x1 with a spare inverter on the select
# stands in for one.
export SPARE_PREFIX              := spare_
export SPARE_CELLS               := $(foreach c,NAND2x1 NOR2x1 INVx2 BUFx2 AO22x1 AOI22x1 DFFHQNx1,$(c)_ASAP7_75t_$(FLOP_VT))
export SPARE_TIE                 := TIELOx1_ASAP7_75t_$(FLOP_VT)
export SPARE_TILE                := 30
export SPARE_THRESHOLD           := 50

# -----------------------------------------------------------------------------
# 3 Scan stitching
# -----------------------------------------------------------------------------

export SCAN_CHAINS               := 16
export SCAN_CHAIN_LIMIT          := 700
export SCAN_BALANCE_PCT          := 2.0
export SCAN_OUT_GATE             := AND2x2_ASAP7_75t_L
export SCAN_ENABLE_GROUP         := 16
export SCAN_ENABLE_REGION_BUFFER := BUFx12f_ASAP7_75t_L
export SCAN_ENABLE_LEAF_BUFFER   := BUFx4f_ASAP7_75t_L

# -----------------------------------------------------------------------------
# 4 Clock tree and repair
# -----------------------------------------------------------------------------

export CLOCK_VT                  := L
export TREE_LEAF_FANOUT          := 16
export TREE_LEAF_SPAN            := 24
export TREE_LEAF_CELL            := BUFx8
export TREE_MIDDLE_FANOUT        := 8
export TREE_MIDDLE_SPAN          := 60
export TREE_MIDDLE_CELL          := BUFx12f
export TREE_UPPER_FANOUT         := 4
export TREE_UPPER_SPAN           := 400
export TREE_UPPER_CELL           := BUFx16f
export TREE_SRAM_FANOUT          := 2
export TREE_SRAM_SPAN            := 40
export TREE_SRAM_CELL            := BUFx16f
export TREE_SRAM_STEP            := 100
export TREE_SRAM_VT              := SL

# The SRAM branch starts at the clk port. Taken off the register tree's
# trunk and top buffer instead (spine), it reached the far banks later, and
# their advance at FF fell below zero on global route parasitics (run 23).
export TREE_SRAM_TAP             := port

# The wide rule on the SRAM branch gained about 20 ps of advance at FF, but
# the router left other wires 24 nm from the wide ones, which sign-off's
# routing check fails and the router's own check passes (run 21), so the
# rule is off.
export TREE_SRAM_WIDE            := 0
export TREE_TRUNK_CELL           := BUFx24
export TREE_TRUNK_STEP           := 120
export TREE_GATE_CELL            := ICGx4_ASAP7_75t_R
export CLOCK_PAD_CELL            := BUFx4f_ASAP7_75t_L
export CLOCK_PAD_PS              := 18
export CLOCK_BALANCE_WINDOW      := 15
export CLOCK_ADVANCE_FLOOR       := 100
export CLOCK_ADVANCE_ALLOWANCE   := 10
export CTS_CLUSTER_SIZE          := 16
export CTS_CLUSTER_DIAMETER      := 40
export SRAM_ADVANCE_TARGET       := 135
export SRAM_ADVANCE_WINDOW       := 30 175
export SRAM_DELAY_CELL           := BUFx2_ASAP7_75t_L
export SRAM_DELAY_PS             := 35
export SRAM_DRIVE_CELL           := BUFx4f_ASAP7_75t_L
export SETUP_MARGIN              := 10
export HOLD_MARGIN               := 15

# -----------------------------------------------------------------------------
# 5 Routing
# -----------------------------------------------------------------------------

export FILL_CELLS                := $(foreach v,R L SL,FILLERxp5_ASAP7_75t_$(v) FILLER_ASAP7_75t_$(v) \
                                      DECAPx1_ASAP7_75t_$(v) DECAPx2_ASAP7_75t_$(v) DECAPx4_ASAP7_75t_$(v) \
                                      DECAPx6_ASAP7_75t_$(v) DECAPx10_ASAP7_75t_$(v))
export ROUTE_ADJUSTMENTS         := M2 0.25 M3 0.25 M4 0.25 M5 0.10 M6 0.10 M7 0.10
export ROUTE_SLEW_MARGIN         := 20
export ROUTE_CAP_MARGIN          := 20
export CONGESTION_ITERATIONS     := 30
export DETAIL_ROUTE_ITERATIONS   := 64

# -----------------------------------------------------------------------------
# 5.3 Post-route repair
# -----------------------------------------------------------------------------

# Each repair session times one corner in one mode, as sign-off does. Its
# parasitics are the routed database's before the ECO, and sign-off read the
# SRAM address holds at FF 12 ps worse than the session did (run 17), so
# hold is repaired with 20 ps to spare. Slew and capacitance keep 20% to
# spare, as at the route stage. A net that the setup session makes or edits
# has no parasitics there, so it is cut to at most 80 um from its driver; a
# new net spanning 141 um read 362 ps at SS once routed (run 29).
export ECO_SETUP_MODE            := func
export ECO_HOLD_MODES            := func mbist capture shift
export ECO_RETIME_MODES          := func mbist
export ECO_SLEW_MARGIN           := 20
export ECO_MAX_WIRE_LENGTH       := 80
export ECO_HOLD_CORNERS          := slow fast
export ECO_SETUP_MARGIN          := 25
export ECO_HOLD_MARGIN           := 20
export ECO_INPUT_BUFFER          := BUFx2_ASAP7_75t_R
export ECO_OUTPUT_BUFFER         := BUFx4_ASAP7_75t_R

# Func and mbist repair hold first, aware of their setup. The test modes
# come last and put their delay on the legs that func and mbist do not
# time, at most this many buffers a leg.
export ECO_TEST_MODES            := capture shift
export ECO_HOLD_BUFFER           := BUFx2_ASAP7_75t_R
export ECO_LEG_BUFFERS           := 6

# The ECO route runs in up to five sessions; see the route step in the ECO
# script for what each further attempt reroutes.
export ECO_ROUTE_ATTEMPTS        := 1 2 3 4 5

# Threshold swaps after the ECO route, judged on its extraction
export SWAP_MODES                := func mbist
export SWAP_CHECK_MODES          := func mbist shift capture
export SWAP_SETUP_MARGIN         := 10

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------

TREE_SETTINGS   = $(TREE_SRAM_TAP) $(TREE_LEAF_FANOUT) $(TREE_LEAF_SPAN) $(TREE_LEAF_CELL) $(TREE_MIDDLE_FANOUT) $(TREE_MIDDLE_SPAN) \
                  $(TREE_MIDDLE_CELL) $(TREE_UPPER_FANOUT) $(TREE_UPPER_SPAN) $(TREE_UPPER_CELL) $(TREE_TRUNK_CELL) \
                  $(TREE_SRAM_FANOUT) $(TREE_SRAM_SPAN) $(TREE_SRAM_CELL) $(TREE_SRAM_STEP) $(TREE_SRAM_VT) $(TREE_SRAM_WIDE) \
                  $(TREE_TRUNK_STEP) $(TREE_GATE_CELL) $(CLOCK_PAD_CELL) $(CLOCK_PAD_PS) $(CLOCK_BALANCE_WINDOW) $(CLOCK_ADVANCE_FLOOR) $(CLOCK_ADVANCE_ALLOWANCE)
CTS_SETTINGS    = $(TREE_SETTINGS) $(CLOCK_VT) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(SRAM_ADVANCE_TARGET) \
                  $(SRAM_ADVANCE_WINDOW) $(SRAM_DELAY_CELL) $(SRAM_DELAY_PS) $(SRAM_DRIVE_CELL) $(SETUP_MARGIN) $(HOLD_MARGIN) $(PLACE_DONT_USE)
ROUTE_SETTINGS  = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENTS) $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN) \
                  $(CONGESTION_ITERATIONS) \
                  $(FILL_CELLS) $(DETAIL_ROUTE_ITERATIONS)
ECO_SETTINGS    = $(ECO_SETUP_MODE) $(ECO_HOLD_MODES) $(ECO_HOLD_CORNERS) $(ECO_SLEW_MARGIN) $(ECO_MAX_WIRE_LENGTH) $(ECO_SETUP_MARGIN) \
                  $(ECO_HOLD_MARGIN) $(ECO_INPUT_BUFFER) $(ECO_OUTPUT_BUFFER) \
                  $(ECO_RETIME_MODES) $(ECO_TEST_MODES) $(ECO_HOLD_BUFFER) $(ECO_LEG_BUFFERS) $(ECO_ROUTE_ATTEMPTS) \
                  $(PLACE_DONT_USE) $(ROUTE_SETTINGS)
BACKEND_TCL     = flow/corners.tcl flow/reports.tcl

$(STAMP)/spares.sha: FORCE $(BUILD_DIR)/3_2_global_place.odb flow/spares.py
	$(call stamp,$(SPARE_PREFIX) $(SPARE_CELLS) $(SPARE_TIE) $(SPARE_TILE) $(SPARE_THRESHOLD))

$(STAMP)/scan_stitch.sha: FORCE $(BUILD_DIR)/3_2_spares.odb flow/scan_stitch.py $(RTL_FILES)
	$(call stamp,$(SCAN_CHAINS) $(SCAN_CHAIN_LIMIT) $(SCAN_BALANCE_PCT) $(SCAN_OUT_GATE) $(SCAN_ENABLE_GROUP) \
	             $(SPARE_PREFIX))

$(STAMP)/cts.sha: FORCE $(BUILD_DIR)/3_place.odb flow/clock_tree.py flow/cts.tcl flow/sram_clock.tcl $(BACKEND_TCL) \
                  $(SDC_FILES) $(FAST_LIBS)
	$(call stamp,$(CTS_SETTINGS))

$(STAMP)/route.sha: FORCE $(BUILD_DIR)/4_cts.odb flow/routing.tcl $(BACKEND_TCL) $(SDC_FILES)
	$(call stamp,$(ROUTE_SETTINGS) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(STAMP)/eco.sha: FORCE $(BUILD_DIR)/5_route.odb flow/eco.tcl $(BACKEND_TCL) $(SDC_FILES)
	$(call stamp,$(ECO_SETTINGS))

$(STAMP)/vt_swap.sha: FORCE $(BUILD_DIR)/5_eco.odb flow/vt_swap.tcl flow/vt_apply.py flow/reports.tcl $(SDC_FILES)
	$(call stamp,$(SWAP_MODES) $(SWAP_CHECK_MODES) $(SWAP_SETUP_MARGIN) $(PLACE_DONT_USE))

$(STAMP)/finish.sha: FORCE $(BUILD_DIR)/5_4_vt_swap.odb flow/finish.tcl $(BACKEND_TCL) $(SDC_FILES)
	$(call stamp,)

# -----------------------------------------------------------------------------
# 3 Spare cells
# -----------------------------------------------------------------------------

# After global placement, whose remove_buffers would take the spare buffers,
# and ahead of the chains, which leave the spare flops out.
$(BUILD_DIR)/3_2_spares.odb: $(STAMP)/spares.sha
	@mkdir -p $(LOG)
	$(OPENROAD_PY) flow/spares.py 2>&1 | tee $(LOG)/3_2_spares.log

# -----------------------------------------------------------------------------
# 3 Scan stitching
# -----------------------------------------------------------------------------

$(BUILD_DIR)/3_3_scan_stitch.odb: $(STAMP)/scan_stitch.sha
	@mkdir -p $(LOG)
	$(OPENROAD_PY) flow/scan_stitch.py 2>&1 | tee $(LOG)/3_3_scan_stitch.log

# -----------------------------------------------------------------------------
# 4 Clock tree and repair
# -----------------------------------------------------------------------------

.PHONY: cts route eco vt-swap finish signoff scan-sim capture-sim capture-sim-failing reset-sim final-checks grt-clock

cts:    $(BUILD_DIR)/4_cts.odb
route:  $(BUILD_DIR)/5_route.odb
eco:    $(BUILD_DIR)/5_eco.odb
vt-swap: $(BUILD_DIR)/5_4_vt_swap.odb
finish: $(BUILD_DIR)/6_final.gds $(foreach m,func mbist shift capture,$(BUILD_DIR)/final/salvia_pcl_$(m).sdc)

$(BUILD_DIR)/4_cts.odb: $(STAMP)/cts.sha
	@mkdir -p $(LOG)
	$(OPENROAD_PY) flow/clock_tree.py 2>&1 | tee $(LOG)/4_0_clock_tree.log
	CTS_STEP=tree    $(OPENROAD) -log $(LOG)/4_1_cts_tree.log flow/cts.tcl
	CTS_STEP=balance $(OPENROAD) -log $(LOG)/4_2_cts_balance.log flow/cts.tcl
	CTS_STEP=advance $(OPENROAD) -log $(LOG)/4_3_sram_advance.log flow/cts.tcl
	CTS_STEP=repair  $(OPENROAD) -log $(LOG)/4_4_cts_repair.log flow/cts.tcl
	@# Clock slew at every corner, skew, insertion and SRAM advance on wire
	@# estimates, for the log; the final database is judged by final-checks.
	python3 scripts/check_clock.py $@ --work $(BUILD_DIR)/reports/4_cts_clock_check \
	    > $(BUILD_DIR)/reports/4_cts_clock_check.txt || true
	grep -E "slew|skew|insertion|advance" $(BUILD_DIR)/reports/4_cts_clock_check.txt

# -----------------------------------------------------------------------------
# 5 Routing
# -----------------------------------------------------------------------------

$(BUILD_DIR)/5_1_global_route.odb: $(STAMP)/route.sha
	@mkdir -p $(LOG)
	ROUTE_STEP=global $(OPENROAD) -log $(LOG)/5_1_global_route.log flow/routing.tcl

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_1_global_route.odb
	ROUTE_STEP=detail $(OPENROAD) -log $(LOG)/5_2_detail_route.log flow/routing.tcl

# Clock figures on global route parasitics, to judge a tree before the
# detailed route. The estimate writes one file for each of the flow's two
# corners; the typical corner takes the slow corner's wires.
GRT_CLOCK := $(BUILD_DIR)/reports/5_1_clock_check

grt-clock: $(BUILD_DIR)/5_1_global_route.odb
	@mkdir -p $(GRT_CLOCK)
	$(OPENROAD) -log $(LOG)/5_1_parasitics.log flow/grt_parasitics.tcl
	ln -sf global_route_slow.spef $(GRT_CLOCK)/SS.spef
	ln -sf global_route_slow.spef $(GRT_CLOCK)/TT.spef
	ln -sf global_route_fast.spef $(GRT_CLOCK)/FF.spef
	python3 scripts/check_clock.py $< --spef $(GRT_CLOCK) --work $(GRT_CLOCK) \
	    --sdc constraints/func.sdc > $(GRT_CLOCK).txt || true
	grep -E "slew|skew|insertion|advance" $(GRT_CLOCK).txt

# -----------------------------------------------------------------------------
# 5.3 Post-route repair and incremental route
# -----------------------------------------------------------------------------

$(BUILD_DIR)/5_eco.odb: $(STAMP)/eco.sha
	@mkdir -p $(LOG)
	ECO_STEP=extract $(OPENROAD) -log $(LOG)/5_3_0_eco_extract.log flow/eco.tcl
	ECO_STEP=setup ECO_MODE=$(ECO_SETUP_MODE) $(OPENROAD) -log $(LOG)/5_3_1_eco_setup.log flow/eco.tcl
	for corner in $(ECO_HOLD_CORNERS); do for mode in $(ECO_HOLD_MODES); do \
	    ECO_STEP=hold ECO_MODE=$$mode ECO_CORNER=$$corner $(OPENROAD) \
	        -log $(LOG)/5_3_2_eco_hold_$${mode}_$$corner.log flow/eco.tcl || exit 1; \
	done; \
	done
	for mode in $(ECO_RETIME_MODES); do \
	    ECO_STEP=retime ECO_MODE=$$mode $(OPENROAD) -log $(LOG)/5_3_3_eco_retime_$$mode.log flow/eco.tcl || exit 1; \
	done
	rm -f $(BUILD_DIR)/5_3_eco_reroute.txt
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	    status=0; \
	    ECO_STEP=route ECO_ROUTE_ATTEMPT=$$attempt $(OPENROAD) -log $(LOG)/5_3_4_eco_route_$$attempt.log flow/eco.tcl || status=$$?; \
	    [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ]
	$(OPENROAD_PY) flow/picture.py 5_3_eco.odb runs/salvia_pcl_layout.png 2>&1 | tee $(LOG)/5_4_picture.log

# -----------------------------------------------------------------------------
# 5.4 Threshold swaps on the routed database
# -----------------------------------------------------------------------------

# Setup at SS in func and mbist on the extraction of the rerouted database,
# then hold at FF in every mode, four sessions side by side.
$(BUILD_DIR)/5_4_vt_swap.odb: $(STAMP)/vt_swap.sha
	@mkdir -p $(LOG)
	cp $(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_4_vt_swap_work.odb
	for mode in $(SWAP_MODES); do \
	    SWAP_STEP=swap SWAP_MODE=$$mode SWAP_CORNER=slow $(OPENROAD) -log $(LOG)/5_4_vt_swap_$$mode.log flow/vt_swap.tcl || exit 1; \
	    $(OPENROAD_PY) flow/vt_apply.py $(BUILD_DIR)/5_4_vt_swap_work.odb $(BUILD_DIR)/5_4_vt_swaps_$$mode.txt \
	        2>&1 | tee -a $(LOG)/5_4_vt_swap_$$mode.log || exit 1; \
	done
	for mode in $(SWAP_CHECK_MODES); do \
	    SWAP_STEP=check SWAP_MODE=$$mode SWAP_CORNER=fast openroad -no_init -no_splash -exit -threads 2 \
	        -log $(LOG)/5_4_vt_swap_check_$$mode.log flow/vt_swap.tcl & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ]
	mv $(BUILD_DIR)/5_4_vt_swap_work.odb $@

# -----------------------------------------------------------------------------
# 6 Final database and GDS
# -----------------------------------------------------------------------------

$(BUILD_DIR)/6_final.odb: $(STAMP)/finish.sha
	@mkdir -p $(LOG)
	FINISH_STEP=final $(OPENROAD) -log $(LOG)/6_1_final.log flow/finish.tcl

$(BUILD_DIR)/final/salvia_pcl_%.sdc: $(BUILD_DIR)/6_final.odb
	FINISH_STEP=mode MODE=$* $(OPENROAD) -log $(LOG)/6_2_mode_$*.log flow/finish.tcl

# The layout is streamed with the platform's layer map from a technology
# file whose LEF paths count from the DEF's folder, as KLayout reads them.
# The kit ships no layout for its fakeram macros, which stay empty cells.
CELL_GDS := $(foreach v,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	    --reference-dir $(BUILD_DIR) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	    -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/6_final.def \
	    -rd in_files="$(CELL_GDS)" \
	    -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG)/6_3_gds.log

# -----------------------------------------------------------------------------
# Own checks and sign-off
# -----------------------------------------------------------------------------

scan-sim: $(BUILD_DIR)/6_final.odb
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/final/salvia_pcl.v \
	    --chains $(BUILD_DIR)/scan_chains.txt --work build/scan_sim

# Scan capture against the RTL in test mode, with every macro's bypass
# exercised (doc/plan.rst section 9). The FSM encodings come from the
# synthesis log beside the chain map.
capture-sim: $(BUILD_DIR)/6_final.odb
	python3 scripts/scan_capture_sim.py --netlist $(BUILD_DIR)/final/salvia_pcl.v \
	    --chains $(BUILD_DIR)/scan_chains.txt --work build/capture_sim

# The same simulation must fail on a flop that maps to no RTL register, a
# chain map with one chain's order reversed and a netlist with one bank
# bypass bit tied to 0. These need the final netlist, which CI does not
# build, so they run here; ci-failing runs only the missing-netlist case.
capture-sim-failing: $(BUILD_DIR)/6_final.odb
	python3 tests/checks/capture_failing.py --netlist $(BUILD_DIR)/final/salvia_pcl.v \
	    --chains $(BUILD_DIR)/scan_chains.txt --work build/capture_sim_failing

reset-sim:
	python3 scripts/reset_x_sim.py --work build/reset_sim

MBIST_POWER := -D power_run=test=mbist -D power_mode=mbist \
               -D power_from=mbist_window_start_ns -D power_to=mbist_window_end_ns
SLOW_POWER  := -D power_corner=SS
FINAL       := $(BUILD_DIR)/6_final.odb

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------

# The specification's 3% per rail applies at SS, in func and in mbist with
# every macro active. The ir check takes each rail's drop as a share of the
# power corner's own supply (0.63 V at SS) against the locked limit, so each
# SS run below ends in SIGNOFF FAIL, and fails make signoff, on a rail over
# 3%. TT stays judged as well, func in the main run and the rest here.
ir-ss: $(FINAL)
	signoff run signoff/salvia_pcl.toml --only power,ir $(SLOW_POWER) --out build/signoff_ir_ss

ir-mbist-ss: $(FINAL)
	signoff run signoff/salvia_pcl.toml --only power,ir $(SLOW_POWER) $(MBIST_POWER) --out build/signoff_ir_mbist_ss

ir-mbist: $(FINAL)
	signoff run signoff/salvia_pcl.toml --only power,ir $(MBIST_POWER) --out build/signoff_ir_mbist

# IR with each rail's bump lattice at its worst offset from the centred array
# (run 13): the top row of bumps just off the die's north edge.
IR_OFFSET_SOURCES := $(BUILD_DIR)/ir_offset_sources.toml
IR_OFFSET         := -D sources=$(IR_OFFSET_SOURCES)

$(IR_OFFSET_SOURCES): $(FINAL)
	$(OPENROAD_PY) scripts/power_sources.py $(BUILD_DIR)/2_floorplan.odb $@ \
	    --offset-vdd 12.5 30.5 --offset-vss 12.5 5.5

ir-offset-ss: $(IR_OFFSET_SOURCES)
	signoff run signoff/salvia_pcl.toml --only power,ir $(IR_OFFSET) $(SLOW_POWER) --out build/signoff_ir_offset_ss

ir-offset-mbist-ss: $(IR_OFFSET_SOURCES)
	signoff run signoff/salvia_pcl.toml --only power,ir $(IR_OFFSET) $(SLOW_POWER) $(MBIST_POWER) \
	    --out build/signoff_ir_offset_mbist_ss

ir-offset-func: $(IR_OFFSET_SOURCES)
	signoff run signoff/salvia_pcl.toml --only power,ir $(IR_OFFSET) --out build/signoff_ir_offset

ir-offset-mbist: $(IR_OFFSET_SOURCES)
	signoff run signoff/salvia_pcl.toml --only power,ir $(IR_OFFSET) $(MBIST_POWER) --out build/signoff_ir_offset_mbist

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------

# Every check runs whatever the one before it gave, and the recipe fails at
# the end if any failed.
CLOCK_CHECK := python3 scripts/check_clock.py $(FINAL) --spef build/signoff_full/parasitics

final-checks: signoff-full
	status=0; \
	$(OPENROAD_PY) scripts/check_floorplan.py $(FINAL) || status=1; \
	$(OPENROAD_PY) scripts/check_vt.py $(FINAL) || status=1; \
	$(OPENROAD_PY) scripts/check_scan.py $(FINAL) || status=1; \
	$(CLOCK_CHECK) --work build/checks/clock_func --sdc constraints/func.sdc || status=1; \
	$(CLOCK_CHECK) --work build/checks/clock_mbist --sdc constraints/mbist.sdc || status=1; \
	$(CLOCK_CHECK) --work build/checks/clock_shift --sdc constraints/shift.sdc --test-mode || status=1; \
	$(CLOCK_CHECK) --work build/checks/clock_capture --sdc constraints/capture.sdc --test-mode || status=1; \
	exit $$status

# The layout to GDS, then the sign-off command and the project's own checks.
# A clean checkout builds every stage; in a work tree the content stamps
# rerun only the stages whose inputs changed. The command's verdict is kept
# even when a later step fails.
signoff:
	$(MAKE) finish handoff handoff-check
	rm -f build/signoff_full.failed
	$(MAKE) -k -j 8 $(SIGNOFF_RUNS)
	test ! -e build/signoff_full.failed

# Each sign-off run has its own output folder, so they run side by side. The
# clock check reads the main run's parasitics, so it runs after the main run
# whatever its verdict, which the recipe judges at the end.
SIGNOFF_RUNS := signoff-full ir-ss ir-mbist-ss ir-offset-ss ir-offset-mbist-ss \
                ir-mbist ir-offset-func ir-offset-mbist \
                scan-sim capture-sim capture-sim-failing reset-sim final-checks

.PHONY: signoff-full release ir-ss ir-mbist-ss ir-offset-ss ir-offset-mbist-ss ir-mbist ir-offset-func ir-offset-mbist

signoff-full: $(FINAL)
	signoff run signoff/salvia_pcl.toml --record --out build/signoff_full || touch build/signoff_full.failed

# The release bars, on the run of record's database after its sign-off run
# has written the figures that the record check compares.
release: $(FINAL)
	signoff run signoff/salvia_pcl.toml --release --out build/signoff_release
