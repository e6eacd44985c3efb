source flow/common.tcl

# The clk tree's leaf buffer with the most loads turned into the kit's hold delay cell: the slew on its net must fail
# the check. The first leaf by name drove two registers in r24, which a BUFx2 still drives within the limit, and in r30e
# a BUFx2 on the leaf with the most loads gave 43.5 ps at FF.
read_db $::env(LAYOUT).odb
set block [ord::get_db_block]
set weak_buffer [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set chosen ""
set most 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $most} {
        set chosen $inst
        set most $loads
    }
}
if {$chosen eq ""} {
    error "weak_clock_buffer: no clock leaf buffer in $::env(LAYOUT).odb"
}
$chosen swapMaster $weak_buffer
puts "[$chosen getName] is now [$weak_buffer getName]"
write_db $::env(REPORT)
