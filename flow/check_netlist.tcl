source flow/common.tcl

# The equivalence check compares with scan_en held low, against an RTL without the scan outputs, so they go here too.
open_stage detail_place
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
file mkdir $build/check_netlist
write_verilog $build/check_netlist/$top.v
write_db $build/check_netlist/$top.odb
