First whole sign-off run (r08)
==============================

We ran ``signoff run signoff/ide_bridge.toml -j 6`` once over the whole design: the sources of commit 6d46ce1 (RTL as frozen at
e9d02b3, one lane) with the synthesized netlist and the routed r06 layout (flow of commit a99f65a) copied beside them. It is the
first run in which every check had a layout to judge. It took about an hour on 6 threads.

Verdict
-------

::

    FAIL  bench        16 of 26 items passed        (ten stale pending rows; every run passed)
    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 275 ports meet logic with no buffer or pad between: east_ready, east_valid, jtag_tms, ...
    FAIL  ir           0 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: bench_line_cycles=70 bench_lanes=1 bench_latency_cycles=34 synth_cells=50863 die_area_um2=26459
      core_area_um2=24987 cell_area_um2=11430 power_mw=89.784 period_ns=0.941 setup_slack_ns=0.056544
      hold_slack_ns=0.002497 lane_cycles_per_line=70
    SIGNOFF FAIL ide_bridge (not signed off): 25 passed; failed: bench, ir, electrical, record; not applicable: frozen,
      antenna, rebuilt, levels, faults

Results
-------

- Function: design, bench, coverage, mutants and gate-level simulation of the synthesized and
  final netlists pass. The bench check itself failed only on ten pending rows that the copied tree still held for runs that
  all pass, and that list is now empty.
- Logic: size, structure, equivalence with the synthesized netlist, the RTL check and all 16 crossing items pass.
- Layout and decks: placement, macros, grid, routing (no marker), power, DRC and LVS pass. ASAP7 has no antenna rules.
- Timing: corners, parasitics, slack, clocks, sdc, constrained and exceptions pass in all four modes at the slow and fast corners. Setup slack is +56.5 ps at SS and hold slack +2.5 ps at FF, the
  same in func, capture and mbist, and +790 ps setup in shift. Sign-off's clock figures: 262 ps of latency, 31.5 ps of skew,
  15.7 ps of port skew and 29.4 ps of clock slew at typical. Electrical fails on 275 ports without a buffer in the r06
  layout. The flow buffers every port since r07, whose own run of electrical, slack and clocks passes.
- Power is 89.8 mW on the workload of 28.6 us, of which 79.2 mW is counted on the macros.
- IR drop fails on both rails:

  ::

      fail drop/VDD: 2.9866 % (at most 2.4), 20.9 mV at u_line_store.u_line_valid.u_macro (174.29, 42.576)
      fail drop/VSS: 4.458 % (at most 2.4), 31.2 mV at u_line_store.u_line_data_3.u_macro (165.93, 98.736)

Diagnosis
---------

Both worst points sit on line-store macros. The macros block M1 to M4, so the rails stop at their edges, and each macro's supply
pins reach the grid only through the M5 to M7 straps that cross it. Sign-off counts 79.2 mW on the twelve macros, against
17.5 mW from the specification's figures alone; we have not yet read how its figure is formed. The nearest bumps of each rail
are 50 um apart. The next layout adds a macro grid
over the store (straps on M5 joined to the macros' pins) and checks the drop with ``--only power,ir`` before the next whole
run. The SRAM power is the specification's figure, so these drops are estimates.

Not checked in this run
-----------------------

- The r07 layout, which buffers every port, was not run whole. Its slack, electrical and clocks figures are in
  ``r06_r07_route_to_gds.rst`` where that record has them.
- ``--record`` was not given, so runs/signoff.csv does not exist yet and the record check could not pass.
