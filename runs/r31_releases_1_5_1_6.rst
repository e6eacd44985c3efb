r31 and r32: releases 1.5 and 1.6
=================================

The r30 runs (``r30_spares_and_eco.rst``) left two faults open: the base with spares missed the own skew check at SS
(51.5 ps against 47 in r30e), and the metal-only ECO's mapper built no value for bit 0 of the drop counter. r31 is a
fourth, targeted attempt at the tree and the ECO with bit 0 built from three literals, both on r30e's routed layout.
r32 is the clean-checkout ``make signoff`` and the two release runs.

r31: the window trim
--------------------

Cause. In r30e tap 3 serves 1,889 registers with a window of 30.9 ps (late arrivals at SS without derates, 289.4 to
320.3 ps). Its latest registers sit behind ``u_sequencer.g_queue[25].u_entry_gate``, whose clock pin the builder hung
two leaf levels below the tap's first buffer (``clkbuf_leaf_3`` and ``clkbuf_leaf_16``), while the copies of other
entry gates hang one level below it; the earliest registers are those behind such shallow gate copies with a BUFx12f
leaf of 15 loads. The own check reads the latest late arrival against the earliest early one, and at the earliest
register these lie 20.6 ps apart (268.8 and 289.4 ps), so a 30.9 ps window gives 51.5 ps.

Fix. ``flow/clock_trim.tcl``, called by the ECO stage after the taps are centred on extracted wires, sizes the tree
cells on the paths of the registers whose late arrival lies outside a 25 ps band round the window's centre (SS, with
the SDC's 5% late derate, so 23.8 ps without it): tree buffers in their own Vt between BUFx6f and BUFx24, and register
clock gates between ICGx1 and ICGx5, one size a step, within 45 ps of slew at the cell's loads. At each step it keeps
the change that most reduces the registers' summed distance outside the band. A first version that sized only the
cells on the path of the single latest or earliest register stopped at 29.4 ps after five steps on r30e's finished
layout, since each step moved only one gate's registers; the summed distance moves every group outside the band.
On r30e's finished layout, read in a probe at SS without derates, the committed trim took the window from 30.9 to
24.6 ps in 16 steps.

Run. r31 is r30e's build with the stages after detailed placement run again by the flow of 77cface, at 8 threads.
Its tree stage rebuilt the same database as r30e's (DEF sha256 141d3578...), so the route is r30e's, and only the ECO
and finish stages differ. The trim sized 18 cells, 32.5 to 25.0 ps: four split buffers of taps 4, 8 and 10 (three up
to BUFx24, one down to BUFx12f), two builder buffers of tap 3 (its leaf 0 down to BUFx10, its first level up to
BUFx24), eight register clock gates from ICGx1 to ICGx2 (among them ``u_sequencer.g_queue[25].u_entry_gate``), and six
SLVT buffers behind gate copies (four down to BUFx10, one up to BUFx16f). The repair after it added no setup or hold
miss.

==================================== ============================ ============================
Figure                               r30e (base with spares)      r31 (with the trim)
==================================== ============================ ============================
own skew SS / TT / FF (limit 47)     51.5 / 36.8 / 29.5 ps        41.2 / 30.7 / 26.6 ps
insertion delay at SS (limit 350)    320.3 ps                     317.4 ps
worst clock slew SS / TT / FF        48.7 / 40.0 / 38.5 ps        48.7 / 40.0 / 38.5 ps
setup at SS, hold at FF, flow        +12.9 ps, +4.1 ps            +12.9 ps, +4.1 ps
hold cells                           1,211                        1,210
placed cells                         60,186                       60,185
SLVT share                           4.9%                         4.9%
==================================== ============================ ============================

The latest register of r31 is in the packer (317.4 ps late) and the earliest in the hash unit (276.3 ps early,
293.3 ps late). Scan shift and reset state pass. ``signoff run signoff/ide_bridge.toml --only slack,electrical`` on
r31 passed (96 of 96 and 25 of 25 items); the whole run is r32's.

r31-eco: bit 0 from three literals
----------------------------------

``scripts/eco_patch.py`` (b59b5f1) builds a value ``A`` that no net and no AND of two nets gives as the AND of up to
three literals, each a net of the register's old next-state cone (16 cells deep), true or complemented, and takes
only that cone's nets. For bit 0, under ``S = u_test._264_`` (``drops_taken``), it finds three true literals:
``_5081_``, an AND3 of the QN outputs of ``u_west.port_valid`` and ``u_west.port_word[338]`` and of the merger's MBIST
phase (``stage_store``, read from its drivers); ``_3871_``, the QN of ``u_reset.core_rst`` (``!core_rst``); and
``_5069_``, an OA33 over the stream registers' enabled and keyed bits, which completes ``!stream_ready``. Sign-off's
equivalence check, not the reading of the drivers, is what shows the value right. It builds ``NOR2(NAND2(a, b), INV(c))`` beside the AO22 in cluster
39, on the nearest copies of those nets in the cone. Bits 1 to 15 take ``D & !S`` as before.

On r30e's ECO start layout the patch routed in round 2, after round 1 left two violations among ``spare_35``'s cells
(the same cluster as in r30), and ``signoff run signoff/ide_bridge_eco.toml --only equiv,rtl,frozen`` passed all three
(6 of 6 items each), where r30e's patch of bit 0 had failed equivalence. On r31's layout, with the commit's flow:

- 30 spares of clusters 35 to 39, 89 pins moved, 25 nets created, 51 nets changed: the 25 new nets, the 16 counter
  registers' old D nets, the select and its complement, the three literal nets and the five clusters' tie nets.
  Round 2, after round 1's two violations by ``spare_35``.
- Counter setup at SS +32.0 ps or more (bit 15, in cluster 37), hold at FF +55.5 ps or more; the layout's worst setup
  is +13.0 ps, elsewhere.
- Own checks on the ECO layout: skew 41.1 / 30.7 / 26.6 ps, no clock pin over 50 ps, scan shift and reset state
  pass; ``make metal_eco_refuse`` passes (the start layout fails the patched check, an unrouted changed net stops the
  splice).
- ``signoff run signoff/ide_bridge_eco.toml --only equiv,rtl,frozen``: all pass. Frozen: 0 cells added, removed,
  resized or moved, 51 nets rerouted against the goal of 51, no change to the base layers, clock tree, ports, pins,
  pin order or outline.

r32: the releases
-----------------

r32 is a clean clone of 6cceaed with an empty ``build/``: ``make signoff THREADS=8``, from
synthesis to both sign-off runs, started at 15:32 and exited 0 at 17:58 (146 minutes), with only picture jobs beside
it. Every stage's DEF that was compared (global placement, detailed placement, tree, route, finish, and the ECO's
finish) has the same sha256 as r31's, so r31's figures are r32's.

- Own scripts on the base: the clock-tree check passes at SS, TT and FF in all four modes (41.2 / 30.7 / 26.6 ps,
  insertion 317.4 ps, worst slew 48.7 / 40.0 / 38.5 ps), scan shift (16 chains, longest 1,035 flops) and reset state
  pass, SLVT 4.9%, and every refusal case fails its check. ``make hold_ends``: 1,210 hold cells. ``make ir``: 12.31 mW
  outside the macros at TT (clock tree 5.19, registers 2.45, other logic 4.66), VDD 1.09% and VSS 1.25% at 1.25x.
  ``make power_groups``: the spares' group takes 0.054 mW (560 cells).
- Sign-off of the base (``r32_signoff.txt``): **SIGNOFF PASS**, 28 checks, figures written to ``runs/signoff.csv``;
  setup +12.9 ps at SS and hold +4.1 ps at FF in every mode, port skew 11.6 ps at SS, clock slew 28.3 ps at TT, power
  37.3 mW, IR drop VDD 1.13% and VSS 1.25% at 1x, equivalence of all 16,681 registers' next states, lines 99.1% and
  branches 98.6%, mutants 28 of 30 and 19 of 20.
- The ECO: the patch of r31-eco, routed in round 2; its own scripts pass on the ECO layout (41.1 / 30.7 / 26.6 ps,
  scan shift, reset state, ``make metal_eco_refuse``).
- Sign-off of the ECO (``r32_eco_signoff.txt``): **SIGNOFF PASS**, 29 checks, figures written to ``runs/signoff.csv``;
  frozen 0 cells added, removed, resized or moved and 51 nets rerouted (goal 51), with no change to the base layers,
  clock tree, ports, pins, pin order or outline; equivalence with the patched copy's synthesized netlist (50,414
  cells) for all 16,681 registers; setup +13.0 ps, hold +4.1 ps, power 37.3 mW, IR drop VDD 1.13% and VSS 1.25%; the
  patched bench's lines 99.1% and branches 98.8%, mutants 28 of 30 and 19 of 20.

Release runs, in the same checkout after ``make signoff``, one after the other and alone on the machine:

- ``signoff run signoff/ide_bridge.toml --release``: **SIGNOFF PASS**, 29 checks passed (record included, its figures
  within 2% of the rows that ``make signoff`` wrote), 47 minutes; the bench alone gives lines 98.4%, branches 98.1%,
  mutants 28 of 30 and 18 of 20.
- ``signoff run signoff/ide_bridge_eco.toml --release``: **SIGNOFF PASS**, 30 checks passed (frozen and record
  included), 48 minutes; the patched bench alone gives lines 98.4%, branches 98.3%, mutants 28 of 30 and 18 of 20.

The rows of ``runs/signoff.csv`` for both configurations are those that r32's ``make signoff`` wrote, committed
unchanged. The commits after 6cceaed add the record, pictures, excerpts and documents, and ``make eco_picture``'s
layout and clock-tree pictures of the ECO layout (357b65a), which were drawn in r32's folder by that rule's commands
while the ECO's sign-off run went on; no stage or check of the flow changed.
