# DESIGN
set top ide_bridge
set flow_mode func
set macro_masters {fakeregfile_64x64 fakeram7_128x64 fakeram7_64x256}

# SYNTHESIS
set slvt_share_max 0.25

# FLOORPLAN
set utilization 0.53
set aspect_ratio 0.5
set core_margin 2.16
# The outline is held at its size at RTL freeze. A derived outline moves by whole rows, and on r24's netlist 54 um2
# more or 10 um2 less cell area would take the die out of the area that the limits allow. Without these two lines the
# outline is derived from the synthesized area.
set die_area {0 0 230.04 115.02}
set core_area {2.16 2.16 227.88 112.86}
set macro_halo 1.08
set macro_rows_min 14.0
set west_units {u_west u_merger u_sequencer u_test u_reset}
set engine_units {u_engine u_key_unit}
set store_instances {u_line_data_ u_line_valid}
set round_key_instances {u_round_key_hi u_round_key_lo}
set hash_key_instance u_hash_key

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_sides {
    west_ left
    east_ right
    clk top
    rst_n top
    jtag_ bottom
    scan_ bottom
    test_mode bottom
}
set north_pin_span 20.0

# POWER GRID
set bump_pitch 50.0
set rail_width 0.018
set m5_strap {0.12 2.16}
set m6_strap {0.288 4.32}
set m7_strap {0.544 8.64}
set mesh_strap {1.6 6.25}
set bump_pad 16.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PLACEMENT
set place_density 0.65
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# SPARES
# Clusters on a 20 um grid, each cell LVT and tied low by its own tie cell. A cluster keeps 1 um from the core edge and
# from every macro halo.
set spare_pitch 20.0
set spare_margin 1.0
set spare_cells {
    inv INVx1 2
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    and2 AND2x2 1
    or2 OR2x2 1
    xor2 XOR2x1 1
    ao22 AO22x1 1
    buf BUFx2 1
    delay HB1xp67 1
    flop SDFHx1 1
}
set spare_tie TIELOx1

# GLOBAL ROUTE
set route_adjustment 0.25

# SCAN
set scan_chains 16
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
