source flow/common.tcl

# The GUI session ends with status 0 even after a failed command, so a failure leaves no picture behind.
set picture [file normalize $build/finish/layout.png]
file delete $picture
if {[catch {

read_views
read_def $build/finish/$top.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc centre_of {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# VIEW
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# M8 AND M9 GRID
# The GUI fills a layer's shapes opaquely, and the mesh covers three quarters of the die. The mesh is drawn as one line
# at the centre of every strap instead: in this session only, the M8 and M9 track grids are replaced by the straps'
# centres, and the straps themselves stay hidden.
foreach layer_name {M8 M9} {
    set layer [[$block getTech] findLayer $layer_name]
    set tracks [$block findTrackGrid $layer]
    if {$tracks ne "NULL"} {
        odb::dbTrackGrid_destroy $tracks
    }
    set tracks [odb::dbTrackGrid_create $block $layer]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                lassign [centre_of $wire] x y
                if {[$layer getDirection] eq "VERTICAL"} {
                    $tracks addGridPatternX [expr {round($x * $dbu)}] 1 [$die xMax]
                } else {
                    $tracks addGridPatternY [expr {round($y * $dbu)}] 1 [$die yMax]
                }
            }
        }
    }
    gui::set_display_controls "Layers/$layer_name" visible true
}
gui::set_display_controls "Tracks/Pref" visible true
gui::set_display_controls "Tracks/Non Pref" visible true

# UNITS
# The GUI has eight highlight groups, which the eight largest units take, ordered so that neighbours differ. The
# two small units are marked cell by cell. The legend colours are those that the groups show over the cell outlines.
set unit_groups {
    u_west       {7 "#4040E0"}
    u_merger     {3 "#E040E0"}
    u_line_store {6 "#903090"}
    u_sequencer  {0 "#40D040"}
    u_engine     {4 "#E03030"}
    u_key_unit   {1 "#E0E030"}
    u_packer     {2 "#40E0E0"}
    u_ghash      {5 "#308030"}
}
set unit_marks {
    u_test  "#FFFFFF"
    u_reset "#FF9000"
}

set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {^([^./]+)[./]} [$inst getName] -> unit]} continue
    if {[dict exists $unit_groups $unit]} {
        gui::highlight_inst [$inst getName] [lindex [dict get $unit_groups $unit] 0]
    } elseif {[dict exists $unit_marks $unit]} {
        add_label -position [centre_of [$inst getBBox]] -anchor center -color [dict get $unit_marks $unit] -size 7 \
            "\u25A0"
    } else {
        error "unit $unit has no colour in the picture"
    }
}

# MACROS
# A macro is named by its wrapper without the u_ prefix and the unit's word (u_line_store.u_line_data_3 is data_3).
foreach inst $macros {
    set box [$inst getBBox]
    regsub {^u_(line_|round_)?} [lindex [split [$inst getName] .] 1] {} name
    add_label -position [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[um [$box yMax]] - 1.0}]] \
        -anchor "top center" -color "#FFFFFF" -size 8 $name
}

# BUMPS
# The power grid's lattice: centred on the die, VDD at the south-west bump, the rails alternating along both axes.
set columns [expr {max(1, round($die_width / $bump_pitch))}]
set rows [expr {max(1, round($die_height / $bump_pitch))}]
set bump_x0 [expr {$die_width / 2.0 - $bump_pitch * ($columns - 1) / 2.0}]
set bump_y0 [expr {$die_height / 2.0 - $bump_pitch * ($rows - 1) / 2.0}]
set rail_colours {VDD "#E02020" VSS "#2060E0"}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set position [list [expr {$bump_x0 + $i * $bump_pitch}] [expr {$bump_y0 + $j * $bump_pitch}]]
        set rail [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        add_label -position $position -anchor center -color [dict get $rail_colours $rail] -size 40 "\u25CF"
        add_label -position $position -anchor center -color "#FFFFFF" -size 10 $rail
    }
}
if {$columns > 1} {
    set y [expr {$die_height + 5.0}]
    gui::add_ruler $bump_x0 $y [expr {$bump_x0 + $bump_pitch}] $y "bump pitch" bump_pitch 0
}

# PINS
# One ruler along each edge spans its pins. Ports of a bus or interface are named by their prefix (west_*).
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [centre_of $box] x y
    if {[$box xMin] <= [$die xMin]} {
        dict lappend edge_pins west [list $y [$bterm getName]]
    } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend edge_pins east [list $y [$bterm getName]]
    } elseif {[$box yMax] >= [$die yMax]} {
        dict lappend edge_pins north [list $x [$bterm getName]]
    } else {
        dict lappend edge_pins south [list $x [$bterm getName]]
    }
}
set edge_offset 5.0
dict for {edge pins} $edge_pins {
    set groups [dict create]
    foreach pin $pins {
        regexp {^([^_\[]+)} [lindex $pin 1] -> prefix
        dict lappend groups $prefix [lindex $pin 1]
    }
    set names [lmap prefix [lsort [dict keys $groups]] {
        expr {[llength [dict get $groups $prefix]] > 1 ? "${prefix}_*" : [dict get $groups $prefix]}
    }]
    set along [lsort -real [lmap pin $pins {lindex $pin 0}]]
    set from [lindex $along 0]
    set to [lindex $along end]
    if {$to - $from < 4.0} {
        set from [expr {$from - 2.0}]
        set to [expr {$to + 2.0}]
    }
    switch $edge {
        west  { set line [list -$edge_offset $from -$edge_offset $to] }
        east  { set line [list [expr {$die_width + $edge_offset}] $from [expr {$die_width + $edge_offset}] $to] }
        north { set line [list $from [expr {$die_height + $edge_offset}] $to [expr {$die_height + $edge_offset}]] }
        south { set line [list $from -$edge_offset $to -$edge_offset] }
    }
    gui::add_ruler {*}$line [join $names ", "] pins_$edge 0
}

# LEGEND
# The units in the order of the data flow from west to east, then the other marks, in columns of one eighth of the die.
proc legend_entry {column row colour mark text} {
    set x [expr {$column * $::die_width / 8.0}]
    set y [expr {-12.0 - 7.0 * $row}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 12 $mark
    add_label -position [list [expr {$x + 3.0}] $y] -anchor "left center" -color "#E0E0E0" -size 10 $text
}
set column 0
foreach stage {{u_west} {u_merger} {u_line_store u_sequencer} {u_engine u_key_unit} {u_packer u_ghash}} {
    if {$column > 0} {
        add_label -position [list [expr {$column * $die_width / 8.0 - 3.0}] -12.0] -anchor center -color "#E0E0E0" \
            -size 12 "\u2192"
    }
    foreach unit $stage {
        legend_entry $column 0 [lindex [dict get $unit_groups $unit] 1] "\u25A0" $unit
        incr column
    }
}
set column 0
foreach {unit colour} $unit_marks {
    legend_entry $column 1 $colour "\u25AA" $unit
    incr column
}
dict for {rail colour} $rail_colours {
    legend_entry $column 1 $colour "\u25CF" "$rail bump"
    incr column
}
legend_entry $column 1 "#A0A0A0" "\u25A1" "top level: clock tree, port, hold and repair buffers"
legend_entry 7 1 "#C0C0C0" "\u2502" "M8 and M9 straps"

save_image -area [list -14 -23 [expr {$die_width + 14}] [expr {$die_height + 10}]] -width 1200 $picture

} message]} {
    puts stderr "layout_image: $message"
    file delete $picture
}
exit
