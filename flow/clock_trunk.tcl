# CLOCK TRUNK
# The clk tree starts with a trunk of our own. A root beside the core centre drives one arm buffer for each tap, the
# arms stand around the root, and each reaches its tap through one repeater halfway. Twelve taps stand at the centres of
# groups of registers found by a priced k-means, and one more serves the line store's macro clock gates. The builder
# works below the taps alone, and the taps are then centred on one arrival by delay buffers and sizes. Sourced by
# flow/cts.tcl once the clock gates and their copies are placed.

# SINKS
# Every clock pin on the clk port net, registers and clock gates, weighted by the registers it clocks.
set clock_net [[$block findBTerm clk] getNet]
set trunk_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set weight 1
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set weight 0
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                incr weight
            }
        }
    }
    lassign [$iterm getAvgXY] found x y
    lappend trunk_sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $weight]
}

# PLACES
# A trunk cell stands on a row, clear of its ends, so never on a macro or its halo.
set trunk_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend trunk_rows [list [expr {double([$box xMin]) / $dbu + 2.0}] [expr {double([$box xMax]) / $dbu - 2.0}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc nearest_row_point {x y} {
    set best ""
    foreach row $::trunk_rows {
        lassign $row x0 x1 y0 y1
        set row_x [expr {min(max($x, $x0), $x1)}]
        set row_y [expr {min(max($y, $y0), $y1 - 0.01)}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_x $row_y]
        }
    }
    lrange $best 1 2
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# TAP PLACES
# Weighted k-means from a regular grid of starts, with a price on each tap that rises while it serves more registers
# than a twelfth of them and falls, not below zero, while it serves fewer. Each round moves the centres to the nearest
# row, so that no tap serves registers on both sides of a macro from a place beside it. The prices do not settle, so
# the shares are those of the last round and are not equal. In r24 eleven taps got 1,219 to 1,536 registers and the
# packer's tap 2,038, the whole east end north of y = 50 um, because the other eastern tap had moved west of the line
# store 15 rounds before the end.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set centres {}
foreach {columns rows} $clock_tap_grid break
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$core_x0 + ($column + 0.5) * $core_width / $columns}] \
            [expr {$core_y0 + ($row + 0.5) * $core_height / $rows}]]
    }
}
set share [expr {double([tcl::mathop::+ {*}[lmap sink $trunk_sinks {lindex $sink 3}]]) / [llength $centres]}]
set prices [lrepeat [llength $centres] 0.0]

proc nearest_centre {x y centres prices} {
    set best 0
    set index 0
    foreach centre $centres price $prices {
        set cost [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) + $price}]
        if {$index == 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
        incr index
    }
    return $best
}

for {set round 0} {$round < $clock_tap_rounds} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
    foreach sink $trunk_sinks {
        lassign $sink iterm x y weight
        set best [nearest_centre $x $y $centres $prices]
        lassign [lindex $sums $best] sum_x sum_y sum_weight
        lset sums $best [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$sum_weight + $weight}]]
    }
    set index 0
    foreach sum $sums {
        lassign $sum sum_x sum_y sum_weight
        if {$sum_weight > 0} {
            lset centres $index [nearest_row_point [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
        }
        lset prices $index [expr {max(0.0, [lindex $prices $index] + $clock_tap_price * ($sum_weight / $share - 1.0))}]
        incr index
    }
}
# Two centres can end on one point, and the one that loses every tie is left without sinks. It is dropped with its arm.
set served [lrepeat [llength $centres] 0]
foreach sink $trunk_sinks {
    lassign $sink iterm x y weight
    set best [nearest_centre $x $y $centres $prices]
    lset served $best 1
}
set kept_centres {}
set kept_prices {}
foreach centre $centres price $prices used $served {
    if {$used} {
        lappend kept_centres $centre
        lappend kept_prices $price
    } else {
        puts [format "clock trunk: no sinks left for the tap at %.1f %.1f um, dropped" {*}$centre]
    }
}
set centres $kept_centres
set prices $kept_prices
set tap_points [lmap centre $centres {nearest_row_point {*}$centre}]

# STORE TAP
# The line store's macro clock gates stand on both sides of its columns, far from any register tap, and a feed from a
# register tap reached them 20 to 35 ps after the registers. They get a tap of their own at their centre.
set store_gates {}
foreach entry $macro_gates {
    lassign $entry gate pin_name
    foreach pattern $store_instances {
        if {[string match "*$pattern*" $pin_name]} {
            lappend store_gates $entry
            break
        }
    }
}
set store_x 0.0
set store_y 0.0
foreach entry $store_gates {
    lassign [[lindex $entry 0] getLocation] x y
    set store_x [expr {$store_x + double($x) / $dbu / [llength $store_gates]}]
    set store_y [expr {$store_y + double($y) / $dbu / [llength $store_gates]}]
}
lappend tap_points [nearest_row_point $store_x $store_y]

# ROOT AND ARM PLACES
# The root takes the row point nearest the core centre. Arm places are the free sites nearest the root, one cell apart,
# and the farthest tap chooses first.
set root_point [nearest_row_point [expr {$core_x0 + $core_width / 2.0}] [expr {$core_y0 + $core_height / 2.0}]]
set trunk_masters [dict create]
foreach {part master_name} [list root $clock_trunk_root arm $clock_trunk_arm tap $clock_trunk_tap] {
    dict set trunk_masters $part [[ord::get_db] findMaster $master_name]
}
set cell_pitch [expr {max([[dict get $trunk_masters root] getWidth], [[dict get $trunk_masters arm] getWidth]) / double($dbu) + 0.54}]
set row_height [expr {double([[dict get $trunk_masters root] getHeight]) / $dbu}]
set slots {}
for {set step_y -6} {$step_y <= 6} {incr step_y} {
    for {set step_x -3} {$step_x <= 3} {incr step_x} {
        if {$step_x == 0 && $step_y == 0} continue
        set slot [list [expr {[lindex $root_point 0] + $step_x * $cell_pitch}] \
            [expr {[lindex $root_point 1] + $step_y * $row_height}]]
        if {[manhattan $slot [nearest_row_point {*}$slot]] < 0.01} {
            lappend slots $slot
        }
    }
}
set order [lsort -real -decreasing -index 1 [lmap point $tap_points index [lsearch -all $tap_points *] {
    list $index [manhattan $point $root_point]}]]
set arm_points [lrepeat [llength $tap_points] {}]
foreach entry $order {
    set tap_index [lindex $entry 0]
    set best ""
    set slot_index 0
    foreach slot $slots {
        set distance [manhattan $slot [lindex $tap_points $tap_index]]
        if {$best eq "" || $distance < $best_distance} {
            set best $slot_index
            set best_distance $distance
        }
        incr slot_index
    }
    if {$best eq ""} {
        error "clock trunk: no free place beside the root for an arm"
    }
    lset arm_points $tap_index [lindex $slots $best]
    set slots [lreplace $slots $best $best]
}

# CELLS
# Each cell is put on the site grid, legalized beside the well taps, and then fixed.
proc place_trunk_cell {name part x y} {
    global block dbu trunk_masters
    set master [dict get $trunk_masters $part]
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] && $x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax]} {
            set site [[$row getSite] getWidth]
            set origin_x [expr {[$box xMin] + round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site) * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation $origin_x [$box yMin]
            $inst setPlacementStatus PLACED
            return $inst
        }
    }
    error "clock trunk: $name has no row at $x $y"
}

# Nets are named apart from the cells that drive them, since a netlist reader takes a cell and a net of one name as a
# clash.
proc connect_net {name iterms} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm connect $net
    }
    return $net
}

set root [place_trunk_cell clock_trunk_root root {*}$root_point]
[$root findITerm A] connect $clock_net
set arms {}
set repeaters {}
set taps {}
set arm_nets {}
set index 0
foreach tap_point $tap_points arm_point $arm_points {
    set suffix [expr {$index < [llength $tap_points] - 1 ? $index : "store"}]
    lappend arms [place_trunk_cell clock_arm_$suffix arm {*}$arm_point]
    lappend taps [place_trunk_cell clock_tap_$suffix tap {*}$tap_point]
    # Every arm has one repeater halfway along it, across first and then up or down, so that no arm wire runs
    # further than half the longest arm.
    lassign $arm_point arm_x arm_y
    lassign $tap_point tap_x tap_y
    set half [expr {[manhattan $arm_point $tap_point] / 2.0}]
    if {$half <= abs($tap_x - $arm_x)} {
        set middle [list [expr {$arm_x + ($tap_x > $arm_x ? $half : -$half)}] $arm_y]
    } else {
        set rest [expr {$half - abs($tap_x - $arm_x)}]
        set middle [list $tap_x [expr {$arm_y + ($tap_y > $arm_y ? $rest : -$rest)}]]
    }
    set repeater [place_trunk_cell clock_arm_${suffix}_repeater arm {*}[nearest_row_point {*}$middle]]
    lappend repeaters $repeater
    lappend arm_nets [connect_net clock_arm_${suffix}_net [list [[lindex $arms end] findITerm Y] [$repeater findITerm A]]]
    lappend arm_nets [connect_net clock_arm_${suffix}_far [list [$repeater findITerm Y] [[lindex $taps end] findITerm A]]]
    incr index
}
set root_net [connect_net clock_trunk_root_net [concat [$root findITerm Y] [lmap arm $arms {$arm findITerm A}]]]

# ARM LENGTH
set arm_length 0.0
foreach tap_point $tap_points arm_point $arm_points {
    set arm_length [expr {max($arm_length, [manhattan $tap_point $arm_point])}]
}

# TAP NETS
# Each sink goes to the tap that the last round gave it.
set tap_nets {}
set tap_load [dict create]
foreach tap $taps {
    lappend tap_nets [connect_net [$tap getName]_net [list [$tap findITerm Y]]]
    dict set tap_load [$tap getName] {0 0}
}
foreach sink $trunk_sinks {
    lassign $sink iterm x y weight
    set best [nearest_centre $x $y $centres $prices]
    $iterm disconnect
    $iterm connect [lindex $tap_nets $best]
    set tap_name [[lindex $taps $best] getName]
    lassign [dict get $tap_load $tap_name] pins registers
    dict set tap_load $tap_name [list [incr pins] [expr {$registers + $weight}]]
}
detailed_placement
# The store tap clocks its gates, and each gate drives its macro pin through a buffer beside it, sized later.
set store_net [lindex $tap_nets end]
set store_pin_buffers [dict create]
foreach entry $store_gates {
    lassign $entry gate pin_name
    [$gate findITerm CLK] connect $store_net
    lassign [$gate getLocation] x y
    dict set store_pin_buffers $pin_name [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [lindex $macro_clock_buffers end] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name [string map {. _ / _} [$gate getName]]_pin -net_name [string map {. _ / _} [$gate getName]]_pin]
}
dict set tap_load clock_tap_store [list [llength $store_gates] [llength $store_gates]]

foreach cell [concat $root $arms $repeaters $taps] {
    $cell setPlacementStatus FIRM
    set_dont_touch [get_cells [$cell getName]]
}
foreach net [concat $root_net $arm_nets] {
    set_dont_touch [get_nets [$net getName]]
}

# REPORT
set handle [open $build/cts/clock_trunk.rpt w]
puts $handle [format "root at %.2f %.2f um, core centre %.2f %.2f um; %d arms, the longest %.0f um" {*}$root_point \
    [expr {$core_x0 + $core_width / 2.0}] [expr {$core_y0 + $core_height / 2.0}] [llength $arms] $arm_length]
puts $handle "tap           x       y   arm x   arm y  distance  clock pins  registers"
foreach tap $taps tap_point $tap_points arm_point $arm_points {
    puts $handle [format "%-10s %6.1f  %6.1f  %6.1f  %6.1f  %8.1f  %10d  %9d" [$tap getName] {*}$tap_point {*}$arm_point \
        [manhattan $tap_point $arm_point] {*}[dict get $tap_load [$tap getName]]]
}
close $handle
set handle [open $build/cts/clock_trunk.rpt]
puts [read $handle]
close $handle
