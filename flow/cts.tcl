# =============================================================================
# cts.tcl
# Clock tree, SRAM clock taps and timing repair
# =============================================================================

source flow/corners.tcl
source flow/reports.tcl
source flow/sram_clock.tcl

set step $::env(CTS_STEP)
file mkdir $::env(BUILD_DIR)/reports

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

if {$step eq "tree"} {
    load_stage 3_place.odb $::env(FLOW_SDC)
    set block [ord::get_db_block]
    set_dont_use $::env(PLACE_DONT_USE)

    # Placed chains
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        if {[$block findInst scan_out_gate_$chain] eq "NULL"} {
            error "cts: 3_place.odb has no stitched scan chain $chain; run flow/scan_stitch.py before detailed placement"
        }
    }

    # The tree builder would put the macros on a tree of their own, clocked
    # about 150 ps ahead of their registers. They are hung on the register
    # tree once it is built.
    foreach inst [sram_macros] {
        [$inst findITerm clk] disconnect
    }

    set vt $::env(CLOCK_VT)
    clock_tree_synthesis \
        -root_buf                     BUFx12_ASAP7_75t_$vt \
        -buf_list                     [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
        -sink_clustering_enable \
        -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
        -repair_clock_nets

    write_stage 4_1_cts_tree.odb
    exit
}

# -----------------------------------------------------------------------------
# SRAM clock branch
# -----------------------------------------------------------------------------

# The macros get a tree of their own, rooted beside the clk port, above
# every branch of the register tree, and built in a session after the
# register tree's, so that no register tree net
# carries their wires. Macros hung on taps of the register tree (run 08)
# put up to 150 um of wire on its upper nets, which made every register
# 75 ps later and widened their spread from 74 to 180 ps.
if {$step eq "sram"} {
    load_stage 4_1_cts_tree.odb $::env(FLOW_SDC)
    set block [ord::get_db_block]
    set_dont_use $::env(PLACE_DONT_USE)
    set vt $::env(CLOCK_VT)

    set port      [$block findBTerm clk]
    set clock_net [$port getNet]
    set box    [[lindex [$port getBPins] 0] getBBox]
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
    set root   [odb::dbInst_create $block $master sram_clock_root]
    set net    [odb::dbNet_create $block sram_clock]
    $net setSigType CLOCK
    $root setLocation [$box xMin] [$box yMin]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $clock_net
    [$root findITerm Y] connect $net
    foreach inst [sram_macros] {
        [$inst findITerm clk] connect $net
    }

    # The tree builder crashes placing dummy loads on this branch
    # (TritonCTS::placeDummyCell), so it balances without them.
    clock_tree_synthesis \
        -clk_nets  sram_clock \
        -dont_use_dummy_load \
        -root_buf  BUFx16f_ASAP7_75t_$vt \
        -buf_list  [list BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt] \
        -repair_clock_nets

    write_stage 4_2_sram_clock.odb
    exit
}

# -----------------------------------------------------------------------------
# SRAM clock advance
# -----------------------------------------------------------------------------

# The branch arrives earlier than the target at every macro. Each macro gets
# a chain of delay buffers in front of its clock pin, sized to bring its
# advance over its capture registers to the target. The chain is an OpenDB
# edit, so it is made in a session of its own (an edit in the session that
# built a tree stops the parasitics estimate, EST-0104).
if {$step eq "advance"} {
    load_stage 4_2_sram_clock.odb $::env(FLOW_SDC)
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set vt $::env(CLOCK_VT)
    set delay_master [[ord::get_db] findMaster $::env(SRAM_DELAY_CELL)]

    set macro_clocks  [dict create]
    set launch_clocks [dict create]
    foreach inst [sram_macros] {
        dict set macro_clocks  [$inst getName] [macro_registers $inst capture]
        dict set launch_clocks [$inst getName] [macro_registers $inst launch]
    }

    # Chain of delay buffers
    set sources [dict create]
    set chains  [dict create]
    foreach inst [sram_macros] {
        dict set sources [$inst getName] [[$inst findITerm clk] getNet]
        dict set chains  [$inst getName] {}
    }
    proc set_chain {inst length} {
        upvar 1 sources sources chains chains block block delay_master delay_master
        set name [$inst getName]
        foreach cell [dict get $chains $name] {
            set output [[$cell findITerm Y] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
        }
        set pin [$inst findITerm clk]
        $pin disconnect
        lassign [$pin getAvgXY] found x y
        set net   [dict get $sources $name]
        set cells {}
        for {set stage 0} {$stage < $length} {incr stage} {
            set base [string map {. _ [ _ ] _ \\ {}} $name]
            set cell [odb::dbInst_create $block $delay_master sram_delay_${base}_$stage]
            set next [odb::dbNet_create $block sram_delay_net_${base}_$stage]
            $next setSigType CLOCK
            $cell setLocation [expr {$x - [$delay_master getWidth] * ($stage + 1)}] $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $next
            lappend cells $cell
            set net $next
        }
        $pin connect $net
        dict set chains $name $cells
    }

    # Sizing passes
    # Each pass measures every macro's advance at both corners and resizes
    # the chains from the measured delay of one stage. A macro is sized again
    # while its advance is under 55 ps at the fast corner or over 160 ps at
    # the slow one, since the advance at FF is about half that at SS and
    # legalization after timing repair took up to 17 ps from it.
    lassign $::env(SRAM_ADVANCE_WINDOW) advance_low advance_high
    set stage_delay $::env(SRAM_DELAY_PS)
    set lengths [dict create]
    set retry [sram_macros]
    for {set pass 1} {$pass <= 4 && [llength $retry]} {incr pass} {
        foreach inst $retry {
            set name [$inst getName]
            lassign [register_spread [dict get $macro_clocks $name] slow] mean
            set clock [macro_arrival $inst slow]
            set extra [expr {$mean - $clock - $::env(SRAM_ADVANCE_TARGET)}]
            set length [expr {max(0, [llength [dict get $chains $name]] + round($extra / $stage_delay))}]
            set_chain $inst $length
        }
        estimate_parasitics -placement

        set retry {}
        foreach inst [sram_macros] {
            set name [$inst getName]
            lassign [register_spread [dict get $macro_clocks $name] slow] mean low high
            lassign [register_spread [dict get $macro_clocks $name] fast] fast_mean
            set clock      [macro_arrival $inst slow]
            set fast_clock [macro_arrival $inst fast]
            if {$clock eq {} || $mean eq {} || $fast_clock eq {} || $fast_mean eq {}} {
                error "cts: no clk arrival at $name or its capture registers"
            }
            set advance      [expr {$mean - $clock}]
            set fast_advance [expr {$fast_mean - $fast_clock}]
            puts [format "cts: pass %d %-50s chain %2d, advance %6.1f ps (fast %6.1f), capture registers %6.1f to %6.1f ps" \
                      $pass [string map {\\ {}} $name] [llength [dict get $chains $name]] $advance $fast_advance \
                      [expr {$low - $clock}] [expr {$high - $clock}]]
            if {$fast_advance < $advance_low + 25 || $advance > $advance_high - 15} {
                lappend retry $inst
            }
        }
    }

    report_sram_advance $::env(BUILD_DIR)/reports/4_3_sram_advance.txt $macro_clocks $launch_clocks
    write_stage 4_3_sram_advance.odb
    exit
}

# -----------------------------------------------------------------------------
# Timing repair on the built tree
# -----------------------------------------------------------------------------

# Port budgets follow the tree, so the SDC is read with the tree built:
# at_mean_arrival then gives a reference pin in place of the bare clock.
set ::clock_tree_built 1
load_stage 4_3_sram_advance.odb $::env(FLOW_SDC) {estimate_parasitics -placement}
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

set macro_clocks  [dict create]
set launch_clocks [dict create]
foreach inst [sram_macros] {
    dict set macro_clocks  [$inst getName] [macro_registers $inst capture]
    dict set launch_clocks [$inst getName] [macro_registers $inst launch]
}

# The flow SDC leaves scan_en and test_mode free, so hold repair at the fast
# corner covers the shift and capture paths along with the functional ones.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN) -max_buffer_percent 40

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_stage_timing 4_cts
report_stage_area 4_cts
report_sram_advance $::env(BUILD_DIR)/reports/4_cts_sram.txt $macro_clocks $launch_clocks
report_clock_skew -setup -digits 1 > $::env(BUILD_DIR)/reports/4_cts_clock.txt
report_clock_skew -hold -digits 1 >> $::env(BUILD_DIR)/reports/4_cts_clock.txt
report_clock_latency -digits 1 >> $::env(BUILD_DIR)/reports/4_cts_clock.txt

write_stage 4_cts.odb
