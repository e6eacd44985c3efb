Clock tree by stage (r19, r20)
==============================

r18 passed sign-off but missed our own clock-tree check: clk skew 64.4 / 52.7 / 46.3 ps at SS / TT / FF against 47 ps.
The check takes the latest late arrival at a register or macro clock pin less the earliest early arrival, derates off.
Ten trials up to r16f changed the builder's settings without finding where the skew came from. This round first measured
the tree at every step and then changed only what the tables pointed at.

Tables
------

The flow keeps the database of each tree step (``cts/steps``, ``route/steps``). ``make clock_stages`` reads each on the
wires of its step (placement estimates, global routes, extracted routes, the final SPEF) and writes
``build/checks/clock_stages/table.txt``. The table has the arrival of every clk sink at SS and, for every tree net, its
driver, loads, level, rule, routed and spanning length by layer, and its delay on estimates and on extracted wires. It
also lists the cells that each step added, removed, resized or moved. ``make clock_stages_refuse`` shows the tables
stopping on a stage report cut short. r19 is that run on commit 15d5d1b, whose layout is r18's.

r19, late arrivals at SS with derates off (ps)::

    stage            wires            insertion shortest  skew  depth
    cts_build        placement            266.8    234.5  32.3      6
    cts_balance      placement            283.2    252.4  30.9      6
    cts              placement            278.0    245.8  32.2      6
    route_global     global_routing       294.2    259.9  34.3      6
    route_detailed   routed               306.4    257.7  48.7      6
    (balance on routed wires, route, eco, finish: no change)

The check's 64.4 ps at SS is this late spread (48.7 ps) plus the gap between the late and early arrival at the earliest
register (15.7 ps). The table and the per-sink figures give four causes:

============================================================ ========================= ===========================
Cause                                                        Stage                     Figure (SS)
============================================================ ========================= ===========================
Builder's balance on estimates                               build, tree repairs       30.9 to 32.3 ps late spread
Root net routed round the line store: its path to the east   detailed route            east branch +12 to +14 ps;
load (180, 85 um) ran north to the die's edge and back;                                wire 27.7 ps, estimated 11.6
273 um, BUFx8 root
Early/late gap: min against max pin capacitance of the       every stage               mean 17.2 ps, 23.4 at most;
loads (Liberty ranges), 2.0 to 3.1 ps a cell, 10% of an                                6 cells deep
ICG's delay
Rest of routing (tree nets on M2 and M3, small detours)      detailed route            2 to 3 ps
============================================================ ========================= ===========================

Other facts from the tables: the tree repairs after the balance resized 66 tree buffers at global route and moved the
sinks by a few ps; the balance on routed wires made its round worse (64.4 to 69.1 ps) and took it back; the ECO stage
changed no tree cell. The root's BUFx8 gave 92 ps of slew at SS and 122 ps at its far load. Over all tree nets the
extracted delay was 0.85 to 1.17 times the estimate, so the estimates are sound on average; the error sits in a few long
nets with several loads, whose routes take a shape that the estimate does not foresee. 14,220 of the 16,540 sinks are
behind the 968 clock gates and copies, and 12,447 of them have one buffer between gate and register. The routed leaves
ran 4.2 mm on M2 and 13.8 mm on M3 of 47.4 mm.

The congestion map of the placed design shows the line store's columns crowded on every layer; its buses run there.

Trials
------

Each trial ran the tree stage to the finish from the same placement (4 or 6 threads, uncommitted variants), and was read
with the tables and ``make check_clock_tree``. Skew is the own check's figure at SS on the router's extraction.

====== ================================================================== =========== ================================
Trial  Change                                                             skew SS     Reading
====== ================================================================== =========== ================================
r19a   arms: a buffer at the driver for each far load of long trunk nets, 140.0       the builder's balance is lost;
       root named BUFx16f to the builder                                               the repair cannot restore it
r19b   as r19a, builder without timing                                    112.9
r19c   BUFx16f root named to the builder                                  111.6       a different tree, with a trunk
                                                                                       net detoured 272 um for 81
r19j   arm buffers for all four root loads, BUFx16f root named to the     127.3       the same detour
       builder
r19k   r19j with a 20 ps builder limit                                    102.1
r19l   arm buffers for all four root loads, the builder's own root        87.9        the arms' unequal lengths unbalance
                                                                                       the top, and the balance cannot mend it
r19d   all tree nets on M4 to M7 within 1.5 times their box               70.4        leaf routes no better
r19e   r19d with a 20 ps builder limit                                    76.8
r19f   root sized up after the build, drivers sized for 40 ps of slew     59.3        308 pins over the slew budget
       on estimates, macro pin slew aim 38 ps
r19m   r19f with root arms sized to keep the builder's arrivals           115.4       a macro clock pin at 182 ps of slew
r19g   r19f with no tree net longer than 60 um (builder)                  59.7        24 pins over the slew budget
r19n   r19g with drivers sized again after the balance and kept           138.6       a macro clock pin at 168 ps of slew
r19h   r19g with trunk nets routed first on M5 to M7 within 1.1 times     50.3        routing no longer adds skew;
       their spanning length                                                           21 pins over the slew budget
r19i   r19h with BUFx24 allowed for slew and macro feeds kept off nets    54.3        no pin over the slew budget
       whose edge they slow
====== ================================================================== =========== ================================

A 20 ps limit for the builder on the r19i flow built the same tree as 30 ps (22.5 ps at the build), since with 60 um nets
the builder reaches its own reserve either way; that run was stopped. Two scripted skew ECOs on the routed database of
r19i were tried and are not in the flow. Moving branches to nearby leaf
nets made each round worse (84.3 ps at first, 56.4 ps with tighter rules), and the rounds were taken back. Sizing the
drivers above the registers outside the window, each size kept only if it lowered the skew on the old wires, gave
53.0 ps: the sizes moved cells, and the new routes took back most of what the old wires had promised.

Flow
----

The flow now keeps r19i's changes (commit f09bee4): the builder keeps tree nets under 60 um, the root is sized to a
BUFx16f after the build, tree drivers whose loads see more than 40 ps on estimates are sized up (to BUFx24) before the
balance, macro feeds avoid nets whose edge they would slow, and trunk nets are routed first on M5 to M7 within 1.1 times
their spanning length. The route, ECO and finish stages time on OpenROAD's extraction (next section).

r20 is that flow on a build in the working checkout, from r18's placement, at 8 threads:

=================================== ======================== ========================
Figure                              r18 (d518aba)            r20 (f09bee4)
=================================== ======================== ========================
own skew SS / TT / FF               64.4 / 52.7 / 46.3 ps    52.1 / 37.8 / 31.6 ps
insertion at SS                     306.4 ps                 288.3 ps
clock pins over 50 ps slew (SS)     529                      0
tree depth                          6 to 7 cells             8 cells
setup after the ECO, SS             +23.6 ps                 +8.5 ps
=================================== ======================== ========================

At SS the late spread is 38.4 ps and the early/late gap 15.8 ps on average. The latest registers are the packer's line
and half gates under ``clkbuf_leaf_39_clk`` (288.3 ps), the earliest the merger's write gate (236.2 ps); a 47 ps window
would leave 66 registers outside. The skew still misses at SS by 5 ps, and stays in ``signoff/pending``.

Hold at the macro pins
----------------------

The flow read hold at FF 6.9 ps above sign-off on the round-key SRAM write-data pins, because of its extraction, not its
timer. On r18's final layout, ``wd_in[13]`` read +10.6 ps on the router's own extraction and +3.7 ps on sign-off's SPEF,
against sign-off's +3.8 ps. The router's extraction has 10% more capacitance than OpenROAD's with the same rules and
spreads it differently along the clock trunk. Derates, the pessimism credit, the clock slew and the two-corner session
were the same in both, and sign-off's three corner files are identical. The route, ECO and finish stages now time on
OpenROAD's extraction of the stage's DEF, and the ECO stage pads hold to the 3 ps of the repair.

============================================= ================= =======================
Database                                      flow, hold FF     sign-off ``--only slack``
============================================= ================= =======================
r18 final, router's extraction                +10.6 ps          +3.8 ps
r18 route, ECO on OpenROAD's extraction       +3.7 ps           +3.756 ps
same, ECO margin 3 ps                         +3.2 ps           +3.155 ps
============================================= ================= =======================

Not checked here: 546 of 18,347 FF hold ends under 30 ps still differ by more than 0.5 ps between the flow's timer on
sign-off's SPEF and sign-off (for example ``west_data[130]`` into the skid register, +26.0 against +17.9 ps).
