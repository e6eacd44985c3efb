set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift capture mbist}} { error "ide_bridge.sdc: unknown mode '$mode'" }

# MODE PINS
# test_mode is high in shift and capture, where it bypasses the reset synchronizer
set_case_analysis [expr {$mode in {shift capture}}] [get_ports test_mode]
# scan_en is held low outside shift. In shift it is left free, because the timer passes no clock through a clock gate whose
# test enable is held high, which would leave every gated register untimed.
if {$mode ne "shift"} { set_case_analysis 0 [get_ports scan_en] }

# mbist holds no pin of its own. The wrappers select their BIST inputs from clk registers, so the BIST paths into the macros
# are timed at clk speed in every mode.

# CLOCKS
set clk_period [expr {$mode eq "shift" ? 10000 : 941}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macros have only typical views, so they take a wider derate.
foreach master {fakeregfile_64x64 fakeram7_128x64 fakeram7_64x256} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# WEST AND EAST PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {west_valid west_data* west_byte_en* west_line_addr* west_half west_stream* west_config east_ready}]
set core_outputs [get_ports {west_ready east_valid east_data* east_first east_last}]
set_input_delay {*}$core_edge -max 380 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 420 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# JTAG PORTS
set tap_edge [at_mean_arrival jtag_tck]
set_input_delay {*}$tap_edge -max 8000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap_edge -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap_edge -max 8000 [get_ports jtag_tdo]
set_output_delay {*}$tap_edge -min 0 [get_ports jtag_tdo]

# SCAN PORTS
# Outside shift the scan pins carry no data. They then take the west and east budgets, which needs no exception.
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -max [expr {$mode eq "shift" ? 8000 : 380}] $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max [expr {$mode eq "shift" ? 8000 : 420}] $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# RESETS
# rst_n is asynchronous. It reaches the reset synchronizer and, in test_mode, the core through the bypass, so it is bounded
# to one clk period from the pin instead of being timed against a clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# jtag_trst_n is asynchronous and clears the TAP directly. Bound it to half a jtag_tck period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# CLOCK CROSSINGS
# clk and jtag_tck are asynchronous, and every crossing is a synchronized flag with held data. Each path between them is
# bounded to one clk period, which settles the held data before the flag leaves its synchronizer, and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_max_delay 941 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
