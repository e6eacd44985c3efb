source flow/common.tcl

open_stage floorplan
set block [ord::get_db_block]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name Core -power VDD -ground VSS

# BUMP LATTICE
# The lattice is centred on the die. A bump's rail alternates along both axes, so each rail sits on a diagonal lattice.
set columns [expr {max(1, round($die_width / $bump_pitch))}]
set rows [expr {max(1, round($die_height / $bump_pitch))}]
set bump_xs {}
for {set i 0} {$i < $columns} {incr i} {
    lappend bump_xs [expr {$die_width / 2.0 + $bump_pitch * ($i - ($columns - 1) / 2.0)}]
}
set bump_ys {}
for {set j 0} {$j < $rows} {incr j} {
    lappend bump_ys [expr {$die_height / 2.0 + $bump_pitch * ($j - ($rows - 1) / 2.0)}]
}

# Mesh straps come in VDD and VSS pairs centred on every bump line, so that each bump lands on straps of its own rail.
lassign $mesh_strap mesh_width mesh_pitch
proc mesh_offset {bump origin} {
    global mesh_pitch
    set centre [expr {$bump - $mesh_pitch / 4.0 - $origin}]
    expr {$centre - floor($centre / $mesh_pitch) * $mesh_pitch}
}
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# CORE GRID
define_pdn_grid -name core -voltage_domains Core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width pitch
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
lassign $m6_strap width pitch
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
lassign $m7_strap width pitch
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset [mesh_offset [lindex $bump_ys 0] $core_y0]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset [mesh_offset [lindex $bump_xs 0] $core_x0]

# Cut pitches of the upper vias keep their spacing rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros have their supply pins on M4, so M5 straps cross each macro and join the core grid above it.
lassign $m5_strap width pitch
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains Core -starts_with POWER \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

file mkdir $build/pdn
pdngen -failed_via_report $build/pdn/failed_vias.rpt

# SOURCES
# Every bump feeds its rail on the M9 straps of that rail under the pad.
set handle [open $build/pdn/sources.toml w]
set sources [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    set strap_xs {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend strap_xs [expr {([um [$wire xMin]] + [um [$wire xMax]]) / 2.0}]
        }
    }
    set strap_xs [lsort -real -unique $strap_xs]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set rail [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            if {$rail ne $net} continue
            set bump_x [lindex $bump_xs $i]
            foreach x $strap_xs {
                if {abs($x - $bump_x) <= $bump_pad / 2.0} {
                    dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [lindex $bump_ys $j]]
                }
            }
        }
    }
}
puts $handle [format "# bumps at x = %s um and y = %s um, pitch %.1f um, VDD at (x0, y0)" \
    [join [lmap x $bump_xs {format %.3f $x}] ", "] [join [lmap y $bump_ys {format %.3f $y}] ", "] $bump_pitch]
foreach net {VDD VSS} {
    puts $handle "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $handle

check_supplies
save_stage pdn
