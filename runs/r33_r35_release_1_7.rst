r33 to r35: release 1.7
=======================

Release 1.7 mends the TAP: Test-Logic-Reset reached with ``jtag_tms`` left an MBIST start taken during ``rst_n``
pending, and the start ran once the core left reset and unkeyed the streams keyed meanwhile. The test unit cleared
``start_pending`` only on ``jtag_trst_n``, and the TAP never told it when it was in Test-Logic-Reset. The mend
(58bf370) takes the TAP's state into the test unit, which now drops a pending start, and a DROPS copy asked for and
not yet returned, while the TAP is in Test-Logic-Reset. A request already passed to the core and the held results stay.

Release 1.7 is a new layout run of the sources rather than a second metal-only ECO, so that one layout, signed off in
one configuration, carries release 1.6's drop counter (applied to the sources from ``eco/`` in d35f12a), the mend, and
hand-off views of its own.

Bench
-----

The mbist run also runs two tests under ``+tap_reset``, since sign-off allows twelve runs and all twelve are taken.
``tap_reset_run`` resets a running block with ``rst_n``, takes a start during the reset, resets the TAP with
``jtag_tms``, and then keys every stream every 49 cycles and sends a line on each, at ``jtag_tck`` periods of 47 ns and
three drawn from 20 to 100 ns, with a control in which the start runs and one in which a run already taken survives a
TAP reset. ``tap_reset_power`` emulates power-up through the ports: ``jtag_trst_n`` high, a start pending while
``rst_n`` is low, ``jtag_tms`` rising in Update-DR, Run-Test/Idle, Pause-DR or Shift-IR and staying high, and ``rst_n``
released 3, 3 to 4, 5 to 6 and 12 ``jtag_tck`` cycles later; four DROPS cases follow.

In the four-state simulator, ``+test=mbist +tap_reset`` on the RTL before the mend (d35f12a's ``test_unit.sv`` and
``jtag_tap.sv``) ends ``BENCH FAIL: 16 errors``::

    ERROR cycle 107522: jtag_tck 47.00 ns: status 0002 just after the reset, expected 0000: Test-Logic-Reset must cancel the start
    ERROR cycle 109558: 2 stores to stream 0 address 13164372fdca never left (first store 607)
    ERROR cycle 109558: jtag_tck 47.00 ns: a transfer waited 1298 cycles at the west port after the reset, as for an MBIST run
    ERROR cycle 111767: DROPS reads 6, expected 0 to 0
    ERROR cycle 126764: from Update-DR, jtag_tck 20.00 ns, rst_n 60.00 ns after power-up: a transfer waited 1299 cycles ...

On the mended RTL the same run ends ``BENCH PASS`` (2,904 transfers, 409,284 cycles), and in Verilator in 3.2 s. A
variant of the mend that also cancelled a request already passed to the core fails the run's third part, and one
without the DROPS cancel fails only the four DROPS cases, which see it through the valid bit at the earliest capture.

r33: the first layout
---------------------

A clean clone of 58bf370, ``make route views THREADS=8`` (9.5 minutes). Synthesis gives 50,295 cells (50,696 at r32),
which moves the round-key macros, placed by the synthesized area west of them, so the spare grid has 42 points. The
flow closes setup at SS with +62.4 ps and hold at FF with +4.0 ps. The own clock-tree check fails at SS in every mode
on one pin::

    clock_tree: skew_ps 44.0 (limit 47.0)
    clock_tree: clk period_ps 941 pins 22235 worst_slew_ps 55.3 at clkbuf_0_u_packer_g_buffer__1___g_half__0___u_half_gate_u_cell_copy2_clock/A rise (limit 50.0)
    clock_tree: FAIL at slow in func, clock slew over its limit at 2 pins

The packer's gate copy is an ICGx1 at (168.1, 27.3) um, and the builder hung a BUFx16f behind it at (176.9, 26.5) um.
Nothing in the flow sized register clock gates for slew: the tree stage's sizing and the ECO stage's leaf sizing take
buffers only, and the window trim keeps a gate's slew but does not mend it.

r34: clock gates sized for slew
-------------------------------

The ECO stage (23bd4ba) sizes a register clock gate up, ICGx1 to ICGx5 in its own Vt, while its output net's loads see
over 47 ps on the extracted wires, before the taps are centred and the window trimmed. In the same clone, from the ECO
stage on (5 minutes), it sized three gates to ICGx2 (the packer's, and two of the sequencer's queue gates at 49.7 and
47.8 ps); the trim then sized two tree cells (window 27.3 to 25.3 ps at SS). Own clock check at SS, TT and FF: skew
44.0 / 32.0 / 26.3 ps, insertion 314.1 ps, worst slew 45.8 / 34.0 / 30.8 ps, passes in all four modes. Every own script
and refusal case passed (``make -k`` of the sign-off list, exit 0): scan shift, reset state, check_views (642 signal
pins, 3 corners, 4 modes), ``make ir`` (12.37 mW outside the macros at 1x, VDD 1.81% and VSS 1.25% at 1.25x), hold
cells 902, spares 0.057 mW.

The clone, pulled to df751cb, synthesized the same netlist byte for byte (the design file's runs changed), so no layout
stage ran again. ``signoff run --only logic,layout,decks,timing -j 6`` there gave SIGNOFF PARTIAL with 21 checks passed
and none failed (54 minutes): setup +61.6 ps at SS, hold +4.0 ps at FF, port skew 13.5 ps, clock slew 33.0 ps at TT,
power 37.4 mW, IR drop VDD 1.30% and VSS 1.23%.

r35: the release
----------------

r35 is a clean clone of df751cb with an empty ``build/``: ``make signoff THREADS=8 SIGNOFF_THREADS=12``, from synthesis
to sign-off, started at 04:17 and exited 0 at 05:38 (81 minutes). The synthesized netlist and the finished DEF have the
same sha256 as r34's, so r34's layout figures are r35's. CI (``.ci/run`` on another clean clone of df751cb with an empty
home) ran beside it and passed in 64.7 minutes.

- Own scripts: the clock-tree check passes at SS, TT and FF in all four modes (44.0 / 32.0 / 26.3 ps, insertion 314.1
  ps, worst slew 45.8 / 34.0 / 30.8 ps), scan shift (16 chains of 1,035 or 1,036 flops) and reset state pass,
  check_views passes on release 1.7's views (642 signal pins, 2 supply pins, 3 corners, 4 modes), SLVT 5.0%, and
  every refusal case fails its check. ``make hold_ends``: 902 hold cells. ``make ir``: 12.37 mW outside the macros at
  TT (clock tree 5.37, registers 2.44, other logic 4.55), VDD 1.81% and VSS 1.25% at 1.25x. ``make power_groups``: the
  spares take 0.057 mW (588 cells).
- Sign-off (``r35_signoff.txt``): **SIGNOFF PASS**, 28 checks, figures written to ``runs/signoff.csv``; setup +61.6 ps
  at SS and hold +4.0 ps at FF in every mode, port skew 13.5 ps at SS (8.7 ps in func), clock slew 33.0 ps at TT,
  power 37.4 mW, IR drop VDD 1.30% and VSS 1.23%, equivalence of all 16,679 registers' next states, the twelve runs
  passing on the RTL and on both netlists from four starts, lines 99.1% and branches 98.8%, mutants 28 of 30 and 19 of
  20 with the survivors 5, 7 and 105 of earlier runs.

Release run, in the same checkout after ``make signoff``, alone on the machine: ``signoff run signoff/ide_bridge.toml
--release -j 12`` gave **SIGNOFF PASS**, 29 checks passed (record included, its figures within 2% of the rows that
``make signoff`` wrote), in 69 minutes. The bench alone gives lines 98.4%, branches 98.3%, mutants 28 of 30 and 18 of
20. The second control survivor there is mutant 103, the request branch's condition stuck at 1 in the logic of
``status_fail``, which keeps the fail bits from loading at a run's end. Only a failing macro shows that, and in
``make signoff``'s run the MBIST fault run, which plants one from inside the design, caught it. A bench that stays at
the ports cannot.

Not checked: the cause of the setup slack's rise from +12.9 ps (r32) to +61.6 ps was not traced; r32's worst path was
not compared with r35's.

================================ ======================== ========================
Figure                           r32, release 1.5         r35, release 1.7
================================ ======================== ========================
setup at SS, sign-off            +12.9 ps                 +61.6 ps
hold at FF, sign-off             +4.1 ps                  +4.0 ps
own skew SS / TT / FF            41.2 / 30.7 / 26.6 ps    44.0 / 32.0 / 26.3 ps
worst clock slew SS              48.7 ps                  45.8 ps
hold cells                       1,210                    902
placed cells                     60,185                   59,775
spare clusters                   40                       42
make ir, outside the macros      12.31 mW                 12.37 mW
IR drop at 1.25x, make ir        1.09% / 1.25%            1.81% / 1.25%
================================ ======================== ========================
