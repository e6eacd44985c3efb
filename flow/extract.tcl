source flow/common.tcl

read_views
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The extractor takes via resistance from the cut layers alone, and the technology LEF gives none. The kit's values
# stand in the platform's setRC.tcl, in kilohms.
set handle [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
        incr vias
    }
}
close $handle
if {$vias == 0} {
    error "no via resistance found in $platform/setRC.tcl"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
