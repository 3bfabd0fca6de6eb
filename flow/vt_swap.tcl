# =============================================================================
# vt_swap.tcl
# Threshold swaps on the routed database
# =============================================================================

source flow/reports.tcl

set step     $::env(SWAP_STEP)
set mode     $::env(SWAP_MODE)
set corner   $::env(SWAP_CORNER)
set build    $::env(BUILD_DIR)
set database $build/5_4_vt_swap_work.odb
set report   $build/reports

set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

# The parasitics are the ECO route's extraction of the routed database. A
# swap keeps the cell's footprint and pins, so every wire and its extraction
# stay valid, and no net is routed again.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1140
suppress_message STA 1111
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $database
read_spef $build/5_3_eco_final.spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_dont_use $::env(PLACE_DONT_USE)
est::set_parasitics_src detailed_routing

# A swap marks the cell's nets dirty in the global router, which crashed
# (SIGSEGV in addDirtyNet) until the router held the database's guides.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {![grt::have_routes]} {
    error "vt_swap: no global route guides in the routed database"
}

# The worst path of each path group, since the mode's SDC has several
proc worst {kind} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "vt_swap: no $kind path in $::mode at $::corner"
    }
    set slack inf
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

proc masters {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

proc footprint {master} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

# -----------------------------------------------------------------------------
# Swap at SS
# -----------------------------------------------------------------------------

# The ECO's own retiming session judged setup on the parasitics of the
# database before its edits, and sign-off's extraction of the rerouted
# database read 2.6 ps less than zero at SS in func (run 25). Only
# threshold swaps are allowed here, so nothing moves and nothing is routed.
if {$step eq "swap"} {
    set before [masters]
    set setup_before [worst max]
    set hold_before  [worst min]
    puts [format "vt_swap: %s at %s before, setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_before $hold_before]

    if {$setup_before < $::env(SWAP_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(SWAP_SETUP_MARGIN) -sequence vt_swap -skip_buffer_removal
    }

    # The ECO route can lengthen a net past what its driver was sized for,
    # and run 29 left a BUFx2 driving 120 um with six pins over the 320 ps
    # of Liberty at SS. Each such driver takes the SLVT master of its
    # footprint, which keeps its pins and wires.
    with_output_to_variable slew_report {report_check_types -max_slew -violators}
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    puts "vt_swap: $mode at $corner, [dict size $drivers] drivers of nets over the slew limit"
    foreach name [dict keys $drivers] {
        set master [get_property [get_cells $name] ref_name]
        set faster "[footprint $master]_ASAP7_75t_SL"
        if {$master ne $faster && [llength [get_lib_cells -quiet */$faster]]} {
            replace_cell [get_cells $name] $faster
        }
    }
    with_output_to_variable slew_report {report_check_types -max_slew -violators}
    puts "vt_swap: $mode at $corner, [llength [regexp -all -inline -line {\(VIOLATED\)} $slew_report]] pins over the slew limit after the swaps"

    set swaps {}
    dict for {name master} [masters] {
        if {![dict exists $before $name]} {
            error "vt_swap: $name was added"
        }
        set old [dict get $before $name]
        if {$old ne $master} {
            if {[footprint $old] ne [footprint $master]} {
                error "vt_swap: $name went from $old to $master, another footprint"
            }
            lappend swaps "$name $master"
            puts "vt_swap: $name $old -> $master"
        }
    }
    puts [format "vt_swap: %s at %s after %d swaps, setup WNS %.1f ps, hold WNS %.1f ps" \
              $mode $corner [llength $swaps] [worst max] [worst min]]

    # The resizer's swap also removed the wires of the cell's nets (two
    # opens in run 25's sign-off), so this session writes only the list, and
    # vt_apply.py swaps the masters in a database that no tool watches.
    set channel [open $build/5_4_vt_swaps_$mode.txt w]
    puts -nonewline $channel [join $swaps \n]
    close $channel
    exit
}

# -----------------------------------------------------------------------------
# Hold check
# -----------------------------------------------------------------------------

# Faster cells on a setup path shorten its hold as well, so every mode is
# read again at the corner given, and the stage stops on a hold miss.
if {$step eq "check"} {
    set hold  [worst min]
    set setup [worst max]
    puts [format "vt_swap: check %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
    if {$hold < 0} {
        report_checks -path_delay min -digits 1 -format full_clock_expanded
        error "vt_swap: hold WNS [format %.1f $hold] ps in $mode at $corner"
    }
    exit
}

error "vt_swap: unknown step $step"
