source flow/common.tcl

open_stage spares
set block [ord::get_db_block]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The driver of a net, looking back through buffers and inverters.
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUFx|INVx|HB\dx)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst getFirstInput] getNet]
    }
    return ""
}

# SYNCHRONIZERS
# A first stage reads a flop of another clock or an asynchronous flop. It is chained right before its second stage, so
# its output reaches only that stage and no chain ends on it.
set next_stage [dict create]
foreach inst $flops {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq "" || ![string match DFF* [[$source getMaster] getName]]} continue
    foreach second $flops {
        if {[source_of [[$second findITerm D] getNet]] eq $inst} {
            dict set next_stage [$inst getName] $second
        }
    }
}
set second_stages [dict values $next_stage]

# CHAINS
# Flops are cut into equal chains west to east, and each chain runs north in its western half and back south in its
# eastern half, between its two pins on the south edge.
set units {}
foreach inst $flops {
    if {$inst in $second_stages} continue
    set members [list $inst]
    if {[dict exists $next_stage [$inst getName]]} {
        lappend members [dict get $next_stage [$inst getName]]
    }
    lassign [centre $inst] x y
    lappend units [list $x $y $members]
}
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set chains {}
set chain {}
set filled 0
set index 0
foreach unit $units {
    set target [expr {($index + 1) * $total / $scan_chains}]
    lappend chain $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= $target && $index < $scan_chains - 1} {
        lappend chains $chain
        set chain {}
        incr index
    }
}
lappend chains $chain
if {[llength $chains] != $scan_chains} {
    error "cut [llength $chains] chains, not $scan_chains"
}

proc order_chain {units} {
    set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set north {}
    set south {}
    foreach unit $units {
        if {[lindex $unit 0] < $middle} {
            lappend north $unit
        } else {
            lappend south $unit
        }
    }
    set ordered {}
    foreach unit [concat [lsort -integer -index 1 $north] [lsort -integer -decreasing -index 1 $south]] {
        lappend ordered {*}[lindex $unit 2]
    }
    return $ordered
}

# STITCH
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan_out]
        $iterm connect $net
    }
    return $net
}

# scan_out is tied low in the RTL. The port leaves its tie logic, which goes once nothing reads it, and takes the last
# flop's output.
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} return
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_logic $input
    }
}

file mkdir $build/scan_stitch
set handle [open $build/scan_stitch/chains.rpt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    set order [order_chain [lindex $chains $index]]
    set scan_in [$block findBTerm scan_in\[$index\]]
    set scan_out [$block findBTerm scan_out\[$index\]]
    set net [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set old_net [$scan_out getNet]
    $scan_out disconnect
    remove_dead_logic $old_net
    $scan_out connect $net
    puts $handle "chain $index length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
dict for {first second} $next_stage {
    puts $handle "synchronizer $first before [$second getName]"
}
close $handle

check_supplies
save_stage scan_stitch
