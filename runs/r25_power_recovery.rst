Power recovery (r25 trials)
===========================

Release 1.2 (r24) read 32.8 mW in ``make ir`` (TT, 1x, the workload's window), of which the macros take 17.5 mW at the
specification's figures. The cells outside the macros took 15.3 mW. These trials bring that to 13.0 mW or less while
every other target holds. Each trial is a layout built from synthesis or from the tree stage in a working checkout, and
each was measured with ``make ir``, ``make power_groups`` and the own clock-tree check.

Where the power went
--------------------

``make power_groups`` (``scripts/power_groups.tcl``, new) splits the workload's power at TT by cell group, clock depth,
unit and register clock. On r24's final layout::

    group                              cells   internal  switching    leakage   total mW
    clock: clock gates                   950      0.396      0.006      0.003      0.405
    clock: leaf buffers                  785      1.990      2.283      0.031      4.304
    clock: tree buffers                 1036      0.587      0.350      0.074      1.010
    clock: trunk (root, arms, repeaters, taps, split and delay buffers, 72 cells)               1.000
    hold cells                           950      0.004      0.006      0.000      0.010
    other logic                        33784      1.436      1.763      0.042      3.242
    registers                          16628      3.494      0.312      0.048      3.854
    repair buffers                      5629      0.195      1.234      0.020      1.449
    total                              59860      8.733      6.377      0.220     15.329

    registers behind a gate            14208      0.202      0.025      0.041      0.269
    registers on a free clock           2420      3.291      0.287      0.007      3.585
    clock cells on the free clock       1574      3.554      3.002      0.005      6.561

- 85% of the registers sat behind a clock gate and took 0.27 mW. The other 2,420 took 3.6 mW, and 1,212 of them
  changed in fewer than 1 cycle of 100: the key schedule's two round-key registers, the engine's load block and key,
  the GHASH subkey, the merger's entry order, and the east data register (2.7 changes in 100 cycles).
- The free clock drives 950 clock gates and copies, and a gate's clock pin (2.27 fF) loads it as much as four or five
  registers (0.49 fF). The sequencer's 64 queue entries alone had 630 copies, each enabled in under 1 cycle of 1,000.
- Leakage is 0.22 mW at TT, so a threshold swap gains little here. Hold cells take 0.01 mW.
- The engine's lane registers change in about half the cycles, because the lane is busy in every cycle of the window.

Changes
-------

- RTL clock gates (6f27fcf) on the registers that loaded every cycle while their data held: the east data beat
  (``east_fill``), the engine's load block and key (``issue``), the merger's entry order (an entry opening), the key
  schedule's clock (a reset, a start or a run) and the GHASH core's clock and its input register (a reset, a start, a
  take or a multiply). Each keeps the RTL's style (``clock_gate`` and a register without enable). Synthesis gives
  50,696 cells against 51,101, since the enable multiplexers go. The four-state bench runs 12 of 12 clean, and sign-off's
  bench, coverage and mutant checks pass (mutants 28 of 30 and 18 of 20, the same survivors 5, 7 and the MBIST start
  guard, now numbered 105).
- Gate copies of 40 um and 64 registers at most, in place of 30 um and 48 (``gate_cluster_span``, ``gate_cluster_sinks``).
- The ECO stage centres the trunk's taps again on extracted wires, by their sizes and their delay buffers, aimed at the
  median tap. On estimates the taps' register windows met within 22.7 ps; routed, their centres lay 14.5 ps apart in
  r25a, where the own skew check read 52.8 ps at SS.
- The ECO stage mends clock slew on extracted wires: a tap over 47 ps at a load is sized up, and a builder's leaf over
  it hands its far loads to a free-clock leaf within 30 um.
- The ECO stage's hold margin is 4 ps, 1 ps over the repair margin, because sign-off read +2.7 ps at FF in r24 with
  both at 3 ps.

Trials
------

All at commit 6f27fcf's RTL. Power is ``make ir``'s at TT, 1x, outside the macros; skew and slew are the own check's
at SS.

====== ================================================ ======== ======= ======== =========== ========= ======
Run    Change                                           cells mW clock   copies   skew SS     slew SS   setup
====== ================================================ ======== ======= ======== =========== ========= ======
r24    release 1.2                                      15.33    6.78    950      41.8        47.2      +16.3
r25a   RTL gates                                        13.55    6.42    1,057    52.8        50.4      +14.1
r25b   and copies of 60 um, 96 registers                stopped in the tree stage: two taps got no register
r25c   and copies of 40 um, 64 registers                12.67    5.59    645      51.0        66.6      +11.1
r25d   and copies of 45 um, 72 registers                stopped in the tree stage: a tap got no register
r25e   r25c, taps centred on extracted wires            12.66    5.58    645      43.4        66.6      +15.0
r25m   r25e, clock slew mended on extracted wires       12.66    5.58    645      44.7        48.6      +7.6
====== ================================================ ======== ======= ======== =========== ========= ======

- r25a: the gates removed 1.47 mW of register power and 0.36 mW of clock, but the tree came out wider. The clock
  stages table traced it to tap 10, whose two nets were extracted at 11.4 and 12.1 ps of wire against 5.5 and 5.1 ps
  estimated (91 and 58 um spans), and the taps' centres at the finish lay from 321.3 to 335.8 ps.
- r25b and r25d: larger copies are fewer and heavier sinks for the trunk's priced k-means, which then left one or two
  taps without registers, and the tap balance stopped on an empty window. Not pursued.
- r25c: 0.83 mW less clock power than r25a. A builder leaf drove twelve gate copies over 93 um, six of them east of
  the line store, across it from their tap 9, and their clock pins read 66 ps of slew.
- r25e: the taps' centring on extracted wires brought the skew within its limit at every corner (43.4, 35.0 and
  31.7 ps), setup +15.0 ps. The slew of r25c stays.
- r25f: a bound of 40 um on the builder's leaf clusters kept the 93 um leaf away but gave other slews of 54 to 70 ps
  and a window of 39.4 ps after the routed centring. Not taken.
- Slew mended on extracted wires, r25g to r25m, each an ECO stage on r25e's routed layout:

  ===== ============================================================ =================================================
  Run   Mend                                                         Taps' window after the centring, and result
  ===== ============================================================ =================================================
  r25g  a buffer behind the far half of every tree net over 47 ps    69.6 ps: the store tap's net took one, which
                                                                     delays the whole store tap; stopped
  r25h  the same on the builder's nets only                          54.7 ps: the far loads are clocked a level late;
                                                                     stopped
  r25i  a copy of the leaf driver, fed from its input, at the far     27.1 ps, but the copy was legalized beside the
        loads' centre                                                driver, west of the line store: 63.7 ps stays
  r25j  the copy at the far load nearest their centre, and the       46.5 ps: fed across the line store, the copy
        store tap sized up for its own 52.4 ps                       clocks them 25 ps late (tap 9's window 45 ps)
  r25k  r25j, and delay buffers allowed in the centring              46.5 ps, unchanged
  r25l  the far loads moved to the nearest leaf within 30 um         73.4 ps: one went to a leaf behind a clock gate,
                                                                     which would gate its clock too; stopped
  r25m  the move kept to free-clock leaves, store tap sized up       27.4 ps; skew 44.7 / 34.8 / 29.9 ps and slew
                                                                     48.6 / 44.4 / 43.4 ps at SS / TT / FF: passes
  ===== ============================================================ =================================================

  r25m moved the two packer half-gate copies and a GHASH core gate copy east of the line store onto the store tap's leaf
  and another leaf of tap 9, and sized the store tap to a BUFx24. Its setup slack is +7.6 ps in the flow, hold +4.2 ps
  at FF, 1,260 hold cells, and 60,288 cells in all.

Hold cells
----------

r24 had 952 hold cells against r21's 665. Each hold cell was followed to the ends it pads, in both final layouts, and
each was dated by the first stage database that holds it:

====================================================== ======== ======== =======
Class of end                                           r21      r24      change
====================================================== ======== ======== =======
west input straight to a skid register                 310      492      +182
west input through the port multiplexer                112      131      +19
west input to a register and logic                     37       30       -7
line store macro write data and mask                   55       156      +101
logic ahead of the line store macros                   56       46       -10
scan input across leaves (r21) or within a tap (r24)   69       11       -58
scan input across taps                                 0        54       +54
scan input from a scan_in port                         21       30       +9
====================================================== ======== ======== =======

- West inputs: the trunk's tree is a level deeper, the mean FF arrival went from 149.4 to 177.3 ps, and the skid
  registers under tap 0 sit 17.8 ps after the mean that the port budget counts from. ``west_data[176]`` into
  ``skid_word[176]`` read -21.6 ps (r21) and -35.1 ps (r24) before repair. Timing a gate's inputs one by one is not the
  cause (12,085 against 12,067 ps short with joint inputs), and the reference register chosen on routes saves cells.
- Line store inputs: the store tap shares only the root with the merger's write registers, so the common-path credit
  at FF fell from 14.8 to 5.2 ps, and the store arm's routed delay varies by about 15 ps between runs.
- Scan did not grow: chains that crossed leaves now cross taps.

Two fixes were measured on replays of r24's tree and route stages (hold cells after routing, 934 unchanged): the
store tap centred 10 ps ahead of the others, 785; that and the west port gates a level higher where their registers
stay no earlier than the rest, 740. The store lead widens the registers' window on estimates from 24.0 to 29.9 ps,
which is most of r24's margin under the skew limit, and neither was run through the own check, so neither is in the
flow. The cells take 0.01 to 0.02 mW.
