include = [
    "signoff/ide_bridge.limits.toml",
    "signoff/ide_bridge.bumps.toml",
    "signoff/ide_bridge.common.toml",
]
design = "design.json"

[files]
synth = "build/synth/ide_bridge.v"
def = "build/finish/ide_bridge.def"
gds = "build/finish/ide_bridge.gds"

# BENCH
# The MBIST fail-reporting run plants a stuck bit in one macro model, which reaches inside the design, so it stands as a
# second bench of the same top. It counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "ide_bridge_tb"
files = ["tb/ide_model_pkg.sv", "tb/ide_bridge_tb.sv", "tb/macro_faults.sv"]
plusargs = ["+test=mbist_fault"]
