# =============================================================================
# finish.tcl
# Final database, netlist, parasitics and constraints
# =============================================================================

set step  $::env(FINISH_STEP)
set build $::env(BUILD_DIR)
file mkdir $build/final $build/reports

set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Final database, netlist and parasitics
# -----------------------------------------------------------------------------

if {$step eq "final"} {
    source flow/corners.tcl
    load_stage 5_4_vt_swap.odb $::env(FLOW_SDC)
    global_connect

    # Port nets
    # Each port's net must carry the port's name, because the Verilog writer
    # names a port's net after the port. The ECO's scan_out buffers left the
    # port on a new net and its old net, still named after the port, on the
    # gate; the netlist then joined the gate and the buffer's output into one
    # driver loop (run 11).
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net  [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getName] eq $name} {
            continue
        }
        set other [$block findNet $name]
        if {$other ne "NULL"} {
            $other rename "${name}_internal"
        }
        $net rename $name
        puts "finish: net of port $name renamed"
    }

    write_stage 6_final.odb
    write_def $build/6_final.def
    write_verilog $build/final/salvia_pcl.v
    write_verilog -include_pwr_gnd $build/final/salvia_pcl_power.v

    # The kit has one set of extraction rules, so both corners' parasitics
    # come from one extraction and differ only in the cells' views.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    foreach corner {slow fast} {
        write_spef $build/final/salvia_pcl_$corner.spef
        if {![file exists $build/final/salvia_pcl_$corner.spef]} {
            error "finish: no parasitics written for the $corner corner"
        }
    }

    # Pin order
    set channel [open $build/final/salvia_pcl_pins.csv w]
    puts $channel "port,direction,layer,x_um,y_um"
    set block [ord::get_db_block]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                puts $channel [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] [$bterm getIoType] \
                                   [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    close $channel
    exit
}

# -----------------------------------------------------------------------------
# Timing and constraints of one mode
# -----------------------------------------------------------------------------

# Each mode is read in a session of its own, with both corners' parasitics,
# and written back with the tree's reference pins resolved.
if {$step eq "mode"} {
    source flow/corners.tcl
    source flow/reports.tcl
    set mode $::env(MODE)
    load_stage 6_final.odb constraints/$mode.sdc {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(BUILD_DIR)/final/salvia_pcl_$corner.spef
        }
    }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $build/final/salvia_pcl_$mode.sdc

    set file [open $build/reports/6_timing_$mode.txt w]
    foreach {corner delay} {slow max fast min} {
        set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths -scenes $corner -path_delay $delay]
        set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        puts $file [format "%-8s %-5s %-4s worst %10s ps  total %10.1f ps  failing %5d" \
                        $mode $corner $delay $slack $total [llength $paths]]
    }
    close $file
    report_checks -scenes slow -path_delay max -digits 1 -format full_clock_expanded >> $build/reports/6_timing_$mode.txt
    report_checks -scenes fast -path_delay min -digits 1 -format full_clock_expanded >> $build/reports/6_timing_$mode.txt
    report_clock_skew -setup -digits 1 >> $build/reports/6_timing_$mode.txt
    report_clock_skew -hold -digits 1 >> $build/reports/6_timing_$mode.txt
    exit
}

error "finish: unknown step $step"
