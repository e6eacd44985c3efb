# ide_bridge

ide_bridge is the outbound MMIO IDE bridge of one CXL x16 root port. It merges posted MMIO writes from the transaction layer
into 64-byte lines, encrypts and authenticates each line with AES-256-GCM under its stream's key, and sends it to the link
layer as one packet of four 256-bit beats. It is built flat in ASAP7 for 1.0625 GHz, with one AES round lane and 12 SRAM macros.
The specification is in [doc/spec.rst](doc/spec.rst), the ports and packets in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst), the ordering models in [doc/model.rst](doc/model.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

![Routed layout: macros, M7 straps and clock wires](runs/layout.png)

The picture is drawn by `make picture` from the routed database of run r07.

## Targets and results

Each figure names its run, and [runs/runs.csv](runs/runs.csv) gives each run's commit. The bench figures come from the
sign-off bench of commit 6d46ce1, and r08 is the whole sign-off run on the r06 layout with the sources of that commit.
SRAM timing rests on the kit's typical-only views (derated by 10%) and SRAM power on the specification's figures, so those
figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | met in all four modes, worst slack +56.5 ps (+40.6 ps in r07) | r08, r07 |
| Hold at FF | 8 ps uncertainty | met, worst slack +2.5 ps (+5.4 ps in r07) | r08, r07 |
| Clock tree | sign-off's clocks check | latency 262 ps, skew 31.5 ps, clock slew 29.4 ps at TT | r08 |
| Modes | func, shift, capture, mbist | all four timed at SS and FF | r08 |
| West and east budgets | 380 ps in, 420 ps out | sign-off sdc check passes | r08 |
| Latency, closing store to first ciphertext beat | at most 40 cycles | 34 cycles | bench, 6d46ce1 |
| Throughput | 70 / LANES cycles a line, tag mask counted | 70 cycles at LANES = 1 | bench, 6d46ce1 |
| Lane count | 1 to 3, nearest 50,000 placed cells | 1 (54,304 placed against 63,705 at 2) | r01, r02 |
| Cells | about 50,000 placed, ceiling 100,000 | 50,736 synthesized, 54,010 placed, 67,986 routed (12,111 hold cells) | r03, r06 |
| Outline | 2:1 at 53% utilization | die 230.04 x 115.02 um, core 225.72 x 110.70 um, 52.9% | r03 |
| Pins | test pins on the south edge | floorplan check passes | r03 |
| Routing layers | signal on M1 to M7 | sign-off routing check passes, 0 router markers | r08 |
| SLVT share | at most 25% of instances | 1.8% | r06 |
| Static IR drop | 2.4% per rail at the bench's peak power | VDD 2.99%, VSS 4.46% at 89.8 mW (estimate): missed | r08 |
| DRC, LVS | no class of error beyond a stock block's | both pass | r08 |
| Function | bench, coverage 90%, mutants | 12 runs pass; lines 98.4%, branches 98.3%; mutants pass with 7 survivors | r08, CI |
| Equivalence | netlist equal to the RTL | proved (placed netlist, and the final netlist by sign-off) | r03, r08 |

## Status

The design is not signed off. The first whole sign-off run (r08, on the layout of r06) ended SIGNOFF FAIL, with 25 checks
passed and bench, electrical, ir and record failed. The bench failed only on ten pending rows for runs that all pass, a list
that is now empty. Every other miss stands in [signoff/pending](signoff/pending) with its figure:

- Static IR drop is over the limit on both rails, worst at the line-store macros, where the M4 blockage of the macros leaves
  the grid fed only through the straps around them. Sign-off counts 79.2 mW of the 89.8 mW on the macros, so the figure rests
  on the SRAM power estimate.
- The r06 layout had no buffer on 275 ports. The flow has buffered every port since r07, whose sign-off run of electrical,
  slack and clocks passes (+40.6 ps setup, +5.4 ps hold), but no whole run has judged r07 yet.
- runs/signoff.csv is not recorded yet, and clk skew in r07 (65.9 ps at SS) is over the 47 ps that our own clock-tree script
  allows.

Closed: the specification, the interface and the design review with the second review's four cases; the reference model and
the self-checking bench (12 runs), with coverage and mutants in CI; the two Murphi ordering models; the RTL at one lane; the
constraints for all four modes; the flow from synthesis to GDS with hand-off views (GDS, LEF, Liberty for three corners,
netlist, SPEF, SDC by mode, pin order) and the own checks (scan shift through all 16 chains, four-state reset run, SLVT share,
clock tree). Open: the IR drop, the clock skew of r07, about 12,000 hold cells on scan inputs that chain ordering by clock leaf
would remove, and seven surviving mutants in the TAP, MBIST and GHASH control that no port-level test has reached yet.

RTL freeze: the RTL is frozen at commit e9d02b3 with LANES = 1. From it the floorplan script derives a die of 230.04 x 115.02 um
and a core of 225.72 x 110.70 um at 53% utilization (52.9% measured), and synthesis gives 50,863 cells (54,125 placed). Later
RTL changes need a reason from a report, a review or a failing test, written in the commit.

## Use

The tools that the project needs are the machine's `signoff` command, which is the project's sign-off, OpenROAD for pictures,
Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). Every
result is rebuilt from the committed files under `build/`, which is not committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the flow through placement; equivalence of the placed netlist with the RTL; `signoff run --early` on the placed DEF; the floorplan and scan check, and that check refusing a bad input |
| `make place` | synthesis and layout through detailed placement |
| `make route`, `make views`, `make checks` | clock tree, routing, fill and GDS; hand-off views; the project's own sign-off scripts |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/ide_bridge.toml` and the own scripts |
| `make model` | the Murphi ordering models (outside CI) |
| `make -C tb/unit unit` | unit testbenches of the AES and GHASH datapath |
