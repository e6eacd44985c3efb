source flow/common.tcl

# Traces each chain of the final layout from scan_in to scan_out and writes its length and polarity for the shift
# simulation. Every scan flop must sit on exactly one chain.
set layout $::env(LAYOUT)
set report $::env(REPORT)
if {![file exists $layout.odb]} {
    error "scan_chains: $layout.odb is missing"
}
read_views
read_db $layout.odb
set block [ord::get_db_block]

# The scan inputs reached from a net, looking forward through buffers and inverters: {kind object inversions}.
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDF* $master_name]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inverted]
                }
                continue
            }
            if {[regexp {^(BUFx|HB\dx)} $master_name]} {
                set flip 0
            } elseif {[regexp {^(INVx|CKINVDCx)} $master_name]} {
                set flip 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# CHAINS
set chained [dict create]
set handle [open $report w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_chains: scan_in\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan_chains: chain $chain after $length flops reaches [llength $loads] scan inputs, not one"
        }
        lassign [lindex $loads 0] kind object inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end [$object getName]
            continue
        }
        if {[dict exists $chained [$object getName]]} {
            error "scan_chains: [$object getName] is on two chains or twice on one"
        }
        dict set chained [$object getName] $chain
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        error "scan_chains: chain $chain ends at $end"
    }
    puts $handle "$chain $length [expr {$inversions % 2}]"
    puts "scan_chains: chain $chain length $length inverted [expr {$inversions % 2}]"
}
close $handle

if {[dict size $chained] != $scan_flops} {
    error "scan_chains: [dict size $chained] of $scan_flops scan flops are on the chains"
}
puts "scan_chains: $scan_flops scan flops on $scan_chains chains"
