source flow/common.tcl
source flow/corners.tcl

# One session for each corner (CORNER = slow, typical or fast): with several corners loaded, every timing view would
# take the slow corner's clock-to-output and hide hold at the next level up.
set corner $::env(CORNER)
set ::clock_tree_built 1
read_corner_libraries [list $corner]
read_db $build/finish/ide_bridge.odb
file mkdir $build/views

# CONSTRAINTS
# The model would count the ports' driving cell into every arc, so it is written from a copy of the functional SDC
# without set_driving_cell. The next level up gives its own drivers.
set ::SIGNOFF_MODE func
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set handle [open $build/views/undriven.sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $handle $line
    }
}
close $handle
read_sdc $build/views/undriven.sdc
read_spef $build/finish/ide_bridge.spef

# TIMING MODEL
write_timing_model -corner $corner -library_name ide_bridge_$corner $build/views/ide_bridge_$corner.lib

if {$corner ne "slow"} {
    exit
}

# ABSTRACT, NETLIST AND PARASITICS
# These do not depend on the corner and are written once, in the slow session.
write_abstract_lef -bloat_occupied_layers $build/views/ide_bridge.lef
set physical_cells $tap_master
foreach vt {L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $build/views/ide_bridge.v
file copy -force $build/finish/ide_bridge.spef $build/views/ide_bridge.spef

# SDC BY MODE
foreach mode {func shift capture mbist} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC)
    write_sdc -mode $mode $build/views/ide_bridge_$mode.sdc
}

# PIN ORDER
# One line a pin, edge by edge, in order along the edge: west and east from south to north, north and south from
# west to east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        error "pin [$bterm getName] is not placed"
    }
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
    } else {
        error "pin [$bterm getName] is not on the die edge"
    }
    lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set handle [open $build/views/ide_bridge.pins w]
puts $handle [format "%-6s %-22s %-7s %-5s %10s %10s" edge pin dir layer x_um y_um]
foreach edge {west north east south} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $handle [format "%-6s %-22s %-7s %-5s %10.3f %10.3f" $edge $name $direction $layer $x $y]
    }
}
close $handle
