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

# The register tree of clk is built by flow/clock_tree.py from the register
# map. The tree builder makes only the pclk side here: the test clock mux's
# output and the nets behind the APB clock gates, listed by that script.
if {$step eq "tree"} {
    load_stage 4_0_clock_tree.odb $::env(FLOW_SDC)
    set_dont_use $::env(PLACE_DONT_USE)

    # Placed chains
    set block [ord::get_db_block]
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        if {[$block findInst scan_out_gate_$chain] eq "NULL"} {
            error "cts: 3_place.odb has no stitched scan chain $chain; run flow/scan_stitch.py before detailed placement"
        }
    }

    set listing [open $::env(BUILD_DIR)/pclk_nets.txt]
    set nets [string trim [read $listing]]
    close $listing
    if {![llength $nets]} {
        error "cts: no pclk nets listed by flow/clock_tree.py"
    }

    set vt $::env(CLOCK_VT)
    clock_tree_synthesis \
        -clk_nets                     $nets \
        -root_buf                     BUFx12_ASAP7_75t_$vt \
        -buf_list                     [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
        -sink_clustering_enable \
        -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
        -repair_clock_nets

    # Wide SRAM branch
    # The branch runs up to 400 um from the port in 100 um segments. Routed at
    # minimum width, mostly on M5, each segment's wire took about 30 ps at
    # every corner while its repeater took 20, so the far banks kept only
    # 5.8 ps of advance at FF (run 18). The root and repeater nets are routed
    # at the kit's next legal width on M5 to M7, with the spacing that width
    # needs, which cuts their resistance about five times. M4 keeps the
    # minimum width: wide on M4, the pin-access vias from M3 left
    # non-rectangular M4 shapes that the router could not clear (run 20).
    # The rule is a setting, off by default (run 21).
    if {$::env(TREE_SRAM_WIDE)} {
        create_ndr -name sram_clock_wide \
            -width   {M5 0.120 M6:M7 0.160} \
            -spacing {M5:M7 0.072}
        set wide 0
        foreach net [$block getNets] {
            if {[regexp {^sram_clock_(root|repeater_[0-9]+_[0-9]+)_net$} [$net getName]]} {
                assign_ndr -ndr sram_clock_wide -net [$net getName]
                incr wide
            }
        }
        set rule [$block findNonDefaultRule sram_clock_wide]
        set layer [[ord::get_db_tech] findLayer M5]
        if {!$wide || [[$rule getLayerRule $layer] getWidth] != [ord::microns_to_dbu 0.120]} {
            error "cts: the wide rule is not on the SRAM branch"
        }
        puts "cts: $wide SRAM branch nets on the wide rule"
    }

    write_stage 4_1_cts_tree.odb
    exit
}

# -----------------------------------------------------------------------------
# Register tree balance
# -----------------------------------------------------------------------------

# Each middle buffer of the register tree feeds a group of registers. A group
# whose mean arrival at the slow corner is more than the balance window ahead
# of the latest group's gets pad buffers in front of it, up to that window.
# The SRAM branch is built by then, so the step can also give the registers
# around the far macros their advance.
# Padding every group up to the latest would cost the window again in mean
# insertion delay. The pads are an OpenDB edit, so they are made in a session
# of their own (EST-0104).
if {$step eq "balance"} {
    load_stage 4_1_cts_tree.odb $::env(FLOW_SDC)
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]

    proc group_registers {inst} {
        set pins {}
        foreach leaf [[[$inst findITerm Y] getNet] getITerms] {
            if {![$leaf isInputSignal]} continue
            foreach sink [[[[$leaf getInst] findITerm Y] getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
                }
            }
        }
        return $pins
    }

    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[string match clock_middle_* [$inst getName]]} {
            dict set groups [$inst getName] [group_registers $inst]
        }
    }

    # The test clock mux's driver feeds the APB registers, which the flow SDC
    # clocks by clk as well as pclk, since test_mode is free. Their mean is
    # padded to the register groups' mean, and they do not set the latest
    # arrival: the tree after the mux is wider than the window, and paths
    # between them and the clk registers need hold repair on either side.
    set apb_registers {}
    foreach pin [get_pins -hierarchical */CLK] {
        set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
        if {[lsearch $names pclk] >= 0 && [lsearch $names clk] >= 0
            && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend apb_registers $pin
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clock_mux_driver_* [$inst getName]]} {
            dict set groups [$inst getName] $apb_registers
        }
    }

    set sources [dict create]
    set chains  [dict create]
    foreach name [dict keys $groups] {
        set inst [$block findInst $name]
        dict set sources $name [[$inst findITerm A] getNet]
        dict set chains  $name {}
    }
    proc set_pads {name length} {
        upvar 1 sources sources chains chains block block pad_master pad_master
        foreach cell [dict get $chains $name] {
            set output [[$cell findITerm Y] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
        }
        set inst [$block findInst $name]
        set pin  [$inst findITerm A]
        $pin disconnect
        lassign [$inst getLocation] x y
        set net   [dict get $sources $name]
        set cells {}
        for {set stage 0} {$stage < $length} {incr stage} {
            set cell [odb::dbInst_create $block $pad_master clock_pad_${name}_$stage]
            set next [odb::dbNet_create $block clock_pad_net_${name}_$stage]
            $next setSigType CLOCK
            $cell setLocation [expr {$x - [$pad_master getWidth] * ($stage + 1)}] $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $next
            lappend cells $cell
            set net $next
        }
        $pin connect $net
        dict set chains $name $cells
    }

    # The far banks' SRAM branch reaches them at most about 90 ps ahead of
    # their registers at the slow corner, which leaves under 30 ps at the fast
    # one. A group of which a quarter or more are one macro's capture
    # registers is therefore padded up to the macro's arrival plus the advance
    # floor, but never more than the advance allowance past the latest group,
    # so that the skew stays within its limit. The write buffer, which
    # captures a few bits of every macro, is left alone: padded, it took
    # 4,300 hold buffers from the APB registers that feed it in test mode.
    set floors [dict create]
    set owner  [dict create]
    dict for {name pins} $groups {
        dict set floors $name 0.0
        foreach pin $pins {
            dict set owner [get_full_name $pin] $name
        }
    }
    foreach inst [sram_macros] {
        set floor [expr {[macro_arrival $inst slow] + $::env(CLOCK_ADVANCE_FLOOR)}]
        set counts [dict create]
        foreach pin [macro_registers $inst capture] {
            set key [get_full_name $pin]
            if {[dict exists $owner $key]} {
                dict incr counts [dict get $owner $key]
            }
        }
        dict for {name count} $counts {
            if {4 * $count >= [llength [dict get $groups $name]]} {
                dict set floors $name [expr {max([dict get $floors $name], $floor)}]
            }
        }
    }

    # Passes
    set pad_delay $::env(CLOCK_PAD_PS)
    for {set pass 0} {$pass <= 3} {incr pass} {
        set means [dict create]
        set all {}
        foreach name [dict keys $groups] {
            lassign [register_spread [dict get $groups $name] slow] mean low high
            if {$mean eq {}} {
                error "cts: no clk arrival at the registers of $name"
            }
            dict set means $name $mean
            lappend all $low $high
        }
        set latest [tcl::mathfunc::max {*}[lmap name [dict keys $means] {
            expr {[string match clock_mux_driver_* $name] ? 0.0 : [dict get $means $name]}
        }]]
        # The first pass's latest group is the reference, so that groups
        # padded past it do not raise the target pass by pass.
        if {$pass == 0} {
            set reference $latest
        }
        set target [expr {$reference - $::env(CLOCK_BALANCE_WINDOW)}]
        puts [format "cts: balance pass %d, registers %.1f to %.1f ps, group means %.1f to %.1f ps" $pass \
                  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
                  [tcl::mathfunc::min {*}[dict values $means]] $latest]
        if {$pass == 3} break
        set changed 0
        set register_means [lmap name [dict keys $means] {
            if {[string match clock_mux_driver_* $name]} continue
            dict get $means $name
        }]
        set middle [expr {[tcl::mathop::+ {*}$register_means] / [llength $register_means]}]
        foreach name [dict keys $groups] {
            set goal [expr {min($reference + $::env(CLOCK_ADVANCE_ALLOWANCE), max($target, [dict get $floors $name]))}]
            if {[string match clock_mux_driver_* $name]} {
                set goal $middle
            }
            set lag  [expr {$goal - [dict get $means $name]}]
            set length [llength [dict get $chains $name]]
            set extra [expr {$lag > 0 ? int($lag / $pad_delay) : ($lag < -$pad_delay ? -1 : 0)}]
            if {$extra != 0 && $length + $extra >= 0} {
                set_pads $name [expr {$length + $extra}]
                incr changed
            }
        }
        if {!$changed} break
        estimate_parasitics -placement
    }

    set pads 0
    foreach name [dict keys $chains] {
        incr pads [llength [dict get $chains $name]]
    }
    puts "cts: $pads pad buffers in front of [dict size $groups] groups"
    write_stage 4_1_cts_balance.odb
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
    load_stage 4_1_cts_balance.odb $::env(FLOW_SDC)
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set vt $::env(CLOCK_VT)
    set delay_master [[ord::get_db] findMaster $::env(SRAM_DELAY_CELL)]

    # The macro's clock pin takes 25 fF, on which a BUFx2 gave 78 ps of slew
    # at the typical corner, so the last cell of each chain is stronger.
    set drive_master [[ord::get_db] findMaster $::env(SRAM_DRIVE_CELL)]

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
        upvar 1 sources sources chains chains block block delay_master delay_master drive_master drive_master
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
            set master [expr {$stage == $length - 1 ? $drive_master : $delay_master}]
            set cell [odb::dbInst_create $block $master sram_delay_${base}_$stage]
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
