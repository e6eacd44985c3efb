# CLOCK TREE
# Only the stronger buffers build the tree. Gated branches that cross the line store get wires that the estimates
# miss, and weak buffers on them gave 150 ps slews once routed.
set clock_max_skew 30
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_port_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
# No tree net runs further than this between two cells: longer ones came out up to 2.4 times their estimated delay in
# r18, and their far ends over the slew budget.
set clock_buffer_distance 60
# Slew aimed at on estimates, against the 50 ps budget on routed wires. Drivers of the tree may be sized up to a BUFx24
# for it, which the builder itself does not use.
set clock_slew_estimate 40
set clock_slew_sizes [concat $clock_buffers BUFx24_ASAP7_75t_L]
set macro_clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_slew 38
# Feed buffers may be weak, to delay a macro fed from high in the tree.
set macro_feed_buffers [concat BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L $macro_clock_buffers]
# A macro clock may be fed from this many nets up the tree, since its gate and buffers come after the feed.
set macro_feed_levels 8

# Clock gates are copied so that each drives registers within one leaf cluster of the tree. Each copy's clock pin loads
# the free clock as much as four or five registers do, so the clusters are as large as the slew allows: at 30 um and 48
# registers r25a had 1,057 gates and copies, at 40 um and 64 r25c had 645, for 0.83 mW less at TT.
set gate_cluster_span 40.0
set gate_cluster_sinks 64

# TRUNK
# Cells of the clk trunk (flow/clock_trunk.tcl). The root has a small input, so that the clock port's wire stays fast.
# Arms and their repeaters drive long wires, and taps drive subtrees. Taps start from a grid of columns and rows.
set clock_trunk_root BUFx12_ASAP7_75t_L
set clock_trunk_arm BUFx24_ASAP7_75t_L
set clock_trunk_tap BUFx16f_ASAP7_75t_L
set clock_tap_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_delay_step 8.0
set clock_tap_delays 2
# Taps and delay buffers are sized for a sharper edge than the rest of the tree: in one layout the tap nets read 40 ps
# on estimates and up to 58 ps once routed.
set clock_tap_slew 32
# On extracted wires in the ECO stage a tap or delay buffer may be sized up to this slew at its loads. A leaf or tap
# over clock_split_slew, 3 ps inside the check's 50 ps, is mended: a leaf's far loads move to a leaf within
# clock_move_span, and a tap is sized up.
set clock_tap_routed_slew 45
set clock_split_slew 47
set clock_move_span 30.0
set clock_tap_fanout 6
set clock_tap_span 40.0
set clock_tap_grid {4 3}
set clock_tap_rounds 100
set clock_tap_price 5.0

# REPAIR
# The SDC's 8 ps of hold uncertainty is the real margin. A scan input fed straight from the previous flop meets hold by
# only a few ps, so a larger margin here buys a delay cell for almost every scan flop.
set hold_margin 3
# The ECO stage repairs 1 ps beyond it, on OpenROAD's extraction as sign-off reads it: with the same 3 ps, sign-off read
# +2.7 ps at FF in r24, under the margin.
set eco_hold_margin 4
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# CLOCK TREE CHECK
# Skew is held to 5% of the period. The insertion delay bound keeps the tree near the 300 ps that a BUFx12 tree on
# M5 gives a block of this size at SS.
set clock_skew_limit 47
set clock_latency_limit 350
# Slew is read at every pin of the clk and jtag_tck trees, rise and fall, at each corner and in each mode.
set clock_slew_limit 50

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

# Parasitics of a routed stage are extracted by OpenROAD from its DEF, as sign-off extracts them. The router's own
# extraction gives 10% more capacitance and read hold at FF 7 ps high on the round-key macros' write-data pins in r18.
# The kit has one set of rules, so the one file serves both corners.
proc read_routed_parasitics {def spef} {
    if {![info exists ::env(OPENROAD)]} {
        error "OPENROAD names no extractor"
    }
    set log [file rootname $spef]_extract.log
    file delete $spef
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec $::env(OPENROAD) -no_splash -exit flow/extract.tcl >& $log}] || ![file exists $spef]} {
        error "extraction of $def failed, see $log"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {[regexp {\[ERROR|Error:} $text]} {
        error "extraction of $def reported errors, see $log"
    }
    read_spef $spef
    # The port budgets count from the register nearest the mean clock arrival, which is chosen again on these wires.
    # Chosen before them, in r18, it stood 8 ps late at FF and raised every input's hold by as much.
    read_constraints
}
