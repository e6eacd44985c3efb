source flow/common.tcl

# A leaf buffer of the clk tree turned into the smallest buffer: the slew on its net must fail the check.
read_db $::env(LAYOUT).odb
set block [ord::get_db_block]
set weak_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        $inst swapMaster $weak_buffer
        puts "[$inst getName] is now [$weak_buffer getName]"
        break
    }
}
write_db $::env(REPORT)
