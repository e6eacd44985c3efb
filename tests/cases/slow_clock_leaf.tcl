source flow/common.tcl

# A leaf buffer of the clk tree turned into a delay cell: its registers are clocked late and the skew check must fail.
read_db $::env(LAYOUT).odb
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        $inst swapMaster $delay_cell
        puts "[$inst getName] is now [$delay_cell getName]"
        break
    }
}
write_db $::env(REPORT)
