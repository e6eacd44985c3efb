Routing to GDS and timing sign-off of the one-lane design (r06, r07)
====================================================================

With the macros on the M4 track grid (commit 2aae66f), ``make route`` took the one-lane placement of 22:23 through the
clock tree, routing and finish to the final DEF, GDS, netlist and SPEF in under three minutes. We ran it twice: r06 at commit
a99f65a, and r07 at ba1d786, which adds a buffer on every port. After each we ran ``make views checks`` and
``signoff run signoff/ide_bridge.toml --only slack,electrical,clocks``.

Results
-------

Setup is read at the slow corner and hold at the fast one, on extracted wires. Skew and insertion delay are those of
``make check_clock_tree`` (every clk register and macro clock pin, derates off), at SS, TT and FF.

================================= =========================== ===========================
Figure                            r06 (a99f65a)               r07 (ba1d786)
================================= =========================== ===========================
cells (taps and fill aside)       67,986                      70,181
of which hold cells               12,111                      13,718
cell and macro area               15,890 um2, 64% of core     16,083 um2, 64% of core
setup WNS, worst slack            0.0 ps, +49.0 ps            0.0 ps, +44.1 ps
hold WNS at FF                    +3.2 ps                     +5.8 ps
global route                      0 edges over their tracks   0 edges over their tracks
router violations, antennas       0, 0                        0, 0
clk skew at SS / TT / FF          45.4 / 33.3 / 29.2 ps       65.9 / 48.2 / 38.6 ps
clk insertion at SS / TT / FF     287 / 208 / 166 ps          307 / 224 / 178 ps
SLVT share                        1.8%                        1.4%
scan shift, reset run             pass, pass                  pass, pass
run time (tree, route, finish)    42 s, 65 s, 10 s            about 2 min 50 s with views
================================= =========================== ===========================

Against the adjusted capacity the global route of r06 still had 1,741 edges over by 1,805 tracks, all above the line store,
and the detailed route closed them without a marker.

Sign-off of r06
---------------

::

    FAIL  electrical   24 of 25 items passed, 544 s
            fail port_buffers: 275 ports meet logic with no buffer or pad between: east_ready, east_valid, jtag_tms,
            jtag_trst_n, scan_out[0] and 270 more
    PASS  slack        96 of 96 items passed, 546 s
    PASS  clocks       32 of 32 items passed, 1856 s
    figures: period_ns=0.941 setup_slack_ns=0.056544 hold_slack_ns=0.002497

Sign-off's own clock figures were 262 ps of latency, 31.5 ps of skew, 15.7 ps of port skew and 29.4 ps of clock slew at
typical. An earlier route had failed hold in shift mode on scan_en straight into one scan flop (-57 ps at SS), because the
functional SDC holds scan_en by case analysis and the repairs never saw that path. The stages now release scan_en during
repair (a99f65a), and r06 passes every mode.

The port buffers were missing because no stage put them in. The clock-tree stage now runs buffer_ports first, keeps the
port buffers through the repairs, and buffers by hand the one input that repair still left bare, jtag_trst_n, whose only
loads are asynchronous resets.

Sign-off of r07
---------------

::

    PASS  electrical   25 of 25 items passed, 595 s
    PASS  slack        96 of 96 items passed, 597 s
    PASS  clocks       32 of 32 items passed, 1943 s
    figures: period_ns=0.941 setup_slack_ns=0.040628 hold_slack_ns=0.005407

Sign-off's clock figures were 266 ps of latency, 54.1 ps of skew, 32.7 ps of port skew and 29.4 ps of clock slew at typical.
All three groups pass in every mode and at every corner, with +40.6 ps of setup slack and +5.4 ps of hold slack.

Clock-tree trials on r07
------------------------

To bring r07's skew under the check's bound, we rebuilt the tree on the same placement with a limit on the span of each sink
cluster (``-sink_clustering_max_diameter``) and ran route and the check again. All runs routed clean and met setup and hold.

============================ ============== ====================== ==============
Largest cluster span         clock buffers  skew at SS / TT / FF   cells
============================ ============== ====================== ==============
none (r07)                   about 1,300    65.9 / 48.2 / 38.6 ps  70,181
30 um                        not counted    54.3 / 42.6 / 39.1 ps  not counted
25 um                        2,466          54.7 / 44.3 / 41.3 ps  71,378
20 um                        2,942          46.4 / 34.0 / 29.7 ps  70,719
15 um                        3,838          91.9 / 61.0 / 44.8 ps  73,710
============================ ============== ====================== ==============

The skew does not fall steadily with the span, and only 20 um passed, by 0.6 ps, for twice the clock buffers. With the IR
drop already over its limit in the whole sign-off run (r08), we kept the tree without a span limit.

Open points
-----------

- The port buffers moved the tree, and r07's skew at SS and TT is over the 47 ps that ``make check_clock_tree`` allows (5%
  of the period). The latest registers sit behind the packer's clock gates near the line store. A re-balance on the routed
  tree (repair_clock_tree on extracted wires, judged by skew alone) brought the skew to 58 ps but broke hold by 4 ps and was
  taken back by the tool. Sign-off's clocks check, which bounds the port registers and the clock slew, passed on r06.
- About 12,000 to 14,000 cells are hold cells, nearly all on scan inputs fed straight from the previous flop. Ordering the
  chains by clock gate and leaf would remove most of them.
- Only slack, electrical and clocks were run from sign-off. Routing, DRC, LVS, power and IR were not run in this record.
