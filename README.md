# ide_bridge

ide_bridge is the outbound MMIO IDE bridge of one CXL x16 root port. It merges posted MMIO writes from the transaction layer
into 64-byte lines, encrypts and authenticates each line with AES-256-GCM under its stream's key, and sends it to the link
layer as one packet of four 256-bit beats. It is built flat in ASAP7 for 1.0625 GHz, with one AES round lane and 12 SRAM macros.
The specification is in [doc/spec.rst](doc/spec.rst), the ports and packets in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst), the ordering models in [doc/model.rst](doc/model.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

![Routed layout of r24: standard cells coloured by unit, macros named, bumps by rail, M8 and M9 straps](runs/layout.png)

The picture is drawn by `make picture` from the routed layout of run r24, and so is the clk tree:
[runs/clock_tree.png](runs/clock_tree.png) colours the registers by the trunk tap that clocks them, and
[runs/r24_clock_stages.txt](runs/r24_clock_stages.txt) holds the tree's figures by stage (from `make clock_stages`). The
static drop maps of each rail at 1.25 times the workload power, drawn by `make ir` from the same layout, are
[runs/ir/drop_VDD.png](runs/ir/drop_VDD.png) and [runs/ir/drop_VSS.png](runs/ir/drop_VSS.png).

## Targets and results

Figures come from run r24, a clean-checkout `make signoff` of commit 66bf0a9 (release 1.2), unless the row names another run;
each run's commit is in [runs/runs.csv](runs/runs.csv), and r24's sign-off figures are in [runs/signoff.csv](runs/signoff.csv).
SRAM timing rests on the kit's typical-only views (derated by 10%) and SRAM power on the specification's figures, so those
figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | met in all four modes, worst slack +16.3 ps (key expansion, `round_key[14]` into `round_key[20]`) | r24, 66bf0a9 |
| Hold at FF | 8 ps uncertainty | met in all four modes, worst slack +2.7 ps | r24, 66bf0a9 |
| Clock tree, sign-off | sign-off's clocks check | passes: port skew 11.4 ps at SS, slew 28.2 ps at TT | r24, 66bf0a9 |
| Clock tree, own check | skew at most 47 ps (5% of the period) at SS, TT and FF | 41.8 / 32.9 / 28.5 ps: **met**; insertion 312.6 ps at SS (at most 350) | r24, 66bf0a9 |
| Clock slew, own check | at most 50 ps at every pin of both trees, each corner and mode | met: worst 47.2 / 38.8 / 38.1 ps at SS / TT / FF | r24, 66bf0a9 |
| Modes | func, shift, capture, mbist | all four timed at SS, TT and FF | r24, 66bf0a9 |
| West and east budgets | 380 ps in, 420 ps out | sign-off's sdc and slack checks pass | r24, 66bf0a9 |
| Latency, closing store to first ciphertext beat | at most 40 cycles | 34 cycles | r24, 66bf0a9 |
| Throughput | 70 / LANES cycles a line, tag mask counted | 70 cycles at LANES = 1 | r24, 66bf0a9 |
| Lane count | 1 to 3, nearest 50,000 placed cells | 1 (54,304 placed against 63,705 at 2) | r01, r02 at 96998bf |
| Cells | about 50,000 placed, ceiling 100,000 | 51,101 synthesized, 59,860 placed after routing, of which 952 hold cells | r24, 66bf0a9 |
| Outline | 2:1 at 53% utilization, die area 26,400 to 26,460 um2 | die 230.04 x 115.02 um (26,459 um2), core 225.72 x 110.70 um; 62.8% after routing | r24, 66bf0a9 |
| Pins | test pins on the south edge | floorplan check passes; views read back with every pin on its edge | r24, 66bf0a9 |
| Routing layers | signal on M1 to M7, M8 and M9 power | routing check passes, 0 router markers | r24, 66bf0a9 |
| SLVT share | at most 25% of instances | 5.2% | r24, 66bf0a9 |
| Power on the bench workload | no target | 40.4 mW (estimate) | r24, 66bf0a9 |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at 1x in sign-off) | sign-off: VDD 1.16%, VSS 1.31% at 1x; `make ir`: 1.03%, 1.28% at 1.25x (estimates) | r24, 66bf0a9 |
| DRC, LVS | no class of error beyond a stock block's | both pass | r24, 66bf0a9 |
| Function | bench, coverage 90%, mutants 85% and 70% | 12 runs pass, in two and in four states; lines 98.4%, branches 98.5% by the bench (99.1%, 99.0% with the MBIST fault run); mutants 28 of 30 and 19 of 20 (18 of 20 by the bench alone) | r24, 66bf0a9 |
| Equivalence | netlist equal to the RTL | proved: placed netlist with x taken strictly (`make equivalence`), final netlist by sign-off | r24 |

## Release 1.2

Release 1.2 is commit 66bf0a9, built in run r24 from a clean checkout with an empty `build/`: `make signoff` (103 minutes
at 12 threads), then `signoff run signoff/ide_bridge.toml --release` (83 minutes). The record is
[runs/r24_release_1_2.rst](runs/r24_release_1_2.rst) for the run and [runs/r22_clock_trunk.rst](runs/r22_clock_trunk.rst)
for the clock trunk, its trials, the setup trace and the four-state fix.

- `signoff run --release`: **SIGNOFF PASS**, 29 checks passed (record included); frozen, antenna, rebuilt, levels and
  faults have nothing to judge.
- `make signoff`: sign-off's run gave **SIGNOFF PASS** (28 checks passed, its figures written to `runs/signoff.csv`), and every
  own check of the layout passed, the clock-tree check among them: 41.8 / 32.9 / 28.5 ps of skew at SS / TT / FF against
  47 ps, no clock pin over 50 ps of slew. The target still ended with an error, from one refusal case: the clock-slew case
  weakened the first clock leaf by name, which in this tree drives two registers and stayed within the limit. The case
  now weakens the leaf with the most loads (e92e659) and, on r24's layout, fails the check as it should. Setup +16.3 ps
  at SS, hold +2.7 ps at FF, power 40.4 mW and IR drop 1.31% (estimates).

Signed off: **yes by sign-off**, and every own check of the layout passes; as run, `make signoff` ended with an error
from the one refusal case above, a test input of the check and not the design, so the release is signed off with that
caveat written down.

Changes from release 1.1 (commit 20a5616, run r21):

- The clk tree starts with a trunk of our own (`flow/clock_trunk.tcl`): a root beside the core centre, one arm and a
  repeater for each of 13 taps, twelve taps at the centres of equal shares of the registers and one for the line store's
  macro clock gates. The builder works below the taps only, tap loads are split six to a buffer, and the taps are
  centred on one arrival by delay buffers and sizes before routing. The trunk and the macro clock pin nets are routed
  first. The late arrivals at SS spread 25.2 ps at the finish (38.4 ps in r21), and routing adds 0.7 ps to them. The
  tree is one cell deeper than r21's (9 from the port), which the record explains.
- The flow times as sign-off does: the port budgets' reference register is chosen again once the wires are known, and a
  gate's inputs on one signal are timed one by one. The flow's worst slack now matches sign-off's within 0.1 ps on r21's
  replays, and no FF hold end under 30 ps differs by more than 0.4 ps.
- The 33 RTL assertions are disabled until their reset reads 0, so the bench is clean in four states
  (`make bench_four_state`, with a refusal case, both in `make ci`). Synthesis gives the same netlist.
- r21's worst setup path (`west_stream[1]` into `hit_entry[8]`, +6.3 ps) was traced: its data path lost 61 ps in the
  repair on global routes, and the clock 3 ps net. The path is no longer the worst.
- `make picture` also draws the clk tree by tap.

Release 1.1 was commit 20a5616 with run r21 ([runs/r21_release_1_1.rst](runs/r21_release_1_1.rst)): sign-off's release
run passed, and the own clock-tree check failed at SS (52.1 ps). Release 1.0 was commit d518aba with run r18.

## Status

Sign-off's whole run of the clean checkout r24 gives **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record have nothing to judge), and every own check of its layout passes.

Closed:

- The own clock-tree check: 41.8 / 32.9 / 28.5 ps at SS / TT / FF against 47 ps, by a designed trunk, the third attempt
  after the builder's settings (r09 to r16f) and the routing of its trunk (r19 to r21). Clock slew within 50 ps at
  every pin of both trees, at each corner and mode.
- The four-state assertion failures, by the assertion fix in the RTL.
- The trace of r21's worst setup path and of the hold ends where the flow and sign-off differed; the flow now times as
  sign-off does.
- From earlier rounds: the static IR drop, the scan hold cells, equivalence with x taken strictly, the hand-off views
  and their read-back check, MBIST fail reporting.

Open:

- `make signoff` of r24 ended with an error from the clock-slew refusal case, fixed after the run (e92e659). That case
  and the three that followed it in the target were run by hand on r24's layout and each fails its check, but the whole
  `make checks_refuse` target was not run again.
- Hold at FF is +2.7 ps, under the repair's 3 ps margin (met), and the layout has 952 hold cells against r21's 665; the
  cause was not looked into.
- The tree is 9 cells deep, one more than r21's, and the trunk's clock power is 6.8 mW at 1x against 5.1 mW.
- Surviving mutants 5, 7 and 106, each shown to change nothing at the ports in any run the specification allows
  ([runs/r17_r18_clean_signoff.rst](runs/r17_r18_clean_signoff.rst)).
- The MBIST fault run reaches inside the design, so it stands as an extra bench, which sign-off counts for coverage and
  mutants but not at a release.
- SRAM timing and power rest on typical-only views and the specification's figures, so those figures are estimates.
- CI takes 44 minutes, over the 20-minute aim, mostly in sign-off's mutant step with the extra bench.

RTL freeze: the RTL was frozen at commit e9d02b3 with LANES = 1, which fixed the die at 230.04 x 115.02 um and the core at
225.72 x 110.70 um. Since then the RTL has changed twice, at 17d6066 (macro clock gates, for power) and at 7fa6c3c (the
assertions' reset, for the four-state bench), each with its report as the reason; synthesis gives 51,101 cells.

## Use

The tools that the project needs are the machine's `signoff` command, which is the project's sign-off, OpenROAD for pictures and for extraction after routing,
Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). Every
result is rebuilt from the committed files under `build/`, which is not committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the bench in four states, and that run refusing a broken packer; the flow through placement; equivalence of the placed netlist with the RTL; `signoff run --early` on the placed DEF; the floorplan and scan check, and that check refusing a bad input |
| `make place` | synthesis and layout through detailed placement |
| `make route`, `make views`, `make checks` | clock trunk and tree, routing, the ECO stage, fill and GDS; hand-off views; the project's own sign-off scripts |
| `make picture` | the layout picture and the clk tree by tap, from the routed layout |
| `make ir`, `make check_views` | static IR drop at the specification's power with drop maps; the views read back and compared |
| `make clock_stages` | the clk tree at every step from its build to the finish: arrivals, level delays, layers, estimate against extraction |
| `make signoff` | everything from a clean checkout to GDS, every own script, and `signoff run signoff/ide_bridge.toml --record` (about an hour) |
| `make model` | the Murphi ordering models (outside CI) |
| `make -C tb/unit unit` | unit testbenches of the AES and GHASH datapath |
