# =============================================================================
# views.tcl
# Hand-off views of the final database and their reading
# =============================================================================

set step    $::env(HANDOFF_STEP)
set source  $::env(HANDOFF_FROM)
set handoff $::env(HANDOFF)
file mkdir $handoff/check

set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$step eq "abstract"} {
    read_db $source/6_final.odb
    write_abstract_lef -bloat_occupied_layers $handoff/salvia_pcl.lef
    exit
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The ports' driving cell is left out, because
# write_timing_model would count it into every arc. The model leaves out the
# SDC's derates, the SRAMs' 10% among them.
if {$step eq "liberty"} {
    set corner $::env(CORNER)
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    suppress_message STA 1140
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_db $source/6_final.odb
    read_spef $handoff/salvia_pcl_$corner.spef

    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
    read_sdc constraints/func.sdc
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell

    set_propagated_clock [all_clocks]
    write_timing_model -library_name salvia_pcl_$corner -cell_name salvia_pcl \
        $handoff/salvia_pcl_$corner.lib
    exit
}

# -----------------------------------------------------------------------------
# Ports of the netlist, parasitics and SDC in OpenSTA
# -----------------------------------------------------------------------------

# Port groups
set groups {
    key       {in   {key_*}}
    result    {out  {res_*}}
    apb_in    {in   {apb_sel apb_enable apb_write apb_addr* apb_wdata*}}
    apb_out   {out  {apb_rdata* apb_ready apb_slverr}}
}

# SRAM pins at the far end of the paths through some ports
proc sram_ends {from point} {
    set found 0
    foreach path [find_timing_paths {*}$from -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path $point]
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            incr found
        }
    }
    return $found
}

# The netlist as integration reads it, in the sta binary, one corner and one
# mode a session. The physical-only cells (taps, fillers, decaps) have no
# Liberty and are read as black boxes.
if {$step eq "flat"} {
    set corner $::env(CORNER)
    set mode   $::env(MODE)
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_verilog $handoff/salvia_pcl.v
    link_design salvia_pcl
    read_spef $handoff/salvia_pcl_$corner.spef
    read_sdc $handoff/salvia_pcl_$mode.sdc

    # Worst paths of the mode
    set summary [open $handoff/check/mode_${mode}_$corner.txt w]
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
        puts $summary [format "mode      %-8s %s %s  worst %8.1f ps  %s -> %s" $mode $corner $delay \
                           [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
    }
    close $summary
    if {$mode ne "func"} {
        exit
    }

    # Port groups of func
    # Each group's reference pin comes from the written SDC, and its clock
    # arrival gives the budgets' mean latency.
    set channel [open $handoff/salvia_pcl_func.sdc]
    set constraints [read $channel]
    close $channel

    set table [open $handoff/check/flat_$corner.csv.new w]
    puts $table "corner,group,ports,reference,latency_max_ps,latency_min_ps,setup_ps,setup_pin,hold_ps,hold_pin,sram_ends,min_clock_to_output_ps,max_clock_to_output_ps"
    set report $handoff/check/flat_$corner.txt
    file delete $report
    dict for {group entry} $groups {
        lassign $entry direction pattern
        set ports [get_ports $pattern]
        set first [get_full_name [lindex $ports 0]]
        set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
        set reference ""
        foreach line [split $constraints \n] {
            if {[string match "$command *" $line] && [string first "\[get_ports \{$first\}\]" $line] >= 0
                && [regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> reference]} {
                break
            }
        }
        if {$direction eq "in"} {
            set from  [list -from $ports]
            set point endpoint
        } else {
            set from  [list -to $ports]
            set point startpoint
        }

        # Worst slack, its register and the port's arrival on that path
        set values {}
        set arrivals {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths {*}$from -path_delay $delay -sort_by_slack] 0]
            lappend values [format %.1f [get_property $path slack]] \
                [get_full_name [get_property $path $point]]
            lappend arrivals [format %.1f [get_property [lindex [get_property $path points] end] arrival]]
        }
        if {$direction eq "in"} {
            set arrivals {"" ""}
        }

        # The reference pin's clock arrival is read once timing is updated;
        # before that, sta crashes on the property.
        set late  ""
        set early ""
        if {$reference ne ""} {
            set late  [format %.1f [get_property [get_pins $reference] arrival_max_rise]]
            set early [format %.1f [get_property [get_pins $reference] arrival_min_rise]]
        }
        puts $table [join [list $corner $group [llength $ports] $reference $late $early {*}$values \
                               [sram_ends $from $point] [lindex $arrivals 1] [lindex $arrivals 0]] ,]

        foreach delay {max min} {
            set channel [open $report a]
            puts $channel "== $group, [expr {$delay eq {max} ? {setup} : {hold}}]"
            close $channel
            report_checks {*}$from -path_delay $delay -format full_clock_expanded -digits 1 >> $report
        }
    }
    close $table

    # Earliest and latest clock pins of clk, which the view's clock tree
    # paths stand for
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival ne "" && [string is double $arrival]} {
            lappend pins [list $arrival [get_property $pin arrival_max_rise] [get_full_name $pin] \
                              [get_property [$pin instance] ref_name]]
        }
    }
    set pins [lsort -real -index 0 $pins]
    set channel [open $report a]
    puts $channel "== clk pins: [llength $pins]"
    puts $channel "earliest  [lindex $pins 0]"
    puts $channel "latest    [lindex [lsort -real -index 1 $pins] end]"
    close $channel
    file rename -force $handoff/check/flat_$corner.csv.new $handoff/check/flat_$corner.csv
    exit
}

# -----------------------------------------------------------------------------
# Abstract and timing views in a small OpenROAD session
# -----------------------------------------------------------------------------

# The block stands in a top of its own, each port wired straight to a top
# port, with zero port delays, so that each slack is the Liberty's arc. The
# budgets' latency and uncertainty are added afterwards.
if {$step eq "check"} {
    set corners $::env(HANDOFF_CORNERS)
    read_lef $::env(TECH_LEF)
    read_lef $handoff/salvia_pcl.lef
    set master [[ord::get_db] findMaster salvia_pcl]
    set output [open $handoff/check/views.txt w]
    set failures {}

    # Abstract
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set layers {}
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend signals [$mterm getName] [string tolower [$mterm getIoType]]
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        lappend obstructions [[$box getTechLayer] getName]
    }
    puts $output [format "abstract  %s  %.3f x %.3f um  class %s  %d signal pins  supplies %s" \
                      [$master getName] $width $height [$master getType] [expr {[llength $signals] / 2}] \
                      [lsort $supplies]]
    puts $output "abstract  pin shapes by layer  $layers"
    puts $output "abstract  obstruction layers   [lsort -unique $obstructions]"

    # Layout
    set channel [open $handoff/check/gds.txt]
    lassign [read $channel] top gds_width gds_height cells
    close $channel
    puts $output [format "gds       %s  %.3f x %.3f um  %d cells" $top $gds_width $gds_height $cells]
    if {$top ne [$master getName] || abs($gds_width - $width) > 0.001 || abs($gds_height - $height) > 0.001} {
        lappend failures "the layout's top cell $top ($gds_width x $gds_height um) differs from the abstract"
    }

    # Liberty
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $handoff/salvia_pcl_$corner.lib
    }

    # Pins of both views
    foreach corner $corners {
        set cell [get_lib_cells salvia_pcl_$corner/salvia_pcl]
        set missing {}
        foreach {name direction} $signals {
            set port [get_lib_pins -quiet salvia_pcl_$corner/salvia_pcl/$name]
            if {$port eq "" || [get_property $port direction] ne $direction} {
                lappend missing $name
            }
        }
        puts $output [format "liberty   %s  area %.1f um2  pins missing or turned against the abstract: %s" \
                          $corner [get_property $cell area] [expr {$missing eq "" ? "none" : $missing}]]
        if {$missing ne ""} {
            lappend failures "$corner view lacks [llength $missing] pins of the abstract"
        }
    }

    # Top around the block
    set buses {}
    foreach {name direction} $signals {
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        if {![dict exists $buses $name] || $bit > [lindex [dict get $buses $name] 1]} {
            dict set buses $name [list $direction $bit]
        }
    }
    set verilog [open $handoff/check/handoff_top.v w]
    puts $verilog "module handoff_top ([join [dict keys $buses] {, }]);"
    dict for {name entry} $buses {
        lassign $entry direction bit
        set range [expr {$bit >= 0 ? "\[$bit:0\] " : ""}]
        puts $verilog "  [expr {$direction eq {input} ? {input} : {output}}] $range$name;"
    }
    set connections {}
    foreach name [dict keys $buses] {
        lappend connections ".$name\($name\)"
    }
    puts $verilog "  salvia_pcl u_block ([join $connections {, }]);"
    puts $verilog "endmodule"
    close $verilog
    read_verilog $handoff/check/handoff_top.v
    link_design handoff_top

    # The clocks are propagated, as the chip's are. With ideal clocks OpenSTA
    # takes the view's clock tree paths out of every arc, and with several
    # corners loaded it takes them from the first corner's view for all.
    create_clock -name clk  -period 1000  [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_load 4  [all_outputs]
    set_load 10 [get_ports res_*]
    dict for {group entry} $groups {
        lassign $entry direction pattern
        set clock [expr {[string match apb* $group] ? "pclk" : "clk"}]
        if {$direction eq "in"} {
            set_input_delay -clock $clock 0 [get_ports $pattern]
        } else {
            set_output_delay -clock $clock 0 [get_ports $pattern]
        }
    }

    # Flat figures of the same corner
    set flat {}
    foreach corner $corners {
        set channel [open $handoff/check/flat_$corner.csv]
        gets $channel
        while {[gets $channel line] >= 0} {
            set fields [split $line ,]
            dict set flat $corner [lindex $fields 1] $fields
        }
        close $channel
    }

    # Arcs against the budgets
    # The budgets are the specification's, with the func constraints'
    # uncertainty; each counts from its reference pin's clock arrival.
    set longest {}
    set setup_uncertainty 30
    set hold_uncertainty  10
    set budgets {
        key       1000   400   0
        result    1000   450   0
        apb_in    10000  5000  0
        apb_out   10000  5000  0
    }
    puts $output ""
    puts $output [format "%-7s %-8s %9s %9s %9s %9s %9s %11s %11s %11s %11s %5s" \
                      corner group latency arc_setup arc_hold margin_s margin_h flat_setup flat_hold \
                      diff_setup diff_hold srams]
    foreach corner $corners {
        foreach {group period budget minimum} $budgets {
            lassign [dict get $groups $group] direction pattern
            set figures [dict get $flat $corner $group]
            lassign [lrange $figures 4 5] late early
            set flat_setup [lindex $figures 6]
            set flat_hold  [lindex $figures 8]
            set srams      [lindex $figures 10]

            # A path end lives only until the next search, so each slack is
            # read at once.
            set ports [get_ports $pattern]
            set from  [expr {$direction eq "in" ? "-from" : "-to"}]
            set slacks {}
            foreach delay {max min} {
                set path [lindex [find_timing_paths $from $ports -path_delay $delay -scenes $corner -sort_by_slack] 0]
                lappend slacks [get_property $path slack]
            }
            lassign $slacks setup hold

            # Inputs: setup and hold arcs; outputs: longest and shortest clock to output
            if {$direction eq "in"} {
                set arc_setup    [expr {$period - $setup}]
                set arc_hold     [expr {-$hold}]
                set margin_setup [expr {$period - $setup_uncertainty - $budget - $late - $arc_setup}]
                set margin_hold  [expr {$early + $minimum - $hold_uncertainty - $arc_hold}]
            } else {
                set arc_setup    [expr {$period - $setup}]
                set arc_hold     $hold
                set margin_setup [expr {$period - $setup_uncertainty - $budget + $late - $arc_setup}]
                set margin_hold  [expr {$arc_hold - $early - $minimum - $hold_uncertainty}]
            }
            puts $output [format "%-7s %-8s %9s %9.1f %9.1f %9.1f %9.1f %11.1f %11.1f %11.1f %11.1f %5s" \
                              $corner $group [format %.1f/%.1f $late $early] $arc_setup $arc_hold \
                              $margin_setup $margin_hold $flat_setup $flat_hold \
                              [expr {$margin_setup - $flat_setup}] [expr {$margin_hold - $flat_hold}] $srams]
            foreach {name value} [list "view setup" $margin_setup "view hold" $margin_hold \
                                      "flat setup" $flat_setup "flat hold" $flat_hold] {
                if {$value < 0} {
                    lappend failures "$corner $group: $name misses the budget by [format %.1f [expr {-$value}]] ps"
                }
            }
            dict set longest $corner $group $arc_setup
        }
    }

    # Each view must be faster than the one before it. A view written with
    # several corners loaded takes the slow clock to output.
    foreach {slower faster} {SS TT TT FF} {
        foreach group {result apb_out} {
            if {[dict get $longest $faster $group] >= [dict get $longest $slower $group]} {
                lappend failures "$faster $group: clock to output [format %.1f [dict get $longest $faster $group]] ps\
                                  is not shorter than at $slower"
            }
        }
    }

    # Clock insertion of each view
    puts $output ""
    foreach corner $corners {
        set channel [open $handoff/salvia_pcl_$corner.lib]
        set text [read $channel]
        close $channel
        set insertion {}
        foreach {-> type value} [regexp -all -inline {timing_type : (m[a-z]+)_clock_tree_path;[^\}]*?values\("([-0-9.]+)"\)} $text] {
            lappend insertion $type $value
        }
        puts $output "liberty   $corner  clock tree paths  $insertion"
    }

    # Modes
    puts $output ""
    foreach file [lsort [glob $handoff/check/mode_*.txt]] {
        set channel [open $file]
        puts -nonewline $output [read $channel]
        close $channel
    }

    puts $output ""
    foreach failure $failures {
        puts $output "fail      $failure"
    }
    puts $output "views     [llength $failures] failures"
    close $output
    if {$failures ne ""} {
        error "views: [llength $failures] failures, see $handoff/check/views.txt"
    }
    exit
}

error "views: unknown step $step"
