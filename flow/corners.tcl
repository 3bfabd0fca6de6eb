# =============================================================================
# corners.tcl
# Slow and fast corner views for the stages after placement
# =============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1140

# The kit's fast XOR and half-adder views split their arcs unlike the slow
# ones; each corner keeps its own arcs.
suppress_message STA 1111

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------

# The SRAM macros have one typical view, which serves both corners; the SDC
# derates it by 10%.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# -----------------------------------------------------------------------------
# Database, constraints and wire estimates
# -----------------------------------------------------------------------------

proc load_stage {database sdc {parasitics {}}} {
    read_db $::env(BUILD_DIR)/$database
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The kit gives M8 and M9 no resistance; these are the extraction rules'.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    # The kit's clock estimate is 51 ohm/um; the tree is routed on M5 (19).
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

    # at_mean_arrival chooses the port budgets' reference pins from the
    # clock arrivals at the moment the SDC is read. Read without wire
    # parasitics, it chose pins up to 40 ps from sign-off's, and the key
    # ports' hold misses of run 08 went unseen. The parasitics script runs
    # first, under temporary clocks that give the tree's nets their own
    # wire estimate.
    if {$parasitics ne {}} {
        create_clock -name clk  -period 1000  [get_ports clk]
        create_clock -name pclk -period 10000 [get_ports pclk]
        uplevel #0 $parasitics
        delete_clock [all_clocks]
    }

    # The flow SDC leaves test_mode free, so clk also reaches the APB
    # registers through the test clock mux, about 200 ps before the lookup
    # registers, and at_mean_arrival would take one of them as the port
    # budgets' reference. test_mode is held at 0 while that SDC is read, as
    # in sign-off's functional mode, and freed again for repair.
    if {$sdc eq $::env(FLOW_SDC)} {
        set_case_analysis 0 [get_ports test_mode]
        read_sdc $sdc
        unset_case_analysis [get_ports test_mode]
    } else {
        read_sdc $sdc
    }
}

proc write_stage {database} {
    write_db $::env(BUILD_DIR)/$database
}
