# ide_bridge

ide_bridge is the outbound MMIO IDE bridge of one CXL x16 root port. It merges posted MMIO writes from the transaction layer
into 64-byte lines, encrypts and authenticates each line with AES-256-GCM under its stream's key, and sends it to the link
layer as one packet of four 256-bit beats. It is built flat in ASAP7 for 1.0625 GHz, with one AES round lane and 12 SRAM macros.
The specification is in [doc/spec.rst](doc/spec.rst), the ports and packets in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst), the ordering models in [doc/model.rst](doc/model.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

![Routed layout of r21: standard cells coloured by unit, macros named, bumps by rail, M8 and M9 straps](runs/layout.png)

The picture is drawn by `make picture` from the routed layout of run r21. The static drop maps of each rail at 1.25 times
the workload power, drawn by `make ir` from the same layout, are [runs/ir/drop_VDD.png](runs/ir/drop_VDD.png) and
[runs/ir/drop_VSS.png](runs/ir/drop_VSS.png).

## Targets and results

Figures come from run r21, a clean-checkout `make signoff` of commit 20a5616 (release 1.1), unless the row names another run;
each run's commit is in [runs/runs.csv](runs/runs.csv), and r21's sign-off figures are in [runs/signoff.csv](runs/signoff.csv).
SRAM timing rests on the kit's typical-only views (derated by 10%) and SRAM power on the specification's figures, so those
figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | met in all four modes, worst slack +6.3 ps (port `west_stream` into the merger) | r21, 20a5616 |
| Hold at FF | 8 ps uncertainty | met in all four modes, worst slack +3.1 ps | r21, 20a5616 |
| Clock tree, sign-off | sign-off's clocks check | passes: latency 258 ps, skew 36.6 ps, port skew 22.0 ps, slew 32.0 ps | r21, 20a5616 |
| Clock tree, own check | skew at most 47 ps (5% of the period) at SS, TT and FF | 52.1 / 37.8 / 31.6 ps: **missed** at SS; insertion 288 ps at SS | r21, 20a5616 |
| Clock slew, own check | at most 50 ps at every pin of both trees, each corner and mode | met: worst 45.4 / 39.1 / 37.4 ps at SS / TT / FF | r21, 20a5616 |
| Modes | func, shift, capture, mbist | all four timed at SS, TT and FF | r21, 20a5616 |
| West and east budgets | 380 ps in, 420 ps out | sign-off's sdc and slack checks pass | r21, 20a5616 |
| Latency, closing store to first ciphertext beat | at most 40 cycles | 34 cycles | r21, 20a5616 |
| Throughput | 70 / LANES cycles a line, tag mask counted | 70 cycles at LANES = 1 | r21, 20a5616 |
| Lane count | 1 to 3, nearest 50,000 placed cells | 1 (54,304 placed against 63,705 at 2) | r01, r02 at 96998bf |
| Cells | about 50,000 placed, ceiling 100,000 | 51,101 synthesized, 59,788 placed after routing, of which 665 hold cells | r21, 20a5616 |
| Outline | 2:1 at 53% utilization, die area 26,400 to 26,460 um2 | die 230.04 x 115.02 um (26,459 um2), core 225.72 x 110.70 um; 62.0% after routing | r21, 20a5616 |
| Pins | test pins on the south edge | floorplan check passes; views read back with every pin on its edge | r21, 20a5616 |
| Routing layers | signal on M1 to M7, M8 and M9 power | routing check passes, 0 router markers | r21, 20a5616 |
| SLVT share | at most 25% of instances | 2.1% | r21, 20a5616 |
| Power on the bench workload | no target | 38.8 mW (estimate) | r21, 20a5616 |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at 1x in sign-off) | sign-off: VDD 1.13%, VSS 1.27% at 1x; `make ir`: 1.19%, 1.26% at 1.25x (estimates) | r21, 20a5616 |
| DRC, LVS | no class of error beyond a stock block's | both pass | r21, 20a5616 |
| Function | bench, coverage 90%, mutants 85% and 70% | 12 runs pass; lines 98.4%, branches 98.5% by the bench (99.1%, 99.0% with the MBIST fault run); mutants 28 of 30 and 19 of 20 (18 of 20 by the bench alone) | r21, 20a5616 |
| Equivalence | netlist equal to the RTL | proved: placed netlist with x taken strictly (`make equivalence`), final netlist by sign-off | r21 |

## Release 1.1

Release 1.1 is commit 20a5616, built in run r21 from a clean checkout with an empty `build/`: `make signoff` (94 minutes,
with a CI run beside it), then `signoff run signoff/ide_bridge.toml --release` (66 minutes). The RTL is that of release 1.0.

- `signoff run --release`: **SIGNOFF PASS**, 29 checks passed (record included); frozen, antenna, rebuilt, levels and
  faults have nothing to judge.
- `make signoff`: sign-off's run gave **SIGNOFF PASS** (28 checks passed, its figures written to `runs/signoff.csv`), and every
  own script passed but the clock-tree check, which read 52.1 ps of skew at SS against 47 ps, so the target ended with an
  error. Setup +6.3 ps at SS, hold +3.1 ps at FF, power 38.8 mW and IR drop 1.27% (estimates), sign-off clock skew 36.6 ps.

The release is **not signed off** by the project's own rule, which asks for sign-off's pass and every own script: the
clock-tree check still reads 52.1 ps of clk skew at SS against 47 ps. The record is
[runs/r19_r20_clock_tree.rst](runs/r19_r20_clock_tree.rst) for the tree and [runs/r21_release_1_1.rst](runs/r21_release_1_1.rst)
for the run.

Changes from release 1.0 (commit d518aba, run r18):

- The clock tree was measured at every step of the flow (`make clock_stages`), which showed where the skew came from: the
  trunk was routed round the line store's crowded area (12 ps on the east branch), and the early and late arrivals differ
  by 16 ps on average at SS over the tree's cells. Trunk nets are now routed first within 1.1 times their spanning length,
  no tree net runs further than 60 um, and drivers are sized for slew. Own skew check 52.1 / 37.8 / 31.6 ps at SS / TT / FF
  (64.4 / 52.7 / 46.3 in r18); TT and FF now pass, SS misses by 5 ps.
- The clock-tree check now also reads the slew at every pin of the clk and jtag_tck trees at SS, TT and FF in each of the
  four modes, against the specification's 50 ps: no pin is over (529 pins were at SS in r18's layout).
- Hold at the macro pins: the flow's gap to sign-off (6 to 7 ps at FF) was the router's extraction. The route, ECO and
  finish stages now time on OpenROAD's extraction, as sign-off does, and the ECO stage pads hold to the same 3 ps as the
  repair, where it padded to 10 ps: 665 hold cells in place of 1,167.
- MBIST fail reporting: a bench run plants a stuck bit in one macro model and checks that MBIST, started through the TAP,
  names that macro alone as failed in STATUS, for a register file, a 128x64 and a 64x256 SRAM. Mutant 103 now fails it.

Release 1.0 was commit d518aba with run r18: sign-off's release run passed, and the own clock-tree check failed at SS
and TT ([runs/r17_r18_clean_signoff.rst](runs/r17_r18_clean_signoff.rst)).

## Status

Sign-off's whole run of the clean checkout r21 gives **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record have nothing to judge). The design is **not signed off**, because one of the project's own scripts fails:
`make check_clock_tree` reads 52.1 ps of clk skew at SS against its 47 ps bound, so `make signoff` ends with an error.

Closed:

- Where the clock skew is added was found and measured step by step on the routed tree, and the part that routing added
  (the trunk pushed round the line store) was fixed at its cause; the skew check now passes at TT and FF. Sign-off's own
  clock checks pass.
- The clock slew budget of 50 ps is read on the final layout at every corner and mode, and met.
- Hold is timed as sign-off times it; the ECO margin is the repair's margin.
- MBIST fail reporting is tested, and mutant 103 is caught.
- From earlier rounds: the static IR drop (macro clocks gated by their ports' enables, RTL 17d6066), the scan hold cells
  (chains stitched by clock leaf), equivalence with x taken strictly, the hand-off views and their read-back check.

Open:

- The own clock-tree check at SS: 52.1 ps against 47 ps, listed in [signoff/pending](signoff/pending) under a key of our
  own. The late arrivals spread 38 ps, and the early arrivals lie 16 ps before the late ones on average, from the
  library's ranges of pin capacitance over the tree's 8 cells; the latest registers are the packer's gates under
  `clkbuf_leaf_39_clk`, the earliest the merger's write gate. Two routed skew ECOs (moving branches, sizing drivers) were
  tried and gained at most 1.3 ps, so they are not in the flow.
- Four-state simulation of the RTL bench reports `close_without_load` (`rtl/stream_sequencer.sv:138`) and `a_result_once`
  (`rtl/egress_packer.sv:513`) at the first two clk edges. The assertions are at fault, not the design: their
  `disable iff` takes the core reset as released while it is still unknown, which the specification allows before the
  reset has acted. The fix (`disable iff (rst !== 1'b0)` in the 33 assertions) waits for the next RTL change, since the
  RTL is frozen in this release; on a copy with it, all 12 runs were clean in four states.
- Surviving mutants 5, 7 and 106, each shown to change nothing at the ports in any run the specification allows
  ([runs/r17_r18_clean_signoff.rst](runs/r17_r18_clean_signoff.rst)).
- The MBIST fault run reaches inside the design, so it stands as an extra bench, which sign-off counts for coverage and
  mutants but not at a release.
- SRAM timing and power rest on typical-only views and the specification's figures, so those figures are estimates.

RTL freeze: the RTL was frozen at commit e9d02b3 with LANES = 1, which fixed the die at 230.04 x 115.02 um and the core at
225.72 x 110.70 um. Since then the RTL has changed once, at 17d6066 (macro clock gates, for power), with the report as its
reason; synthesis gives 51,101 cells.

## Use

The tools that the project needs are the machine's `signoff` command, which is the project's sign-off, OpenROAD for pictures and for extraction after routing,
Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). Every
result is rebuilt from the committed files under `build/`, which is not committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the flow through placement; equivalence of the placed netlist with the RTL; `signoff run --early` on the placed DEF; the floorplan and scan check, and that check refusing a bad input |
| `make place` | synthesis and layout through detailed placement |
| `make route`, `make views`, `make checks` | clock tree, routing, the ECO stage, fill and GDS; hand-off views; the project's own sign-off scripts |
| `make ir`, `make check_views` | static IR drop at the specification's power with drop maps; the views read back and compared |
| `make clock_stages` | the clk tree at every step from its build to the finish: arrivals, level delays, layers, estimate against extraction |
| `make signoff` | everything from a clean checkout to GDS, every own script, and `signoff run signoff/ide_bridge.toml --record` (about an hour) |
| `make model` | the Murphi ordering models (outside CI) |
| `make -C tb/unit unit` | unit testbenches of the AES and GHASH datapath |
