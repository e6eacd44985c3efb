source flow/common.tcl

# The GUI session ends with status 0 even after a failed command, so a failure leaves no picture behind.
set eco $build/metal_eco
set picture [file normalize $eco/finish/eco.png]
file delete $picture
if {[catch {

read_views
read_def $eco/finish/$top.def
set block [ord::get_db_block]

# VIEW
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# CHANGED NETS AND SPARES
# The changed nets are drawn with their wires, the spares that the ECO took in one colour and the free ones in another.
# The picture frames the new nets, since the old nets that gained a load reach across the die.
set handle [open $eco/patch/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco picture: no net $name"
    }
    gui::highlight_net $name 0
    if {![string match eco_* $name]} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact $changed [$net getName]] >= 0 && ![string match spare_*_low [$net getName]]} {
            set used 1
        }
    }
    gui::highlight_inst $name [expr {$used ? 1 : 2}]
}
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M2" visible true
gui::set_display_controls "Layers/M3" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/Signal" visible false
save_image -area [list [expr {$x0 - 5}] [expr {$y0 - 5}] [expr {$x1 + 5}] [expr {$y1 + 5}]] -width 640 $picture

} message]} {
    puts "eco picture failed: $message"
}
exit
