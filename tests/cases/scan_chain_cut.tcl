source flow/common.tcl

# One scan input taken off its net leaves a chain that no longer reaches its scan_out, and the reordering must stop.
read_db $::env(LAYOUT).odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm SI]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} {
        $input disconnect
        puts "[$inst getName]/SI taken off the output of [$driver getName]"
        break
    }
}
source flow/scan_order.tcl
