# =============================================================================
# routing.tcl
# Global route, repair, fill and detailed route
# =============================================================================

source flow/corners.tcl
source flow/reports.tcl

set step   $::env(ROUTE_STEP)
set build  $::env(BUILD_DIR)
file mkdir $build/reports

set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

if {$step eq "global"} {
    load_stage 4_cts.odb $::env(FLOW_SDC) {estimate_parasitics -placement}
    set_propagated_clock [all_clocks]
    set_dont_use $::env(PLACE_DONT_USE)
    # The bank channels' macro pins crowd M4 to M6 at their mouths. With the
    # kit's 0.25 on every layer the stitched placement overflowed there by
    # 118; M5 to M7 at 0.10 routed with none (run 04).
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # Overflow stops the stage here, with the congestion report kept for the
    # floorplan, because detailed routing of an overflowed design does not
    # converge.
    pin_access
    if {[catch {global_route \
                    -congestion_iterations  $::env(CONGESTION_ITERATIONS) \
                    -congestion_report_file $build/reports/5_1_congestion.rpt \
                    -verbose} message]} {
        write_stage 5_1_global_route_failed.odb
        puts "route: global route overflowed, see $build/reports/5_1_congestion.rpt"
        error $message
    }

    # Repair on global route parasitics
    estimate_parasitics -global_routing
    report_stage_timing 5_1_global_route_before_repair
    # The global route's estimate missed 130 slew violations that sign-off
    # found on the routed layout (run 08), so design repair keeps a margin.
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
    repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN) -max_buffer_percent 40

    global_route -start_incremental
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_incremental.rpt

    # Fill before detailed routing
    # Filler and decap cells go in now, so that the router sees their rails;
    # decap placed after routing can break spacing to the wires.
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    estimate_parasitics -global_routing
    report_stage_timing 5_1_global_route
    report_stage_area 5_1_global_route
    write_stage 5_1_global_route.odb
    exit
}

# -----------------------------------------------------------------------------
# Antennas and detailed route
# -----------------------------------------------------------------------------

load_stage 5_1_global_route.odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The kit's technology LEF holds no antenna rules, so this check is expected
# to be empty; a violation would stop the stage before the detailed route.
if {[check_antennas -report_file $build/reports/5_1_antennas.rpt] > 0} {
    error "route: antenna violations after global route"
}

detailed_route \
    -output_drc            $build/reports/5_route_drc.rpt \
    -droute_end_iter       $::env(DETAIL_ROUTE_ITERATIONS) \
    -drc_report_iter_step  10 \
    -verbose               1

check_antennas -report_file $build/reports/5_route_antennas.rpt

set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
    set channel [open $build/reports/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $violations routing violations"

write_stage 5_route.odb
