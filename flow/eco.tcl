source flow/common.tcl
source flow/corners.tcl
source flow/clock_taps.tcl
source flow/clock_trim.tcl

# Repairs the setup, hold and slew misses that the routed database still has, on extracted wires, and routes the
# changed nets again. The finish stage starts from here.
set ::clock_tree_built 1
open_corners route {slow fast}
set_layout_dont_use
set ::estimate_rules $platform/rcx_patterns.rules
estimate_by_extraction_rules $::estimate_rules
file mkdir $build/eco

# scan_en is held low by the functional SDC, which hides its paths into the scan flops from hold repair. They are
# released here, so that the shift mode's scan_en paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]
set ::scan_en_free 1
set extraction_rules $platform/rcx_patterns.rules

# BEFORE
read_routed_parasitics $build/route/$::top.def $build/eco/before.spef
set before [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min -scene fast]]
puts "eco before: $before"
report_check_types -max_slew -max_capacitance -violators > $build/eco/limits_before.rpt

# CLOCK SLEW ON EXTRACTED WIRES
# A builder's leaf that drove twelve clock gate copies spread over 93 um gave their clock pins 66 ps of slew at SS once
# routed (r25e): six of them stand east of the line store, across it from their tap. On a builder's leaf over
# clock_split_slew, each load farther than clock_move_span from its driver moves to the nearest leaf of the free clock
# whose driver stands within clock_move_span of it, and the changed nets are routed again. A leaf behind a clock gate
# would gate the load's clock too, so those are never taken. A leaf is as deep as any other, so the load keeps its
# arrival to within the taps' centring. A copy of the driver beside those loads was tried first: fed across the store,
# it clocked them 25 ps late (r25j).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach entry [tree_nets [[[$block findBTerm clk] getNet] getName] 0] {
    set inst [driver_of [lindex $entry 0]]
    if {$inst ne "" && [string match clkbuf_leaf_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $inst $x $y]
    }
}
set span [expr {round($clock_move_span * $dbu)}]
global_route -start_incremental
set moved 0
foreach entry $leaves {
    lassign $entry driver driver_x driver_y
    set net [[$driver findITerm Y] getNet]
    if {$net eq "NULL" || [load_slew $net] <= $clock_split_slew} continue
    puts [format "%s: %.1f ps of slew" [$net getName] [load_slew $net]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        # A tree buffer under the leaf stays, since the nearest leaf may be its own output: moved, the leaf buffers of
        # r30a drove their own inputs.
        if {[regexp {^(BUFx|INVx|CKINVDCx|HB\dx)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $span} continue
        set best ""
        foreach other $leaves {
            lassign $other other_driver other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$other_driver ne $driver && $distance <= $span && ($best eq "" || $distance < $best_distance)} {
                set best $other_driver
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "  [[$iterm getInst] getName] has no leaf within $clock_move_span um"
            continue
        }
        set target [[$best findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $target
        puts "  [[$iterm getInst] getName] moves to [$target getName]"
        incr moved
    }
}
global_route -end_incremental
if {$moved > 0} {
    detailed_route -output_drc $build/eco/drc_moved.rpt
    write_def $build/eco/moved.def
    read_routed_parasitics $build/eco/moved.def $build/eco/moved.spef
}
puts "$moved clock loads moved for slew"

# CLOCK TAPS ON EXTRACTED WIRES
# The taps were centred on estimates. Routed, their register windows' centres lay 14.5 ps apart in r25a, and the own
# skew check read 52.8 ps at SS against 47. Each tap and its delay buffers are sized again on the extracted wires,
# aimed at the median centre, and a tap still early gets delay buffers up to the tree stage's count. The changed nets
# are routed again. A delay buffer stands at its tap, so the arm's routed wire keeps its length.
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_(\d+|store)$} [$inst getName]]} {
        lappend taps $inst
    }
}
global_route -start_incremental

# A leaf still over clock_split_slew, one that drives further tree buffers, is sized up as far as the tree's sizes go.
foreach entry $leaves {
    set driver [lindex $entry 0]
    set net [[$driver findITerm Y] getNet]
    set index [lsearch $clock_slew_sizes [[$driver getMaster] getName]]
    while {$index >= 0 && $index < [llength $clock_slew_sizes] - 1 && [load_slew $net] > $clock_split_slew} {
        incr index
        $driver swapMaster [[ord::get_db] findMaster [lindex $clock_slew_sizes $index]]
        puts "[$driver getName] sized up to [lindex $clock_slew_sizes $index] for slew"
    }
}

# A register clock gate is sized up the same way, within its Vt: an ICGx1 9 um from the BUFx16f that the builder hung
# behind it gave that buffer 55.3 ps of slew at SS (r33).
foreach inst [$block getInsts] {
    if {![regexp {^ICGx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm GCLK] getNet]
    while {$net ne "NULL" && $size < 5 && [load_slew $net] > $clock_split_slew} {
        incr size
        $inst swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_$vt]
        puts "[$inst getName] sized up to ICGx${size}_ASAP7_75t_$vt for slew"
    }
}

# A tap whose loads see more than clock_split_slew is sized up first, as far as the sizes go: the store tap's 105 um net
# gave 52.4 ps at its far load (r25j).
foreach tap $taps {
    set net [[$tap findITerm Y] getNet]
    set index [lsearch $clock_tap_sizes [[$tap getMaster] getName]]
    $tap setDoNotTouch 0
    while {$index >= 0 && $index < [llength $clock_tap_sizes] - 1 && [load_slew $net] > $clock_split_slew} {
        incr index
        $tap swapMaster [[ord::get_db] findMaster [lindex $clock_tap_sizes $index]]
        puts "[$tap getName] sized up to [lindex $clock_tap_sizes $index] for slew"
    }
    $tap setDoNotTouch 1
}
lassign [balance_taps $taps $clock_tap_sizes $clock_delay_sizes $clock_tap_routed_slew $clock_delay_step \
    $clock_tap_delays median {}] - window
puts [format "taps centred on extracted wires: registers' window %.1f ps" $window]
# Under one tap the builder left clock gates a buffer level deeper than others, and the tap's window reached 30.9 ps of
# the 47 ps that the own check allows (r30e). The tree cells on the paths of the registers outside the aimed band are
# sized, on the extracted wires (flow/clock_trim.tcl).
lassign [trim_clock_window $clock_trim_families $clock_trim_aim $clock_tap_routed_slew $clock_trim_steps] \
    trim_before trim_after trim_sized
puts [format "clock window trimmed from %.1f to %.1f ps at SS by sizing %d tree cells" $trim_before $trim_after \
    [llength $trim_sized]]
fix_tap_delays $taps
global_route -end_incremental
detailed_route -output_drc $build/eco/drc_taps.rpt
write_def $build/eco/taps.def
read_routed_parasitics $build/eco/taps.def $build/eco/taps.spef
puts [format "eco taps: setup WNS %.1f ps, hold WNS %.1f ps at fast" [worst_slack -max] [worst_slack -min -scene fast]]

# REPAIR
repair_routed $eco_hold_margin $extraction_rules $build/eco/drc_repair.rpt

# SLEW AND HOLD ON SIGN-OFF PARASITICS
# The repair above judges hold on the router's own extraction, which read the macros' write-data pins 7 ps high in
# r18. Ends that miss the routing margin on OpenROAD's extraction, which is what sign-off reads, are padded once more.
write_def $build/eco/repaired.def
read_routed_parasitics $build/eco/repaired.def $build/eco/repaired.spef
puts [format "eco repaired: hold WNS %.1f ps at fast" [worst_slack -min -scene fast]]
global_route -start_incremental
# Slew and load are mended here too, with 3% of the limit in hand: the repair above left a line store net at 322 ps
# against 320 (r26), which sign-off's electrical check failed. That net's 46 um were routed 311 um round the store, and
# the repair neither cuts a routed net for its length nor sizes it, so a buffer that still drives a load over the limit
# is sized up, as far as BUFx24 (311.6 ps on that net).
repair_design -slew_margin 3 -cap_margin 3
report_check_types -max_slew -violators > $build/eco/limits_repaired.rpt
set handle [open $build/eco/limits_repaired.rpt]
set slew_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)$} $line -> pin_name limit]} continue
    set load [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$load eq "NULL"} continue
    set driver [driver_of [[$load findITerm [file tail $pin_name]] getNet]]
    if {$driver eq ""} continue
    set index [lsearch $slew_sizes [[$driver getMaster] getName]]
    while {$index >= 0 && $index < [llength $slew_sizes] - 1
            && max([get_property [get_pins $pin_name] slew_max_rise], [get_property [get_pins $pin_name] slew_max_fall])
            > 0.97 * $limit} {
        incr index
        $driver swapMaster [[ord::get_db] findMaster [lindex $slew_sizes $index]]
        puts "[$driver getName] sized up to [lindex $slew_sizes $index] for the slew at $pin_name"
    }
}
close $handle
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold $eco_hold_margin
set_layout_dont_use
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/eco/drc_hold.rpt

# CHECKS
check_antennas -report_file $build/eco/antenna.rpt
detailed_route -check_only -output_drc $build/eco/drc.rpt
set handle [open $build/eco/drc.rpt]
puts "eco: [regexp -all {violation type:} [read $handle]] router violations"
close $handle

save_stage eco

# AFTER
read_routed_parasitics $build/eco/$::top.def $build/eco/$::top.spef
report_stage_timing eco
puts "eco before: $before"
puts [format "eco after: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min -scene fast]]
report_check_types -max_slew -max_capacitance -violators > $build/eco/limits_after.rpt
