source flow/common.tcl

open_stage taps
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAIN OF CLK
# Nets reached from the clk port through buffers, inverters and clock gates. Flops on other clocks (the TAP) and flops
# with an asynchronous reset (the reset synchronizer and the TAP) stay plain and outside the chains.
set clock_nets [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUFx|INVx|CKINVDCx|HB\dx|ICGx)} $master_name]} continue
        if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# SWAP
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x\d+)_ASAP7_75t_(\w+)$} $master_name -> flop vt]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $scan_swap $flop] || $clock_net eq "NULL" || ![dict exists $clock_nets [$clock_net getName]]} {
        dict incr kept $master_name
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $flop]_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}.scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
global_connect
check_supplies

file mkdir $build/scan_swap
set handle [open $build/scan_swap/scan_swap.rpt w]
puts $handle "scan flops $swapped"
dict for {master count} $kept {
    puts $handle "kept $master $count"
}
close $handle
puts "swapped $swapped flops to scan flops"

save_stage scan_swap
