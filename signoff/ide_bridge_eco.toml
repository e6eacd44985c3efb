include = [
    "signoff/ide_bridge.limits.toml",
    "signoff/ide_bridge.bumps.toml",
    "signoff/ide_bridge.common.toml",
]
design = "build/metal_eco/src/design.json"

# The patched copy's synthesized netlist is the reference, and the layout is the metal-only ECO of release 1.5.
[files]
synth = "build/metal_eco/synth/ide_bridge.v"
def = "build/metal_eco/finish/ide_bridge.def"
gds = "build/metal_eco/finish/ide_bridge.gds"

# BENCH
[[extra_bench]]
top = "ide_bridge_tb"
files = ["build/metal_eco/src/tb/ide_model_pkg.sv", "build/metal_eco/src/tb/ide_bridge_tb.sv", "build/metal_eco/src/tb/macro_faults.sv"]
plusargs = ["+test=mbist_fault"]

# FROZEN
# The start is the copy of release 1.5's finished layout that the ECO stage saves before it edits, as DEF for the
# timer's reader. Only wiring may change.
[frozen]
start = "build/metal_eco/start/ide_bridge.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "metal-only ECO on spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The patch changes 51 nets: 25 new ones, the 16 counter registers' old D nets, the select and its complement, the three
# nets that bit 0's value is made from, and the tie nets of the 5 clusters that serve it
# (build/metal_eco/patch/changed_nets.txt of r31's ECO).
[[goal]]
figure = "nets_rerouted"
max = 51
