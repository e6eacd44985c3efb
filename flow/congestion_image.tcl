source flow/common.tcl

read_views
read_libraries
read_def $build/detail_place/$top.def
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# The clock net has no tree yet, and its ten thousand sinks would only slow the router down.
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 10 -verbose

# PICTURES
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width 1600 \
    [file normalize $build/global_route/congestion.png]

set store_left 1e9
set store_bottom 1e9
set store_right 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set box [$inst getBBox]
        set store_left [expr {min($store_left, [um [$box xMin]])}]
        set store_bottom [expr {min($store_bottom, [um [$box yMin]])}]
        set store_right [expr {max($store_right, [um [$box xMax]])}]
    }
}
set margin 20.0
save_image -area [list [expr {$store_left - $margin}] [expr {$store_bottom - $margin}] \
    [expr {$store_right + $margin}] [um [$die yMax]]] -width 400 \
    [file normalize $build/global_route/congestion_store.png]
exit
