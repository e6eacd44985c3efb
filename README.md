# ide_bridge

ide_bridge is the outbound MMIO IDE bridge of one CXL x16 root port. It merges posted MMIO writes from the transaction layer
into 64-byte lines, encrypts and authenticates each line with AES-256-GCM under its stream's key, and sends it to the link
layer as one packet of four 256-bit beats. It is built flat in ASAP7 for 1.0625 GHz, with one AES round lane and 12 SRAM macros.
The specification is in [doc/spec.rst](doc/spec.rst), the ports and packets in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst), the ordering models in [doc/model.rst](doc/model.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

![Routed layout of r32, release 1.5: standard cells coloured by unit, macros named, bumps by rail, M8 and M9 straps](runs/layout.png)

The picture is drawn by `make picture` from the routed layout of run r32 (release 1.5), and so is the clk tree:
[runs/clock_tree.png](runs/clock_tree.png) colours the registers by the trunk tap that clocks them, and
[runs/r32_clock_stages.txt](runs/r32_clock_stages.txt) holds the tree's figures by stage (cut from `make clock_stages`). The
static drop maps of each rail at 1.25 times the workload power, drawn by `make ir` from the same layout, are
[runs/ir/drop_VDD.png](runs/ir/drop_VDD.png) and [runs/ir/drop_VSS.png](runs/ir/drop_VSS.png). The ECO layout of release
1.6 has its own pictures: [the layout](runs/r32_eco_layout.png), [the clk tree](runs/r32_eco_clock_tree.png) and
[the changed nets and spares](runs/r32_eco.png), drawn by `make eco_picture`.

## Targets and results

The signed-off releases are 1.5 (the base with spare cells) and 1.6 (the metal-only ECO on it). Figures come from run
r32, a clean-checkout `make signoff` of commit 6cceaed with an empty `build/` at 8 threads, and from its two release
runs, unless the row names another run. Each run's commit is in [runs/runs.csv](runs/runs.csv) (its columns in
[runs/README.rst](runs/README.rst)), and r32's sign-off figures for both configurations are in
[runs/signoff.csv](runs/signoff.csv). SRAM timing rests on the kit's typical-only views (derated by 10%) and SRAM power
on the specification's figures, so those figures are estimates. The table gives release 1.5; release 1.6 differs only
where the next section says.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | met in all four modes, worst slack +12.9 ps; the flow repairs setup to 0 ps | r32, 6cceaed |
| Hold at FF | 8 ps uncertainty, repair margin 3 ps | met in all four modes, worst slack +4.1 ps | r32, 6cceaed |
| Clock tree, sign-off | sign-off's clocks check | passes: port skew 11.6 ps at SS, slew 28.3 ps at TT | r32, 6cceaed |
| Clock tree, own check | skew at most 47 ps (5% of the period) at SS, TT and FF | 41.2 / 30.7 / 26.6 ps: **met**; insertion 317.4 ps at SS (at most 350) | r32, 6cceaed |
| Clock slew, own check | at most 50 ps at every pin of both trees, each corner and mode | met: worst 48.7 / 40.0 / 38.5 ps at SS / TT / FF | r32, 6cceaed |
| Modes | func, shift, capture, mbist | all four timed at SS, TT and FF | r32, 6cceaed |
| West and east budgets | 380 ps in, 420 ps out | sign-off's sdc and slack checks pass | r32, 6cceaed |
| Latency, closing store to first ciphertext beat | at most 40 cycles | 34 cycles | r32, 6cceaed |
| Throughput | 70 / LANES cycles a line, tag mask counted | 70 cycles at LANES = 1 | r32, 6cceaed |
| Lane count | 1 to 3, nearest 50,000 placed cells | 1 (54,304 placed against 63,705 at 2) | r01, r02 at 96998bf |
| Cells | about 50,000 placed, ceiling 100,000 | 50,696 synthesized, 60,185 placed after routing, of which 560 spares and 1,210 hold cells | r32, 6cceaed |
| Outline | 2:1 at 53% utilization, die area 26,400 to 26,460 um2 | die 230.04 x 115.02 um (26,459 um2), core 225.72 x 110.70 um, held in the settings; cells and macros 15,691 um2, 62.8% of the core, after routing | r32, 6cceaed |
| Pins | test pins on the south edge | floorplan check passes; views read back with every pin on its edge | r32, 6cceaed |
| Routing layers | signal on M1 to M7, M8 and M9 power | routing check passes, 0 router markers | r32, 6cceaed |
| SLVT share | at most 25% of instances | 4.9% | r32, 6cceaed |
| Spare cells | clusters on a regular grid about 20 um apart, every input tied, every output open | 40 clusters of 14 cells on a 20 um grid, 560 cells and 58.3 um2; the floorplan and scan check counts them and fails on a missing cluster or an open input | r32, 6cceaed |
| Power outside the macros, `make ir` (TT, 1x, workload window) | no more than release 1.3's 12.66 mW and the spares' own 0.054 mW | 12.31 mW: clock tree 5.19, registers 2.45, other logic 4.66; spares 0.054 mW by `make power_groups` | r32, 6cceaed |
| Power on the bench workload, sign-off | no target | 37.3 mW, estimate (37.7 mW in r28) | r32, 6cceaed |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at 1x in sign-off) | sign-off: VDD 1.13%, VSS 1.25% at 1x; `make ir`: VDD 1.09%, VSS 1.25% at 1.25x (estimates) | r32, 6cceaed |
| DRC, LVS | no class of error beyond a stock block's | both pass | r32, 6cceaed |
| Function | bench, coverage 90%, mutants 85% and 70% | 12 runs pass, in two and in four states; lines 99.1%, branches 98.6% with the MBIST fault run; mutants 28 of 30 and 19 of 20; gate-level runs pass | r32, 6cceaed |
| Equivalence | netlist equal to the RTL | proved: placed netlist with x taken strictly (`make equivalence`, in CI), final netlist by sign-off | r32, 6cceaed |

## Releases 1.5 and 1.6: spare cells and a metal-only ECO

Release 1.5 adds spare cells to release 1.3's layout and closes it with every target held; release 1.6 makes the drop
counter clear when the core takes its copy for the TAP, as a metal-only ECO on release 1.5's finished database, signed
off in its own configuration (`signoff/ide_bridge_eco.toml`). Both come from one clean checkout of commit 6cceaed with
an empty `build/` (run r32): `make signoff THREADS=8` (146 minutes), then `signoff run signoff/ide_bridge.toml
--release` (47 minutes) and `signoff run signoff/ide_bridge_eco.toml --release` (48 minutes). The
record is [runs/r31_releases_1_5_1_6.rst](runs/r31_releases_1_5_1_6.rst); the r30 attempts that led to it are in
[runs/r30_spares_and_eco.rst](runs/r30_spares_and_eco.rst). r32's base and ECO layouts are byte-identical to those of
the development run r31 (the same DEF sha256 at global placement, detailed placement, tree, route and finish, and for the
ECO's finish).

- `make signoff`: sign-off's run of the base gave **SIGNOFF PASS** (28 checks passed, record written), the ECO's gave
  **SIGNOFF PASS** (29 checks passed, record written), every own script and refusal case passed on both layouts, and the target exited 0.
- `signoff run signoff/ide_bridge.toml --release`: **SIGNOFF PASS**, 29 checks passed (record included); frozen, antenna, rebuilt, levels and faults have nothing to judge; the bench alone gives lines 98.4%, branches 98.1%, mutants 28 of 30 and 18 of 20.
- `signoff run signoff/ide_bridge_eco.toml --release`: **SIGNOFF PASS**, 30 checks passed (frozen and record included); antenna, rebuilt, levels and faults have nothing to judge; the patched bench alone gives lines 98.4%, branches 98.3%, mutants 28 of 30 and 18 of 20.
- Excerpts: [runs/r32_signoff.txt](runs/r32_signoff.txt) (base) and [runs/r32_eco_signoff.txt](runs/r32_eco_signoff.txt)
  (ECO), each with its equivalence and frozen items.

Signed off: **yes by sign-off**, both releases, with every own check passing on both layouts and `make signoff` ending without error.

What changed from release 1.3:

- Spares (release 1.5): `flow/spares.tcl` puts 40 clusters of 14 LVT cells on a 20 um grid half a pitch off the core
  centre (2 INVx1, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2, XOR2x1, AO22x1, BUFx2, HB1xp67, SDFHx1, TIELOx1), 560 cells and
  58.3 um2, after global placement and before the chains are stitched; the logic is fixed and dont_touch, each cluster
  tied low by its own tie cell with every output open. The spare flops are in the chains (16 of 1,034 or 1,035 flops)
  and clocked from their nearest register leaf. The floorplan and scan check counts them by point and kind and fails on
  a missing cluster or an open input (`make check_spares_refuses`, in CI).
- Clock window trim (release 1.5): with the spares the trunk's k-means grouped the registers otherwise, and one tap's
  window reached 31 ps because the builder hung some clock gates a buffer level deeper than others; the own skew check
  read 51.5 ps at SS in r30e, and three attempts at the tree in r30 missed it. The ECO stage now sizes the tree buffers
  and register clock gates on the paths of the registers outside a 25 ps band (`flow/clock_trim.tcl`): in r32 it sized
  18 cells, and the check reads 41.2 ps.
- The ECO (release 1.6): [eco/](eco) holds the RTL, bench and design-file patches. `scripts/eco_patch.py` finds the 16
  changed counter registers between the two synthesized netlists and maps each new next state `S ? A : D` onto spares;
  bit 0's value, `drop & !core_rst`, is the AND of three literals of its old cone, built as `NOR2(NAND2(a, b), INV(c))`
  beside an AO22. 30 spares of 5 clusters took it; the 51 changed nets were routed with the 61,010 others held as special
  wiring and spliced back (round 2, after the spares by two router violations were left out). No spare buffer or
  delay cell was needed: hold on the counter is +55.5 ps or more, and sign-off's electrical check passes on the ECO
  layout.

| Figure | r28, release 1.3 | r32, release 1.5 (base with spares) | r32, release 1.6 (ECO layout) |
|---|---|---|---|
| Setup at SS, sign-off | +7.4 ps | +12.9 ps | +13.0 ps; counter +32.0 ps or more (flow) |
| Hold at FF, sign-off | +4.2 ps | +4.1 ps | +4.1 ps; counter +55.5 ps or more (flow) |
| Own skew SS / TT / FF (limit 47) | 44.7 / 34.8 / 29.9 ps | 41.2 / 30.7 / 26.6 ps | 41.1 / 30.7 / 26.6 ps |
| Insertion delay at SS (limit 350) | 330.5 ps | 317.4 ps | 317.4 ps |
| Worst clock slew SS / TT / FF (limit 50) | 48.6 / 44.4 / 43.4 ps | 48.7 / 40.0 / 38.5 ps | 48.7 / 40.0 / 38.6 ps |
| Hold cells | 1,260 | 1,210 | 1,210 |
| Placed cells | 60,288 | 60,185, of which 560 spares | 60,185, of which 30 spares now in use |
| Utilization (cells and macros in the core) | 62.9% | 62.8% | 62.8% |
| Power outside the macros, `make ir` | 12.66 mW (clock 5.58) | 12.31 mW (clock 5.19); spares 0.054 mW by `make power_groups` | not run |
| Power on the workload, sign-off | 37.7 mW | 37.3 mW | 37.3 mW |
| IR drop, sign-off at 1x | VDD 1.13%, VSS 1.25% | VDD 1.13%, VSS 1.25% | VDD 1.13%, VSS 1.25% |
| IR drop at 1.25x, `make ir` | VDD 1.06%, VSS 1.25% | VDD 1.09%, VSS 1.25% | not run |
| Scan shift, reset state | pass | pass | pass |

The ECO's frozen figures (sign-off's frozen check against the saved release 1.5 database): 0 cells added, 0 removed,
0 resized, 0 moved, 51 nets rerouted against the goal of 51 (the nets that the patch changes), and no change to the
base layers, the clock tree, the ports, pins, pin order or outline. The power outside the macros fell by 0.35 mW
rather than rose by the spares' 0.054 mW: the clock tree takes 0.39 mW less (5.19 against 5.58 mW), with 11 register
taps in place of 12.

## Release 1.3, before the spares

Release 1.3 is commit 72829e6, built in run r28 from a clean checkout with an empty `build/`: `make signoff` (95 minutes
at 12 threads), then `signoff run signoff/ide_bridge.toml --release` (59 minutes at 12 threads). The record is
[runs/r28_release_1_3.rst](runs/r28_release_1_3.rst) for the run and [runs/r25_power_recovery.rst](runs/r25_power_recovery.rst)
for the power recovery, its trials and the trace of the hold cells. The commits after 72829e6 up to 4aff1c0 hold the run's
records, pictures and documents, the r29 trials' record, and `make hold_ends` (215cd61), a report of the finished
layout's hold cells that `make signoff` runs with the other own scripts; it changes no layout and was run on r28's
layout only, outside that make signoff run.

- `signoff run --release`: **SIGNOFF PASS**, 29 checks passed (record included); frozen, antenna, rebuilt, levels and
  faults have nothing to judge.
- `make signoff`: sign-off's run gave **SIGNOFF PASS** (28 checks passed, its figures written to `runs/signoff.csv`, whose
  rows r32 has since replaced), every own script and every refusal case passed, and the target exited 0: skew 44.7 / 34.8 / 29.9 ps at SS / TT / FF against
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

Releases 1.5 and 1.6 are signed off from one clean checkout of 6cceaed (r32): `make signoff` exited 0 with both
sign-off runs at **SIGNOFF PASS** (28 checks for the base, 29 for the ECO, figures recorded), and the release runs
gave **SIGNOFF PASS** for both (29 checks for the base, 30 for the ECO). Every own check passes on both layouts. The pending list `signoff/pending` is empty. The commits
after 6cceaed (357b65a and later) hold the run's record, pictures, excerpts and documents, and `make eco_picture`'s
two extra pictures of the ECO layout (357b65a), which were drawn in r32's folder by that rule's commands during the run;
none of them changes the flow's stages or checks.

Closed:

- Release 1.5, the base with spares: every target and own check held (table above), spares counted by the floorplan and
  scan check, which fails on a missing cluster and an open input; own skew 41.2 ps at SS after the window trim (51.5 ps
  in r30e).
- Release 1.6, the metal-only ECO: bit 0 built from three literals, 30 spares, 51 nets rerouted with the others held,
  sign-off's frozen check at 0 cells added, removed, resized or moved, equivalence with the patched copy proved, setup
  and hold met, and the own clock, scan and reset checks passing on the ECO layout.
- The ECO's bench patch: every base run, with the reset run also running the new cases under `+drops_clear` (drops
  and two reads, a drop in the copy cycle, saturation at 0xFFFF by real drops, a read with no drops, rst_n and
  jtag_trst_n in the crossing), each against the model, since sign-off allows twelve runs. Each case fails on the
  unpatched RTL in the simulator. In r32 sign-off's design, bench, coverage and mutant checks pass on the patched
  copy: lines 99.1%, branches 98.8%, mutants 28 of 30 and 19 of 20, the same bars as the base, with the same three
  survivors outside the changed logic. CI runs them too (`make eco_bench`).
- Loose ends of 4aff1c0: the trial count of release 1.4, the commits after 72829e6, and the r29 variants kept as
  patches.
- Power outside the macros at 12.31 mW, below release 1.3's 12.66 mW, with the spares' 0.054 mW included.
- Hold at FF at or above the 3 ps repair margin: +4.1 ps in sign-off.

Open:

- The own skew check reads 41.2 ps at SS against 47 ps after the trim; without it the base with spares read 51.5 ps
  (r30e). The trim stops at its 25 ps band (derated) and rests on one layout: it was tried on r30e's route only.
- The trunk's k-means prices do not settle, so the taps' shares are those of the last round (11 register taps, 1,219
  to 2,015 registers a tap in r32), and small placement changes regroup the registers (r30).
- The ECO's patch is found by random simulation (4,096 vectors biased bus by bus) and rests on sign-off's equivalence
  check for proof; r30e's first patch of bit 0 passed the mapper's own simulation and failed that check. The mapper
  expresses only changes of the form S ? A : D, with A the AND of up to three literals of the register's cone, and
  refuses others. The bound of four registers a cluster with one NAND2 and inverter pair comes from two trials (e1, e5)
  on one layout, and the ECO's first routing round leaves two violations among `spare_35`'s cells, which the second
  round avoids.
- The ECO bench never sees the copy cycle directly: the same-cycle drop is checked by sums over a burst of one drop a
  cycle, a copy taken while saturated in a burst is only bounded, and the TAP reset case releases jtag_trst_n with TMS
  low, as the base bench does. The reset run, with the new cases, takes about 10 s of the 40 s budget.
- Hold cells: 1,210, against 952 in r24 and 665 in r21. By `make hold_ends` on r32, 363 pad paths into the line store's
  macros; the two r24 fixes, run through the own check on release 1.3's tree, widened the skew over its limit (r29m,
  r29n), so neither is in the flow. The cells take 0.014 mW (`make power_groups`).
- Release 1.4's clock tree of equal shares (r29): not taken (section above).
- Surviving mutants 5, 7 and 105 (the MBIST start guard, numbered 106 before), each shown to change nothing at the
  ports in any run the specification allows ([runs/r17_r18_clean_signoff.rst](runs/r17_r18_clean_signoff.rst)); the
  bench is locked for this release, so no test was added.
- The MBIST fault run reaches inside the design, so it stands as an extra bench, which sign-off counts for coverage and
  mutants but not at a release.
- SRAM timing and power rest on typical-only views and the specification's figures, so those figures are estimates.
- CI takes about 60 minutes (`.ci/run` on a clean clone of 375ce30 with an empty home, passed, beside two sign-off
  runs; 53 minutes at stop 24 on 6514fa3), over the 20-minute aim, mostly in sign-off's bench and mutant steps, which
  run for the base and for the ECO's patched copy.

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
