source flow/settings.tcl
source tools/steps.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# LIBRARIES
proc read_views {} {
    global platform macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

proc read_libraries {} {
    global platform macro_masters
    foreach vt {LVT SLVT} {
        foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
        }
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

proc open_stage {stage} {
    global platform build
    read_libraries
    read_db $build/$stage/$::top.odb
    read_constraints
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# A step inside a stage is kept for the clock tree's tables (scripts/clock_stage.tcl).
proc save_step {stage step} {
    global build
    file mkdir $build/$stage/steps
    write_db $build/$stage/steps/$step.odb
}

proc save_stage {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/$::top.odb
    write_def $build/$stage/$::top.def
}

# Length of the shortest tree that joins the points along the axes' directions (a spanning tree), in um.
proc spanning_length {points} {
    set inside [list [lindex $points 0]]
    set outside [lrange $points 1 end]
    set total 0.0
    while {[llength $outside] > 0} {
        set best -1
        set index 0
        foreach point $outside {
            foreach joined $inside {
                set length [expr {abs([lindex $point 0] - [lindex $joined 0]) + abs([lindex $point 1] - [lindex $joined 1])}]
                if {$best < 0 || $length < $best_length} {
                    set best $index
                    set best_length $length
                }
            }
            incr index
        }
        set total [expr {$total + $best_length}]
        lappend inside [lindex $outside $best]
        set outside [lreplace $outside $best $best]
    }
    return $total
}

# CONSTRAINTS
proc read_constraints {} {
    global platform flow_mode
    set ::SIGNOFF_MODE $flow_mode
    foreach sdc $::env(SDC) {
        read_sdc $sdc
    }
    source $platform/setRC.tcl
    # Stages from the clock tree on estimate wires by the extraction rules, which setRC.tcl would otherwise replace.
    if {[info exists ::estimate_rules]} {
        estimate_by_extraction_rules $::estimate_rules
    }
    time_inputs_one_by_one
    # A stage that releases scan_en for hold repair keeps it released when the constraints are read again.
    if {[info exists ::scan_en_free]} {
        unset_case_analysis [get_ports scan_en]
    }
}

# CELLS
# Layout keeps to the cells that synthesis may use: no scan flops outside the swap, and no flops without a scan twin.
proc set_layout_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
}

# A gap in the constraints stops the flow, so that no stage works on untimed paths.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        error "constraints leave gaps, see $report"
    }
}

# UNITS
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# MACROS
# A macro must be fixed inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set problems {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "status [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
                || [$box yMax] > [$core yMax]} {
            lappend problems "outside the core"
        }
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend problems "off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "overlaps [$other getName]"
            }
        }
        if {[llength $problems] > 0} {
            puts "illegal macro [$inst getName]: [join $problems {, }]"
            incr faults
        }
    }
    if {$faults > 0} {
        error "$faults macros are placed illegally"
    }
}

# SUPPLIES
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
}

# TIMING REPORT
proc report_stage_timing {stage} {
    global build
    set report $build/$stage/timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set handle [open $build/$stage/timing.txt w]
    puts $handle [format "setup_wns_ps %.1f" [expr {min($wns, 0.0)}]]
    puts $handle [format "setup_tns_ps %.1f" $tns]
    puts $handle [format "worst_slack_ps %.1f" $wns]
    close $handle
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps" $stage [expr {min($wns, 0.0)}] $tns]
}
