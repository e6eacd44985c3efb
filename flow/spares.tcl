source flow/common.tcl

open_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]

# GRID
# The points lie half a pitch off the core centre, so that the trunk root and its arm cells, which take the free sites
# nearest the centre, stay clear of every cluster.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($core_x0 + $core_x1) / 2.0 + $spare_pitch / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0 + $spare_pitch / 2.0}]

set masters {}
set cluster_width 0.0
foreach {kind cell count} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spares: no master $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend masters ${kind}_$index $master
        set cluster_width [expr {$cluster_width + [um [$master getWidth]]}]
    }
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_L]
lappend masters tie_0 $tie_master
set cluster_width [expr {$cluster_width + [um [$tie_master getWidth]]}]

set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    }
}

proc clear_of {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 0
        }
    }
    return 1
}

# ROWS
# Rows are cut round the macros, so a point counts only where one row holds the whole cluster.
proc row_under {x0 x1 y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[um [$box yMin]] <= $y && $y < [um [$box yMax]] && [um [$box xMin]] <= $x0 && $x1 <= [um [$box xMax]]} {
            return $row
        }
    }
    return NULL
}

set points {}
set first_x [expr {$centre_x - $spare_pitch * floor(($centre_x - $core_x0) / $spare_pitch)}]
set first_y [expr {$centre_y - $spare_pitch * floor(($centre_y - $core_y0) / $spare_pitch)}]
for {set x $first_x} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
    for {set y $first_y} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
        set box [list [expr {$x - $cluster_width / 2 - $spare_margin}] [expr {$y - $spare_margin}] \
            [expr {$x + $cluster_width / 2 + $spare_margin}] [expr {$y + $spare_margin}]]
        lassign $box x0 y0 x1 y1
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} continue
        if {![clear_of $box $keepouts]} continue
        if {[row_under $x0 $x1 $y] eq "NULL"} continue
        lappend points [list $x $y]
    }
}

# Fixed cells in a row: the taps and the macros.
proc fixed_spans {row} {
    set row_box [$row getBBox]
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

# CLUSTERS
# Each cell takes the next free site, to the east past a tap where one is in the way. Logic spares are fixed and kept
# from repair; the flop stays free, so that the tree builder can place it and the chains take it.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set number 0
file mkdir $build/spares
set handle [open $build/spares/spares.rpt w]
foreach point $points {
    lassign $point x y
    set name [format spare_%02d $number]
    set row [row_under [expr {$x - $cluster_width / 2}] [expr {$x + $cluster_width / 2}] $y]
    set site_width [[$row getSite] getWidth]
    set row_origin [lindex [$row getOrigin] 0]
    set spans [fixed_spans $row]
    set cursor [expr {$row_origin + round(([ord::microns_to_dbu [expr {$x - $cluster_width / 2}]] - $row_origin) \
        / double($site_width)) * $site_width}]
    set low [odb::dbNet_create $block ${name}_low]
    foreach {suffix master} $masters {
        set width [$master getWidth]
        foreach span $spans {
            lassign $span start end
            if {$cursor < $end && $start < $cursor + $width} {
                set cursor [expr {$row_origin + int(ceil(($end - $row_origin) / double($site_width))) * $site_width}]
            }
        }
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [lindex [$row getOrigin] 1]
        set cursor [expr {$cursor + $width}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                if {$suffix eq "tie_0"} {
                    $iterm connect $low
                }
                continue
            }
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_enable }
                SI {}
                default { $iterm connect $low }
            }
        }
        if {$suffix eq "flop_0"} {
            $inst setPlacementStatus PLACED
        } else {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    puts $handle [format "%s %.3f %.3f" $name $x $y]
    incr number
}
close $handle
puts "spares: $number clusters of [expr {[llength $masters] / 2}] cells"

global_connect
check_supplies
save_stage spares
