# ide_bridge

ide_bridge is the outbound MMIO IDE bridge of one CXL x16 root port. It merges posted MMIO writes from the transaction layer
into 64-byte lines, encrypts and authenticates each line with AES-256-GCM under its stream's key, and sends it to the link
layer as one packet of four 256-bit beats. It is built flat in ASAP7 for 1.0625 GHz, with one AES round lane and 12 SRAM macros.
The specification is in [doc/spec.rst](doc/spec.rst), the ports and packets in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst), the ordering models in [doc/model.rst](doc/model.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

![Routed layout of r18: standard cells coloured by unit, macros named, bumps by rail, M8 and M9 straps](runs/layout.png)

The picture is drawn by `make picture` from the routed layout of run r18. The static drop maps of each rail at 1.25 times
the workload power, drawn by `make ir` from the same layout, are [runs/ir/drop_VDD.png](runs/ir/drop_VDD.png) and
[runs/ir/drop_VSS.png](runs/ir/drop_VSS.png).

## Targets and results

Figures come from run r18, a clean-checkout `make signoff` of commit d518aba, unless the row names another run; each run's
commit is in [runs/runs.csv](runs/runs.csv), and r18's sign-off figures are in [runs/signoff.csv](runs/signoff.csv). SRAM
timing rests on the kit's typical-only views (derated by 10%) and SRAM power on the specification's figures, so those figures
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | met in all four modes, worst slack +26.3 ps | r18, d518aba |
| Hold at FF | 8 ps uncertainty | met in all four modes, worst slack +3.8 ps | r18, d518aba |
| Clock tree, sign-off | sign-off's clocks check | passes: latency 269 ps, skew 50.7 ps, port skew 30.9 ps, slew 34.3 ps | r18, d518aba |
| Clock tree, own check | skew at most 47 ps (5% of the period) at SS, TT and FF | 64.4 / 52.7 / 46.3 ps: **missed** at SS and TT; insertion 306 ps at SS | r18, d518aba |
| Modes | func, shift, capture, mbist | all four timed at SS, TT and FF | r18, d518aba |
| West and east budgets | 380 ps in, 420 ps out | sign-off's sdc and slack checks pass | r18, d518aba |
| Latency, closing store to first ciphertext beat | at most 40 cycles | 34 cycles | r18, d518aba |
| Throughput | 70 / LANES cycles a line, tag mask counted | 70 cycles at LANES = 1 | r18, d518aba |
| Lane count | 1 to 3, nearest 50,000 placed cells | 1 (54,304 placed against 63,705 at 2) | r01, r02 at 96998bf |
| Cells | about 50,000 placed, ceiling 100,000 | 51,101 synthesized, 59,487 placed after routing, of which 1,167 hold cells | r18, d518aba |
| Outline | 2:1 at 53% utilization, die area 26,400 to 26,460 um2 | die 230.04 x 115.02 um (26,459 um2), core 225.72 x 110.70 um; 62.0% after routing | r18, d518aba |
| Pins | test pins on the south edge | floorplan check passes; views read back with every pin on its edge | r18, d518aba |
| Routing layers | signal on M1 to M7, M8 and M9 power | routing check passes, 0 router markers | r18, d518aba |
| SLVT share | at most 25% of instances | 2.6% | r18, d518aba |
| Power on the bench workload | no target | 38.0 mW, of which 25.2 mW on the macros (estimate) | r18, d518aba |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at 1x in sign-off) | sign-off: VDD 1.12%, VSS 1.26% at 1x; `make ir`: 1.01%, 1.26% at 1.25x (estimates) | r18, d518aba |
| DRC, LVS | no class of error beyond a stock block's | both pass | r18, d518aba |
| Function | bench, coverage 90%, mutants 85% and 70% | 12 runs pass; lines 98.4%, branches 98.5%; mutants 28 of 30 and 18 of 20 | r18, d518aba |
| Equivalence | netlist equal to the RTL | proved: placed netlist with x taken strictly (`make equivalence`), final netlist by sign-off | r16 at f1f85e6, r18 |

## Release 1.0

Release 1.0 is commit d518aba, built in run r18 from a clean checkout with an empty `build/`: `make signoff` (64 minutes,
about 58 of them in sign-off's run), then `signoff run signoff/ide_bridge.toml --release`.

- `signoff run --release`: **SIGNOFF PASS**, 29 checks passed (record included), nothing open; frozen, antenna, rebuilt,
  levels and faults have nothing to judge. Setup +26.3 ps at SS, hold +3.8 ps at FF, power 38.0 mW and IR drop 1.26%
  (estimates), sign-off clock skew 50.7 ps.
- `make signoff`: sign-off's run passed, and every own script passed but the clock-tree check (skew 64.4 ps at SS and
  52.7 ps at TT against 47 ps), so the target ended with an error.

The release is therefore **not signed off** by the project's own rule, which asks for sign-off's pass and every own script.
It goes out from the r18 database, with the open items below. The record is
[runs/r17_r18_clean_signoff.rst](runs/r17_r18_clean_signoff.rst).

## Status

Sign-off's whole run of the clean checkout r18 gives **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record have nothing to judge). The design is **not signed off**, because one of the project's own scripts fails:
`make check_clock_tree` reads 64.4 ps of clk skew at SS and 52.7 ps at TT against its 47 ps bound, so `make signoff` ends
with an error. That item stands in [signoff/pending](signoff/pending) under a key of our own. Its cause and the
trials are in [runs/r09_r16_closure.rst](runs/r09_r16_closure.rst): the builder balances the tree to 31 ps on its
estimates, and the repairs and routing spread it; the latest registers are the GHASH core's, the earliest the sequencer's
queue. Sign-off's own clock checks (latency, skew, port skew, slew) pass.

Closed in this round (records in [runs/](runs/)):

- Static IR drop: each macro port is clocked only in cycles that access it (RTL 17d6066, with the power report as its
  reason). Power fell from 89.8 to 38.0 mW and the drop from 4.46% to 1.26%, with the grid unchanged. `make ir` reports
  the drop at the specification's SRAM power times 1.25, with maps, and fails over 3% or when it cannot run.
- Scan hold cells: the chains are stitched again by clock leaf once the tree stands, and hold repair pads only ends that
  miss their margin: 1,167 hold cells in place of 12,111 to 13,718, and 62% utilization in place of 64%.
- Clock tree structure: clock gates are copied among their registers, macro gates sit at their pins, the trunk is routed
  on a double-width, double-spacing rule, and estimates follow the extraction rules. The skew target is still missed.
- Equivalence is proved with x taken strictly; the packer reads no array out of range (commit 1165ae0).
- Surviving mutants: three of the seven now fail the bench (TAP and MBIST checks added). Four survive, each shown to change
  nothing at the ports in any run the specification allows: 5 (GHASH busy on reset, one lane only), 7 (second synchronizer
  stage not reset), 103 (fail bits never reach STATUS, seen only with a faulty macro) and 106 (MBIST start not gated by
  IDLE, which the TAP already ensures); the reasons are in [runs/r17_r18_clean_signoff.rst](runs/r17_r18_clean_signoff.rst).
- Hand-off views: GDS, LEF, Liberty for SS, TT and FF (one session each, no driving cells), netlist, SPEF for each corner,
  SDC for each mode and the pin order, read back and compared by `make check_views`; integration notes in
  [doc/integration.rst](doc/integration.rst).

Open:

- The own clock-tree check (above).
- Hold at FF is 3.8 ps in sign-off where the flow reads 10 ps; the macro pins account for the difference.
- Four-state RTL simulation reports assertion failures in the first two clk edges, while the reset is still unknown.
- SRAM timing and power rest on typical-only views and the specification's figures.

RTL freeze: the RTL was frozen at commit e9d02b3 with LANES = 1, which fixed the die at 230.04 x 115.02 um and the core at
225.72 x 110.70 um. Since then the RTL has changed once, at 17d6066 (macro clock gates, for power), with the report as its
reason; synthesis now gives 51,101 cells.

## Use

The tools that the project needs are the machine's `signoff` command, which is the project's sign-off, OpenROAD for pictures,
Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). Every
result is rebuilt from the committed files under `build/`, which is not committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the flow through placement; equivalence of the placed netlist with the RTL; `signoff run --early` on the placed DEF; the floorplan and scan check, and that check refusing a bad input |
| `make place` | synthesis and layout through detailed placement |
| `make route`, `make views`, `make checks` | clock tree, routing, the ECO stage, fill and GDS; hand-off views; the project's own sign-off scripts |
| `make ir`, `make check_views` | static IR drop at the specification's power with drop maps; the views read back and compared |
| `make signoff` | everything from a clean checkout to GDS, every own script, and `signoff run signoff/ide_bridge.toml --record` (about an hour) |
| `make model` | the Murphi ordering models (outside CI) |
| `make -C tb/unit unit` | unit testbenches of the AES and GHASH datapath |
