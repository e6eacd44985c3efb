source flow/common.tcl
source flow/corners.tcl

# One session for each corner (CORNER = slow, typical or fast): with several corners loaded, every timing view would
# take the slow corner's clock-to-output and hide hold at the next level up.
set corner $::env(CORNER)
set ::clock_tree_built 1
read_corner_libraries [list $corner]
read_db $build/finish/ide_bridge.odb
set views $build/views
file mkdir $views

# CONSTRAINTS
# The next level up gives its own drivers, so the model is written from the functional constraints with
# set_driving_cell turned into a no-op. A driver kept in the arcs would be counted twice there.
set ::SIGNOFF_MODE func
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

set undriven $views/undriven_$corner.sdc
write_sdc $undriven
set handle [open $undriven]
set text [read $handle]
close $handle
if {[regexp -line {^\s*set_driving_cell\s.*$} $text line]} {
    error "$undriven still drives the ports: $line"
}
read_spef $build/finish/ide_bridge.spef

# TIMING MODEL
write_timing_model -corner $corner -library_name ide_bridge_$corner $views/ide_bridge_$corner.lib

# PARASITICS
# The kit's extraction rules hold one process corner, so every corner gets the finish stage's extraction.
file copy -force $build/finish/ide_bridge.spef $views/ide_bridge_$corner.spef

if {$corner ne "slow"} {
    exit
}

# Everything below does not depend on the corner and is written once, in the slow session.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# LAYOUT
file copy -force $build/finish/ide_bridge.gds $views/ide_bridge.gds

# ABSTRACT
# The writer blocks every layer in use over the whole die. The abstract keeps that on the signal layers only, gives
# the power layers below the supply pins their real straps, and leaves the supply pin layer open, so that the next
# level can connect to the VDD and VSS straps there.
set top_signal_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set blocked_layers {}
set strap_layers {}
set supply_levels {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_levels [[$box getTechLayer] getRoutingLevel]
        }
    }
}
if {[llength $supply_levels] == 0} {
    error "the block has no supply pins"
}
set supply_level [tcl::mathfunc::min {*}$supply_levels]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level == 0} continue
    if {$level <= $top_signal_level} {
        lappend blocked_layers [$layer getName]
    } elseif {$level < $supply_level} {
        lappend strap_layers [$layer getName]
    }
}

set straps [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $strap_layers} {
                set box_um [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                dict lappend straps $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box_um]
            }
        }
    }
}

set bloated $views/bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set handle [open $bloated]
set lines [split [read $handle] \n]
close $handle
set handle [open $views/ide_bridge.lef w]
set in_obstruction 0
set keep 1
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
        puts $handle $line
        continue
    }
    if {$in_obstruction && [string trim $line] eq "END"} {
        foreach layer $strap_layers {
            if {[dict exists $straps $layer]} {
                puts $handle "    LAYER $layer ;"
                puts $handle [join [dict get $straps $layer] \n]
            }
        }
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in $blocked_layers}]
    }
    if {$keep} {
        puts $handle $line
    }
}
close $handle
file delete $bloated

# NETLIST
set physical_cells $tap_master
foreach vt {L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $views/ide_bridge.v

# SDC BY MODE
foreach mode {func shift capture mbist} {
    set ::SIGNOFF_MODE $mode
    foreach sdc $::env(SDC) {
        read_sdc -mode $mode $sdc
    }
    write_sdc -mode $mode $views/ide_bridge_$mode.sdc
}

# PIN ORDER
# One line a pin, edge by edge, in order along the edge. The offset is the pin centre's distance from the south end
# of the west and east edges, and from the west end of the north and south edges.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "pin [$bterm getName] has [llength $bpins] shapes"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    if {[$box xMin] <= [$die xMin]} {
        lappend pins [list west $y $bterm $box]
    } elseif {[$box xMax] >= [$die xMax]} {
        lappend pins [list east $y $bterm $box]
    } elseif {[$box yMax] >= [$die yMax]} {
        lappend pins [list north $x $bterm $box]
    } elseif {[$box yMin] <= [$die yMin]} {
        lappend pins [list south $x $bterm $box]
    } else {
        error "pin [$bterm getName] is not on the die edge"
    }
}
set handle [open $views/ide_bridge.pins w]
puts $handle "# edge layer offset_um pin"
foreach edge {west north east south} {
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge offset bterm box
        puts $handle [format "%s %s %.3f %s" $edge [[$box getTechLayer] getName] [expr {$offset / $dbu}] \
            [$bterm getName]]
    }
}
close $handle
