# LAYOUT STEPS OF THE ROUTER'S OWN
# The stage scripts in flow/ keep to OpenROAD's commands; these steps have no OpenROAD equivalent and are called there
# by the names below.

# Evens out the clock tree on the current wire estimates, judged by skew alone.
proc balance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew -no_timing
}

# Evens out the routed clock tree on extracted wires and routes the changed nets again.
proc balance_routed_clock_tree {max_skew extraction_rules drc_report} {
    repair_clock_tree -max_skew $max_skew -judge_by skew -extract_args [list -ext_model_file $extraction_rules] \
        -route_args [list -output_drc $drc_report]
}

# Times the inputs of a gate that carry one signal one by one, as OpenROAD does at sign-off. Timed as switching
# together, such gates read up to 20 ps slower for setup and 10 ps faster for hold than sign-off reads them.
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}

# Repairs setup, hold and slew on extracted wires and routes the changed nets again.
# Ends that already meet the hold margin get no padding (-hold_missed_only): without it, hold repair at global route
# found 8 failing ends and added 1,188 buffers.
proc repair_routed {hold_margin extraction_rules drc_report} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $extraction_rules] \
        -hold_args [list -hold_missed_only] -route_args [list -output_drc $drc_report]
}

# Repairs hold to the margin at the ends that miss it, and pads no other end.
proc repair_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Opens, shorts and wires outside the die, as a count.
proc count_wiring_faults {} {
    check_wiring
}

# Streams the layout with the cells' GDS; cells matching allow_empty may have none.
proc write_layout_gds {technology cell_gds allow_empty file} {
    write_gds -tech $technology -cells $cell_gds -allow_empty $allow_empty $file
}

# Has the wire estimates foretell extraction from the kit's rules, also after setRC.tcl is read again.
proc estimate_by_extraction_rules {rules} {
    set_extraction_rules_file -flow $rules
}

# Routes a net before the others, on the given layers and within the given length in um, as far as the router can.
proc route_first {net layers max_length} {
    set_net_routing -layers $layers -max_length $max_length $net
}
