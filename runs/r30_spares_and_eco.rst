Spare cells and a metal-only ECO (r30 trials)
=============================================

Release 1.5 was to add spare cells to release 1.3's layout and close it with every target held, and release 1.6 to
make the drop counter clear at each read as a metal-only ECO on release 1.5's routed database. The spares went in,
but the base with spares misses the own skew check at SS in each of three attempts at its clock tree, and the ECO's
layout steps worked on them while its patch of bit 0 failed equivalence. Release 1.3 (r28, 72829e6) stays the
signed-off release, and neither 1.5 nor 1.6 was released. Every run here was built from r28's global placement (the same netlist and floorplan) through the spares,
scan stitch, placement, tree, route, ECO and finish stages at 8 threads, in the working copy of the commit named.

Spares
------

``flow/spares.tcl`` puts 40 clusters of 14 cells on the grid of ``doc/spec.rst`` (560 cells, 58.3 um2), after global
placement and before the chains are stitched. The logic spares are fixed and dont_touch, and the tie nets dont_touch.
Detailed placement legalized the other cells round them (0.3 um of mean and 22.8 um of largest displacement from
global placement, which counts all of legalization, not the spares' share alone). The floorplan and scan check
finds all 40 clusters on their points with every input tied and every output open, and fails on a cluster taken out
and on an input taken off its tie net (``make check_spares_refuses``). The chains hold 1,034 or 1,035 flops.

Clock tree
----------

The trunk's k-means does not settle (``doc/spec.rst``), and with the spares in place each attempt gave other taps
than r28's.

===== ================================================================ ======== ======== ======== ========= =========
Run   Change                                                           skew SS  slew SS  insert.  setup     result
                                                                       (ps)     (ps)     SS (ps)  flow (ps)
===== ================================================================ ======== ======== ======== ========= =========
r28   release 1.3, no spares                                           44.7     48.6     330.5    +7.2      passes
r30a  spare flops clocked from clk, so the trunk and builder take them 52.1     49.8     329.8    +20.2     fails
r30b  r30a with the ECO stage's leaf move fixed (below)                50.1     57.7     329.9    +18.7     fails
r30c  spare flops out of the trunk and builder, on the nearest         51.5     48.7     320.3    +12.9     fails
      register leaf after it; a tap left without sinks dropped
r30d  r30c with an empty k-means centre started again at the farthest  51.4     60.6     332.5    +13.8     fails
      sink in each round
r30e  r30c's flow as committed (9c4b514), run again                    51.5     48.7     320.3    +12.9     fails
===== ================================================================ ======== ======== ======== ========= =========

Skew and slew are the own check's (``scripts/clock_tree.tcl``) at SS in func mode on the finished layout; TT and FF
pass in every run. The findings:

- r30a: the ECO stage's slew mend moved every far load of a builder leaf over 47 ps to the nearest other leaf, and on
  ``clknet_leaf_3_clock_tap_6_net`` the loads were further tree buffers. ``clkbuf_leaf_17_clock_tap_6_net`` was moved
  onto its own output, a loop through 18 cells that the ECO mapper found (``combinational loop through 18 cells``).
  Tree buffers under a leaf now stay where they are, and a leaf that still drives loads over the split slew is sized
  up (flow/eco.tcl).
- r30b: that leaf was already a BUFx24, at (133.1, 90.7) um, driving five buffers across the line store 50 um east,
  and its far loads saw 57.7 ps.
- r30c: with the spare flops out of the trunk's groups, two k-means centres ended on one point (28.1, 19.6 um) and the
  tree stage stopped on a tap without loads. That tap is dropped with its arm, which leaves 11 register taps. Tap 3
  then serves 1,889 registers with a window of 30.9 ps (289.4 to 320.3 ps at SS without derates): its latest
  registers sit behind ``u_sequencer.g_queue[25].u_entry_gate`` and a BUFx12f driving 14 of them, a level deeper than
  its earliest. r28's widest window was 25.7 ps.
- r30d: re-seeding the empty centre still left one centre empty at the end, and the store tap's leaf reached 60.6 ps.

The three attempts each removed a fault that the run showed, and none brought the skew under 47 ps. The limit is
the builder's window under a single tap, which a gate copy behind one more buffer level widens to about 31 ps, and
``runs/r09_r16_closure.rst`` found that small changes move the routed skew by 15 ps either way. r30c's flow is the
one committed, since its slew passes.

Figures of r30e against r28
---------------------------

==================================== ============================ ============================
Figure                               r28 (release 1.3)            r30e (base with spares)
==================================== ============================ ============================
setup at SS, flow                    +7.2 ps                      +12.9 ps
hold at FF, flow                     +4.2 ps                      +4.1 ps
own skew SS / TT / FF                44.7 / 34.8 / 29.9 ps        51.5 / 36.8 / 29.5 ps
insertion delay at SS                330.5 ps                     320.3 ps
worst clock slew SS / TT / FF        48.6 / 44.4 / 43.4 ps        48.7 / 40.0 / 38.5 ps
register taps                        12                           11
hold cells                           1,260                        1,211
placed cells                         60,288                       60,186, of which 560 spares
SLVT share                           6.0%                         4.9%
power outside the macros, make ir    12.66 mW (clock 5.58)        12.30 mW (clock 5.18)
IR drop at 1.25x, make ir            VDD 1.06%, VSS 1.25%         VDD 1.09%, VSS 1.25%
==================================== ============================ ============================

``make power_groups`` on r30e gives the spares' own share as 0.054 mW at TT (group ``spares``, 560 cells: 0.053 mW
internal, nearly all in the spare flops' clock pins, and 0.001 mW of leakage). The power outside the macros fell by
0.36 mW rather than rose, because the tree has one tap fewer (clock 5.18 against 5.58 mW).

Metal-only ECO
--------------

The ECO ran on r30c's finished layout (the same as r30e's) in trials e1 to e6, and as committed on r30e.
``scripts/eco_patch.py`` found exactly the 16 ``u_merger.drop_count`` registers changed between the two synthesized
netlists (16,628 registers compared on 4,096 random vectors). The new next state is ``u_test._264_ ? A : D`` with
``u_test._264_`` the copy's load (drops_taken), its complement ``u_test._263_`` already in the layout, A = 0 for bits
1 to 15, and A = ``u_merger._06591_ & u_merger._05477_`` for bit 0. That value of bit 0 is wrong: ``_05477_`` also
holds the counter's saturation, so with the counter at 0xFFFF and a drop in the copy cycle it gives 0 where the RTL
gives 1. The random vectors drew every source's bias from one shared draw, so a saturated counter never met a drop
under the load, and the error showed only in sign-off's equivalence check (below).

===== ========================================================= ========== ============ ===========================
Trial Mapping                                                   nets       router       worst setup on the counter
                                                                changed    violations   (base +161 to +206 ps)
===== ========================================================= ========== ============ ===========================
e1    nearest free spares, any number a cluster                 50         4            not routed
e2    two registers a cluster at most                           47         0            -102.1 ps (bit 15, 60 um)
e3    three a cluster, one NAND2 and inverter pair              47         0            -6.4 ps
e4    e3, farthest register first                               47         0            -19.9 ps, not kept
e5    four a cluster, the second pair a NAND2 and a NOR2        49         4            not routed
e6    e5 with the spares by any violation left out, next round  49         0            +31.5 ps (bit 15)
===== ========================================================= ========== ============ ===========================

The four violations of e1 and e5 lay among ``spare_35``'s inverters and NAND2s (end-of-line spacing on M3 and one M2
short, at 182.5 to 183.0, 87.6 um), between two changed nets. In e2 and e3 the far bits lost their margin because the
old D net's AO32x1 drives the wire out to the spare and back. The flow keeps e6: four registers a cluster, one NAND2
and inverter pair, and up to three rounds. On r30e round 1 left the same four violations, their five spares were left
out, and round 2 routed clean: 29 spares, 49 changed nets, 61,012 nets held with their DEF entries byte-identical after
the splice. Setup on the ECO layout is +12.9 ps (the base's worst, elsewhere), the counter +31.5 ps or more, and hold
on the counter +54.5 ps or more, so no delay spare was needed. The own clock-tree check gives the same figures on the
ECO layout as on the base (51.5 / 36.8 / 29.5 ps), and the scan shift and reset checks pass on it.

Sign-off
--------

``signoff run signoff/ide_bridge.toml`` on r30e's layout (not a release run) gave **SIGNOFF PASS**, 29 checks: setup
+12.9 ps at SS and hold +4.1 ps at FF in every mode, port skew 14.1 ps at SS, clock slew 28.2 ps at TT, power 37.3 mW
on the workload, IR drop VDD 1.13% and VSS 1.25% at 1x, equivalence and the RTL check proved with the spares in the
netlist, and every figure within 2% of r28's (``r30e_signoff.txt``). The spares needed no sign-off entry. Sign-off
does not read the own skew budget, which r30e misses.

``signoff run signoff/ide_bridge_eco.toml`` on the ECO layout ran with the bench patch of 99f1b41, which appended a
13th bench run, and its design check failed: ``fail bench/runs: 13 runs (at most 12)``. Commit 375ce30 runs the new
cases after the reset run's own test under ``+drops_clear``, and the design check then passes with 12 runs; the
ECO's bench, coverage and mutant checks on that patch passed in CI on 375ce30 (lines 99.1%, branches 98.8%, mutants
28 of 30 and 19 of 20, with the base's three survivors, none in the changed logic). Of the ECO run on r30e, frozen
passed (6 of 6 items).

The ECO run ended in SIGNOFF FAIL, 26 checks passed and four failed (``r30e_eco_signoff.txt``): design (the 13th
run), equiv and rtl (bit 0, below), and record (``runs/signoff.csv`` has no row for the ECO configuration, which only a
run with ``--record`` writes). Frozen gave 0 cells added, removed, resized or moved, 49 nets rerouted against the goal
of 49, and no change to the base layers, the clock tree, the ports, pins, pin order or outline. Timing, clocks,
electrical, power, IR drop, DRC, LVS and the ECO's bench, coverage and mutants passed on it. The equivalence check
failed on one register: ``fail registers: 1 of 16681 registers' next states differ
from the synthesised netlist: u_merger.drop_count[0]``, which is the wrong value of bit 0 above. The mapper's
vectors now draw the bias for each bus on its own (``scripts/eco_patch.py``, ``Stimulus``), and with them it finds
that no net and no AND of two nets of the layout gives bit 0's value, and refuses the patch
(``no shared select S and values A express the change over the layout's nets``). Bit 0 needs
``stage_store & !stream_ready & !core_rst``, three literals, since ``drop`` is merged into the counter's logic, and
the mapper builds at most two. So ``make metal_eco`` stops at the patch step at HEAD, and the metal-only ECO is open.
The r30e ECO layout stands as a trial of the flow's steps (routing with every other net held, the frozen check),
not as release 1.6.
