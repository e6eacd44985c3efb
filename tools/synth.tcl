# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

set macro_masters $::env(MACROS)
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Scan swap needs a twin for every flop, and DFFHQx4/DFFLQx4 have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# SOURCES
set sources {}
set file_list [open $::env(SYNTH_FILES)]
foreach line [split [read $file_list] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $file_list

# The macros' Liberty cells take the place of their simulation models in the RTL.
read_slang -top $::env(TOP) {*}$sources

# SETTINGS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# The per-slot table (64 x 113 bits) is built from flops by design.
set_memory_limit 16384

set SIGNOFF_MODE func
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $::env(SYNTH_OUT)/stages

# RESULTS
report_results
report_cell_usage > $::env(SYNTH_OUT)/cell_usage.rpt
report_checks -path_count 5 > $::env(SYNTH_OUT)/timing.rpt
write_netlist -flat -paths $::env(SYNTH_OUT)/$::env(TOP).v
