Clock trees of equal shares (r29 trials)
========================================

Release 1.3 (r28) meets its clock budgets with little room: the own skew check reads 44.7 ps at SS against 47, the
insertion delay is 330.5 ps, and the layout has 1,260 hold cells. Its twelve register taps come from a priced k-means
whose prices do not settle (272 to 2,272 registers a tap), and delay buffers and the ECO stage's re-centring make up for
taps that differ. These trials replace the taps with regions of equal shares and try three kinds of trunk above them,
against the goals of 40 ps of skew at SS (no worse than 34.8 and 29.9 ps at TT and FF), 300 ps of insertion delay, 800
hold cells, 50 ps of clock slew at every pin, and setup and hold no worse than r28's.

No trial meets them all, and none passes the own clock-tree check, so release 1.3's tree stays in the flow. Every trial
is a layout built from r28's placement (commit 5a83f0e, the flow of 72829e6) through the tree, route, ECO and finish
stages in a working copy with an uncommitted variant of the tree scripts, at 7 or 8 threads. Figures are the own
clock-tree check's and the flow's, on the finished layout and its extraction. Sign-off, ``make ir`` and
``make power_groups`` were not run on any trial, so no trial has a power figure.

The plan was read before the first trial by a reviewer who had the requirements and the planned clocking section only,
in two variants (a star trunk and a quadrant trunk). The findings, each with its failing case, are CR-1 to CR-9 and CQ-1
to CQ-8 in ``doc/design_review.rst``. Most of them came true in the trials, as the table there says.

Regions
-------

The taps' regions come from a recursive cut. A region that holds n shares is cut across the longer side of its sinks'
box where the weight on the low side is nearest floor(n/2)/n of the region's, each clock pin weighing the registers it
clocks, until every region holds one share. Sinks are sorted by name and then by place, so the cut is the same on the
same placement. With 16 shares of 1,033 registers the regions came out within -2.6% and +2.0% of a share in every
trial. Each tap stands at its region's weighted centre (r29a, r29b) or at the point nearest to all its sinks (from r29c
on), moved to a row.

The cut cannot give the east of the block compact regions. East of x = 138 um the registers are few and lie round the
line store and the GHASH key macro: about 330 in the strip south of the store (y under 30 um) and about 720 in the
packer's south part (x 180 to 225 um, y 50 to 80 um). Any cut of equal shares puts both in one region of about
87 x 74 um, and the builder's tree over it followed the region's box, not its sinks, through three levels where the
other taps have one or two. That tap's registers came 20 to 30 ps after the others in r29a, r29b, r29c and r29e. Cuts
that choose their axis and share count to keep regions narrow (tried offline on r29a's sinks for 12 to 24 shares) left
the widest region 52 to 79 um from its centre. From r29f on, a region wider than 45 um from its centre is served by two
tap cells on its arm, one for each half, at the cut where the wider half is narrowest. That brought the east region in
line, but a tap cell then serves part of a share (349 and 667 registers in r29g), outside the 10%.

Trunks
------

- Star (r29a): a root beside the core centre drives one BUFx24 arm cell beside it for each of the 17 taps, and each arm
  reaches its tap through a repeater halfway. In r29a the repeaters were sized with the taps to centre them, and the
  sized-down repeaters (BUFx6f to BUFx12f) drove their routed halves across the line store at up to 81 ps of slew.
- Quadrants (r29b): the cut's first two levels give four groups of four taps; the root drives four arm cells, each at
  the centre of its taps, and each arm cell drives its taps on one net. The tap inputs switch 25 ps sooner than the
  star's, but the east group's arm stands beside the line store and drove the taps across it at 77 to 81 ps.
- Groups (r29c to r29l): taps gather along the cut into groups of at most four within 45 um of one arm cell, and the
  store tap joins the nearest. The root drives the arm cells. With the arm cells pulled towards the root as far as
  their taps stay within reach (r29g), the arm east of the line store is reached by the root's own wire across it, and
  the root, one BUFx24 driving six arms over about 270 um of wire, gave its far arms 69 to 74 ps of slew. Two roots
  side by side drive half the arms each but load the clock port's weak driver with two inputs, 54 ps at the roots
  (r29c). A buffer at the port driving two roots (r29j) keeps every slew but the crossing to 50 ps, and the crossing is
  57.7 ps. A fourth trunk level (r29i, arm cells beside the root, each driving one wire to its group's cell) puts the
  insertion delay at 313 ps on estimates, over the goal before routing.

The taps are centred by their sizes and at most one delay buffer each, on the median tap, and again on extracted wires
in the ECO stage. Delay buffers chosen on estimates to meet the latest tap (r29h) gave 26 ps at the tree stage and
71 ps at the finish: the routed trunk moved the taps further than the buffers had.

Results
-------

Skew and insertion delay are the own check's in the functional mode. Late spread is the late arrivals' spread at SS with
derates off, from ``make clock_stages``, at the tree stage and at the finish. Setup is the flow's worst slack at SS.

===== ======================================================= ============= ================== ========= ====================== ====== ======
Run   Tree                                                    late spread   skew SS / TT / FF  insertion worst clock slew SS    hold   setup
                                                              tree / finish                    SS                               cells
===== ======================================================= ============= ================== ========= ====================== ====== ======
r28   release 1.3: priced k-means, 12 taps, star of arms      22.2 / 26.1   44.7 / 34.8 / 29.9 330.5     48.6                   1,260  +7.2
r29a  star of 17 arms, repeaters sized with the taps          33.5 / 52.2   69.1 / 57.0 / 50.9 321.8     81.0 store tap input   1,035  +9.2
r29b  quadrants, one root, four arms                          44.6 / 54.9   68.2 / 55.8 / 50.0 312.8     81.2 tap 14 input      746    +32.0
r29c  groups, arm cells between root and taps, two roots,     57.9 / 57.6   71.4 / 54.4 / 46.2 306.5     56.5 store tap leaf    771    +22.2
      taps at their regions' centres, store lead 10 ps
r29d  r29c, one root, no store lead, builder levels           stopped
      balanced, wide regions halved behind their tap
r29e  r29d, each half centred on its own                      33.8 / 38.8   53.9 / 43.1 / 37.2 292.3     57.8 tap 15 input      814    +12.4
r29f  r29e, halves as taps of their own on the arm            37.7 / 43.9   55.7 / 44.6 / 39.7 280.2     71.0 half tap input    879    +56.9
r29g  r29f, arms moved to the root within reach of their      34.6 / 31.0   44.9 / 40.1 / 39.3 283.4     73.8 east arm input    1,028  -1.4
      taps, halves of a third or more
r29h  r29g, taps centred on the latest in the tree stage      26.2 / 70.9   83.6 / 60.2 / 49.3 319.8     91.6 east arm input    1,353  +36.7
r29i  r29h, arm cells beside the root (four trunk levels)     stopped
r29j  r29g, a buffer at the port driving two roots            39.2 / 40.2   56.0 / 45.3 / 40.0 300.2     57.7 east arm input    964    +18.9
r29k  r29j, tap loads split only over twelve                  stopped
r29l  r29k, builder buffers of one load taken out             stopped
===== ======================================================= ============= ================== ========= ====================== ====== ======

- Stopped runs: r29d after the ECO stage's centring, whose taps' window was 65.1 ps on extracted wires (the small half
  of a halved region stood 25 ps early); r29i after the tree stage, at 313 ps of insertion delay on estimates; r29k
  after the ECO stage's centring, at 53.0 ps; r29l after the tree stage, at a window of 69.6 ps on estimates.
- The best skew is r29g's, 44.9 ps at SS, but its TT and FF figures (40.1 and 39.3 ps) are worse than r28's, its
  root slews are 74 ps, and its setup misses by 1.4 ps. The best insertion delay is r29f's, 280.2 ps. The fewest hold
  cells are r29b's, 746.
- Most of the change in hold cells is on paths into the line store's macros, and it follows the store tap's arrival
  against the registers that write the store. Where the store tap hung on an arm cell in the middle of the block or was
  aimed ahead of the other taps (r29b, r29c, r29e, r29f, r29m), those paths took 18 to 110 cells; where it had an arm of
  its own from the root (r28, r29a) or came late behind the root's wire across the store (r29g, r29h, r29j), 213 to 600.
- The ECO stage's tree mends acted little on these trees: no leaf move in any trial but r29h (one), and one tap sized up
  for slew in each of r29c to r29j. Its re-centring moved the late spread by -10 to +14 ps.
- In r29k the one tap that still came about 20 ps late (tap 3, west of the round-key macros) had a builder tree with
  two levels of one load each between its split buffer and its leaf; r29l took all such buffers out (108), and the
  builder's balance of the other taps went with them.

What limits the goals
---------------------

- Skew: the registers' windows below the taps are 8 to 24 ps wide (the builder's balance of gated and free registers,
  and of gate subtrees of one and two levels), and the taps' own trees differ by one level where a tap's loads are
  split or where the builder adds levels of one load. Sizes and one delay buffer cannot take a level (20 to 30 ps) out,
  and buffers chosen on estimates do not hold once routed. About 6% of the insertion delay is added by the pin
  capacitance range between early and late arrivals (18.6 ps in r28).
- Insertion and slew together: the block is 230 um wide, the clock port has a weak driver, and the line store blocks
  M1 to M4 over 42 um between the root and the east taps. Trunks of three levels gave 280 to 313 ps with 57 to 81 ps of
  slew on their long or crossing wires. Of the four-level trunks, the star gave 322 ps (r29a), the buffer at the port
  300 ps with 57.7 ps on the crossing (r29j), and arm cells beside the root 313 ps on estimates (r29i).
- Hold: the store tap's place in the tree decides most of the change. On r28's tree the store's lead alone (r29m below)
  takes the cells to 870.

The r24 hold fixes on r28's tree
--------------------------------

Both were run through the own check on r28's flow (commit 5a83f0e), from r28's placement:

===== =========================================================== ================== ========= =========== ====== ======
Run   Change                                                      skew SS / TT / FF  insertion clock slew  hold   setup
                                                                                     SS        SS          cells
===== =========================================================== ================== ========= =========== ====== ======
r29m  store tap centred 10 ps ahead of the register taps          51.2 / 39.2 / 32.8 331.3     54.8        870    +35.2
r29n  r29m, and the west port's clock gates fed a level higher    53.1 / 40.5 / 35.0 335.8     58.4        893    +28.8
      where their registers stay no earlier than the earliest
===== =========================================================== ================== ========= =========== ====== ======

- r29m takes the cells on paths into the line store from 407 to 110, but the store's early pins widen the window: the
  late spread at the finish is 33.5 ps against 26.1, and the store tap's leaf reads 54.8 ps of slew. Neither fix fits
  r28's window, and neither is in the flow.
- r29n raised 14 of the west port's gates. The cells on west inputs went from 434 to 403, and the store's gain shrank
  (197 cells on paths into it), so the total is higher than r29m's.

Hold cells by end
-----------------

``make hold_ends`` (``scripts/hold_ends.tcl``) sorts each hold cell by the port, register or logic cell that drives it
and the pin that it pads:

=========================================== ======= ======= ======= =======
Class                                       r28     r29b    r29g    r29m
=========================================== ======= ======= ======= =======
west input to a register or logic           432     380     352     434
logic to a line store macro pin             407     18      386     110
logic to a register's data input            124     106     101     129
register to a scan input, across taps       85      106     92      88
register to a scan input, within a tap      49      37      38      46
scan_in port to a scan input                33      28      26      32
other                                       130     71      33      31
total                                       1,260   746     1,028   870
=========================================== ======= ======= ======= =======

The west inputs' cells (352 to 434 in every tree) are set by the west registers' clock arrival against the mean that the
port budget counts from, and no tree here moved them by more than 80.

Variants kept
-------------

Each trial ran on an uncommitted change of the tree scripts, so its figures cannot be rebuilt from the flow as
committed. The changes of the trials quoted in the README that were still at hand are kept beside this record as
patches against commit 5a83f0e (``git apply`` on a checkout of it): ``r29_variants/r29f.patch``, ``r29g.patch``,
``r29j.patch``, ``r29m.patch`` and ``r29n.patch``. The variants of r29a to r29e and r29h to r29l were not kept, since
each trial's change was edited into the next one; the figures of r29b, r29c and r29e quoted in the README rest on this
record and the runs table alone.
