# =============================================================================
# views.mk
# Hand-off views of the final database
# =============================================================================

# The views are built from the final database of BUILD_DIR unless
# HANDOFF_FROM names another finished build folder.
export HANDOFF_FROM    ?= $(BUILD_DIR)
export HANDOFF         := $(BUILD_DIR)/handoff
export HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES          := func mbist shift capture
HANDOFF_LOG            := $(HANDOFF)/logs
STA                    := sta -no_init -no_splash -exit -threads $(THREADS)

# -----------------------------------------------------------------------------
# Typical corner views
# -----------------------------------------------------------------------------

TYPICAL_VTS            := L R
TYPICAL_ZIPPED         := AO_%VT_TT_nldm_211120 INVBUF_%VT_TT_nldm_220122 \
                          OA_%VT_TT_nldm_211120 SIMPLE_%VT_TT_nldm_211120
export TYPICAL_CELL_LIBS := $(foreach v,$(TYPICAL_VTS),\
                              $(foreach f,$(TYPICAL_ZIPPED),$(BUILD_DIR)/lib/asap7sc7p5t_$(subst %,$(v),$(f)).lib) \
                              $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(v)VT_TT_nldm_220123.lib)
export TYPICAL_LIBS    := $(TYPICAL_CELL_LIBS) $(BUILD_DIR)/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's parasitics are
# the flow's one extraction of the final database.
CORNER_LIBS_SS         := $(SLOW_LIBS)
CORNER_LIBS_TT         := $(TYPICAL_LIBS)
CORNER_LIBS_FF         := $(FAST_LIBS)
CORNER_SPEF_SS         := slow
CORNER_SPEF_TT         := slow
CORNER_SPEF_FF         := fast

HANDOFF_VIEWS          := $(HANDOFF)/salvia_pcl.gds $(HANDOFF)/salvia_pcl.lef \
                          $(HANDOFF)/salvia_pcl.v $(HANDOFF)/salvia_pcl_power.v $(HANDOFF)/salvia_pcl_pins.csv \
                          $(HANDOFF)/salvia_pcl_pin_order.csv \
                          $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/salvia_pcl_$(c).lib $(HANDOFF)/salvia_pcl_$(c).spef) \
                          $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/salvia_pcl_$(m).sdc)

.PHONY: handoff handoff-check

handoff:       $(HANDOFF_VIEWS)
handoff-check: $(HANDOFF)/check/passed

# -----------------------------------------------------------------------------
# Files of the finish stage
# -----------------------------------------------------------------------------

# The final step writes the DEF, netlists, parasitics and pin table beside
# the database.
$(HANDOFF_FROM)/6_final.def \
$(HANDOFF_FROM)/final/salvia_pcl.v $(HANDOFF_FROM)/final/salvia_pcl_power.v $(HANDOFF_FROM)/final/salvia_pcl_pins.csv \
$(HANDOFF_FROM)/final/salvia_pcl_slow.spef $(HANDOFF_FROM)/final/salvia_pcl_fast.spef: $(HANDOFF_FROM)/6_final.odb ;

$(HANDOFF)/salvia_pcl.gds: $(HANDOFF_FROM)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/salvia_pcl.v: $(HANDOFF_FROM)/final/salvia_pcl.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/salvia_pcl_power.v: $(HANDOFF_FROM)/final/salvia_pcl_power.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/salvia_pcl_pins.csv: $(HANDOFF_FROM)/final/salvia_pcl_pins.csv
	@mkdir -p $(dir $@)
	cp $< $@

# Pin order for the neighbouring blocks
$(HANDOFF)/salvia_pcl_pin_order.csv: $(HANDOFF_FROM)/6_final.odb flow/pin_order.py
	@mkdir -p $(HANDOFF_LOG)
	$(OPENROAD_PY) flow/pin_order.py $< $@ 2>&1 | tee $(HANDOFF_LOG)/pin_order.log

$(HANDOFF)/salvia_pcl_%.sdc: $(HANDOFF_FROM)/final/salvia_pcl_%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/salvia_pcl_%.spef: $(HANDOFF_FROM)/final/salvia_pcl_slow.spef $(HANDOFF_FROM)/final/salvia_pcl_fast.spef
	@mkdir -p $(dir $@)
	cp $(HANDOFF_FROM)/final/salvia_pcl_$(CORNER_SPEF_$*).spef $@

# -----------------------------------------------------------------------------
# Abstract and timing views
# -----------------------------------------------------------------------------

$(HANDOFF)/salvia_pcl.lef: $(HANDOFF_FROM)/6_final.odb flow/views.tcl
	@mkdir -p $(HANDOFF_LOG)
	HANDOFF_STEP=abstract $(OPENROAD) -log $(HANDOFF_LOG)/abstract.log flow/views.tcl

$(HANDOFF)/salvia_pcl_%.lib: $(HANDOFF_FROM)/6_final.odb $(HANDOFF)/salvia_pcl_%.spef flow/views.tcl $(SDC_FILES) \
                             $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $(HANDOFF_LOG)
	HANDOFF_STEP=liberty CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" \
	    $(OPENROAD) -log $(HANDOFF_LOG)/liberty_$*.log flow/views.tcl

# -----------------------------------------------------------------------------
# Reading the views
# -----------------------------------------------------------------------------

# The netlist, parasitics and SDC in OpenSTA, one corner and mode a session:
# func's ports at every corner, the test modes at SS and FF. Then the
# abstract and the three Liberty views around an empty top in OpenROAD.
HANDOFF_CHECKS         := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/check/flat_$(c).csv) \
                          $(foreach m,mbist shift capture,$(foreach c,SS FF,$(HANDOFF)/check/mode_$(m)_$(c).txt)) \
                          $(HANDOFF)/check/pin_order.passed

$(HANDOFF)/check/flat_%.csv: $(HANDOFF)/salvia_pcl.v $(HANDOFF)/salvia_pcl_%.spef $(HANDOFF)/salvia_pcl_func.sdc \
                             flow/views.tcl
	@mkdir -p $(HANDOFF_LOG)
	HANDOFF_STEP=flat MODE=func CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" \
	    $(STA) flow/views.tcl > $(HANDOFF_LOG)/flat_func_$*.log 2>&1

$(HANDOFF)/check/mode_%.txt: $(HANDOFF)/salvia_pcl.v $(filter %.spef %.sdc,$(HANDOFF_VIEWS)) flow/views.tcl
	@mkdir -p $(HANDOFF_LOG)
	HANDOFF_STEP=flat MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    CORNER_LIBS="$(CORNER_LIBS_$(word 2,$(subst _, ,$*)))" \
	    $(STA) flow/views.tcl > $(HANDOFF_LOG)/flat_$*.log 2>&1

# The pin-order file against every signal pin of the final DEF, which the
# check reads on its own rather than through the database, then the
# committed copy against the file. The neighbours read the copy, so a stale
# copy fails here.
$(HANDOFF)/check/pin_order.passed: $(HANDOFF)/salvia_pcl_pin_order.csv $(HANDOFF_FROM)/6_final.def \
                                   doc/salvia_pcl_pin_order.csv scripts/check_pin_order.py
	@mkdir -p $(dir $@)
	python3 scripts/check_pin_order.py $(HANDOFF_FROM)/6_final.def $< --copy doc/salvia_pcl_pin_order.csv \
	    | tee $(HANDOFF)/check/pin_order.txt
	touch $@

# The report stays when a check fails; only the stamp is missing then.
$(HANDOFF)/check/passed: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	$(PYTHON_EXE) -c 'import klayout.db as k, sys; l = k.Layout(); l.read(sys.argv[1]); t = l.top_cell(); \
	    b = t.dbbox(); print(t.name, round(b.width(), 3), round(b.height(), 3), l.cells())' \
	    $(HANDOFF)/salvia_pcl.gds > $(HANDOFF)/check/gds.txt
	HANDOFF_STEP=check $(OPENROAD) -log $(HANDOFF_LOG)/check.log flow/views.tcl
	cat $(HANDOFF)/check/views.txt
	touch $@
