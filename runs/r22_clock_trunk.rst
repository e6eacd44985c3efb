Designed clock trunk (r22), setup trace and four-state assertions
=================================================================

Release 1.1 (r21) missed our own clock-tree check at SS: 52.1 ps of clk skew against 47 ps. Two earlier rounds changed
the builder's settings (r09 to r16f) and then the routing of its trunk (r19 to r21). This round replaced the top of the
tree with a trunk of our own, written in ``flow/clock_trunk.tcl``, and left the builder only the subtrees below it. The
check and its definition are unchanged: the latest late arrival less the earliest early arrival over every register and
macro clock pin at SS, derates off.

Trunk
-----

A root beside the core centre drives one arm buffer for each tap. The arms stand around the root, and each reaches its
tap through one repeater halfway, so that no arm wire is longer than about 67 um. Twelve taps stand at the centres of
groups of registers in unequal shares (a weighted k-means with a price on taps serving over a twelfth, each centre
kept on a row), and a thirteenth serves the line store's 18 macro clock gates. The builder first builds the subtree
behind every register clock gate and then the tree of each tap. Each tap's loads are split into groups of at most six,
each driven by a buffer. The taps are then centred on the latest tap's register window, by up to two delay buffers
between the repeater and the tap and by the tap's size, once before the macro feeds and once after. Every trunk cell is
fixed and kept from later repairs, and the trunk's nets and the macro clock pin nets are routed first.

Most registers are 9 cells from the port (root, arm, repeater, delay buffer, tap, split buffer, builder leaf, and the
clock gate with its buffer), one more than in r21. Depth counts through the gap between early and late arrivals,
2 to 3 ps a cell (r19's record): in r24 the check's 41.8 ps is 25.2 ps of late spread and 16.6 ps more from the
earliest register's early arrival, against 38.4 and 13.7 ps in r21. Trunks of 6 and 7 levels were tried (r22d to r22m) and left the late arrivals 35 to 37 ps
apart once routed, or arm wires of 130 um at 72 ps of slew. The repeater, the split buffer and the delay buffer each
bought more spread than the gap they cost, so the tree has one level more, not fewer.

r21's two ends had two causes. Its latest registers, the packer's gates under ``clkbuf_leaf_39_clk``, sat on the
builder's longest branch east of the line store, which routing lengthened (r19's record); its earliest, the merger's write
gate, on a short branch near the centre. The builder balanced both on estimates and routing moved them apart. With the
trunk each region hangs on a tap whose window is centred on the others', and the tap nets and macro clock pin nets are
routed first, so routing adds 0.7 ps to the late spread. In r24 the window's ends are ordinary registers under two taps:
``u_west.port_word[301]`` under tap 8 (latest) and ``u_merger.write_byte_en[24]`` under tap 10 (earliest). r21's root,
which the flow sized to a BUFx16f after the build, was a BUFx8 in the layout, because the balance that followed sized it
back; the trunk's root is fixed.

Tap shares in r24
-----------------

Each clock pin on clk is one point of the k-means, weighted by the registers that it clocks: one for a register on the
net, and every register behind it for a clock gate or gate copy (at most 45 in r24). The shares are thus shares of
registers, not of clock pins. A tap's price is added to the distance to it. Each round it changes by ``clock_tap_price``
(5 um) times the tap's registers over a twelfth of all (1,377 of 16,528), less one, so it rises while the tap serves
more than that and falls while it serves fewer, never below zero. The points go to the taps as the last of the 100
rounds leaves the centres and prices.

We replayed the k-means on r24's placement, with the tree stage up to the trunk and then the trunk's loop writing out
each round's weights, prices and centres, in a script outside the repository. It gives the counts of
``build/cts/clock_trunk.rpt`` exactly:

=== =========== ========== ================ =========== ====================== ========= ======
Tap Place (um)  Clock pins Registers on clk Clock gates Registers behind gates Registers Shares
=== =========== ========== ================ =========== ====================== ========= ======
0   16.2, 45.9  109        6                103         1,309                  1,315     0.95
1   27.1, 18.1  95         1                94          1,306                  1,307     0.95
2   59.6, 16.5  105        4                101         1,296                  1,300     0.94
3   84.6, 22.1  129        7                122         1,264                  1,271     0.92
4   30.5, 60.5  89         5                84          1,341                  1,346     0.98
5   57.2, 86.4  278        242              36          1,041                  1,283     0.93
6   59.9, 47.7  142        9                133         1,307                  1,316     0.96
7   132.3, 35.5 876        826              50          393                    1,219     0.89
8   22.3, 93.4  127        80               47          1,182                  1,262     0.92
9   88.2, 91.4  339        304              35          1,031                  1,335     0.97
10  117.5, 92.3 263        213              50          1,323                  1,536     1.12
11  204.3, 78.9 697        623              74          1,415                  2,038     1.48
all             3,249      2,320            929         14,208                 16,528    12.00
=== =========== ========== ================ =========== ====================== ========= ======

Eleven taps serve 1,219 to 1,536 registers, and tap 11 serves 2,038. The clock pins differ far more than the
registers: taps 0 to 4 and 6 clock the sequencer almost wholly through gates (84 to 133 gates, 1 to 9 registers on
the net), while taps 7 and 11 carry 826 and 623 registers on the net itself.

Tap 11 serves the east end from y = 50 um to the north edge: 1,706 of the packer's registers, 164 of GHASH's, 87 of the
test unit's and 81 others. East of the line store (x over 178.5 um) there are 2,152 registers, 1.56 shares. For about
80 rounds two taps shared them, tap 7 in the south-east and tap 11 in the north-east, with 960 to 1,200 each. Both
stayed under their share, so both kept a price of zero, while the ten other taps' prices rose to 25 to 38 um. The
unpriced tap 7 then drew registers from the centre, and its centre moved west until, in rounds 84 to 87, it left the
east for (123, 50) um. From round 85 tap 11 held the whole east end, 2,038 to 2,150 registers. Its price rose by about
2.5 um a round, to 42.7 um after the 100th round, and on the final centres and prices it would need 38 um more before
its 661 registers over the share went to taps 7 and 10.

The loop does not settle. The same replay with more rounds, a setting the flow does not use, gave 1,303 to 1,424
registers a tap after 150 rounds, 1,188 to 1,479 after 200 and 967 to 1,780 after 300. The shares are those of the
round at which the loop stops, and r24's stopped 15 rounds after tap 11 took the whole east end. The algorithm is
unchanged: the taps are centred on one arrival after the tree is built, and r24 meets the skew budget with these shares.

Trials
------

Each trial ran the tree stage to the finish on an uncommitted variant at 8 to 12 threads and was judged with the
stage tables; late spread is the table's skew of late arrivals at SS, derates off, at the tree stage (build / balance
/ end of stage) and after routing. r22a to r22n start from r21's placement, r22o to r22q from the placement of the
timing change below (``cd43f5b``).

====== ====================================================================== ==================== =================
Trial  Change                                                                 Late spread (ps)     Reading
====== ====================================================================== ==================== =================
r22a   an H-tree: root, two arms, eight taps, searched over centre, arm,      not built            no shape has all
       reach and rise                                                                              11 cells on rows
r22b   star: 12 taps by k-means, arms at the root, clock gates copied to at   stopped at the       the builder left
       most 24 registers and driving them directly                            build                gated nets bare:
                                                                                                   96 to 103 ps slew
r22c   taps of equal shares, builder on taps and gate nets in one call        150 (derated)        gated branches
                                                                                                   not balanced
r22d   builder in two calls, gates first                                      39.4 / 39.3 / 35.9   depth 6 to 7
r22e   arms detoured to one length (138 um), small root and arm buffers       38.5, routed 49.6    taps 19 ps apart
                                                                                                   once routed
r22f   strong arms, macro feeds kept off tap nets                             62.4, routed 67.5    line store macros
                                                                                                   late
r22g   arms at their own length                                               37.2 / 76.4 / 75.0   macro pins late
r22h   macro feed buffers beside the tap                                      46.2 / 47.2 / 45.9   macros 31 to 37
                                                                                                   ps late
r22i   taps sized to balance, then delay buffers by a greedy search           27.7 / 47.5 / 46.8   feeds loaded the
                                                                                                   delay buffers
r22j   delay nets kept from feeds, macros aimed at the window centre          27.7 / 41.3 / 39.5   line store macros
                                                                                                   25 to 35 ps off
r22k   a tap for the line store's gates                                       38.5 / 39.1 / 42.4   greedy search
                                                                                                   stuck
r22l   every tap centred on the latest tap's window                           26.0 / 32.9 / 35.8   slew sizing after
                                                                                                   the balance
r22m   slew sizing before the centring, centring again after the feeds, no    26.1 / 25.1 / 26.9,  own skew 56.1 ps;
       tree repair                                                            finish 36.8          arm ends 72 ps
r22n   one repeater halfway on every arm                                      24.5 / 28.3 / 29.7,  own skew 49.7 ps;
                                                                              finish 35.0          23 pins over 50
r22o   taps sized for 32 ps, on the new placement                             46.4 at the build    one tap's subtree
                                                                                                   45 ps slower
r22p   up to three delay buffers a tap                                        31.4 / 23.7 / 26.1   depth 10,
                                                                                                   insertion 333 ps
r22q   tap centres kept on rows while they are found, two delay buffers       25.7 / 26.5 / 29.4   own skew 43.9 /
                                                                                                   33.2 / 27.5 ps;
                                                                                                   42 pins over 50
r22r   tap loads split six to a buffer, macro clock pin nets routed first     21.9 / 22.6 / 24.6,  own skew 42.7 /
                                                                              finish 24.9          31.8 / 27.1 ps;
                                                                                                   jtag root 52.8
r22s   a buffer at the jtag_tck port                                          as r22r              own skew 41.8 /
                                                                                                   32.9 / 28.5 ps;
                                                                                                   slew 47.2 ps
====== ====================================================================== ==================== =================

r22q was the first trunk to meet 47 ps at SS, but it broke the slew budget: two taps drove 16 and 20 leaves straight
(55 ps at the leaves once routed), and one line-store macro's clock net was routed 138 um for a 20 um span (130 ps at
the pin). r22r splits the tap loads and routes the macro clock pin nets first; routing then adds nothing to the late
spread (24.6 ps at the tree stage, 24.9 ps at the finish). Its only slew miss was the jtag_tck port's 58 um wire to the
root of its tree, which r22s drives from a buffer at the port. r22s is commit 39c2bd9 on a build in the working
checkout, from the placement of cd43f5b, at 12 threads; the flow read setup +16.1 ps at SS and no hold miss at FF.
The own check was run in the func mode at SS, TT and FF and in the shift mode, all passing.

Setup margin of r21
-------------------

r21's worst setup path, ``west_stream[1]`` into the merger's ``hit_entry[8]`` (+6.3 ps at SS), had +70.8 ps in r18. r18
was rebuilt from d518aba (the same placement as r21, and sign-off's +26.3 / +3.8 ps as recorded) and the path was
timed on both layouts in OpenROAD on sign-off's SS parasitics, which reproduces sign-off's figures. The input delay
counts its 380 ps from the late clock arrival at the register nearest the mean arrival, taken midway between early and
late.

=============================================== ======== ======== ===========
Path element at SS, derated (ps)                r18      r21      on slack
=============================================== ======== ======== ===========
mean clock arrival, midway early and late       269.3    258.5
reference register, late arrival                291.4    279.2    +12.2
port to the output of ``u_merger._08402_``      156.1    175.2    -19.1
from there to ``hit_entry[8]/D``                239.9    281.7    -41.8
capture clock at ``hit_entry[8]``, early        248.3    233.0    -15.3
setup time                                      23.2     23.5     -0.4
slack                                           +70.8    +6.3     -64.5
=============================================== ======== ======== ===========

The capture clock arrived 15.3 ps earlier in r21, but the port budget moved 12.2 ps earlier with the mean, so the
merger's branch cost 3 ps net. The data path cost 61 ps on the same placement: the tree stage's repair hung all 17
merger loads of the west port gate ``_7328_`` on that gate, 37 um away, and the repair on global routes, which ended at
-11.3 ps on other ends, then ran its closing pass over near misses, sized ``_7328_`` and ``_08402_`` down and moved
four merger gates to LVT. That took the path from +84 to +7 ps on global routes. In r18 the same repair ended at +1.3
ps and made no such pass. The 20 ps loss in worst slack is not one path: r18's worst path (round key 30 into round key
34, +26.3 ps) reads +29.2 ps in r21, and the merger path lost 64.5 ps and became the worst.

Replays from r21's tree database, each read by sign-off's slack group once:

========================================================= =========== ========== ============
Replay                                                    setup SS    hold FF    flow's own
========================================================= =========== ========== ============
r21 as built                                              +6.3        +3.1       +8.5
no closing pass                                           +14.0       +2.5       +13.4
timer as sign-off's (budgets after parasitics, inputs     +13.6       +2.4       +13.6
one by one)
both                                                      +34.3       +3.1       +34.3
both, from placement                                      +5.4        +3.2       +5.3
========================================================= =========== ========== ============

In the last replay the worst end is the hash-key SRAM's ``wd_in`` from the MBIST data register, which rests on a
typical-only view and is an estimate; its worst register end reads +36.8 ps. The timer change is kept in the flow
(``cd43f5b``): the flow's figure then matches sign-off's within 0.1 ps. The closing pass is kept, because a whole run
without it was not shown to gain, and the repairs swing results by tens of ps.

Hold ends against sign-off
--------------------------

On r18's layout, 637 of 18,437 FF hold ends under 30 ps differ from sign-off by more than 0.5 ps in a session set up
like the finish stage. All 591 input ends read 8.1 ps high (``west_data[130]`` into the skid register, +26.0 against
+17.9 ps), because the stage read the SDC before the SPEF and so chose the port budgets' reference register on bare
wires. The other 46 read 0.5 to 10.5 ps low: they pass through gates with two inputs on one signal, which the router's
timer took as switching together and OpenROAD takes one by one. Derates, drivers, slews, CRPR, port buffers, SPEF and
libraries were the same. With the SDC read after the SPEF and such inputs timed one by one, no hold end under 30 ps
differs by more than 0.3 ps (r18) or 0.4 ps (r21). Not checked: those trials ran sign-off's slack group only, once each.

Four-state assertions
---------------------

Four-state simulation of the RTL bench reported ``close_without_load`` and ``a_result_once`` at the first two clk
edges in all 12 runs, because the core reset is unknown there and ``disable iff (rst)`` does not disable on an unknown
reset. Commit 7fa6c3c disables each of the 33 assertions until its own reset reads 0 (``disable iff (rst !== 1'b0)``).
Synthesis gives 51,101 cells before and after and a byte-identical netlist, proved equal to the RTL (exit 0). All 12
runs are clean in four states (``make bench_four_state``, 24 s), and ``make bench_four_state_refuse`` fails on a packer
that keeps its ready bits, with ``a_result_once`` named in every run's log; both are in ``make ci``. Sign-off's bench,
coverage and mutant checks on this RTL gave r21's figures: lines 99.1%, branches 99.0%, mutants 28 of 30 and 19 of 20,
survivors 5, 7 and 106.
