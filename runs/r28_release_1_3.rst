Release 1.3 from a clean checkout (r28)
=======================================

r28 is ``make signoff`` in a fresh clone of commit 72829e6 with an empty ``build/``, at 12 threads (95 minutes), then
``signoff run signoff/ide_bridge.toml --release -j 12`` in the same checkout (59 minutes). Its layout is that of the
trial r25m with the ECO stage of r26a: the own clock check, ``make ir`` and the cell counts read the same figures as
r25m and r26, and the flow's setup slack is +7.2 ps as in r26a. Two clean runs came before it. r26, of 05f80ea, passed every own script and refusal case, and
sign-off's electrical check failed at four pins of one line-store net (322 ps of slew against 320 ps at SS); commit
72829e6 mends that in the ECO stage, and the run was cut off by a machine restart before its verdict. r27, of 72829e6,
was cut off by a machine restart during layout. A continuous-integration run of 72829e6 (``.ci/run``, empty home)
passed in 47 minutes, run beside r28 on the same machine: the bench in four states 12 of 12 clean, mutants
28 of 30 (all) and 90.0% (control) by the bench alone, lines 98.4% and branches 98.1% by the bench alone, the placed
netlist EQUIVALENT to the RTL, and the early sign-off run PASS.

Verdicts
--------

``make signoff``::

    PASS  slack        96 of 96 items passed, 3263 s
    PASS  clocks       32 of 32 items passed, 4468 s
    PASS  electrical   25 of 25 items passed, 3253 s
    PASS  power        4 of 4 items passed, 3260 s
    PASS  ir           2 of 2 items passed, 3668 s
    PASS  mutants      2 of 2 items passed, 4001 s
    figures: bench_line_cycles=70 bench_lanes=1 bench_latency_cycles=34 synth_cells=50696 die_area_um2=26459
      core_area_um2=24987 cell_area_um2=11329 wire_length_um=6.8206e+05 power_mw=37.656 period_ns=0.941
      setup_slack_ns=0.007356 hold_slack_ns=0.004231 timed_endpoints=1.6014e+05 exceptions=10 excepted_endpoints=1244
      max_delays_ns=10.941 lane_cycles_per_line=70
    SIGNOFF PASS ide_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release``::

    PASS  slack        96 of 96 items passed, 984 s
    PASS  mutants      2 of 2 items passed, 2928 s
    PASS  clocks       32 of 32 items passed, 3517 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ide_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` exited 0: every own script and every refusal case passed, and sign-off's run gave SIGNOFF PASS. The
release run compared its figures with ``runs/signoff.csv`` as the make target wrote it, and gave SIGNOFF PASS. Release
1.3 is signed off, and ``signoff/pending`` is empty.

Own scripts
-----------

=================================== =================================================================================
Script                              Result in r28
=================================== =================================================================================
clock tree, skew and insertion      44.7 / 34.8 / 29.9 ps at SS / TT / FF against 47 ps, insertion 330.5 / 248.5 ps
                                    at SS / TT against 350 ps: passes in all four modes
clock tree, slew                    worst 48.6 / 44.4 / 43.4 ps (clk, at the store tap's leaf) and 38.3 / 32.3 /
                                    30.5 ps (jtag_tck) at SS / TT / FF, every mode: no pin over 50 ps
clock tree by stage                 tables written (``runs/r28_clock_stages.txt``); refuses a report cut short
scan shift                          16 chains, longest 1,033 flops, 4,105 bits checked, 0 errors
four-state reset state              923 clk cycles and 48 jtag_tck edges, no control output unknown after reset
SLVT share                          6.0% (3,636 of 60,288 cells)
views read back                     642 signal pins and 2 supply pins agree in every view, 3 corners, 4 modes
``make ir``                         VDD 1.06%, VSS 1.25% at 1.25 times the workload power (37.7 mW), estimate
``make power_groups``               12.658 mW outside the macros at TT, 1x; table below
pictures                            drawn (``runs/layout.png``, ``runs/clock_tree.png``)
refusal cases                       each fails as it should: clock skew and slew, scan shift, reset state, scan
                                    order, SLVT share, clock stages cut short, views with a moved pin, IR without
                                    the VSS bumps, power groups on a dump under the wrong scope
=================================== =================================================================================

Power
-----

``make power_groups`` on r28's final layout (TT, 1x, the workload window, macros left out), against r24::

    group                              cells   internal  switching    leakage   total mW
    clock: clock gates                   645      0.278      0.014      0.002      0.294
    clock: leaf buffers                 1382      1.722      1.436      0.085      3.244
    clock: other clock buffers            26      0.021      0.035      0.000      0.057
    clock: tap delay buffers              16      0.039      0.015      0.000      0.054
    clock: tap split buffers              23      0.184      0.118      0.000      0.302
    clock: taps                           13      0.088      0.096      0.000      0.185
    clock: tree buffers                  715      0.618      0.317      0.050      0.984
    clock: trunk arm repeaters            13      0.159      0.051      0.000      0.210
    clock: trunk arms                     13      0.163      0.066      0.000      0.229
    clock: trunk root                      1      0.006      0.018      0.000      0.024
    hold cells                          1260      0.008      0.014      0.001      0.022
    other logic                        33514      1.441      1.779      0.043      3.263
    registers                          16628      2.008      0.326      0.049      2.383
    repair buffers                      6039      0.196      1.190      0.023      1.409
    total                              60288      6.933      5.474      0.252     12.658

=========================== ============ ============ ==========================================================
Group (``make ir``, TT, 1x) r24 (mW)     r28 (mW)     Change and its cause
=========================== ============ ============ ==========================================================
registers                   3.854        2.383        -1.47: the RTL clock gates of 6f27fcf
clock tree                  6.78         5.582        -1.20: 0.36 from the RTL gates (r25a), 0.83 from gate
                                                      copies of 40 um and 64 registers (r25c)
other logic                 4.70         4.693        unchanged
cells outside the macros    15.33        12.66        -2.67, against the goal of 13.0 mW or less
sign-off's power_mw         40.38        37.66        -2.73, at TT on the run test=workload
=========================== ============ ============ ==========================================================

By unit, the top level with the tree and the repair buffers takes 6.83 mW, the engine 2.73 mW and the GHASH unit
1.72 mW; the other units take 0.06 to 0.40 mW each. 15,584 of the 16,628 registers (93.7%) stand behind a clock gate,
against 14,208 (85%) in r24, and take 0.65 mW. The 1,044 on the free clock take 1.74 mW, most of it in the round
lane's two stages (320 bits, 0.82 mW) and the engine's round key (128 bits, 0.26 mW), which change in 0.29 to 0.49 of
the cycles, so a gate would save little there. 627 of the 645 gates and copies are enabled in under 0.1 of the
cycles; the GHASH core's copies in 0.36, and the two round-key macro gates in every cycle (the report lists each gate
with its registers and enabled share). By threshold, the 3,636 SLVT cells take 0.64 mW, of which
0.16 mW is leakage; that leakage bounds what a swap of the cells with slack to spare to LVT could save, and no swap was
tried.

The clock tree's power sits mostly on the free clock (5.10 of 5.58 mW), in the 1,382 leaf buffers (3.24 mW) and at
clock levels 7 to 10. Leakage is 0.25 mW at TT, so a threshold swap on cells with slack to spare would gain little.

Figures
-------

============================================ ============================ ==========================
Figure                                       r24 (release 1.2)            r28 (release 1.3)
============================================ ============================ ==========================
setup slack at SS, all four modes            +16.3 ps                     +7.4 ps
hold slack at FF                             +2.7 ps                      +4.2 ps
setup slack in the flow (finish stage)       not recorded                 +7.2 ps
hold slack in the flow at FF (ECO stage)     not recorded                 +4.2 ps
cells placed (taps and fill aside)           59,860                       60,288
hold cells                                   952                          1,260
synthesized cells                            51,101                       50,696
cell area                                    11,296 um2                   11,329 um2
wire                                         660,928 um                   682,062 um
clock gates and copies                       950                          645
own skew check at SS / TT / FF               41.8 / 32.9 / 28.5 ps        44.7 / 34.8 / 29.9 ps
late spread at SS, tree stage and finish     24.5, 25.2 ps                22.2, 26.1 ps
insertion delay at SS                        312.6 ps                     330.5 ps
cells from the port to the latest register   9                            10
worst clock slew at SS (own check)           47.2 ps                      48.6 ps
SLVT share                                   5.2%                         6.0%
``make ir`` drop at 1.25x, VDD / VSS         1.03%, 1.28%                 1.06%, 1.25%
============================================ ============================ ==========================

Setup at SS falls from +16.3 ps to +7.4 ps, which the power recovery spends; the flow repairs setup to 0 ps, its
setup repair margin, so the figure stands above it. Hold at FF ends at +4.2 ps, at or above the repair margin of 3 ps,
with the ECO stage's hold margin of 4 ps on the extraction that sign-off reads. The hold cells grew from 952 to 1,260;
``runs/r25_power_recovery.rst`` traces the growth from r21 to r24; with this release's larger gate copies the count
rose by about 250 more (964 in r25a, 1,217 in r25c), which was not traced end by end. They take 0.02 mW.

Sign-off's worst setup path is in the functional mode at SS, from the MBIST enable register
``u_test.u_mbist.bist_enable[2]`` into ``u_line_store.u_line_data_2.u_macro/wdata_in[34]`` (+7.4 ps); its worst hold
end is a scan input, ``u_sequencer.g_queue[10].descriptor[23]/SI`` fed from ``g_queue[50]``, at FF (+4.2 ps). The
worst data slew is 310.6 ps against 320 ps at SS, at a pin in ``u_line_store.u_line_data_6``; r26 failed at 322 ps on
a line-store net. Sign-off's port skew is 13.5 ps at SS (11.4 ps in r24), and its clock slew 29.0 ps at TT.

Not checked
-----------

- The gate-level run of the MBIST fault bench was not made; it stands as an extra bench, counted for coverage and
  mutants but not at a release.
- Figures that rest on the SRAMs' typical-only views are estimates: SRAM timing, every power figure and the IR drop.
- The two hold-cell fixes of ``runs/r25_power_recovery.rst`` were measured on replays only and are not in the flow.
