Release 1.1 from a clean checkout (r21)
=======================================

r21 is ``make signoff`` in a fresh clone of commit 20a5616 with an empty ``build/``, at 8 threads (94 minutes, with the CI run beside it), then
``signoff run signoff/ide_bridge.toml --release -j 8`` in the same checkout (66 minutes). A continuous-integration run of
the same commit (``.ci/run``, empty home) ran beside it and passed in 43 minutes. The layout is the same as r20's, since
the flow repeats exactly at a fixed thread count; an earlier clean run of f09bee4 was cut short when the disk filled, and
is not counted.

Verdicts
--------

``make signoff``::

    PASS  slack        96 of 96 items passed
    PASS  clocks       32 of 32 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=51101 die_area_um2=26459 core_area_um2=24987 cell_area_um2=11100 wire_length_um=6.573e+05
      power_mw=38.767 period_ns=0.941 setup_slack_ns=0.006274 hold_slack_ns=0.003106 timed_endpoints=1.6203e+05
    SIGNOFF PASS ide_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make: *** [Makefile:121: signoff] Error 1

``signoff run --release``::

    PASS  slack        96 of 96 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ide_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It judges sign-off's checks only. Our own clock-tree check, which failed in ``make signoff`` at SS, stays open in
``signoff/pending`` under its own key, so release 1.1 is not signed off by the project's rule.

Own scripts
-----------

=================================== =================================================================================
Script                              Result in r21
=================================== =================================================================================
clock tree, skew and insertion      52.1 / 37.8 / 31.6 ps at SS / TT / FF, insertion 288.3 / 210.7 / 167.8 ps:
                                    **fails at SS** (47 ps)
clock tree, slew                    no pin of the clk or jtag_tck tree over 50 ps at any corner or mode
clock tree by stage                 tables written; refuses a report cut short
scan shift                          16 chains, longest 1,033 flops, 4,105 bits checked, 0 errors
four-state reset state              923 clk cycles and 48 jtag_tck edges, no control output unknown after reset
SLVT share                          2.1% (1,237 of 59,788 cells)
views read back                     642 signal pins and 2 supply pins agree in every view, 3 corners, 4 modes
``make ir``                         VDD 1.19%, VSS 1.26% at 1.25 times the workload power (39.0 mW), estimate
picture                             drawn (``runs/layout.png``)
refusal cases                       each fails as it should
=================================== =================================================================================

Figures
-------

============================================ ============================ ==========================
Figure                                       r18 (release 1.0)            r21 (release 1.1)
============================================ ============================ ==========================
setup slack at SS, all four modes            +26.3 ps                     +6.3 ps
hold slack at FF                             +3.8 ps                      +3.1 ps
cells placed (taps and fill aside)           59,487                       59,788
hold cells                                   1,167                        665
cell area, utilization                       11,025 um2, 62.0%            11,100 um2, 62.0%
wire, vias                                   656,850 um, 776,443          657,304 um, 786,396
power on the bench workload (estimate)       37.96 mW                     38.77 mW
static IR drop VDD / VSS (estimate)          1.12% / 1.26%                1.13% / 1.27%
sign-off clock latency, skew, slew           269 ps, 50.7 ps, 34.3 ps     258 ps, 36.6 ps, 32.0 ps
sign-off port skew at SS                     30.9 ps                      22.0 ps
own skew check at SS / TT / FF               64.4 / 52.7 / 46.3 ps        52.1 / 37.8 / 31.6 ps
worst clock slew at SS (own check)           121.8 ps                     45.4 ps
coverage, lines and branches (own bench)     98.4%, 98.5%                 98.4%, 98.5%
mutants caught, all and control              28 of 30, 18 of 20           28 of 30, 19 of 20
``make ir`` drop at 1.25 times (estimate)    1.01% / 1.26%, 38.2 mW       1.19% / 1.26%, 39.0 mW
============================================ ============================ ==========================

The worst setup path is now an input path, the west port's ``west_stream[1]`` into the merger's ``hit_entry[8]``
(+6.3 ps; the flow read +8.5 ps after the ECO stage), where r18's was the key expansion (+26.3 ps). We have not traced
why this path lost the margin. The clock tree takes
5.1 mW of the power at 1x in ``make ir``, against 4.4 mW in r18, for its larger drivers.

Bench and mutants
-----------------

The bench's new run ``mbist_fault`` (``tb/macro_faults.sv``) plants a stuck bit in one macro model: a line-data register
file stuck at 0, the byte-valid register file at 1, a round-key SRAM above address 63 at 1 and the hash-key SRAM at 0, in
turn. For each, STATUS read through the TAP names that macro alone as failed, and a run without the fault passes. It
reaches inside the design, which the main bench may not, so it stands as an extra bench of the same top; sign-off counts
it for coverage and mutants but not at a release. Mutant 103 (the fail bits never reach STATUS) is caught by it; a copy of
the RTL with that mutation, run by hand, also fails it. Survivors: 5, 7 and 106, as before; 104 was set aside by the mutation tool's rule and redrawn.

Not checked
-----------

- Four-state simulation of the RTL bench reports ``close_without_load`` and ``a_result_once`` at the first two clk edges.
  Their ``disable iff`` takes the core reset as released while it is unknown; the assertions, not the design, are at
  fault, and the fix waits for the next RTL change.
- The gate-level run of the MBIST fault bench was not made.
- Figures that rest on the SRAMs' typical-only views are estimates.
