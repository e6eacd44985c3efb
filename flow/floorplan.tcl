source flow/common.tcl

read_views
read_libraries
read_verilog $build/synth/$top.v
link_design $top
read_constraints
file mkdir $build/floorplan
check_constraints $build/floorplan/check_setup.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^([^./]+)[./]} [$inst getName] -> unit]} {
        if {![dict exists $unit_area $unit]} {
            dict set unit_area $unit 0.0
        }
        dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    }
}

# OUTLINE
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite asap7sc7p5t]
    if {$found ne "NULL"} {
        set site_object $found
    }
}
set row_height [um [$site_object getHeight]]
set site_width [um [$site_object getWidth]]

if {[info exists die_area] && [info exists core_area]} {
    lassign $die_area die_x0 die_y0 die_width die_height
    lassign $core_area core_x0 core_y0 core_x1 core_y1
    if {$die_x0 != 0 || $die_y0 != 0} {
        error "die_area must start at the origin: $die_area"
    }
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    foreach {size step what} [list $core_height $row_height rows $core_width $site_width sites] {
        if {abs($size / $step - round($size / $step)) > 1e-6} {
            error "core_area $core_area is not a whole number of $what"
        }
    }
} elseif {[info exists die_area] || [info exists core_area]} {
    error "die_area and core_area are set together or not at all"
} else {
    # The die is exactly 2:1 and the core keeps core_margin inside it, so the core height follows from a quadratic in
    # the die height; it is then rounded to whole rows.
    set core_needed [expr {($cell_area + $macro_area) / $utilization}]
    set width_over_height [expr {1.0 / $aspect_ratio}]
    set a $width_over_height
    set b [expr {-2.0 * $core_margin * ($width_over_height + 1.0)}]
    set c [expr {4.0 * $core_margin * $core_margin - $core_needed}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set core_height [expr {round(($die_height - 2.0 * $core_margin) / $row_height) * $row_height}]
    set die_height [expr {$core_height + 2.0 * $core_margin}]
    set die_width [expr {$width_over_height * $die_height}]
    set core_width [expr {floor(($die_width - 2.0 * $core_margin) / $site_width) * $site_width}]
    set core_x0 $core_margin
    set core_y0 $core_margin
    set core_x1 [expr {$core_x0 + $core_width}]
    set core_y1 [expr {$core_y0 + $core_height}]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

puts [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
    $die_width $die_height $core_width $core_height $core_x0 $core_y0]
puts [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

proc grid {value} { expr {round($value * $::dbu) / double($::dbu)} }

# Every macro pin is on M4, 0.012 um plus a whole number of M4 pitches above the macro origin, so an origin on a multiple of
# the M4 pitch puts every pin on a track. A macro is moved down onto that grid, never outward.
set track_pitch [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]

proc on_tracks {value} {
    expr {floor($value / $::track_pitch + 1e-6) * $::track_pitch}
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [grid $x] [grid [on_tracks $y]]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set channel [expr {$macro_rows_min + 2.0 * $macro_halo}]

# GHASH macro in the south-east corner, pins to the west
set hash_key [lindex [macros_of fakeram7_64x256] 0]
if {![string match *$hash_key_instance* [$hash_key getName]]} {
    error "GHASH macro [$hash_key getName] does not carry $hash_key_instance"
}
lassign [size_of $hash_key] hash_width hash_height
set hash_x [expr {$core_x1 - $hash_width}]
set hash_y [expr {[on_tracks $core_y0] < $core_y0 ? [on_tracks $core_y0] + $track_pitch : $core_y0}]
put_macro $hash_key $hash_x $hash_y R0

# Line store in three columns of three, flush with the north edge. The two western columns face each other across one
# pin channel, and the third turns its back to them and faces the packer across the channel west of the GHASH macro.
set store [macros_of fakeregfile_64x64]
set data_macros {}
set valid_macros {}
foreach inst $store {
    if {[string match "*[lindex $store_instances 1]*" [$inst getName]]} {
        lappend valid_macros $inst
    } elseif {[string match "*[lindex $store_instances 0]*" [$inst getName]]} {
        lappend data_macros $inst
    } else {
        error "line store macro [$inst getName] matches none of $store_instances"
    }
}
set store [concat $data_macros $valid_macros]
if {[llength $store] != 9} {
    error "line store has [llength $store] macros, not 9"
}
lassign [size_of [lindex $store 0]] store_width store_height

# Stacked macros stand a whole number of M4 pitches apart, with a gap of more than one pitch: their M4 obstructions reach
# their edges, and the gap must keep M4's wide-metal spacing of 0.072 um.
set store_pitch [expr {(floor($store_height / $track_pitch + 1e-6) + 2) * $track_pitch}]
set column_east_x [expr {$hash_x - $channel - $store_width}]
set column_middle_x [expr {$column_east_x - $store_width}]
set column_west_x [expr {$column_middle_x - $channel - $store_width}]
set columns [list [list $column_west_x MY] [list $column_middle_x R0] [list $column_east_x MY]]
for {set index 0} {$index < 9} {incr index} {
    lassign [lindex $columns [expr {$index / 3}]] x orientation
    set y [expr {[on_tracks [expr {$core_y1 - $store_height}]] - ($index % 3) * $store_pitch}]
    put_macro [lindex $store $index] $x $y $orientation
}
set store_south_y [expr {[on_tracks [expr {$core_y1 - $store_height}]] - 2 * $store_pitch}]
if {$store_south_y - $core_y0 < $macro_rows_min + $macro_halo} {
    error "rows south of the line store are only [expr {$store_south_y - $core_y0}] um"
}

# Round-key macros between the lanes, facing each other across one pin channel, at the middle of the engine's share of
# the core. The shares follow the synthesized area of the units west of the line store.
set west_area 0.0
foreach unit $west_units {
    if {[dict exists $unit_area $unit]} {
        set west_area [expr {$west_area + [dict get $unit_area $unit]}]
    }
}
set engine_area 0.0
foreach unit $engine_units {
    if {[dict exists $unit_area $unit]} {
        set engine_area [expr {$engine_area + [dict get $unit_area $unit]}]
    }
}
set share_height [expr {$core_height * $utilization}]
set engine_x [expr {$core_x0 + ($west_area + $engine_area / 2.0) / $share_height}]
set key_macros [macros_of fakeram7_128x64]
foreach inst $key_macros {
    if {[string match *[lindex $round_key_instances 0]* [$inst getName]]} { set key_hi $inst }
    if {[string match *[lindex $round_key_instances 1]* [$inst getName]]} { set key_lo $inst }
}
lassign [size_of $key_hi] key_width key_height
set pair_width [expr {2.0 * $key_width + $channel}]
set engine_x [expr {max($engine_x, $core_x0 + $channel + $pair_width / 2.0)}]
set engine_x [expr {min($engine_x, $column_west_x - $channel - $pair_width / 2.0)}]
set key_y [expr {$core_y0 + ($core_height - $key_height) / 2.0}]
put_macro $key_hi [expr {$engine_x - $pair_width / 2.0}] $key_y MY
put_macro $key_lo [expr {$engine_x + $pair_width / 2.0 - $key_width}] $key_y R0

# Rows beside the macros keep the halo, and shorter pieces than the tap rule allows are dropped.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_rows_min

# PINS
proc ports_matching {prefix} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $prefix* [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

set side_ports [dict create]
foreach {prefix side} $pin_sides {
    dict lappend side_ports $side {*}[ports_matching $prefix]
}
set centre_x [expr {$die_width / 2.0}]
set north_from [expr {$centre_x - $north_pin_span / 2.0}]
set north_to [expr {$centre_x + $north_pin_span / 2.0}]
set east_from [expr {$core_y0 + $hash_height + $macro_halo}]
set south_to [expr {$hash_x - $macro_halo}]
place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list $centre_x $die_height] \
    -force_to_die_boundary

# Each chain gets its own stretch of the south edge, with its input and output side by side, and the chains are later
# cut from the placement in the same west-to-east order.
set slot_width [expr {$south_to / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {$slot_width * ($chain + 0.5)}]
    place_pin -pin_name scan_in\[$chain\] -layer [lindex $pin_layers_vertical 0] -location [list $x 0] \
        -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer [lindex $pin_layers_vertical 0] \
        -location [list [expr {$x + $slot_width / 4.0}] 0] -force_to_die_boundary
}

set fixed_ports {clk}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend fixed_ports scan_in\[$chain\] scan_out\[$chain\]
}
foreach side {left right top bottom} {
    dict set side_ports $side [lmap name [dict get $side_ports $side] {
        if {$name in $fixed_ports} continue
        set name
    }]
}
set_io_pin_constraint -pin_names [dict get $side_ports left] -region left:*
set_io_pin_constraint -pin_names [dict get $side_ports right] -region right:$east_from-$die_height
set_io_pin_constraint -pin_names [dict get $side_ports top] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [dict get $side_ports bottom] -region bottom:0-$south_to
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

check_macros
save_stage floorplan
