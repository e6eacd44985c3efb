# ide_bridge

ide_bridge is the outbound MMIO IDE bridge of one CXL x16 root port. It merges posted MMIO writes from the transaction layer
into 64-byte lines, encrypts and authenticates each line with AES-256-GCM under its stream's key, and sends it to the link
layer as one packet of four 256-bit beats. It is built flat in ASAP7 for 1.0625 GHz, with one AES round lane and 12 SRAM macros.
The specification is in [doc/spec.rst](doc/spec.rst), the ports and packets in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst), the ordering models in [doc/model.rst](doc/model.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

![Routed layout of r35, release 1.7: standard cells coloured by unit, macros named, bumps by rail, M8 and M9 straps](runs/layout.png)

The picture is drawn by `make picture` from the routed layout of run r35 (release 1.7), and so is the clk tree:
[runs/clock_tree.png](runs/clock_tree.png) colours the registers by the trunk tap that clocks them, and
[runs/r35_clock_stages.txt](runs/r35_clock_stages.txt) holds the tree's figures by stage (cut from `make clock_stages`). The
static drop maps of each rail at 1.25 times the workload power, drawn by `make ir` from the same layout, are
[runs/ir/drop_VDD.png](runs/ir/drop_VDD.png) and [runs/ir/drop_VSS.png](runs/ir/drop_VSS.png).

## Targets and results

The delivered release is 1.7, a new layout of the sources at commit df751cb. Figures come from run r35, a clean-checkout
`make signoff` of that commit with an empty `build/` at 8 threads (sign-off at 12), unless the row names another run. Each
run's commit is in [runs/runs.csv](runs/runs.csv) (its columns in [runs/README.rst](runs/README.rst)), and r35's sign-off
figures are in [runs/signoff.csv](runs/signoff.csv). SRAM timing rests on the kit's typical-only views (derated by 10%) and
SRAM power on the specification's figures, so those figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | met in all four modes, worst slack +61.6 ps; the flow repairs setup to 0 ps | r35, df751cb |
| Hold at FF | 8 ps uncertainty, repair margin 3 ps | met in all four modes, worst slack +4.0 ps | r35, df751cb |
| Clock tree, sign-off | sign-off's clocks check | passes: port skew 13.5 ps at SS, slew 33.0 ps at TT | r35, df751cb |
| Clock tree, own check | skew at most 47 ps (5% of the period) at SS, TT and FF | 44.0 / 32.0 / 26.3 ps: **met**; insertion 314.1 ps at SS (at most 350) | r35, df751cb |
| Clock slew, own check | at most 50 ps at every pin of both trees, each corner and mode | met: worst 45.8 / 34.0 / 30.8 ps at SS / TT / FF | r35, df751cb |
| Modes | func, shift, capture, mbist | all four timed at SS, TT and FF | r35, df751cb |
| West and east budgets | 380 ps in, 420 ps out | sign-off's sdc and slack checks pass | r35, df751cb |
| Latency, closing store to first ciphertext beat | at most 40 cycles | 34 cycles | r35, df751cb |
| Throughput | 70 / LANES cycles a line, tag mask counted | 70 cycles at LANES = 1 | r35, df751cb |
| Lane count | 1 to 3, nearest 50,000 placed cells | 1 (54,304 placed against 63,705 at 2) | r01, r02 at 96998bf |
| Cells | about 50,000 placed, ceiling 100,000 | 50,295 synthesized, 59,775 placed after routing, of which 588 spares and 902 hold cells | r35, df751cb |
| Outline | 2:1 at 53% utilization, die area 26,400 to 26,460 um2 | die 230.04 x 115.02 um (26,459 um2), core 225.72 x 110.70 um, held in the settings; cells and macros 15,659 um2, 63.0% of the core, after routing | r35, df751cb |
| Pins | test pins on the south edge | floorplan check passes; views read back with every pin on its edge | r35, df751cb |
| Routing layers | signal on M1 to M7, M8 and M9 power | routing check passes, 0 router markers | r35, df751cb |
| SLVT share | at most 25% of instances | 5.0% | r35, df751cb |
| Spare cells | clusters on a regular grid about 20 um apart, every input tied, every output open | 42 clusters of 14 cells on a 20 um grid, 588 cells and 61.2 um2, all free; the floorplan and scan check counts them and fails on a missing cluster or an open input | r35, df751cb |
| Power outside the macros, `make ir` (TT, 1x, workload window) | no more than release 1.3's 12.66 mW and the spares' own 0.057 mW | 12.37 mW: clock tree 5.37, registers 2.44, other logic 4.55; spares 0.057 mW by `make power_groups` | r35, df751cb |
| Power on the bench workload, sign-off | no target | 37.4 mW, estimate | r35, df751cb |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at 1x in sign-off) | sign-off: VDD 1.30%, VSS 1.23% at 1x; `make ir`: VDD 1.81%, VSS 1.25% at 1.25x (estimates) | r35, df751cb |
| DRC, LVS | no class of error beyond a stock block's | both pass | r35, df751cb |
| Function | bench, coverage 90%, mutants 85% and 70% | 12 runs pass, in two and in four states; lines 99.1%, branches 98.8% with the MBIST fault run (98.4% and 98.3% by the bench alone); mutants 28 of 30 and 19 of 20 (18 of 20 by the bench alone); gate-level runs pass | r35, df751cb |
| Equivalence | netlist equal to the RTL | proved: placed netlist with x taken strictly (`make equivalence`, in CI), final netlist by sign-off | r35, df751cb |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of the delivered layout | release 1.7's, written by `make views` in `make signoff` and read back by `make check_views` (642 signal pins, 3 corners, 4 modes) | r35, df751cb |

## Release 1.7: Test-Logic-Reset cancels a pending MBIST start

Release 1.7 is one new layout run of the sources, which now hold release 1.6's drop counter and a mend in the test unit.

- Test-Logic-Reset, reached with `jtag_trst_n` or with five `jtag_tck` edges with `jtag_tms` high, cancels an MBIST start
  that still waits for the core's reset to end and a DROPS copy not yet returned (`rtl/jtag_tap.sv`,
  `rtl/test_unit.sv`). Before, only `jtag_trst_n` cleared the pending start, so a start taken during `rst_n` ran
  unasked once the core left reset after a TAP reset with `jtag_tms`, and unkeyed the streams keyed meanwhile. A run
  that the core has taken goes on and reports, and the held results stay, as the interface states.
- The drop counter clears when the core takes its copy for the TAP (release 1.6's function, made in metal there), now
  in the RTL and the bench.
- The bench's mbist run also runs two tests of the TAP reset under `+tap_reset` (sign-off allows twelve runs): a
  running block at four `jtag_tck` periods from 20 to 100 ns, and power-up with `rst_n` alone from four TAP states at
  four `rst_n` lengths, with controls for a start that runs and a run already taken, and four DROPS cases. On the RTL
  before the mend the run fails (16 errors in the four-state simulator); on the mended RTL it passes.
- The ECO stage sizes a register clock gate up (ICGx1 to ICGx5) where its own tree root sees over 47 ps of clock slew on
  the extracted wires. In r33, the first layout of these sources, an ICGx1 gave its BUFx16f 55.3 ps at SS, and the own
  clock-tree check failed on that pin; r34 and r35 size three gates to ICGx2 and read 45.8 ps.
- The round-key macros follow the synthesized area, which fell from 50,696 to 50,295 cells, so the spare grid has 42
  points in place of 40.
- `make views` writes release 1.7's hand-off set (GDS, LEF abstract, Liberty a corner, each in a session of its own,
  netlist, SPEF a corner, SDC a mode and pin order) from `build/finish`, and `make signoff` builds and reads it back.

The metal-only ECO that made release 1.6 on release 1.5's layout is no longer in the build or CI. Its scripts and
patches stay in the tree (`eco/`, `flow/metal_eco.mk`, `flow/metal_eco.tcl`, `flow/metal_eco_finish.tcl`,
`flow/eco_route.tcl`, `flow/eco_image.tcl`, `scripts/eco_patch.py`, `scripts/eco_held_def.py`,
`signoff/ide_bridge_eco.toml`) and run at commit 80d5198, whose `make signoff` built both releases (run r32).

The record is [runs/r33_r35_release_1_7.rst](runs/r33_r35_release_1_7.rst), with the sign-off excerpt in
[runs/r35_signoff.txt](runs/r35_signoff.txt).

| Figure | r32, release 1.5 (base with spares) | r32, release 1.6 (ECO layout) | r35, release 1.7 |
|---|---|---|---|
| Setup at SS, sign-off | +12.9 ps | +13.0 ps | +61.6 ps |
| Hold at FF, sign-off | +4.1 ps | +4.1 ps | +4.0 ps |
| Own skew SS / TT / FF (limit 47) | 41.2 / 30.7 / 26.6 ps | 41.1 / 30.7 / 26.6 ps | 44.0 / 32.0 / 26.3 ps |
| Insertion delay at SS (limit 350) | 317.4 ps | 317.4 ps | 314.1 ps |
| Worst clock slew SS / TT / FF (limit 50) | 48.7 / 40.0 / 38.5 ps | 48.7 / 40.0 / 38.6 ps | 45.8 / 34.0 / 30.8 ps |
| Sign-off port skew at SS | 11.6 ps | 11.6 ps | 13.5 ps |
| Hold cells | 1,210 | 1,210 | 902 |
| Placed cells | 60,185, of which 560 spares | 60,185, 30 spares in use | 59,775, of which 588 spares, all free |
| Utilization (cells and macros in the core) | 62.8% | 62.8% | 63.0% |
| Power outside the macros, `make ir` | 12.31 mW (clock 5.19) | not run | 12.37 mW (clock 5.37) |
| Power on the workload, sign-off | 37.3 mW | 37.3 mW | 37.4 mW |
| IR drop, sign-off at 1x | VDD 1.13%, VSS 1.25% | VDD 1.13%, VSS 1.25% | VDD 1.30%, VSS 1.23% |
| IR drop at 1.25x, `make ir` | VDD 1.09%, VSS 1.25% | not run | VDD 1.81%, VSS 1.25% |
| Scan chains | 16 of 1,034 or 1,035 | the same | 16 of 1,035 or 1,036 |

The worst VDD drop at 1.25x now lies beside a trunk arm repeater (a BUFx24 at 79, 69 um), where r32's lay beside a leaf
buffer at 109, 69 um. It stays within 3%, and sign-off's drop at 1x within 2.4%.

## Releases 1.5 and 1.6

Release 1.5 added 40 spare clusters to release 1.3's layout and closed it with every target held; release 1.6 made the
drop counter clear when the core takes its copy, as a metal-only ECO on release 1.5's finished database, signed off in
its own configuration with sign-off's frozen check (0 cells added, removed, resized or moved, 51 nets rerouted). Both
came from one clean checkout of commit 6cceaed (run r32): `make signoff` gave **SIGNOFF PASS** for both, and
`signoff run --release` gave **SIGNOFF PASS** for both (29 checks for the base, 30 for the ECO). The record is
[runs/r31_releases_1_5_1_6.rst](runs/r31_releases_1_5_1_6.rst), with the excerpts
[runs/r32_signoff.txt](runs/r32_signoff.txt) and [runs/r32_eco_signoff.txt](runs/r32_eco_signoff.txt) and the ECO's
pictures [runs/r32_eco_layout.png](runs/r32_eco_layout.png), [runs/r32_eco_clock_tree.png](runs/r32_eco_clock_tree.png)
and [runs/r32_eco.png](runs/r32_eco.png). The hand-off views that commit builds are release 1.5's; release 1.6's layout
had no views of its own.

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

Release 1.7 is signed off from one clean checkout of df751cb (r35): `make signoff` exited 0, with sign-off at **SIGNOFF
PASS** (28 checks, figures recorded) and every own script and refusal case passing. The release run of the same checkout
(`signoff run signoff/ide_bridge.toml --release`, 69 minutes) gave **SIGNOFF PASS** with 29 checks, the record within 2%
of r35's figures. The pending list `signoff/pending` is empty. The commits after df751cb hold the run's record,
pictures, excerpts and documents; none of them changes the flow's stages or checks.

Closed:

- Test-Logic-Reset reached with `jtag_tms` cancels a pending MBIST start and an owed DROPS copy, as `jtag_trst_n` does,
  with the bench's tests failing before the mend and passing after it.
- The hand-off views are those of the delivered layout, built and read back by `make signoff`, and named by release in
  the integration notes.
- The interface states STATUS after `rst_n` and at a run's end, TIMEOUT on open lines, the line slots, DROPS reads,
  timeouts during a FENCE, an MBIST run against a configuration packet, IVs after a core reset (integration notes),
  the captures of MBIST_START and DROPS, and one scan chain length.
- Every target of the table above, with the own clock-tree check at 44.0 ps at SS after the clock gate sizing.

Open:

- The own skew check reads 44.0 ps at SS against 47 ps, 3 ps from its limit; the window trim stops at its 25 ps band
  and the gate sizing is aimed at slew, not skew. The trunk's k-means prices do not settle, so the taps' shares are
  those of the last round, and small placement changes regroup the registers.
- The mend cancels a pending start on the `jtag_tck` edge after the TAP enters Test-Logic-Reset. From Pause-DR or
  Shift-IR with `rst_n` at its minimum length, the TAP's view of the core reset clears on the edge that reaches
  Test-Logic-Reset, so the cancel and the start it cancels meet on one edge, and the cancel wins by priority; the
  bench reaches that case and passes.
- The DROPS cancel is seen at the ports only through the valid bit at the earliest capture: without it the core would
  take the copy in its first cycle after reset, when the count is 0. A TAP reset with `jtag_tms` straight after
  Update-IR of DROPS on a running core loses the drops of a copy that the core has already taken, as with
  `jtag_trst_n`; the interface states it and no test covers it.
- The metal-only ECO's mapper, kept at 80d5198, finds patches by random simulation and rests on sign-off's equivalence
  for proof; it expresses only S ? A : D with A an AND of up to three literals.
- Hold cells: 902 (1,210 in r32, 665 in r21).
- Surviving mutants 5, 7 and 105, each shown to change nothing at the ports in any run the specification allows
  ([runs/r17_r18_clean_signoff.rst](runs/r17_r18_clean_signoff.rst)), where they are numbered as before. At the release
  run, with the bench alone, mutant 103 survives too: it keeps STATUS's fail bits from loading at a run's end, which only
  a failing macro shows, and only the MBIST fault run, which reaches inside the design, plants one. No port-only test
  can catch it.
- The MBIST fault run reaches inside the design, so it stands as an extra bench, which sign-off counts for coverage and
  mutants but not at a release.
- SRAM timing and power rest on typical-only views and the specification's figures, so those figures are estimates.
- CI takes about 65 minutes (`.ci/run` on a clean clone of df751cb with an empty home passed in 64.7 minutes, beside
  r35's sign-off run), over the 20-minute aim, mostly in sign-off's bench and mutant steps.

RTL freeze: the RTL was frozen at commit e9d02b3 with LANES = 1, which fixed the die at 230.04 x 115.02 um and the core at
225.72 x 110.70 um, now held in `flow/settings.tcl`. Since then the RTL has changed five times, at 17d6066 (macro clock
gates, for power), at 7fa6c3c (the assertions' reset, for the four-state bench), at 6f27fcf (register clock gates, for
power), at d35f12a (release 1.6's drop counter) and at 58bf370 (the TAP reset mend), each with its report as the
reason; synthesis gives 50,295 cells.

## Use

The tools that the project needs are the machine's `signoff` command, which is the project's sign-off, OpenROAD for pictures and for extraction after routing,
Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). Every
result is rebuilt from the committed files under `build/`, which is not committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the bench in four states, and that run refusing a broken packer; the flow through placement; equivalence of the placed netlist with the RTL; `signoff run --early` on the placed DEF; the floorplan, outline, source-point, spare and scan check, and that check refusing bad inputs |
| `make place` | synthesis and layout through detailed placement |
| `make route`, `make views`, `make checks` | clock trunk and tree, routing, the ECO stage, fill and GDS; release 1.7's hand-off views; the project's own sign-off scripts |
| `make picture` | the layout picture and the clk tree by tap, from the routed layout |
| `make ir`, `make check_views` | static IR drop at the specification's power with drop maps; the views read back and compared |
| `make power_groups` | the workload's power at TT by cell group, clock depth, unit and register clock |
| `make clock_stages` | the clk tree at every step from its build to the finish: arrivals, level delays, layers, estimate against extraction |
| `make hold_ends` | the layout's hold cells by the class of end they pad |
| `make signoff` | everything from a clean checkout to GDS and views, every own script, and `signoff run --record` of `signoff/ide_bridge.toml` |
| `make model` | the Murphi ordering models (outside CI) |
| `make -C tb/unit unit` | unit testbenches of the AES and GHASH datapath |
