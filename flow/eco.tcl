# =============================================================================
# eco.tcl
# Post-route repair by corner, incremental reroute
# =============================================================================

source flow/reports.tcl

set step   $::env(ECO_STEP)
set build  $::env(BUILD_DIR)
set report $build/reports
set rules  $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef   $build/5_3_eco_routed.spef
file mkdir $report

set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Parasitics of the routed database
# -----------------------------------------------------------------------------

# extract_parasitics rewrites the wires of nearly every net (72,271 of 72,438
# on the development database) and drops the router's patches. A detailed
# route over such wires starts from about a million violations, so the
# routed database is extracted in a session of its own and never written.
if {$step eq "extract"} {
    read_db $build/5_route.odb
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    exit
}

# -----------------------------------------------------------------------------
# Netlist and placement snapshots
# -----------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# The threshold-voltage variants of a cell share one layout, so a swap
# between them leaves the routed wires valid.
proc master_shape {master} {
    global shapes
    set name [$master getName]
    if {![info exists shapes($name)]} {
        set shape [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shape [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        foreach box [$master getObstructions] {
            lappend shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        set shapes($name) $shape
    }
    return $shapes($name)
}

proc cell_state {inst} {
    return [list [master_shape [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}

proc snapshot {} {
    global cells_before nets_before
    set cells_before [dict create]
    set nets_before  [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets_before [$net getName] [net_pins $net]
        }
    }
}

proc changed_cells {} {
    global cells_before
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# -----------------------------------------------------------------------------
# Legalization and wires of the edited nets
# -----------------------------------------------------------------------------

# Every cell whose footprint the repair left alone is locked, so that the
# legalizer moves only new and resized cells and the wires of the rest stay
# valid. The incremental global route gives the moved cells' nets guides.
proc legalize {{edits {}}} {
    global cells_before
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $cells_before $name] 0 0] == [[$inst getMaster] getWidth]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    uplevel #0 $edits
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    global_route -end_incremental
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        return 1
    }
    return 0
}

# A net loses its wire when its pins changed or when one of its cells moved
# or took another layout; the detailed route reroutes exactly those nets.
# The resizer and the incremental global route already drop the wires of
# the nets they touch, so this only catches what they leave behind.
proc destroy_edited_wires {} {
    global nets_before
    set changed [changed_cells]
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set stale [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$stale} {
                break
            }
            set stale [dict exists $changed [[$iterm getInst] getName]]
        }
        if {$stale} {
            incr destroyed [destroy_wire $net]
        }
    }
    return [list [dict size $changed] $destroyed]
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching port needs a buffer of its own. The scan ports, stitched
# after placement, met flops and the scan_out gates directly, and timing
# repair does not add one, so each bare port gets a buffer at its pin.
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc buffer_bare_ports {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set count  0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] == $input && ![is_buffer [$iterm getInst]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set master [[ord::get_db] findMaster [expr {$input ? $::env(ECO_INPUT_BUFFER) : $::env(ECO_OUTPUT_BUFFER)}]]
        set buffer [odb::dbInst_create $block $master port_buffer_$count]
        set inner  [odb::dbNet_create $block port_buffer_net_$count]
        set box    [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {$input} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            $bterm disconnect
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        incr count
    }
    puts "eco: $count ports buffered"
}

# -----------------------------------------------------------------------------
# Hold delay on the test-only legs
# -----------------------------------------------------------------------------

# Capture and shift clock every register at the 10 ns test period, so
# hold repair there sees no setup limit on logic that func and mbist share.
# In these modes the delay goes on the leg only a test mode uses: the scan
# input of a flop, or a pin that times nothing once test_mode and scan_en
# take their func values, such as an SRAM wrapper's read bypass. An
# endpoint with no such leg gets its delay on a net of its own at the
# endpoint pin.
proc is_scan_input {pin} {
    set cell [get_cells -of_objects $pin]
    return [expr {[get_property $pin lib_pin_name] eq "SI"
                  && [string match SDF* [get_property $cell ref_name]]}]
}

proc test_only_pins {pins} {
    set ports [get_ports {test_mode scan_en}]
    set values {}
    foreach port $ports {
        lappend values [sta::pin_case_logic_value [sta::get_port_pin $port]]
    }
    set_case_analysis 0 $ports
    set legs {}
    foreach pin $pins {
        if {[get_property $pin slack_max] eq "INF"} {
            lappend legs [get_full_name $pin]
        }
    }
    foreach port $ports value $values {
        if {$value in {0 1}} {
            set_case_analysis $value $port
        } else {
            unset_case_analysis $port
        }
    }
    return $legs
}

proc hold_paths {margin} {
    return [find_timing_paths -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin]
}

# The leg is the test-only input pin nearest the endpoint. The paths are
# read out first, since a change of case analysis invalidates them.
proc hold_legs {paths} {
    set walks {}
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set walk {}
        foreach point [lreverse [get_property $path points]] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
                lappend walk [get_full_name $pin]
            }
        }
        lappend walks [list [get_full_name $endpoint] [is_scan_input $endpoint] $walk]
    }
    set candidates {}
    foreach walk $walks {
        lappend candidates {*}[lindex $walk 2]
    }
    set test_only [test_only_pins [get_pins [lsort -unique $candidates]]]
    set legs {}
    foreach walk $walks {
        lassign $walk endpoint scan pins
        set leg $endpoint
        if {!$scan} {
            foreach pin $pins {
                if {$pin in $test_only} {
                    set leg $pin
                    break
                }
            }
        }
        dict set legs $leg 1
    }
    return [dict keys $legs]
}

# Each buffer drives the leg pin alone, so the driver's other loads keep
# their timing. The buffers are OpenDB edits: insert_buffer legalizes each
# one at once and crashed in the detailed placer (SIGFPE in pointOffMacro).
proc delay_leg {name margin} {
    global leg_buffers
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]

    # An output port's hold is the port buffer's, left to the bare-port step.
    if {![llength [get_pins -quiet $name]]} {
        return 0
    }
    set pin    [get_pins $name]
    set iterm  [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set count 0
    while {[get_property $pin slack_min] < $margin && $count < $::env(ECO_LEG_BUFFERS)} {
        while {[$block findInst test_hold_[incr leg_buffers]] ne "NULL"} {}
        set net    [$iterm getNet]
        set buffer [odb::dbInst_create $block $master test_hold_$leg_buffers]
        set inner  [odb::dbNet_create $block test_hold_net_$leg_buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        incr count
    }
    return $count
}

proc delay_test_legs {margin} {
    set total 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set paths [hold_paths $margin]
        if {![llength $paths]} {
            break
        }
        set legs [hold_legs $paths]
        set added 0
        foreach leg $legs {
            incr added [delay_leg $leg $margin]
        }
        puts "eco: pass $pass, [llength $paths] endpoints, [llength $legs] legs, $added buffers"
        incr total $added
        if {!$added} {
            break
        }
    }
    return $total
}

# -----------------------------------------------------------------------------
# Added cells
# -----------------------------------------------------------------------------

# One line per new cell: its master, its place in microns, the block and
# the pins at the end of its buffer chain, and the pins it drives.
proc output_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [lsearch -all -inline -not -exact [net_pins [$iterm getNet]] \
                        "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return {}
}

proc chain_ends {inst} {
    global cells_before
    set ends {}
    foreach load [output_loads $inst] {
        set next [[ord::get_db_block] findInst [lindex [split $load /] 0]]
        if {$next ne "NULL" && ![dict exists $cells_before [$next getName]] && [is_buffer $next]} {
            lappend ends {*}[chain_ends $next]
        } else {
            lappend ends $load
        }
    }
    return $ends
}

proc report_added_cells {stage} {
    global cells_before
    set channel [open $::env(BUILD_DIR)/reports/${stage}_cells.txt w]
    puts $channel [format "%-22s %-20s %9s %9s  %-36s %s" cell master x_um y_um block "leg pins (drives)"]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]} {
            continue
        }
        set ends  [string map {\\ ""} [chain_ends $inst]]
        set cell  [lindex [split [lindex $ends 0] /] 0]
        set block [expr {[string first . $cell] < 0 ? "top" : [regsub {\.[^.]*$} $cell ""]}]
        lassign [$inst getLocation] x y
        puts $channel [format "%-22s %-20s %9.3f %9.3f  %-36s %s (%s)" $name [[$inst getMaster] getName] \
                           [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $block \
                           [join $ends " "] [join [string map {\\ ""} [output_loads $inst]] " "]]
        incr count
    }
    close $channel
    puts "eco: $stage added $count cells"
}

# -----------------------------------------------------------------------------
# Repair sessions
# -----------------------------------------------------------------------------

# Each repair session sees one corner and one mode, as sign-off times them;
# with both corners loaded the key_* hold paths came out 2 ps better than in
# sign-off. The mode's SDC is read after the parasitics, because
# at_mean_arrival picks the port budgets' reference pin from the loaded
# clock nets.
proc load_session {database corner mode} {
    global spef
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    suppress_message STA 1140
    suppress_message STA 1111
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty $lib
    }
    read_db $::env(BUILD_DIR)/$database

    # Nets edited by an earlier session no longer match the routed
    # extraction and keep only the parasitics of their remaining pins.
    suppress_message STA 1648
    suppress_message STA 1650
    suppress_message STA 1651
    read_spef $spef
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_dont_use $::env(PLACE_DONT_USE)

    # repair_design does not set the parasitics source on a routed design, and
    # repair_timing sets it only while every net still has its wire, so after
    # the first buffer both fell back to wire load models (EST-0027).
    est::set_parasitics_src detailed_routing

    # The resizer buffers along the global route, which a fresh session holds
    # only once the guides are read back from the database; without them
    # repair_design crashed in getPinGridPositions.
    if {![grt::have_routes]} {
        error "eco: no global route guides in $database"
    }
}

proc report_session {stage} {
    set file $::env(BUILD_DIR)/reports/${stage}_timing.txt
    report_stage_timing $stage
    report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded >> $file
    report_check_types -max_slew -violators > $file.slew
    set channel [open $file.slew]
    set slews [regexp -all -line {VIOLATED} [read $channel]]
    close $channel
    file delete $file.slew
    puts [format "%s: %d max transition violations" $stage $slews]
}

# Nets without wires are routed from their guides; one with neither would
# stay open, so the stage stops.
proc check_guides {} {
    set unrouted 0
    set unguided {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr unrouted
        if {![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    puts "eco: $unrouted nets to route, [llength $unguided] without guides"
    if {[llength $unguided]} {
        error "eco: nets without guides: [lrange $unguided 0 9]"
    }
}

# Nets made or edited in a session have no parasitics, since the source is
# the routed extraction, so the resizer passes any new wire however long.
# Each such net is cut to the length limit while every other net is held.
proc limit_edited_wires {} {
    global nets_before
    set held {}
    set edited 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        } else {
            incr edited
        }
    }
    puts "eco: $edited edited nets, limit $::env(ECO_MAX_WIRE_LENGTH) um"
    repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) \
        -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    foreach net $held {
        $net setDoNotTouch 0
    }
}

proc finish_session {stage} {
    lassign [destroy_edited_wires] cells nets
    puts "eco: $stage changed $cells cells and removed the wires of $nets nets"
    check_guides
    report_session ${stage}_repaired
    write_db $::env(BUILD_DIR)/5_3_eco.odb
}

# Slow corner, functional mode
# The fillers go first, so that new and resized cells find room next to
# their place; the route session fills again before routing.
if {$step eq "setup"} {
    load_session 5_route.odb slow $::env(ECO_MODE)
    report_session 5_3_eco_setup_before
    remove_fillers
    snapshot

    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    limit_edited_wires
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100

    # The port buffers are OpenDB edits, which the incremental global route
    # sees only inside its bracket; made before it, their nets got no guides.
    # Design repair runs again for the wires they drive.
    legalize {
        buffer_bare_ports
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
        limit_edited_wires
    }
    report_added_cells 5_3_eco_setup
    finish_session 5_3_eco_setup
    exit
}

# One corner and one mode per session
# Each session repairs only what its mode fails at its corner, with a small
# margin. The scan_in paths of shift and capture missed hold at SS and TT by
# up to 33 ps after repair at FF alone (run 10). Their registers' clock lags
# the port budgets' reference register, and the lag grows with cell delay. The flow SDC with a 20 ps
# margin had asked for 1,833 buffers, most on scan enable paths that no
# sign-off mode times.
if {$step eq "hold"} {
    set mode   $::env(ECO_MODE)
    set corner $::env(ECO_CORNER)
    load_session 5_3_eco.odb $corner $mode
    report_session 5_3_eco_hold_${mode}_${corner}_before
    snapshot

    set endpoints [llength [hold_paths $::env(ECO_HOLD_MARGIN)]]
    puts "eco: $mode has $endpoints hold endpoints below $::env(ECO_HOLD_MARGIN) ps"
    if {$endpoints && $mode in $::env(ECO_TEST_MODES)} {
        legalize {
            puts "eco: [delay_test_legs $::env(ECO_HOLD_MARGIN)] buffers on test legs"
        }
    } elseif {$endpoints} {
        # func at FF asks for about 1,300 buffers, and the resizer stops with
        # an error at its cap, which 1% of the instances put at 722 (run 28).
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 3
        legalize
    }
    report_added_cells 5_3_eco_hold_${mode}_$corner
    finish_session 5_3_eco_hold_${mode}_$corner
    exit
}

# Slow corner, func and mbist after the last hold session
# Only threshold-voltage swaps, which keep every cell's layout and wires, so
# the session reads the same timing as the next load of its database. The
# setup session's moves and buffers read func setup at SS as +27.2 ps in
# their own session and +4.5 ps once reloaded (run 11's recipe). No buffer
# is removed, and a hold miss left at this corner is repaired again.
if {$step eq "retime"} {
    set mode $::env(ECO_MODE)
    load_session 5_3_eco.odb slow $mode
    report_session 5_3_eco_retime_${mode}_before
    snapshot

    set endpoints [llength [find_timing_paths -path_delay max -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]]
    puts "eco: $mode has $endpoints setup endpoints below $::env(ECO_SETUP_MARGIN) ps"
    if {$endpoints} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap \
            -skip_buffer_removal
        if {[llength [hold_paths 0]]} {
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 3
        }
        legalize
    }
    report_added_cells 5_3_eco_retime_$mode
    finish_session 5_3_eco_retime_$mode
    exit
}

# -----------------------------------------------------------------------------
# Detailed route of the edited nets
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $build/5_3_eco.odb
set block [ord::get_db_block]

# Fill before routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Each attempt is a session of its own. In run 24 a second detailed_route
# in the session whose first one had stopped at DRT-1231 stalled at 276
# markers on hold buffer pins, and rerouting the nets at the markers gave
# the same 276 in the same places, as if the router kept the failed call's
# state. A failed attempt therefore lists what the next one reroutes and
# exits with status 3, and make starts the next attempt afresh from the
# unrouted database.
set reroute_file $build/5_3_eco_reroute.txt
set reroute {}
if {[file exists $reroute_file]} {
    set channel [open $reroute_file]
    set reroute [split [string trim [read $channel]] \n]
    close $channel
}

proc retry {entries reason} {
    set channel [open $::reroute_file a]
    foreach entry $entries {
        puts $channel $entry
    }
    close $channel
    puts "eco: $reason, next attempt reroutes [llength $entries] more entries"
    exit 3
}

# Earlier attempts' nets
# With "all" listed, every signal net loses its wire and is routed again
# from its guides, as the detailed route stage did from the global route.
set listed {}
foreach entry $reroute {
    if {$entry ne "all"} {
        dict set listed [lindex $entry 1] 1
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ("all" in $reroute || [dict exists $listed [$net getName]])} {
        incr destroyed [destroy_wire $net]
    }
}
puts "eco: route attempt $::env(ECO_ROUTE_ATTEMPT), [llength $reroute] entries from earlier attempts, $destroyed wires removed"

check_guides

proc pin_nets {output} {
    set entries {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            puts "eco: DRT-1231 at $pin on net [[$iterm getNet] getName]"
            lappend entries [list net [[$iterm getNet] getName]]
        }
    }
    return $entries
}

proc route {} {
    utl::teeStringBegin
    set failed [catch {detailed_route \
                           -output_drc            $::report/5_3_eco_drc.rpt \
                           -droute_end_iter       $::env(DETAIL_ROUTE_ITERATIONS) \
                           -drc_report_iter_step  10 \
                           -verbose               1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set entries [pin_nets $output]
        if {![llength $entries]} {
            error $message
        }

        # A pin whose net an earlier attempt already rerouted sends the next
        # attempt back to the guides for every net, once.
        set repeated 0
        foreach entry $entries {
            if {$entry in $::reroute} {
                set repeated 1
            }
        }
        if {$repeated && "all" in $::reroute} {
            error $message
        }
        if {$repeated} {
            lappend entries all
        }
        retry $entries "detailed route stopped at DRT-1231"
    }
}

# With most nets still wired the router works incrementally: iterations 0 to
# 2 route only the nets without wires. Each of them still visits the whole
# die, which took 28 minutes and 28 GB with 4 threads on the development
# database.
#
# An ECO route can stop at DRT-1231 on a pin of an untouched net whose
# access no longer holds next to a moved cell. That net loses its wire as
# well in the next attempt.
route

proc route_violations {file} {
    if {![file exists $file]} {
        return {0 {}}
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
            if {$name ni {VDD VSS} && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    return [list [regexp -all -line {^\s*violation type:} $text] $nets]
}

# Cleanup rounds
# The nets at the remaining markers lose their wires and are routed again
# from their guides, in this session, after a route that ended normally.
lassign [route_violations $report/5_3_eco_drc.rpt] violations nets
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
    set destroyed 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            incr destroyed [destroy_wire $net]
        }
    }
    puts "eco: cleanup round $round, $violations violations, $destroyed nets rerouted"
    route
    lassign [route_violations $report/5_3_eco_drc.rpt] violations nets
}

# Full reroute
# Markers that survive the cleanup rounds send the next attempt back to the
# guides for every net, once.
if {$violations > 0 && "all" ni $reroute} {
    file copy -force $report/5_3_eco_drc.rpt $report/5_3_eco_drc_incremental.rpt
    retry {all} "$violations routing violations after the cleanup rounds"
}
puts "eco: $violations routing violations"
check_antennas -report_file $report/5_3_eco_antennas.rpt

write_db $build/5_eco.odb
if {$violations > 0} {
    error "eco: $violations routing violations, see $report/5_3_eco_drc.rpt"
}

# -----------------------------------------------------------------------------
# Timing on fresh extraction
# -----------------------------------------------------------------------------

# The flow SDC leaves test_mode free and so reports the scan enable paths in
# hold that no sign-off mode times; these lines are for trend only.
extract_parasitics -ext_model_file $rules
write_spef $build/5_3_eco_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_final.spef
}
set_case_analysis 0 [get_ports test_mode]
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
report_stage_timing 5_3_eco_after
report_stage_area   5_3_eco
