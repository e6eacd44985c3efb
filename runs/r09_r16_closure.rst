Closure runs: macro power, clock tree and scan hold (r09 to r16)
================================================================

These runs start from the frozen RTL (one lane) and the r07 flow, and take the misses of r08 by class: the IR drop, the
hold cells on the scan inputs and the clock skew. Each run is ``make route`` from the placed database (tree, routing and
finish, about four minutes at 8 threads), then ``make check_clock_tree``, and for r09 sign-off's power and IR groups
(``signoff run ... --only power,ir``). Skew and insertion delay are those of ``make check_clock_tree`` at SS, TT and FF.

Macro power and IR drop (r08, r09)
----------------------------------

We read ``power/instances.tsv`` of r08's sign-off run. The instance figures hold the macros' Liberty power, and sign-off adds
the specification's figures (``power.macro_mw``) on top of them:

======================================= ================= =================
Power in mW at TT, bench workload       r08 (r06 layout)  r09 (17d6066)
======================================= ================= =================
macros, Liberty part                    61.7              7.7
macros, specification part              17.5              17.5
clock tree buffers                      2.5               2.2
registers                               3.9               3.9
other logic and clock gates             4.3               5.1
total (sign-off's power_mw)             89.8              36.4
======================================= ================= =================

Each line-store register file drew 5.85 mW of Liberty power in r08, the round-key SRAMs 3.02 mW and the GHASH subkey SRAM
2.99 mW, against 1.2, 1.6 and 3.5 mW in the specification. The Liberty's internal power is charged on every edge of every
clock pin, and the macros were clocked every cycle, whether accessed or not. The line store is written and read a few cycles
in each line's 70.

The fix is in the RTL (17d6066): each wrapper drives its macro's clock pins through a clock gate enabled by that port's own
enable, BIST included, and passed in scan by scan_en. The bench, MBIST and the equivalence check pass on it. The tree stage
places each macro gate beside its pin and hangs it on the register tree with a buffer at its clock input and one at the pin,
since a gate alone gave 70 ps of slew into the pin's 25 fF at SS.

With the gates, the line-store macros draw 0.21 mW each and the GHASH macro 0.17 mW. The round-key SRAMs, read in every round,
still draw 2.81 mW each. Sign-off's power and IR groups on r09::

    PASS  power        4 of 4 items passed, 1047 s
    pass drop/VDD: 1.1104 % (at most 2.4), 7.77 mV at u_key_unit.u_round_key_lo.u_macro (111.762, 57.504)
    pass drop/VSS: 1.2459 % (at most 2.4), 8.72 mV at u_key_unit.u_round_key_lo.u_macro (111.762, 57.12)
    figures: power_mw=36.362 macro_power_mw=25.199 ir_drop_pct=1.246

The worst point moved from the line store to the round-key SRAMs, which are now the largest consumers. In r08 the drop built
up over the whole east half (over 10 mV everywhere east of x = 100 um, 31 mV at the store), which follows the current of the
store rather than a single weak via or strap. The grid itself is unchanged from r08; with 2.4% allowed and 1.25% read, we made
no grid trial. ``make ir`` (the specification's power: macros at their stated figures only, times 1.25) read 1.01% (VDD) and
1.27% (VSS) on r15; see ``runs/ir``. These figures rest on the typical-only SRAM views and are estimates.

Clock tree (r09 to r16)
-----------------------

r09 put the macro clock gates in, asked the builder to balance gated branches by level and routed trunk nets on a non-default
rule at twice the width and spacing on M4 to M7. Its skew rose to 86 ps at SS. We traced the latest sinks back to their root:
the packer's line gate sat at the east end of its 115 registers (x = 124 to 220 um), and its subtree ran 64 um west to reach
them, arriving 70 ps after the free registers. Most gates are generate-loop gates whose registers spread over 50 to 100 um.

r10 copies every such gate among its registers: the registers are halved along the longer side until each part is at most
30 um wide with at most 48 registers, and each part gets its own copy at its centre. 128 gates got 812 copies. After that the
gated branches were no longer late as a class, but the tree still came out 81 ps skewed once routed, against 28.5 ps at the
build. Comparing each sink's arrival on placement estimates with its arrival on the extracted wires showed the error: within
5 ps over the west and centre, but 15 to 37 ps late east of x = 160 um, where the long branches run. The routed clock wires
had 41.8 ohm/um (trunk 39.4, leaves 42.3) against the 19.3 ohm/um of M5 that the tree had been built on. From r14 on the
estimates follow the extraction rules. The global-route estimate then tracked the routed tree (68.6 against 86.1 ps, where it
had read 150 ps before), but the skew at the end was no better.

r16 re-stitches the scan chains by leaf and pads no hold end that already meets its margin (below). With far fewer hold cells
the rows are less crowded and the routed tree spread less.

=================== ===================================================== ============================ =========== ===========
Run                 Change                                                clk skew SS / TT / FF (ps)   insertion   worst setup
                                                                                                       SS (ps)     slack (ps)
=================== ===================================================== ============================ =========== ===========
r07                 (before)                                              65.9 / 48.2 / 38.6           307         +44.1
r09 (a2f5b51)       macro gates; level balance; trunk on a double rule    86.0 / 72.6 / 66.5           335         +9.4
r10 (4a426a2)       gate copies, 30 um and 48 registers                   81.0 / 71.5 / 66.3           320         +0.9
r11                 r10 without the tree balance at CTS and routing       143.5 / 122.3 / 110.2        374         +10.1
r12b                r10 without the trunk rule                            103.1 / 84.8 / 75.9          331         +10.3
r12c                r10 with copies and leaf clusters at 20 um            82.3 / 66.6 / 57.3           329         not read
r14                 estimates by the extraction rules in the tree build   84.4 / 72.8 / 66.6           330         +1.3
r15 (0dcb479)       and kept through the repairs                          88.3 / 78.9 / 73.5           331         +14.1
r16 (f1f85e6)       scan chains by leaf; hold padding only where missed   64.4 / 52.7 / 46.3           306         +23.6
r16d                r16 built with ``-max_skew 0`` (no skew on purpose)   157.7 / 147.7 / 142.8        400         +5.6
r16e                r16 with the root left where the builder put it       79.2 / 70.5 / 65.4           322         +1.8
r16f                r16 with a skew limit of 47 ps for the builder        157.8 / 147.8 / 142.9        400         +5.5
=================== ===================================================== ============================ =========== ===========

r11, r12b, r12c, r14, r16d, r16e and r16f were trials on uncommitted variants of the flow; we kept the tree balance and the trunk
rule, which each took 20 to 60 ps off, and kept the copies at 30 um. The builder's help says that ``-max_skew 0`` builds no
skew on purpose and keeps timing repair off the tree; on this design it left the tree 158 ps skewed. The root is moved from
the middle of its sinks to the core centre after the build; leaving it where the builder put it gave 79 ps and missed hold
at FF by 13 ps. The builder reports that it keeps 41 ps back for routing, more than the 30 ps limit it is given
(``CTS-0911``); given 47 ps it built the same 158 ps tree as with no limit on purpose. Small changes move the routed skew
by 15 ps either way. The builder's ``-balance_levels`` changed nothing in this
router and was taken out. The own check still fails at SS and TT in r16: the latest registers are the GHASH core's (306 ps) and
the earliest the sequencer's queue (259 ps late arrival, 242 ps early). The tree is 31 ps at the build and 46.7 ps after the
tree stage's repairs, and routing adds the rest; we have not found which part of the routed tree adds it.

Scan hold cells (r16)
---------------------

The chains were stitched by location at global placement, before the tree existed, so consecutive flops hung on different
leaves, and hold repair padded 14,000 scan inputs that crossed from one leaf to another. ``flow/scan_order.tcl`` now takes the
16 chains apart once the tree stands and stitches them again: the flops of one leaf in a row, leaves in a serpentine, still 16
chains of 1,032 or 1,033 flops between the same scan pins, and each synchronizer's first stage right before its second. It
stops on a chain it cannot trace, and ``make checks_refuse`` shows it stopping on a cut chain. Hold repair also stops padding
ends that already meet the margin (``-hold_missed_only``): at global route it had found 8 failing ends and added 1,188
buffers.

=========================================== ================== ===============
Figure                                      r15                r16
=========================================== ================== ===============
scan inputs fed from another leaf           14,007             1,146
hold buffers inserted by the tree stage     5,301              561
hold cells on the routed layout             not counted        731
cells (taps and fill aside)                 67,816             59,051
utilization after routing                   not read           62.0%
worst setup slack after routing             +14.1 ps           +23.6 ps
hold at FF, every mode (flow)               met                met
scan shift through all 16 chains            not run            pass (4,105 bits)
=========================================== ================== ===============

Hold cells are the instances that hold repair names ``hold*`` in the final DEF.

Not checked in these runs
-------------------------

- Only r09 was run through sign-off (power and IR). The timing, clocks, electrical and layout groups of r16 are judged in the
  whole run that follows (``r17_clean_signoff.rst``).
- Grid trials: none, since the drop passes with the r08 grid.
- The skew trials read our own check only; sign-off's clocks group was not run on them.
