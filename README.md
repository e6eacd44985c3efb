# ide_bridge

ide_bridge is the outbound MMIO IDE bridge of one CXL x16 root port. It merges posted MMIO writes from the transaction layer
into 64-byte lines, encrypts and authenticates each line with AES-256-GCM under its stream's key, and sends it to the link
layer as one packet of four 256-bit beats. It is built flat in ASAP7 for 1.0625 GHz, with one AES round lane and 12 SRAM macros.
The specification is in [doc/spec.rst](doc/spec.rst), the ports and packets in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst), the ordering models in [doc/model.rst](doc/model.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

![Routed layout of r28: standard cells coloured by unit, macros named, bumps by rail, M8 and M9 straps](runs/layout.png)

The picture is drawn by `make picture` from the routed layout of run r28, and so is the clk tree:
[runs/clock_tree.png](runs/clock_tree.png) colours the registers by the trunk tap that clocks them, and
[runs/r28_clock_stages.txt](runs/r28_clock_stages.txt) holds the tree's figures by stage (cut from `make clock_stages`). The
static drop maps of each rail at 1.25 times the workload power, drawn by `make ir` from the same layout, are
[runs/ir/drop_VDD.png](runs/ir/drop_VDD.png) and [runs/ir/drop_VSS.png](runs/ir/drop_VSS.png).

## Targets and results

The signed-off release is 1.3. Figures come from run r28, a clean-checkout `make signoff` of commit 72829e6 (release
1.3), unless the row names another run. The flow at HEAD adds spare cells and a metal-only ECO, which are not closed
(r30e, next section);
each run's commit is in [runs/runs.csv](runs/runs.csv) (its columns in [runs/README.rst](runs/README.rst)), and r28's
sign-off figures are in [runs/signoff.csv](runs/signoff.csv). SRAM timing rests on the kit's typical-only views (derated by
10%) and SRAM power on the specification's figures, so those figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | met in all four modes, worst slack +7.4 ps; the flow repairs setup to 0 ps | r28, 72829e6 |
| Hold at FF | 8 ps uncertainty, repair margin 3 ps | met in all four modes, worst slack +4.2 ps | r28, 72829e6 |
| Clock tree, sign-off | sign-off's clocks check | passes: port skew 13.5 ps at SS, slew 29.0 ps at TT | r28, 72829e6 |
| Clock tree, own check | skew at most 47 ps (5% of the period) at SS, TT and FF | 44.7 / 34.8 / 29.9 ps: **met**; insertion 330.5 ps at SS (at most 350) | r28, 72829e6 |
| Clock slew, own check | at most 50 ps at every pin of both trees, each corner and mode | met: worst 48.6 / 44.4 / 43.4 ps at SS / TT / FF | r28, 72829e6 |
| Modes | func, shift, capture, mbist | all four timed at SS, TT and FF | r28, 72829e6 |
| West and east budgets | 380 ps in, 420 ps out | sign-off's sdc and slack checks pass | r28, 72829e6 |
| Latency, closing store to first ciphertext beat | at most 40 cycles | 34 cycles | r28, 72829e6 |
| Throughput | 70 / LANES cycles a line, tag mask counted | 70 cycles at LANES = 1 | r28, 72829e6 |
| Lane count | 1 to 3, nearest 50,000 placed cells | 1 (54,304 placed against 63,705 at 2) | r01, r02 at 96998bf |
| Cells | about 50,000 placed, ceiling 100,000 | 50,696 synthesized, 60,288 placed after routing, of which 1,260 hold cells | r28, 72829e6 |
| Outline | 2:1 at 53% utilization, die area 26,400 to 26,460 um2 | die 230.04 x 115.02 um (26,459 um2), core 225.72 x 110.70 um, held in the settings; cells and macros 15,714 um2, 62.9% of the core, after routing | r28, 72829e6 |
| Pins | test pins on the south edge | floorplan check passes; views read back with every pin on its edge | r28, 72829e6 |
| Routing layers | signal on M1 to M7, M8 and M9 power | routing check passes, 0 router markers | r28, 72829e6 |
| SLVT share | at most 25% of instances | 6.0% | r28, 72829e6 |
| Power outside the macros, `make ir` (TT, 1x, workload window) | 13.0 mW or less (release 1.3's own goal) | 12.66 mW: clock tree 5.58, registers 2.38, other logic 4.69 (15.33 mW in r24) | r28, 72829e6 |
| Power on the bench workload, sign-off | no target | 37.7 mW, estimate (40.4 mW in r24) | r28, 72829e6 |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at 1x in sign-off) | sign-off: VDD 1.13%, VSS 1.25% at 1x; `make ir`: VDD 1.06%, VSS 1.25% at 1.25x (estimates) | r28, 72829e6 |
| DRC, LVS | no class of error beyond a stock block's | both pass | r28, 72829e6 |
| Function | bench, coverage 90%, mutants 85% and 70% | 12 runs pass, in two and in four states; lines 98.4%, branches 98.1% by the bench (99.1%, 98.6% with the MBIST fault run); mutants 28 of 30 and 19 of 20 (18 of 20 by the bench alone); gate-level runs pass | r28, 72829e6 |
| Equivalence | netlist equal to the RTL | proved: placed netlist with x taken strictly (`make equivalence`), final netlist by sign-off | r28, 72829e6 |

## Releases 1.5 and 1.6: spare cells and a metal-only ECO, not closed

Release 1.5 was to add spare cells to the base and close it with every target held, and release 1.6 to make the drop
counter clear at each read as a metal-only ECO on release 1.5's routed database, each signed off in its own
configuration. The flow at HEAD builds both, and `make signoff` runs both configurations on them, but no clean-checkout
`make signoff` of it has been run. The base with spares misses the own skew check at SS in all three attempts at its
tree (r30a to r30d), so **release 1.3 stays the signed-off release** and neither 1.5 nor 1.6 has been released; no
`signoff run --release` was made for either. The record is [runs/r30_spares_and_eco.rst](runs/r30_spares_and_eco.rst).
Figures of r30e come from the layout that the flow of commit 99f1b41 built stage by stage (r30c's flow, run again),
with synthesis to global placement taken from r28's build, whose inputs are the same, and from the own scripts,
`make ir` and `make power_groups` on it.

- Spares: 40 clusters of 14 LVT cells on a 20 um grid half a pitch off the core centre (2 INVx1, 2 NAND2x1, 2 NOR2x1,
  AND2x2, OR2x2, XOR2x1, AO22x1, BUFx2, HB1xp67, SDFHx1, TIELOx1), 560 cells and 58.3 um2, inserted after global
  placement, logic fixed and dont_touch, each cluster tied low by its own tie cell with every output open. The spare
  flops are in the chains (16 of 1,034 or 1,035 flops) and clocked from their nearest register leaf. The floorplan and
  scan check counts them by point and kind and fails on a missing cluster or an open input (`make check_spares_refuses`).
- The ECO: [eco/](eco) holds the RTL, bench and design-file patches, and its configuration is
  `signoff/ide_bridge_eco.toml`. On r30e the change was mapped onto 29 spares of 5 clusters (`scripts/eco_patch.py`),
  the 49 changed nets were routed with the 61,012 others held as special wiring and spliced back, no cell was placed,
  moved, sized or removed, and sign-off's frozen check passed (0 cells added, removed, resized or moved, 49 nets
  rerouted; excerpt in [runs/r30e_eco_signoff.txt](runs/r30e_eco_signoff.txt)). But sign-off's equivalence check failed on
  `u_merger.drop_count[0]`: the mapper's random vectors never met a saturated counter with a drop in the copy cycle,
  and the value it chose for bit 0 ignores saturation. With vectors biased bus by bus, the mapper now finds no net or
  AND of two nets for bit 0 and refuses the patch, so **the metal-only ECO is open**: bit 0 needs three literals
  (`stage_store`, `stream_ready`, `core_rst`) from spares, which the mapper does not build yet, and `make metal_eco`
  stops at the patch step.

| Figure | r28, release 1.3 | r30e, base with spares | r30e, ECO layout |
|---|---|---|---|
| Setup at SS, flow | +7.2 ps (sign-off +7.4) | +12.9 ps | +12.9 ps; counter +31.5 ps or more |
| Hold at FF, flow | +4.2 ps | +4.1 ps | +4.1 ps; counter +54.5 ps or more |
| Own skew SS / TT / FF (limit 47) | 44.7 / 34.8 / 29.9 ps | **51.5** / 36.8 / 29.5 ps | **51.5** / 36.8 / 29.5 ps |
| Insertion delay at SS (limit 350) | 330.5 ps | 320.3 ps | 320.3 ps |
| Worst clock slew SS / TT / FF (limit 50) | 48.6 / 44.4 / 43.4 ps | 48.7 / 40.0 / 38.5 ps | 48.7 / 40.0 / 38.6 ps |
| Hold cells | 1,260 | 1,211 | 1,211 |
| Placed cells | 60,288 | 60,186, of which 560 spares | 60,186 |
| SLVT share | 6.0% | 4.9% | 4.9% |
| Power outside the macros, `make ir` | 12.66 mW (clock 5.58) | 12.30 mW (clock 5.18); spares 0.054 mW by `make power_groups` | not run |
| IR drop at 1.25x, `make ir` | VDD 1.06%, VSS 1.25% | VDD 1.09%, VSS 1.25% | not run |
| Scan shift, reset state | pass | pass | pass |

Sign-off's whole run of the base with spares (r30e, `signoff run signoff/ide_bridge.toml`, not a release run) gives
**SIGNOFF PASS**: 29 checks passed, setup +12.9 ps at SS and hold +4.1 ps at FF in every mode, port skew 14.1 ps,
power 37.3 mW on the workload (37.7 in r28), IR drop VDD 1.13% and VSS 1.25% at 1x, and its figures within 2% of
r28's in `runs/signoff.csv` (excerpt in [runs/r30e_signoff.txt](runs/r30e_signoff.txt)). Sign-off does not judge
the own skew budget, which is the only target that r30e misses.

Pictures of r30e: [the layout](runs/r30e_layout.png), [the clk tree by tap](runs/r30e_clock_tree.png), and
[the ECO's changed nets](runs/r30e_eco.png) in green with the spares that it took in yellow and the free spares in
cyan.

The skew is lost in one tap's window: the spares change the detailed placement a little, the trunk's k-means, which
does not settle, then groups the registers otherwise, and in r30e tap 3's window spans 30.9 ps because some of its
registers sit one buffer level deeper behind a clock gate (r28's widest window was 25.7 ps). The power outside the
macros fell by 0.36 mW, since the tree has 11 register taps in place of 12, and so rose by less than the spares' own
0.054 mW.

## Release 1.3

Release 1.3 is commit 72829e6, built in run r28 from a clean checkout with an empty `build/`: `make signoff` (95 minutes
at 12 threads), then `signoff run signoff/ide_bridge.toml --release` (59 minutes at 12 threads). The record is
[runs/r28_release_1_3.rst](runs/r28_release_1_3.rst) for the run and [runs/r25_power_recovery.rst](runs/r25_power_recovery.rst)
for the power recovery, its trials and the trace of the hold cells. The commits after 72829e6 up to 4aff1c0 hold the run's
records, pictures and documents, the r29 trials' record, and `make hold_ends` (215cd61), a report of the finished
layout's hold cells that `make signoff` runs with the other own scripts; it changes no layout and was run on r28's
layout only, outside that make signoff run.

- `signoff run --release`: **SIGNOFF PASS**, 29 checks passed (record included); frozen, antenna, rebuilt, levels and
  faults have nothing to judge.
- `make signoff`: sign-off's run gave **SIGNOFF PASS** (28 checks passed, its figures written to `runs/signoff.csv`), every
  own script and every refusal case passed, and the target exited 0: skew 44.7 / 34.8 / 29.9 ps at SS / TT / FF against
  47 ps, no clock pin over 50 ps of slew, setup +7.4 ps at SS, hold +4.2 ps at FF, power 37.7 mW and IR drop 1.25%
  (estimates).

Signed off: **yes by sign-off**, with every own check of the layout passing and `make signoff` ending without error.

Changes from release 1.2 (commit 66bf0a9, run r24), which took back 2.67 mW of the power outside the macros
(`make ir`, TT, 1x: 15.33 to 12.66 mW; sign-off's power 40.4 to 37.7 mW):

- RTL clock gates on the registers that loaded every cycle while their data held: the key schedule, the engine's load
  block and key, the GHASH core and its input register, the merger's entry order and the east data beat. Registers took
  3.85 mW and now take 2.38 mW; synthesis gives 50,696 cells against 51,101, since the enable multiplexers go. The
  netlist is proved equal to the RTL, and the bench, coverage and mutant checks pass as before.
- Clock gate copies of up to 40 um and 64 registers, in place of 30 um and 48: 645 gates and copies load the free clock
  in place of 1,057 (each gate's clock pin loads it as much as four or five registers), for 0.83 mW less in the tree.
- The ECO stage mends the clock tree on extracted wires before it repairs setup and hold: a builder leaf hands its far
  loads to a free-clock leaf within 30 um where its loads see over 47 ps, a tap over it is sized up, and the taps are
  centred again on the median tap. Routed, the taps' centres had drifted 14.5 ps apart, and the own skew check read
  52.8 ps at SS with the new gates. The late arrivals at SS now spread 26.1 ps at the finish (25.2 ps in r24).
- The ECO stage pads hold to 4 ps on the extraction that sign-off reads, since sign-off read +2.7 ps with 3.
- The ECO stage mends slew and load on that extraction with 3% of the limit in hand, and sizes up, to a BUFx24 at most,
  a driver whose load still sees over the slew limit: in r26 a line-store net routed round the store reached 322 ps
  against 320 ps at SS and failed sign-off's electrical check; r28's worst is 310.6 ps.
- `make power_groups` splits the workload's power by cell group, clock depth, unit and register clock, and lists the
  registers on a free clock and each gate's enabled share; it refuses a dump that annotates no pin.
- Loose ends of release 1.2: die and core are held in `flow/settings.tcl`, and the floorplan check fails on another
  outline (`make check_outline_refuses`); the check also compares sign-off's source points with the bumps that the grid
  stage builds (`make check_sources_refuses`); `runs/runs.csv` gives each column one meaning, listed in
  `runs/README.rst`; the specification and the trunk's comment say what the taps' shares really are (they are not
  equal, and the k-means prices do not settle).

Release 1.2 was commit 66bf0a9 with run r24 ([runs/r24_release_1_2.rst](runs/r24_release_1_2.rst)), release 1.1 commit
20a5616 with run r21, release 1.0 commit d518aba with run r18.

## Release 1.4: a clock tree of equal shares, not taken

A release 1.4 was to replace release 1.3's clk tree with taps that serve equal shares of the registers by
construction, for 40 ps of skew at SS (no worse than 34.8 and 29.9 ps at TT and FF), 300 ps of insertion delay, 800
hold cells and no more clock power, with every other target held. Twelve trials of three kinds of trunk (a star of
arms, a quadrant trunk, and arm cells for groups of taps) were built from r28's placement
([runs/r29_equal_share_trees.rst](runs/r29_equal_share_trees.rst), rows r29a to r29l of the runs table), and two more
(r29m, r29n) tried r24's hold fixes on release 1.3's tree. The variants of r29f, r29g, r29j, r29m and r29n are kept
as patches in [runs/r29_variants](runs/r29_variants); the others were not kept. The plan was
read for faults before the first trial (CR-1 to CR-9 and CQ-1 to CQ-8 in the design review). No trial met the goals,
none passed the own clock-tree check, and release 1.3's tree stays in the flow, unchanged.

| Goal | Release 1.3 (r28) | Best trial | What limits it |
|---|---|---|---|
| Skew at SS, own check | 44.7 ps | 44.9 ps (r29g), with 40.1 / 39.3 ps at TT / FF and 74 ps of slew | windows of 8 to 24 ps under the taps, and a builder level more under some taps than others |
| Insertion delay at SS | 330.5 ps | 280.2 ps (r29f), with 55.7 ps of skew and 71 ps of slew | three trunk levels give 280 to 313 ps but 57 to 81 ps of slew on long wires and across the line store |
| Hold cells | 1,260 | 746 (r29b), with 68.2 ps of skew | the line store's inputs follow the store tap's place in the tree; the west inputs take 350 to 430 in every tree |
| Clock slew, every pin | 48.6 ps | 56.5 ps (r29c) | the clock port's weak driver, 230 um of die, and 42 um of line store with no rows between the root and the east taps |

The regions of equal shares themselves came out within -2.6% and +2.0% of a share, but east of the line store the
registers are few and lie round the store and the GHASH key macro, so one region there spans 87 x 74 um and its tree was
20 to 30 ps late until the region was served by two tap cells, each outside the 10% of a share. The two hold fixes of
r24, run through the own check on release 1.3's tree, take the hold cells to 870 and 893 but widen the skew to 51.2 and
53.1 ps at SS (r29m, r29n), so neither is in the flow. `make hold_ends` now sorts the hold cells by the class of end
they pad, in `make signoff` with the other own scripts. Sign-off, `make ir` and `make power_groups` were not run on the
trials, which therefore have no power figure.

## Status

Sign-off's whole run of the clean checkout r28 gives **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record have nothing to judge), its release run gives **SIGNOFF PASS** (29 checks, record included),
and every own check of its layout passes. The pending list `signoff/pending` is empty. Release 1.3 stays the
signed-off release. The flow at HEAD builds the base with spares and the ECO on it, which miss the own skew check at SS
(r30e, above).

Closed:

- Spare cells in the base, inserted, fixed, tied and counted by the floorplan and scan check, which fails on a missing
  cluster and an open input (r30e).
- The ECO's layout steps on r30e: 29 spares connected, 49 changed nets routed with every other net held and spliced
  back, no cell placed, moved, sized or removed, sign-off's frozen check passing, setup and hold met in the flow, and
  the scan shift and reset checks passing on that layout (its bit 0 is wrong, see Open).
- The ECO's bench patch: every base run, with the reset run also running the new cases under `+drops_clear` (drops
  and two reads, a drop in the copy cycle, saturation at 0xFFFF by real drops, a read with no drops, rst_n and
  jtag_trst_n in the crossing), each against the model, since sign-off allows twelve runs. Each case fails on the
  unpatched RTL in the simulator. On the patched copy sign-off's design, bench, coverage and mutant checks pass in CI
  (`make eco_bench` in `.ci/run` on 375ce30): lines 99.1%, branches 98.8%, mutants 28 of 30 and 19 of 20, the same
  bars as the base, with the same three survivors outside the changed logic.
- Loose ends of 4aff1c0: the trial count of release 1.4, the commits after 72829e6, and the r29 variants kept as
  patches.
- Power outside the macros at 12.66 mW against the goal of 13.0 mW, with every target held.
- The clock-slew refusal case, and the whole `make signoff` target ending without error: every refusal case fails its check as it should (r28).
- Hold at FF at or above the 3 ps repair margin: +4.2 ps in sign-off.
- The outline held in the settings, the bump points checked against the grid, one meaning for each column of the runs
  table, and the taps' shares written as they are.

Open:

- Release 1.5: the base with spares misses the own skew check at SS, 51.5 ps against 47 in r30e (and 52.1, 50.1, 51.4 ps
  in r30a, r30b and r30d, with 57.7 and 60.6 ps of clock slew in r30b and r30d). What limits it: the trunk's k-means
  regroups the registers when the placement moves a little, and a tap's window widens to 31 ps where some registers sit
  a buffer level deeper behind a clock gate. Three attempts were made, so release 1.3 stays.
- Release 1.6, the metal-only ECO: sign-off's equivalence check of r30e's ECO layout failed on
  `u_merger.drop_count[0]`, whose patched value ignored saturation. The mapper, with vectors now biased bus by bus,
  finds no net or AND of two nets of the layout for bit 0's new value and refuses the patch, so `make metal_eco`, and
  with it `make signoff`, stops at the patch step. What it lacks: bit 0 needs `stage_store & !stream_ready &
  !core_rst`, three literals from spares (for example two of a cluster's AND2 and AO22), which the mapper does not
  build. The ECO configuration's run on r30e also failed its design check on a 13th bench run (fixed in 375ce30, whose
  ECO bench passes in CI). The base is not closed either, and no `--release` run was made.
- The ECO's patch is found by random simulation (4,096 vectors) and rests on sign-off's equivalence check for proof.
  The mapper expresses only changes of the form S ? A : D over the layout's nets and refuses others. The bound of four
  registers a cluster with one NAND2 and inverter pair comes from two trials (e1, e5) on one layout.
- The ECO bench never sees the copy cycle directly: the same-cycle drop is checked by sums over a burst of one drop a
  cycle, a copy taken while saturated in a burst is only bounded, and the TAP reset case releases jtag_trst_n with TMS
  low, as the base bench does. The reset run, with the new cases, takes about 10 s of the 40 s budget.
- Hold cells: 1,260, against 952 in r24 and 665 in r21. By `make hold_ends` on r28, 407 pad paths into the line store's
  macros, 432 the west inputs, 167 the scan inputs and 124 other register inputs, against 202, 653 and 95 in r24's
  trace (runs/r25_power_recovery.rst). The growth after r24 is mostly on the line store's inputs, whose tap has an arm
  of its own from the root. The two r24 fixes, run
  through the own check on this tree, take the count to 870 and 893 but widen the skew over its limit (r29m, r29n), so
  neither is in the flow. The cells take 0.02 mW.
- The trunk's k-means prices do not settle, so the taps' shares are those of the last round (272 to 2,272 registers a
  tap in r28), and larger gate copies (60 um and 96, 45 um and 72) left taps without registers. Taps of equal shares
  were tried in r29 and not taken (above).
- The own skew check reads 44.7 ps at SS against 47 ps, 2.3 ps of margin. No tree of release 1.4's trials did better at
  all three corners.
- Release 1.4's clock tree of equal shares (r29): not taken. Best figures, each from a different trial and none with
  every pin's slew within 50 ps: skew 44.9 / 40.1 / 39.3 ps (r29g), insertion delay 280.2 ps (r29f), 746 hold cells
  (r29b), worst clock slew 56.5 ps (r29c). What limits them: the builder's windows of 8 to 24 ps under each tap and a
  level more under some taps than others; slew on the long and line-store-crossing wires of a three-level trunk, and
  300 to 322 ps with four levels (r29j still 57.7 ps across the store); the east region of equal shares, 87 x 74 um
  round the line store and the GHASH key macro. No power figure was taken for the trials.
- Surviving mutants 5, 7 and 105 (the MBIST start guard, numbered 106 before), each shown to change nothing at the
  ports in any run the specification allows ([runs/r17_r18_clean_signoff.rst](runs/r17_r18_clean_signoff.rst)); the
  bench is locked for this release, so no test was added.
- The MBIST fault run reaches inside the design, so it stands as an extra bench, which sign-off counts for coverage and
  mutants but not at a release.
- SRAM timing and power rest on typical-only views and the specification's figures, so those figures are estimates.
- CI takes 60 minutes (`.ci/run` on a clean clone of 375ce30 with an empty home, passed, beside two sign-off runs;
  the commits after it change the ECO mapper, the order inside `make signoff` and documents, none of which `make ci`
  runs;
  48 minutes on 4b8f499 alone before the ECO bench joined it), over the 20-minute aim, mostly in sign-off's bench and
  mutant steps, which now run for the base and for the ECO's patched copy.

RTL freeze: the RTL was frozen at commit e9d02b3 with LANES = 1, which fixed the die at 230.04 x 115.02 um and the core at
225.72 x 110.70 um, now held in `flow/settings.tcl`. Since then the RTL has changed three times, at 17d6066 (macro clock
gates, for power), at 7fa6c3c (the assertions' reset, for the four-state bench) and at 6f27fcf (register clock gates,
for power), each with its report as the reason; synthesis gives 50,696 cells.

## Use

The tools that the project needs are the machine's `signoff` command, which is the project's sign-off, OpenROAD for pictures and for extraction after routing,
Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). Every
result is rebuilt from the committed files under `build/`, which is not committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, for the base and for the ECO's patched copy; the bench in four states, and that run refusing a broken packer; the flow through placement; equivalence of the placed netlist with the RTL; `signoff run --early` on the placed DEF; the floorplan, outline, source-point, spare and scan check, and that check refusing bad inputs |
| `make place` | synthesis and layout through detailed placement |
| `make route`, `make views`, `make checks` | clock trunk and tree, routing, the ECO stage, fill and GDS; hand-off views; the project's own sign-off scripts |
| `make picture` | the layout picture and the clk tree by tap, from the routed layout |
| `make ir`, `make check_views` | static IR drop at the specification's power with drop maps; the views read back and compared |
| `make power_groups` | the workload's power at TT by cell group, clock depth, unit and register clock |
| `make clock_stages` | the clk tree at every step from its build to the finish: arrivals, level delays, layers, estimate against extraction |
| `make hold_ends` | the layout's hold cells by the class of end they pad |
| `make eco_sources`, `make eco_synth`, `make eco_bench` | the patched copy of the RTL, bench and design file; its synthesis; sign-off's bench checks on it |
| `make metal_eco`, `make metal_eco_refuse`, `make eco_picture` | the metal-only ECO on the finished layout, to its DEF, GDS and parasitics; its scripts refusing bad inputs; the picture of its changed nets and spares, and the ECO layout's layout and clk-tree pictures |
| `make signoff` | everything from a clean checkout to GDS, the ECO on it, every own script on both layouts, and `signoff run --record` of `signoff/ide_bridge.toml` and `signoff/ide_bridge_eco.toml` |
| `make model` | the Murphi ordering models (outside CI) |
| `make -C tb/unit unit` | unit testbenches of the AES and GHASH datapath |
