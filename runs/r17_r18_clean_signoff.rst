Whole sign-off from clean checkouts (r17, r18)
==============================================

Both runs are ``make signoff`` in a fresh clone of main with an empty ``build/``, at 8 threads: synthesis, layout to GDS,
the views, every own script and ``signoff run signoff/ide_bridge.toml --record``. r17 ran commit 0832dfd and took 58
minutes; r18 ran commit d518aba, which adds the ECO stage and the bench's new TAP and MBIST checks, and took 64 minutes.
Both layouts are the same as r16 up to routing, since the flow repeats exactly at a fixed thread count.

Verdicts
--------

r17::

    FAIL  slack        92 of 96 items passed
            fail hold/func/FF: -0.002782 ns (at least 0), u_key_unit.u_expand.round_key[44]$_DFFE_PP_/QN to
              u_key_unit.u_round_key_lo.u_macro/wd_in[44]; 44 of 35741 endpoints miss, by 0.04265 ns in all
            (the same in shift, capture and mbist)
    SIGNOFF FAIL ide_bridge (not signed off): 27 passed; failed: slack

r18::

    PASS  slack        96 of 96 items passed
    PASS  clocks       32 of 32 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_line_cycles=70 bench_lanes=1 bench_latency_cycles=34 synth_cells=51101 die_area_um2=26459
      core_area_um2=24987 cell_area_um2=11025 wire_length_um=6.5685e+05 power_mw=37.961 period_ns=0.941
      setup_slack_ns=0.026341 hold_slack_ns=0.003756 timed_endpoints=1.6203e+05 exceptions=10
    SIGNOFF PASS ide_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` still ends with an error in r18, because our own clock-tree script fails at SS and TT
(``make check_clock_tree``: skew 64.4 and 52.7 ps against 47 ps). Every other own script passes: the scan shift through all
16 chains, the four-state reset run, the SLVT share, the views read back (``check_views``), ``make ir`` and the picture,
and each refusal case fails as it should.

Release run
-----------

After ``make signoff``, ``signoff run signoff/ide_bridge.toml --release -j 8`` ran in the same checkout of d518aba
(55 minutes)::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS ide_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It judges sign-off's checks only. Our own clock-tree check, which failed in ``make signoff``, stays open in
``signoff/pending`` under its own key, so release 1.0 is not signed off by the project's rule.

Diagnosis and fix of r17
------------------------

The flow's last repair left hold at +3.0 ps at FF, the margin it was given. Sign-off read the write-data pins of the
round-key SRAM 5.8 ps lower, at -2.8 ps: the macros' timing views are typical only and take a wider derate (10%) in the SDC,
and their clock reaches the pin through a gate and two buffers. We added the ECO stage to the flow (flow/eco.tcl, which
``make`` now always runs between routing and finish): it repairs hold on the routed database, on extracted wires, to 10 ps,
only at ends short of it, and routes the changed nets again. In r18 it added 436 hold cells, kept setup at +23.6 ps and left
the tree alone. Sign-off then read +3.8 ps of hold at FF, again about 6 ps under the flow's figure.

Figures of r18
--------------

============================================ ============================ ==========================
Figure                                       r17                          r18
============================================ ============================ ==========================
setup slack at SS, all four modes            +26.3 ps                     +26.3 ps
hold slack at FF                             -2.8 ps                      +3.8 ps
cells placed (taps and fill aside)           59,051                       59,487
hold cells                                   731                          1,167
cell area, utilization                       10,993 um2, 61.8%            11,025 um2, 62.0%
wire, vias                                   656,610 um, 774,699          656,850 um, 776,443
power on the bench workload (estimate)       37.96 mW                     37.96 mW
static IR drop VDD / VSS (estimate)          1.12% / 1.26%                1.12% / 1.26%
sign-off clock latency, skew, slew           269 ps, 50.7 ps, 34.3 ps     269 ps, 50.7 ps, 34.3 ps
own skew check at SS / TT / FF               64.4 / 52.7 / 46.3 ps        64.4 / 52.7 / 46.3 ps
coverage, lines and branches                 98.4%, 98.5%                 98.4%, 98.5%
mutants caught, all and control              27 of 30, 16 of 20           28 of 30, 18 of 20
``make ir`` drop at 1.25 times (estimate)    not read                     1.01% / 1.26%, 38.2 mW
============================================ ============================ ==========================

Surviving mutants of r18
------------------------

Four mutants survive. Each was built as an edited copy of the RTL and run through every bench run, and a probe that logs
every east beat, ``west_ready``, ``east_valid`` and ``jtag_tdo`` gave the same trace as the design for each:

- 5 (``ghash_core.sv:62``, busy set on reset as on start): the hash is the same; GHASH takes its first block three cycles
  later, which no port shows at one lane, since the tag always waits for the tag mask. Not checked at two lanes.
- 7 (``sync_cell.sv:13``, the second stage of the TAP request synchronizer never reset): it clears one clk edge later; a
  request in that cycle is cleared by the core reset in the next, and the TAP reports the run aborted as before.
- 103 (``test_unit.sv:118`` stuck at 1, in the logic of ``status_fail``): the fail bits are never taken into STATUS. It
  shows only when a healthy macro fails its march, which no port sequence causes.
- 106 (``mbist_ctrl.sv:59``, start not gated by IDLE): the TAP raises a request only while busy and done read low, so no
  request reaches the controller outside IDLE.

Not checked
-----------

- Four-state RTL simulation of the bench (outside sign-off) reports assertion failures at the first two clk edges, while the
  core reset is still unknown; the assertions are disabled by the reset, which is x until the reset pipeline fills. The
  bench itself passes, and the reset-state check on the final netlist passes.
- The own clock-tree check fails; its cause and the trials are in ``r09_r16_closure.rst``.
