Placement and global route at one lane (r03, r04)
==================================================

We ran the flow on the one-lane RTL of commit 31c12a0 through detailed placement (r03), then routed the placed design globally
with no repair (r04), to see whether the line-store arrangement of the floorplan can be kept. Both runs are at the slow corner
with the functional mode's constraints, and ``make place``, ``make congestion``, ``make equivalence``, ``make early`` and
``make check_floorplan`` produced the figures below.

Floorplan and placement
-----------------------

The floorplan script derived a die of 230.04 x 115.02 um and a core of 225.72 x 110.70 um from 8,834 um2 of synthesized cells
and 4,385 um2 of macros, which is 52.9% utilization. Synthesis gave 50,736 cells (3.3% SLVT). The scan swap turned 16,519 flops
into scan flops and left the 109 flops with an asynchronous reset or set (reset synchronizer, release registers, crossing
synchronizers, TAP) plain, and the stitch cut 16 chains of 1,032 and 1,033 flops.

=========================== ============================================
Figure                      r03
=========================== ============================================
placed cells                54,010 (2,579 taps and end caps aside)
SLVT share                  0.7%
setup WNS, TNS              0.0 ps, 0.0 ps (worst slack +51.8 ps)
cell and macro area         14,855 um2, 59% of the core
equivalence with the RTL    proved, 1 min 35 s (scan_en held at 0)
early sign-off              lock, placement, sdc, constrained and exceptions pass
floorplan and scan check    every item passes
=========================== ============================================

Global route
------------

The router found no gcell edge over its physical tracks. Against the capacity that it keeps after its 25% layer adjustment,
1,205 edges are over by 1,251 tracks in all, every one of them over the three store columns, where only M6 runs east to west::

    [INFO GRT-9010] 1205 gcell edges exceed the adjusted capacity by 1251 tracks; all have free tracks.

The picture's own router (ten congestion rounds, clock net skipped) reports a total overflow of 80 tracks (M6 53, M4 20, M2 7).
At two lanes (r01) the same counts were 10,283 tracks over the adjusted capacity and 8,951 in the picture, with about three
quarters of it over the store and a quarter in the bus rows south of it. The store's shared pin channel stays below 60% usage.

.. image:: r03_congestion_store.png

Global-route parasitics leave one failing path, from ``u_packer.east_data[137]`` to its port, at -23.0 ps. At two lanes the
same estimate read -413.9 ps on the packer's line-data multiplexers, and a trial repair on global-route parasitics (not part of
the flow) brought that to +55 ps in 7 seconds.

Open points
-----------

- The overflow against the adjusted capacity over the store is not zero. We keep the arrangement because no edge exceeds its
  physical tracks, and the detailed route will decide it.
- Hold, the fast corner, the clock tree and routing were not run in this record.
