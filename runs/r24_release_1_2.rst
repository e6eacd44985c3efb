Release 1.2 from a clean checkout (r24)
=======================================

r24 is ``make signoff`` in a fresh clone of commit 66bf0a9 with an empty ``build/``, at 12 threads (103 minutes), then
``signoff run signoff/ide_bridge.toml --release -j 8`` in the same checkout (83 minutes). The layout is that of r22s: the placement
is byte-identical and the own checks read the same figures. A first clean run of 26613ab (r23) was stopped after its
sign-off run failed the power, IR, RTL, structure, crossings and equivalence checks: the trunk's nets bore the names of
the cells that drive them (``clock_arm_0`` was both), which sign-off's netlist reader refuses, and the hand-off SPEF
could not be read back. Commit 66bf0a9 names the nets apart. A continuous-integration run of 26613ab (``.ci/run``,
empty home) passed in 44 minutes.

Verdicts
--------

``make signoff``::

    PASS  slack        96 of 96 items passed
    PASS  clocks       32 of 32 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=51101 die_area_um2=26459 core_area_um2=24987 cell_area_um2=11296 wire_length_um=6.6093e+05
      power_mw=40.382 period_ns=0.941 setup_slack_ns=0.016309 hold_slack_ns=0.00265 timed_endpoints=1.6189e+05
    SIGNOFF PASS ide_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make: *** [Makefile:176: signoff] Error 1

``signoff run --release``::

    PASS  slack        96 of 96 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ide_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of the layout passed, the clock-tree check among them at SS, TT and FF in all four modes. The target
ended with an error because one refusal case did not refuse: the clock-slew case weakens the first clock leaf buffer by
name to a BUFx2, and in r24 that leaf drives two registers, whose slew stays within 50 ps. The case now weakens the
leaf with the most loads (e92e659); on r24's layout it then fails the check at 29 pins, 57.3 ps at its own net. The
design is unchanged by it.

Own scripts
-----------

=================================== =================================================================================
Script                              Result in r24
=================================== =================================================================================
clock tree, skew and insertion      41.8 / 32.9 / 28.5 ps at SS / TT / FF against 47 ps, insertion 312.6 / 234.6 /
                                    190.8 ps against 350 ps: passes
clock tree, slew                    worst 47.2 / 38.8 / 38.1 ps (clk) and 27.3 ps (jtag_tck) at SS / TT / FF, every
                                    mode: no pin over 50 ps
clock tree by stage                 tables written (``runs/r24_clock_stages.txt``); refuses a report cut short
scan shift                          16 chains, longest 1,033 flops, 4,105 bits checked, 0 errors
four-state reset state              923 clk cycles and 48 jtag_tck edges, no control output unknown after reset
SLVT share                          5.2% (3,129 of 59,860 cells)
views read back                     642 signal pins and 2 supply pins agree in every view, 3 corners, 4 modes
``make ir``                         VDD 1.03%, VSS 1.28% at 1.25 times the workload power (41.0 mW), estimate
pictures                            drawn (``runs/layout.png``, ``runs/clock_tree.png``)
refusal cases                       each fails as it should, but the clock-slew case (above)
=================================== =================================================================================

Figures
-------

============================================ ============================ ==========================
Figure                                       r21 (release 1.1)            r24 (release 1.2)
============================================ ============================ ==========================
setup slack at SS, all four modes            +6.3 ps                      +16.3 ps
hold slack at FF                             +3.1 ps                      +2.7 ps
cells placed (taps and fill aside)           59,788                       59,860
hold cells                                   665                          952
cell area                                    11,100 um2                   11,296 um2
wire                                         657,304 um                   660,928 um
power on the bench workload (estimate)       38.77 mW                     40.38 mW
sign-off port skew at SS                     22.0 ps                      11.4 ps
sign-off clock slew at TT                    32.0 ps                      28.2 ps
own skew check at SS / TT / FF               52.1 / 37.8 / 31.6 ps        41.8 / 32.9 / 28.5 ps
late spread at SS, tree stage and finish     34.2, 38.4 ps                24.5, 25.2 ps
insertion delay at SS                        288.3 ps                     312.6 ps
cells from the port to a register            8                            9
worst clock slew at SS (own check)           45.4 ps                      47.2 ps
coverage, lines and branches (own bench)     98.4%, 98.5%                 98.4%, 98.5%
mutants caught, all and control              28 of 30, 19 of 20           28 of 30, 19 of 20
============================================ ============================ ==========================

The trunk costs power: ``make ir`` puts the clock tree at 6.8 mW at 1x, against 5.1 mW in r21, for the arm and
repeater wires and the delay buffers. Hold at FF is +2.7 ps, under the repair's 3 ps margin but met: the flow now times
inputs one by one as sign-off does, and reads hold the same way. The 952 hold cells against 665 were not looked into.
The worst setup path is the key expansion again (``round_key[14]`` into ``round_key[20]``), as in r18; the merger's
port path is no longer the worst.

Not checked
-----------

- The gate-level run of the MBIST fault bench was not made; it stands as an extra bench, counted for coverage and
  mutants but not at a release.
- Figures that rest on the SRAMs' typical-only views are estimates.
- The whole ``make checks_refuse`` target was not run again with e92e659. In r24 the target stopped at the clock-slew
  case, so its last three cases did not run there; they were run by hand on r24's layout with the target's commands
  (a chain one flop longer in the scan shift run, an undriven ``east_valid`` in the reset run, a cut chain in the scan
  order), and each failed its check as it should. The clock-slew case with e92e659's input was run by hand the same way
  and failed the check at 29 pins.
