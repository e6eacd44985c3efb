source flow/common.tcl
source flow/corners.tcl
source flow/clock_taps.tcl

open_corners detail_place {slow fast}
set_layout_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/cts

# PORT BUFFERS
# Every port gets a buffer of its own between it and the logic, which the later repairs keep. buffer_ports leaves out
# the ports that the functional SDC holds by case analysis, so scan_en and test_mode are released for it and the
# constraints are read again. An input that is still bare after the repairs is buffered by hand further down.
set_opt_config -keep_port_buffers 1
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
read_constraints
detailed_placement

# WIRE ESTIMATES
# Estimates follow the extraction rules, so that the tree is balanced on the delays that the routed wires will have.
# On the layer figures of setRC.tcl the routed tree of r13 came out 81 ps skewed against 28.5 ps at the build, with the
# long branches east of the line store 15 to 37 ps late.
set ::estimate_rules $platform/rcx_patterns.rules
estimate_by_extraction_rules $::estimate_rules

# MACRO CLOCK GATES
# Every macro clock pin is driven by a clock gate of its own, which is placed beside the pin. The tree builder gives
# macros a tree of their own, clocked well before the registers, so the gates' clock inputs leave the net for the
# build. The line store's gates are hung on a trunk tap of their own, the others on the register tree afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        if {![get_property [get_pins $pin_name] is_clock]} continue
        set gate [driver_of $net]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "$pin_name is not driven by a clock gate"
        }
        # A mirrored macro has its pins on its east edge.
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set gate_x [expr {double([$box xMin]) / $dbu - $macro_halo - 1.0}]
        } else {
            set gate_x [expr {double([$box xMax]) / $dbu + $macro_halo + 1.0}]
        }
        place_inst -name [$gate getName] -location [list $gate_x [expr {double($pin_y) / $dbu}]]
        set clock_input [$gate findITerm CLK]
        lappend macro_gates [list $gate $pin_name [[$clock_input getNet] getName]]
        $clock_input disconnect
    }
}
detailed_placement
puts "[llength $macro_gates] macro clock gates placed beside their pins and taken off the clock net"

# CLOCK GATE COPIES
# A gate whose registers spread wider than a leaf cluster gets a subtree of its own behind it, which the builder
# balances only coarsely: in an earlier layout such branches of the packer and merger arrived 40 to 70 ps after the
# free registers. The registers of each such gate are split by halves along the longer side until every part is at most
# $gate_cluster_span um wide and holds at most $gate_cluster_sinks registers, and each part gets its own copy of the gate
# at its centre, on the same clock, enable and test enable, so that every gate drives one leaf of the tree.
proc split_sinks {sinks span count} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 1 || (max($width, $height) <= $span && [llength $sinks] <= $count)} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
        [split_sinks [lrange $sorted $half end] $span $count]
}

set gate_copies 0
set gates_split 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set macro_gate 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_gate 1
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$macro_gate || [llength $sinks] == 0} continue
    set parts [split_sinks $sinks $gate_cluster_span $gate_cluster_sinks]
    set index 0
    foreach part $parts {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
        if {$index == 0} {
            $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        } else {
            set copy_name [string map {. _ / _ [ _ ] _ \\ _} [$gate getName]]_copy$index
            set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
            foreach pin_name {CLK ENA SE} {
                [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
            }
            set copy_net [odb::dbNet_create $block ${copy_name}_clock]
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
            incr gate_copies
        }
        incr index
    }
    if {$index > 1} {
        incr gates_split
    }
}
detailed_placement
puts "$gates_split clock gates split among their registers, with $gate_copies copies"

# CLOCK SLEW
# The builder's leaves drive up to fourteen clock gates, whose clock pins are large, and some came out at 55 to 68 ps
# of slew at SS once routed in r18. Each tree driver whose loads see more than the aim on estimates is sized up before
# the taps are centred, so that the centring takes the delays it changes.
proc size_for_slew {aim} {
    global block clock_slew_sizes
    set sized {}
    foreach port {clk jtag_tck} {
        foreach entry [tree_nets [[[$block findBTerm $port] getNet] getName]] {
            set net [lindex $entry 0]
            set driver [driver_of $net]
            if {$driver eq "" || [$driver isDoNotTouch]} continue
            set sizes $clock_slew_sizes
            set index [lsearch $sizes [[$driver getMaster] getName]]
            if {$index < 0} continue
            while {$index < [llength $sizes] - 1} {
                if {[load_slew $net] <= $aim} break
                incr index
                $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
                estimate_parasitics -placement
                lappend sized $driver
            }
        }
    }
    return [lsort -unique $sized]
}

# SPARE FLOPS
# The spare flops stay out of the trunk's groups and the builder's trees, which they would shift for no function. Each
# takes the nearest register leaf once the trees stand.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        lappend spare_flops $inst
    }
}

# TRUNK AND TREES
source flow/clock_trunk.tcl
detailed_placement
# The builder first builds the subtree behind every register clock gate, and then the tree of each tap, which takes the
# gates' subtrees as sinks with their own insertion delay and balances them against the free registers.
set gate_nets {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set register_gate 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set register_gate 0
        }
    }
    if {$register_gate} {
        lappend gate_nets [$net getName]
    }
}
clock_tree_synthesis -clk_nets $gate_nets -max_skew $clock_max_skew -buf_list $clock_buffers \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
detailed_placement
set tree_roots [concat [lmap net $tap_nets {$net getName}] [[[$block findBTerm jtag_tck] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_roots -max_skew $clock_max_skew -buf_list $clock_buffers \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
detailed_placement

# TAP FANOUT
# The builder may hang twenty leaves straight on a tap, whose net then came out at 55 ps of slew once routed. Such loads
# are split into groups of at most clock_tap_fanout within clock_tap_span um, each driven by a buffer at its centre.
set split_buffers 0
foreach tap $taps {
    set loads {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]]
    }
    if {[llength $loads] <= $clock_tap_fanout} continue
    set index 0
    foreach group [split_sinks $loads $clock_tap_span $clock_tap_fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        insert_buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] -buffer_cell $clock_trunk_tap \
            -location [list $x $y] -buffer_name [$tap getName]_split$index -net_name [$tap getName]_split${index}_net
        incr index
        incr split_buffers
    }
}
detailed_placement
puts "$split_buffers buffers split the taps' loads"
estimate_parasitics -placement
puts "[llength [size_for_slew $clock_slew_estimate]] tree drivers sized up for the clock slew"
detailed_placement
lassign [balance_taps $taps $clock_tap_sizes $clock_delay_sizes $clock_tap_slew $clock_delay_step $clock_tap_delays] delays window
puts [format "taps centred with %d delay buffers: registers' window %.1f ps on estimates" $delays $window]
fix_tap_delays $taps

save_step cts build

# SMALL TREES
# The builder may leave a clock of a few registers on its port net, with no buffer at all.
foreach port {clk jtag_tck} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUFx|INVx|CKINVDCx|HB\dx)} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        insert_buffer -net [$net getName] -buffer_cell $clock_port_buffer -buffer_name ${port}_port_buffer \
            -net_name ${port}_port_net
        puts "$port drove $sinks sinks without a tree, a buffer now drives them"
    }
}

# JTAG CLOCK PORT
# The root of the jtag_tck tree stands near the TAP, about 60 um from the port, and that wire gave 53 ps of slew at the
# root at SS. A buffer at the port drives it.
set port [$block findBTerm jtag_tck]
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set port_y [expr {max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, double([$core yMin]) / $dbu + 1.0)}]
set port_buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_trunk_root \
    -location [list $port_x $port_y] -buffer_name jtag_tck_port_buffer -net_name jtag_tck_port_net]
set_dont_touch [get_cells [$port_buffer getName]]
detailed_placement

# REGISTER LEAVES
# Leaf nets are the nets of the tree, upright in polarity, that reach flop clock pins. A walk from a macro's old net
# through the tree's buffers and inverters stops at clock gates, so a macro never lands behind a gate it was not behind.
proc leaf_nets {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [list [$block findNet $root_name] 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUFx|HB\dx)} $master_name] || [regexp {^(INVx|CKINVDCx)} $master_name]} {
                set flip [regexp {^(INVx|CKINVDCx)} $master_name]
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} $master_name] && !$inverted} {
                dict set leaves [$net getName] $net
            }
        }
    }
    dict values $leaves
}

set register_leaves {}
foreach net [leaf_nets [[[$block findBTerm clk] getNet] getName]] {
    lappend register_leaves [list $net [driver_of $net]]
}
foreach flop $spare_flops {
    lassign [$flop getLocation] x y
    set best ""
    foreach entry $register_leaves {
        lassign $entry net driver
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$flop findITerm CLK] connect $best
}
puts "[llength $spare_flops] spare flops on their nearest register leaves"

# Centre of the flops' late clock arrivals, which the macros are matched to, so that a macro widens the window least.
proc flop_window_centre {} {
    set low 1e9
    set high -1e9
    foreach pin [all_registers -clock_pins -clock clk] {
        if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    expr {($low + $high) / 2.0}
}

# A feed from the trunk has its buffer beside the trunk cell at the net's far end, a tap or its delay buffer, so that
# the trunk net gains only a short stub and the buffer drives the way to the gate. Other feeds have it beside the gate.
proc attach_feed {buffer feed gate_x gate_y} {
    set input [$buffer getFirstInput]
    set states {}
    foreach net [list [$input getNet] $feed] {
        if {$net ne "NULL"} {
            lappend states $net [$net isDoNotTouch]
            $net setDoNotTouch 0
        }
    }
    $input disconnect
    $input connect $feed
    set location [list $gate_x $gate_y]
    foreach iterm [$feed getITerms] {
        set cell [$iterm getInst]
        if {[$cell isDoNotTouch] && $cell ne $buffer} {
            set location [$cell getLocation]
            if {[$iterm isInputSignal]} break
        }
    }
    $buffer setLocation {*}$location
    foreach {net state} $states {
        $net setDoNotTouch $state
    }
}

# Each other macro clock gate gets a buffer of its own beside it, so that the gate's load slows no leaf's registers.
# The buffer is fed from the net that feeds the nearest leaf buffer, or from a net further up the tree of the same
# polarity, and sized, whichever brings the macro pin's clock nearest to the centre of the flops' window with the
# slews at the gate and at the pin within the limit. The line store's gates only have their pin buffers sized.
set handle [open $build/cts/macro_clocks.rpt w]
estimate_parasitics -placement
set target [flop_window_centre]
puts $handle [format "centre of the flops' clock arrivals %.1f ps" $target]
foreach entry $macro_gates {
    lassign $entry gate pin_name old_name
    lassign [$gate getLocation] gate_x gate_y
    set name [string map {. _ / _} [$gate getName]]
    if {$entry in $store_gates} {
        set pin_buffer [dict get $store_pin_buffers $pin_name]
        foreach master_name $macro_clock_buffers {
            $pin_buffer swapMaster [[ord::get_db] findMaster $master_name]
            estimate_parasitics -placement
            if {[get_property [get_pins $pin_name] slew_max_rise] <= $macro_clock_slew} break
        }
        puts $handle [format "%s fed from the store tap, the gate and %s, %.1f ps from the centre" $pin_name \
            $master_name [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $target)}]]
        continue
    }
    set best ""
    set best_distance 0
    foreach net [leaf_nets $old_name] {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf behind $old_name for $pin_name"
    }

    set feeds {}
    set driver $best
    set inverted 0
    while {[llength $feeds] < $macro_feed_levels && $driver ne ""} {
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(BUFx|INVx|CKINVDCx)} $master_name]} break
        set net [[$driver getFirstInput] getNet]
        if {[$net getName] eq [$root_net getName]} break
        set inverted [expr {$inverted ^ [regexp {^(INVx|CKINVDCx)} $master_name]}]
        if {!$inverted} {
            lappend feeds $net
        }
        set driver [driver_of $net]
    }

    set clock_input [$gate findITerm CLK]
    $clock_input connect [lindex $feeds 0]
    set gate_pin [$gate getName]/CLK
    set location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
    set buffer [insert_buffer -load_pins [get_pins $gate_pin] -buffer_cell [[$best getMaster] getName] \
        -location $location -buffer_name ${name}_clock -net_name ${name}_clock]

    # The gates are weak drivers (an ICGx8DC gives 70 ps of slew into the pin's 25 fF at SS), so a buffer beside the
    # pin drives it, the smallest that keeps the slew within the limit.
    set pin_buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [lindex $macro_clock_buffers 0] \
        -location $location -buffer_name ${name}_pin -net_name ${name}_pin]
    estimate_parasitics -placement
    set pin_master ""
    foreach master_name $macro_clock_buffers {
        $pin_buffer swapMaster [[ord::get_db] findMaster $master_name]
        estimate_parasitics -placement
        if {[get_property [get_pins $pin_name] slew_max_rise] <= $macro_clock_slew} {
            set pin_master $master_name
            break
        }
    }
    if {$pin_master eq ""} {
        error "no buffer keeps the clock slew at $pin_name within $macro_clock_slew ps"
    }

    set input [$buffer getFirstInput]
    set chosen ""
    foreach feed $feeds {
        attach_feed $buffer $feed $gate_x $gate_y
        estimate_parasitics -placement
        foreach master_name $macro_feed_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            set pin [get_pins $pin_name]
            if {[get_property $pin slew_max_rise] > $macro_clock_slew} continue
            if {[get_property [get_pins $gate_pin] slew_max_rise] > $macro_clock_slew} continue
            # A feed that slows its net's edge counts as 20 ps further from the aim: in one layout nine feeds landed on
            # one leaf net, which then drove 92 um to 20 loads at 57 ps of slew.
            set gap [expr {abs([get_property $pin arrival_max_rise] - $target)}]
            if {[load_slew $feed] > $clock_slew_estimate} {
                set gap [expr {$gap + 20.0}]
            }
            if {$chosen eq "" || $gap < $chosen_gap} {
                set chosen [list $feed $master_name]
                set chosen_gap $gap
            }
        }
    }
    if {$chosen eq ""} {
        error "no buffer keeps the clock slew at $gate_pin within $macro_clock_slew ps"
    }
    lassign $chosen feed master_name
    attach_feed $buffer $feed $gate_x $gate_y
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    puts $handle [format "%s fed from %s through %s, the gate and %s, %.1f ps from the centre, nearest leaf %s %.1f um away" \
        $pin_name [$feed getName] $master_name $pin_master $chosen_gap [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}
close $handle

# CLOCK SLEW AND TAPS AGAIN
# The macro feeds load some tree nets, so their drivers are sized again and the taps centred again.
detailed_placement
estimate_parasitics -placement
puts "[llength [size_for_slew $clock_slew_estimate]] tree drivers sized up for the clock slew"
detailed_placement
lassign [balance_taps $taps $clock_tap_sizes $clock_delay_sizes $clock_tap_slew $clock_delay_step $clock_tap_delays] delays window
puts [format "taps centred again with %d delay buffers: registers' window %.1f ps on estimates" $delays $window]
fix_tap_delays $taps

save_step cts balance

# CLOCK TRUNK RULE
# Tree nets that drive only tree cells (buffers, inverters and clock gates) are routed at twice the width and spacing
# on M4 to M7, for half the resistance and room from neighbours that would couple onto them. Leaf nets keep the default
# rule: they are short, many, and end on register pins of the default width.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
set trunk_count 0
foreach port {clk jtag_tck} {
    foreach entry [tree_nets [[[$block findBTerm $port] getNet] getName]] {
        lassign $entry net trunk
        if {$trunk && [$net getName] ne [[[$block findBTerm $port] getNet] getName]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk_count
        }
    }
}
puts "$trunk_count clock trunk nets routed on the double rule"

# SCAN ORDER
# The chains are stitched again by clock leaf, so that a scan input is fed from a flop of the same leaf.
source flow/scan_order.tcl

# REPAIR
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
# scan_en is held low by the functional SDC, which hides its paths into the scan flops from hold repair. They are
# released here, so that the shift mode's scan_en paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup
# Hold repair may take the kit's delay cells, which the layout bars elsewhere, since one of them does the work of
# several buffers on the scan paths.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold $hold_margin
set_layout_dont_use

# The repairs take the buffer off jtag_trst_n, whose only loads are asynchronous resets. Such a port gets one by hand,
# under dont_touch so that later repairs keep it.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUFx|HB\dx)} [[[$iterm getInst] getMaster] getName]]} {
            set name [string map {[ _ ] _} [$bterm getName]]
            set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_port_buffer \
                -buffer_name ${name}_input -net_name ${name}_input]
            set_dont_touch [get_cells [$buffer getName]]
            puts "[$bterm getName] bare after the repairs, buffered by [$buffer getName]"
            break
        }
    }
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
check_constraints $build/cts/check_setup.rpt
report_stage_timing cts
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -clock clk
    report_clock_latency -scenes $corner -clock clk
}
puts [format "cts: hold WNS %.1f ps at fast" [worst_slack -min -scene fast]]

save_stage cts
