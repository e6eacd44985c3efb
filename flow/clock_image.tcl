source flow/common.tcl

# The GUI session ends with status 0 even after a failed command, so a failure leaves no picture behind.
set picture [file normalize $build/finish/clock_tree.png]
file delete $picture
if {[catch {

read_views
read_def $build/finish/$top.def

set block [ord::get_db_block]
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
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible false
foreach layer {M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}

# REGISTERS BY TAP
# Each tap's registers take one of seven highlight groups, so that the picture shows the region each tap serves.
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_([0-9]+|store)$} [$inst getName]]} {
        lappend taps $inst
    }
}
if {[llength $taps] == 0} {
    error "no clock taps in the layout"
}
set index 0
foreach tap [lsort -dictionary -index 1 [lmap tap $taps {list $tap [$tap getName]}]] {
    set tap [lindex $tap 0]
    set group [expr {$index % 7}]
    set registers 0
    set pending [list [[$tap findITerm Y] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUFx|INVx|HB\dx|ICG)} $master_name]} {
                gui::highlight_inst [$inst getName] 7
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                gui::highlight_inst [$inst getName] $group
                incr registers
            }
        }
    }
    regsub {^clock_} [$tap getName] {} name
    add_label -position [centre_of [$tap getBBox]] -anchor center -color "#FFFFFF" -size 9 "$name ($registers)"
    incr index
}

# TRUNK
# Root, arms, repeaters and delay buffers, and the wires between them on M5 to M7.
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk_root|arm_.*|tap_.*_delay.*)$} [$inst getName]]} {
        gui::highlight_inst [$inst getName] 7
    }
}
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk_root_net|arm_.*|tap_.*_delay.*)$} [$net getName]]} {
        gui::highlight_net [$net getName] 7
    }
}
add_label -position [centre_of [[$block findInst clock_trunk_root] getBBox]] -anchor "bottom center" \
    -color "#FFFFFF" -size 10 "root"

# MACROS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    regsub {^u_(line_|round_)?} [lindex [split [$inst getName] .] 1] {} name
    add_label -position [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[um [$box yMax]] - 1.0}]] \
        -anchor "top center" -color "#A0A0A0" -size 8 $name
}

add_label -position [list 0 -8] -anchor "left center" -color "#E0E0E0" -size 10 \
    "clk tree: registers coloured by their tap (register count in brackets), trunk cells and wires highlighted"
save_image -area [list -4 -14 [expr {$die_width + 4}] [expr {$die_height + 4}]] -width 1200 $picture

} message]} {
    puts stderr "clock_image: $message"
    file delete $picture
}
exit
