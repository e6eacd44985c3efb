# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on leaves whose
# arrivals differ by tens of ps, and each such scan input needs delay cells for hold. They are stitched again here with
# the flops of one leaf in a row, so that only the step from one leaf to the next crosses between leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan inputs and scan_out ports reached from a net, looking forward through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDF* $master_name]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                }
            } elseif {[regexp {^(BUFx|HB\dx|INVx|CKINVDCx)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Flops of a chain in order from its first scan input, and the nets that fed each scan input and the scan_out side.
proc trace_chain {index head} {
    set flops {}
    set seen [dict create]
    set feeds {}
    set net $head
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan_order: chain $index after [llength $flops] flops reaches [llength $loads] scan inputs, not one"
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$index\]"} {
                error "scan_order: chain $index ends at [$load getName]"
            }
            return [list $flops $feeds]
        }
        set flop [$load getInst]
        if {[dict exists $seen $flop]} {
            error "scan_order: chain $index passes [$flop getName] twice"
        }
        dict set seen $flop 1
        lappend flops $flop
        lappend feeds [[$load getNet] getName]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_order: chain $index stops at [$flop getName], whose QN is open"
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# CHAINS AS STITCHED
# A chain starts at the scan_in port's own buffer and ends at the scan_out port's own buffer, which both stay.
set heads {}
set tails {}
set old_chains {}
set old_feeds {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set scan_in [$block findBTerm scan_in\[$index\]]
    set scan_out [$block findBTerm scan_out\[$index\]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        error "scan_order: scan_in\[$index\] or scan_out\[$index\] is missing or unconnected"
    }
    set head [$scan_in getNet]
    set port_loads [lmap iterm [$head getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $port_loads] == 1 && [string match BUFx* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        set head [[[lindex $port_loads 0] getInst] findITerm Y]
        set head [$head getNet]
    }
    set tail $scan_out
    set tail_net [$scan_out getNet]
    set drivers [lmap iterm [$tail_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] == 1 && [llength [$tail_net getITerms]] == 1 \
            && [string match BUFx* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        set tail [[[lindex $drivers 0] getInst] findITerm A]
    }
    lassign [trace_chain $index $head] flops feeds
    lappend heads $head
    lappend tails $tail
    lappend old_chains $flops
    lappend old_feeds {*}$feeds [[$tail getNet] getName]
}

set chained [concat {*}$old_chains]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $chained] != $scan_flops} {
    error "scan_order: [llength $chained] of $scan_flops scan flops are on the chains"
}

# SYNCHRONIZERS
# As at stitching, a first stage reads a flop outside the chains and is kept right before the chained flop that reads
# it, so that no chain ends on it.
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUFx|INVx|HB\dx)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver getFirstInput] getNet]
    }
    return ""
}

set sources [dict create]
foreach flop $chained {
    dict set sources $flop [data_source $flop]
}
set next_stage [dict create]
foreach flop $chained {
    set source [dict get $sources $flop]
    if {$source ne "" && [dict exists $sources $source]} {
        set first [dict get $sources $source]
        if {$first ne "" && [string match DFF* [[$first getMaster] getName]]} {
            dict set next_stage $source $flop
        }
    }
}
set second_stages [dict values $next_stage]

# LEAVES
# A leaf is the clock net on the flops' CLK pins. A synchronizer pair counts to the leaf of its first stage.
set leaves [dict create]
foreach flop $chained {
    if {$flop in $second_stages} continue
    set members [list $flop]
    if {[dict exists $next_stage $flop]} {
        lappend members [dict get $next_stage $flop]
    }
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        error "scan_order: [$flop getName] has no clock"
    }
    dict lappend leaves [$leaf getName] [list {*}[centre $flop] $members]
}

set groups {}
dict for {leaf units} $leaves {
    set x 0
    set y 0
    foreach unit $units {
        incr x [lindex $unit 0]
        incr y [lindex $unit 1]
    }
    lappend groups [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}] $leaf $units]
}

# CUT INTO CHAINS
# Leaves are taken west to east into equal chains. The leaf that fills a chain is split by x, its western flops
# closing this chain and the rest opening the next.
set total [llength $chained]
set chains {}
set chain {}
set filled 0
set index 0
foreach group [lsort -integer -index 0 $groups] {
    lassign $group x y leaf units
    set units [lsort -integer -index 0 $units]
    while {[llength $units] > 0} {
        set target [expr {($index + 1) * $total / $scan_chains}]
        set taken {}
        while {[llength $units] > 0 && ($filled < $target || $index == $scan_chains - 1)} {
            set unit [lindex $units 0]
            set units [lrange $units 1 end]
            lappend taken $unit
            incr filled [llength [lindex $unit 2]]
        }
        if {[llength $taken] > 0} {
            lappend chain [list $leaf $taken]
        }
        if {$filled >= $target && $index < $scan_chains - 1} {
            lappend chains $chain
            set chain {}
            incr index
        }
    }
}
lappend chains $chain
if {[llength $chains] != $scan_chains} {
    error "scan_order: cut [llength $chains] chains, not $scan_chains"
}

# CLOCK ARRIVALS
# Early arrivals, which are the fast corner's, at every scan flop and at each node of the tree above the leaves.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival [dict create]
foreach flop $chained {
    dict set arrival $flop [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
}
set leaf_arrival [dict create]
dict for {leaf units} $leaves {
    set sum 0.0
    foreach unit $units {
        set sum [expr {$sum + [dict get $arrival [lindex $unit 2 0]]}]
    }
    dict set leaf_arrival $leaf [expr {$sum / [llength $units]}]
}

# Nets from a leaf up to the clock port, each with the early arrival at its driver.
proc clock_path {leaf} {
    set block [ord::get_db_block]
    set path {}
    set net [$block findNet $leaf]
    set upright 1
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            lappend path [list [$net getName] 0.0]
            return $path
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        set edge [expr {$upright ? "arrival_min_rise" : "arrival_min_fall"}]
        lappend path [list [$net getName] [get_property $pin $edge]]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUFx|HB\dx|INVx|CKINVDCx)} $master_name]} {
            set upright [expr {$upright ^ [regexp {^(INVx|CKINVDCx)} $master_name]}]
            set net [[$inst getFirstInput] getNet]
        } else {
            error "scan_order: the clock of $leaf comes from [$inst getName], which is no buffer or clock gate"
        }
    }
}

set clock_paths [dict create]
dict for {leaf units} $leaves {
    dict set clock_paths $leaf [clock_path $leaf]
}

# CROSSINGS
# Hold at a crossing is estimated from the two leaves' arrivals. The capture leaf counts as late as the SDC's 5%
# derates make it on its branch below the node that the two leaves share, which the common path does not give back. A
# scan input fed from its own leaf keeps about 13 ps of hold before repair, so a crossing costs only its lateness
# beyond 5 ps, and the weight trades a ps of that against 4 um of wire.
set derate_spread [expr {1.05 / 0.95 - 1}]
set crossing_allowance 5.0
set wire_weight 0.25
set crossing_costs [dict create]

proc crossing_cost {from to} {
    global leaf_arrival clock_paths crossing_costs derate_spread crossing_allowance
    if {$from eq $to || $from eq "" || $to eq ""} {
        return 0.0
    }
    if {[dict exists $crossing_costs $from $to]} {
        return [dict get $crossing_costs $from $to]
    }
    set shared [dict create]
    foreach node [dict get $clock_paths $from] {
        dict set shared [lindex $node 0] 1
    }
    set capture [dict get $leaf_arrival $to]
    set common 0.0
    foreach node [dict get $clock_paths $to] {
        if {[dict exists $shared [lindex $node 0]]} {
            set common [lindex $node 1]
            break
        }
    }
    set lateness [expr {$capture - [dict get $leaf_arrival $from] + $derate_spread * ($capture - $common)}]
    set cost [expr {max(0.0, $lateness - $crossing_allowance)}]
    dict set crossing_costs $from $to $cost
    return $cost
}

# A step between two pieces of leaves, each {x y leaf units}.
proc step_cost {from to} {
    global wire_weight dbu
    expr {$wire_weight * [distance $from $to] / $dbu + [crossing_cost [lindex $from 2] [lindex $to 2]]}
}

# The cheapest order of a few pieces between a fixed piece before them and, unless empty, one after them.
proc best_order {pieces before after} {
    set count [llength $pieces]
    for {set j 0} {$j < $count} {incr j} {
        set opening($j) [step_cost $before [lindex $pieces $j]]
        set closing($j) [expr {$after eq "" ? 0.0 : [step_cost [lindex $pieces $j] $after]}]
        for {set k 0} {$k < $count} {incr k} {
            set step($j,$k) [step_cost [lindex $pieces $j] [lindex $pieces $k]]
        }
        set cost([expr {1 << $j}],$j) $opening($j)
    }
    set full [expr {(1 << $count) - 1}]
    for {set mask 1} {$mask <= $full} {incr mask} {
        for {set j 0} {$j < $count} {incr j} {
            if {![info exists cost($mask,$j)]} continue
            for {set k 0} {$k < $count} {incr k} {
                if {$mask & (1 << $k)} continue
                set next [expr {$mask | (1 << $k)}]
                set total [expr {$cost($mask,$j) + $step($j,$k)}]
                if {![info exists cost($next,$k)] || $total < $cost($next,$k)} {
                    set cost($next,$k) $total
                    set back($next,$k) $j
                }
            }
        }
    }
    set last -1
    for {set j 0} {$j < $count} {incr j} {
        set total [expr {$cost($full,$j) + $closing($j)}]
        if {$last < 0 || $total < $best} {
            set last $j
            set best $total
        }
    }
    set ordered {}
    set mask $full
    while {$last >= 0} {
        set ordered [linsert $ordered 0 [lindex $pieces $last]]
        set previous [expr {[info exists back($mask,$last)] ? $back($mask,$last) : -1}]
        set mask [expr {$mask & ~(1 << $last)}]
        set last $previous
    }
    return $ordered
}

# ORDER
# Each chain runs north through the leaves of its western half and back south through those of its eastern half,
# between its two pins on the south edge. Windows of eight pieces along that path are then put in their cheapest
# order, twice over with windows that overlap by half. Within a piece the chain enters at the flop that is best by
# distance and early arrival, and then takes the nearest flop each time.
set window 8
proc order_chain {pieces start} {
    global window wire_weight derate_spread arrival dbu
    set places {}
    foreach piece $pieces {
        lassign $piece leaf units
        set x 0
        set y 0
        foreach unit $units {
            incr x [lindex $unit 0]
            incr y [lindex $unit 1]
        }
        lappend places [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}] $leaf $units]
    }
    set xs [lsort -integer [lmap place $places { lindex $place 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set north {}
    set south {}
    foreach place $places {
        if {[lindex $place 0] < $middle} {
            lappend north $place
        } else {
            lappend south $place
        }
    }
    set places [concat [lsort -integer -index 1 $north] [lsort -integer -decreasing -index 1 $south]]

    set origin [list {*}$start "" {}]
    foreach pass {1 2} {
        for {set first 0} {$first < [llength $places]} {incr first [expr {$window / 2}]} {
            set last [expr {$first + $window - 1}]
            set before [expr {$first == 0 ? $origin : [lindex $places [expr {$first - 1}]]}]
            set after [expr {$last + 1 < [llength $places] ? [lindex $places [expr {$last + 1}]] : ""}]
            set places [lreplace $places $first $last {*}[best_order [lrange $places $first $last] $before $after]]
        }
    }

    set ordered {}
    set here $start
    foreach place $places {
        set units [lindex $place 3]
        set entry 1
        while {[llength $units] > 0} {
            set best -1
            for {set position 0} {$position < [llength $units]} {incr position} {
                set unit [lindex $units $position]
                set score [expr {double([distance $here $unit])}]
                if {$entry} {
                    set score [expr {$wire_weight * $score / $dbu \
                        + (1 + $derate_spread) * [dict get $arrival [lindex $unit 2 0]]}]
                }
                if {$best < 0 || $score < $best_score} {
                    set best $position
                    set best_score $score
                }
            }
            set members [lindex $units $best 2]
            lappend ordered {*}$members
            set here [centre [lindex $members end]]
            set units [lreplace $units $best $best]
            set entry 0
        }
    }
    return $ordered
}

set new_chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set box [[$block findBTerm scan_in\[$index\]] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend new_chains [order_chain [lindex $chains $index] $start]
}

# RESTITCH
# Nets that no pin or port reads
proc dangling_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                break
            }
        }
        if {$loads == 0} {
            incr count
        }
    }
    return $count
}
set dangling_before [dangling_nets]

foreach flop $chained {
    [$flop findITerm SI] disconnect
}
foreach tail $tails {
    $tail disconnect
}
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [lindex $heads $index]
    foreach flop [lindex $new_chains $index] {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    [lindex $tails $index] connect $net
}

# OLD SCAN NETS
# A buffer or inverter that only served an old scan connection goes, and with it its net.
proc remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    set removed 0
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUFx|HB\dx|INVx|CKINVDCx)} [[$inst getMaster] getName]]} {
            error "scan_order: [$net getName] is left unread and driven by [$inst getName]"
        }
        lappend inputs [[$inst getFirstInput] getNet]
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        if {$input ne "NULL"} {
            incr removed [remove_unread $input]
        }
    }
    return $removed
}

set removed_cells 0
foreach name [lsort -unique $old_feeds] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr removed_cells [remove_unread $net]
    }
}
set dangling_after [dangling_nets]
if {$dangling_after > $dangling_before} {
    error "scan_order: [expr {$dangling_after - $dangling_before}] nets are left without a load"
}

# CHECK
# The chains are traced again from their ports and must hold the order just stitched.
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set flops [lindex [trace_chain $index [lindex $heads $index]] 0]
    if {$flops ne [lindex $new_chains $index]} {
        error "scan_order: chain $index does not trace as stitched"
    }
    if {[dict exists $next_stage [lindex $flops end]]} {
        error "scan_order: chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths [llength $flops]
}
set lengths_sorted [lsort -integer $lengths]
if {[lindex $lengths_sorted end] - [lindex $lengths_sorted 0] > 1} {
    error "scan_order: chain lengths run from [lindex $lengths_sorted 0] to [lindex $lengths_sorted end]"
}
if {[llength [concat {*}$new_chains]] != $scan_flops} {
    error "scan_order: [llength [concat {*}$new_chains]] of $scan_flops scan flops are on the chains"
}
dict for {first second} $next_stage {
    foreach flops $new_chains {
        set position [lsearch -exact $flops $first]
        if {$position >= 0 && [lindex $flops [expr {$position + 1}]] ne $second} {
            error "scan_order: synchronizer stage [$first getName] is not right before [$second getName]"
        }
    }
}

# REPORT
# A crossing is a scan input fed from a flop on another leaf, and its shortfall is the estimate above. The wire is the
# sum of the distances between neighbours in a chain.
proc chain_figures {flops} {
    global dbu
    set leaves [dict create]
    set crossings 0
    set shortfall 0.0
    set wire 0
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict set leaves $leaf 1
        if {$previous ne ""} {
            set previous_leaf [[[$previous findITerm CLK] getNet] getName]
            if {$previous_leaf ne $leaf} {
                incr crossings
                set shortfall [expr {$shortfall + [crossing_cost $previous_leaf $leaf]}]
            }
            incr wire [distance [centre $previous] [centre $flop]]
        }
        set previous $flop
    }
    list [dict size $leaves] $crossings $shortfall [expr {double($wire) / $dbu}]
}

set handle [open $build/cts/scan_order.rpt w]
puts $handle "Scan chains by clock leaf. The columns headed 'was' give the chains as stitched by location."
puts $handle ""
set columns {chain length leaves crossings was shortfall_ps was wire_um was}
puts $handle [format "%-6s %7s %7s %10s %8s %13s %8s %10s %10s" {*}$columns]
set sums {0 0 0 0 0 0 0}
for {set index 0} {$index < $scan_chains} {incr index} {
    set new_figures [chain_figures [lindex $new_chains $index]]
    set old_figures [chain_figures [lindex $old_chains $index]]
    lassign $new_figures leaf_count crossings shortfall wire
    lassign $old_figures old_leaf_count old_crossings old_shortfall old_wire
    set row [list $leaf_count $crossings $old_crossings $shortfall $old_shortfall $wire $old_wire]
    puts $handle [format "%-6d %7d %7d %10d %8d %13.0f %8.0f %10.0f %10.0f" $index [lindex $lengths $index] {*}$row]
    set sums [lmap sum $sums value $row { expr {$sum + $value} }]
}
puts $handle [format "%-6s %7d %7d %10d %8d %13.0f %8.0f %10.0f %10.0f" total $scan_flops {*}$sums]
lassign $sums leaf_sum crossing_sum old_crossing_sum shortfall_sum old_shortfall_sum wire_sum old_wire_sum
puts $handle ""
set shared_leaves [expr {$leaf_sum - [dict size $leaves]}]
puts $handle "clock leaves with scan flops [dict size $leaves], of which $shared_leaves are shared by two chains"
puts $handle "synchronizer pairs kept together [dict size $next_stage]"
puts $handle "buffers and inverters removed from old scan nets $removed_cells"
close $handle
puts [format "scan_order: %d chains of %d to %d flops, %d leaf crossings (%d before), estimated shortfall %.0f ps (%.0f\
    before), scan wire %.0f um (%.0f before)" $scan_chains [lindex $lengths_sorted 0] [lindex $lengths_sorted end] \
    $crossing_sum $old_crossing_sum $shortfall_sum $old_shortfall_sum $wire_sum $old_wire_sum]
