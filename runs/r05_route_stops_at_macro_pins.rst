Clock tree and routing of the one-lane placement (r05)
======================================================

We ran ``make route`` on the placement of r03 (commit 7c59870, one lane), with the placement taken as it stood. The clock tree
and the global route with its repair passed, and detailed routing stopped before its first iteration because no pin of any
macro could be reached.

Clock tree
----------

The tree for clk drives 16,540 sinks through about 1,330 buffers, with the macro clock pins taken off the net for the build and
hung on the register tree afterwards (``build/cts/macro_clocks.rpt``). The builder reported 251 to 274 ps of insertion delay
and 22 ps of skew on placement estimates. jtag_tck got a tree of its own, 68 to 69 ps deep.

======================================== ===================================
Figure (slow corner setup, fast hold)    after the tree (``build/cts``)
======================================== ===================================
setup WNS, TNS                           0.0 ps, 0.0 ps
hold WNS                                 +3.6 ps
hold cells                               10,472
cells (taps aside)                       65,595
cell and macro area                      15,792 um2, 63% of the core
run time                                 54 s
======================================== ===================================

Almost all of the hold cells sit on scan inputs, each fed straight from the previous flop of its chain. Such a path meets
hold by only a few ps, so any skew between two neighbours on different leaves or behind different clock gates breaks it.

Global route
------------

No gcell edge is over its physical tracks. Against the adjusted capacity, 1,247 edges are over by 1,298 tracks, all over the
line store as in r04. On global-route parasitics the design read +6.3 ps of setup slack before repair and +61.2 ps after it,
with hold at +6.0 ps at the fast corner (1,697 hold cells and 32 buffers added). The tree, evened out on global routes, read
57 ps of skew and 59 ps of clock slew at the slow corner.

Detailed route
--------------

The router stopped with::

    [ERROR DRT-0073] No access point for u_line_store.u_line_valid.u_macro/rdata_out[0] (fakeregfile_64x64).
    2148 pins have none (...). 2148 pins of blocks lie on no track of their layer (place_macro puts them on tracks),
    or fixed metal shuts them in.

Every macro pin is on M4, whose tracks lie at y = 0.012 + k * 0.048 um. The pins of all three masters sit 0.012 + k * 0.048 um
above the macro origin in N and FN, so a macro is reachable only if its origin y is a multiple of 0.048 um. The floorplan
places the macros with ``place_macro -exact`` at y = 28.860 + n * 28.000 um (store) and 46.710 um (round keys), which are off
that grid, and stacks the store macros at exactly their 28.000 um height, which no multiple of 0.048 um matches. The stacked
macros also need M4's wide-metal spacing of 0.072 um between their obstructions.

Fix and open points
-------------------

- The floorplan must put each macro origin on the 0.048 um grid and stack the store columns at 28.080 um (585 tracks), which
  also leaves the 0.080 um gap that the spacing rule asks for. The route is run again once that lands.
- Fill, GDS, views, the own checks and sign-off were not reached in this run.
