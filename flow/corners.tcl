# CLOCK TREE
set clock_wire_layer M5
set clock_max_skew 30
set clock_port_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_slew 50

# REPAIR
set hold_margin 10

# CLOCK TREE CHECK
# Skew is held to 5% of the period. The insertion delay bound keeps the tree near the 300 ps that a BUFx12 tree on
# M5 gives a block of this size at SS.
set clock_skew_limit 47
set clock_latency_limit 350

# CORNERS
# Stages after placement time setup at the slow corner and hold at the fast one in one session. Views and the own
# checks load one corner a session.
set corner_tags {slow SS typical TT fast FF}

proc read_corner_libraries {corners} {
    global platform macro_masters corner_tags
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get $corner_tags $corner]
        foreach vt {LVT SLVT} {
            foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                               OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                               SEQ_${vt}_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
            }
        }
        # The macros have one typical view, which serves every corner under the SDC's wider derate.
        foreach master $macro_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$master.lib
        }
    }
}

proc open_corners {stage corners} {
    global build
    read_corner_libraries $corners
    read_db $build/$stage/ide_bridge.odb
    read_constraints
}
