Integration of ide_bridge
=========================

ide_bridge is handed over as one hard block, flat, in ASAP7. Each of the CPU's six CXL x16 root ports takes one copy,
placed between the transaction layer on the west and the link layer's TLP path on the east. The block has one core clock
(``clk``, 1.0625 GHz), a test clock (``jtag_tck``), one supply pair (VDD, VSS) on M9 and 12 SRAM macros inside. The
ports and their behaviour are specified in ``interface.rst``, and the structure behind them in ``spec.rst``.

.. image:: ../runs/layout.png

The picture is drawn by ``make picture`` from the routed layout of run r35 (release 1.7). Figures that depend on the layout are
collected under `Figures of the current layout`_ and name the run that gave them.

Outline and pins
----------------

The die is 230.04 x 115.02 um, 2:1 and long from west to east, with its origin at the south-west corner. The core is
225.72 x 110.70 um, inset by 2.16 um on each side. The die was fixed at RTL freeze from 53% utilization of the core.

The 642 signal pins sit on the die edge of their interface:

===== ===================================== ====== ======= =========================================================
Edge  Ports                                 Pins   Layers  Placement
===== ===================================== ====== ======= =========================================================
west  ``west_*``                            341    M4, M6  anywhere on the west edge, as the pin placer puts them
east  ``east_*``                            260    M4, M6  north of the GHASH macro, which fills the south-east corner
north ``clk``, ``rst_n``                    2      M5      within 20 um centred on the edge, ``clk`` at the centre
south ``jtag_*``, ``scan_*``, ``test_mode`` 39     M5, M7  west of the GHASH macro, ``scan_in[i]`` and
                                                           ``scan_out[i]`` side by side in 16 equal slots, chain 0
                                                           at the west end
===== ===================================== ====== ======= =========================================================

The pin order file gives each pin's edge, layer and offset along its edge. The block assumes that each input is driven
by a ``BUFx4_ASAP7_75t_L`` and that each output drives 5 fF. Port budgets count from the mean clock arrival at the
block's registers (see `Clock`_):

================================ ========== ======================= =======================
Ports                            Clock      Input delay, max        Output delay, max
================================ ========== ======================= =======================
``west_*``, ``east_*``           clk        380 ps                  420 ps
``jtag_tms``, ``jtag_tdi``,      jtag_tck   8 ns                    8 ns
``jtag_tdo``
``scan_in``, ``scan_en``,        clk        8 ns in shift, 380 ps   8 ns in shift, 420 ps
``scan_out``                                in the other modes      in the other modes
================================ ========== ======================= =======================

All minimum delays are 0. ``rst_n`` is asynchronous and bounded to one ``clk`` period from the pin, and ``jtag_trst_n``
to 10 ns, both without a hold check.

Supply and power grid
---------------------

VDD and VSS are pins on M9 only. Each is a set of straps 1.6 um wide running north to south over the core, one strap of
each rail every 6.25 um, the two rails alternating. The block draws its whole current through these straps, and the chip
connects to them from its bumps.

========= ================================================================ ====================
Layer     Grid                                                             Width, pitch a rail
========= ================================================================ ====================
M1, M2    rails along the rows                                             0.018 um
M5        straps, and straps over each macro joined to its M4 pins         0.12 um, 2.16 um
M6        straps                                                           0.288 um, 4.32 um
M7        straps                                                           0.544 um, 8.64 um
M8        mesh, east to west, VDD and VSS in pairs                         1.6 um, 6.25 um
M9        mesh and supply pins, north to south, VDD and VSS in pairs       1.6 um, 6.25 um
========= ================================================================ ====================

The specification allows 3% of static drop per rail at 1.25 times the peak-workload power, which is 2.4% at the bench's
peak power, or 16.8 mV of the typical corner's 0.7 V. The block's drop is counted from its bumps, so the drop of the
chip's package and bumps comes on top of it.

Bump lattice
~~~~~~~~~~~~

The grid assumes bumps on a 50 um lattice centred on the die, with VDD at the south-west bump and the rails alternating
along both axes:

=========== ======== ======== ======== ======== ========
y \\ x (um) 15.02    65.02    115.02   165.02   215.02
=========== ======== ======== ======== ======== ========
82.51       VSS      VDD      VSS      VDD      VSS
32.51       VDD      VSS      VDD      VSS      VDD
=========== ======== ======== ======== ======== ========

The M8 and M9 pairs are laid out so that every bump line falls at the centre of a VDD and VSS pair, and 50 um is exactly
eight mesh pitches. Sign-off feeds each rail only at its own bumps, through the M9 straps of that rail under the bump's
16 um pad (three straps for each bump). These feed points are listed as the power sources in
``signoff/ide_bridge.bumps.toml``, and the block's IR drop figures rest on them.

If the chip's lattice falls otherwise, the grid still connects, but the drop figure no longer holds:

- With the other phase (VSS at the south-west bump) or a shifted lattice of the same pitch, each bump still lands on
  its own rail, because a 16 um pad spans more than two mesh pitches and so covers at least two straps of each rail. The
  feed points move, so the power sources must list the straps under the chip's bumps, and the IR drop must be checked
  again.
- To keep the pairs centred on the chip's bump lines, the lattice in ``flow/pdn.tcl`` is changed. The power grid stage
  then writes the matching sources to ``build/pdn/sources.toml``, and the layout is rebuilt from that stage on.
- A lattice of another pitch feeds the grid at other points and in other numbers, and needs the same new check.

Layers
------

Signal routing uses M1 to M7, and M8 and M9 carry power only. The router takes M2 to M7 for signals (M1 stays inside the
cells and for the rails) and M4 to M7 for the clock. The macros block M1 to M4, so only M6 runs east to west over them.

The abstract blocks M1 to M7 over the whole die, shows the M8 straps as obstructions, and leaves M9 open apart from the
VDD and VSS pins. The chip therefore routes no signal over the block, and joins its supply on M9.

Clock
-----

``clk`` enters at the centre of the north edge on M5, and the root of its tree is placed at the core centre, below the
pin. The tree reaches every register and macro clock pin of the core and is routed on M4 to M7. ``jtag_tck`` enters on
the south edge, among the JTAG pins, and has a tree of its own.

============ ============================ ======================= ==============================================
Clock        Period                       Uncertainty             Relation
============ ============================ ======================= ==============================================
clk          941 ps, 10 ns in scan shift  28 ps setup, 8 ps hold  the core clock
jtag_tck     20 ns                        28 ps setup, 8 ps hold  asynchronous to clk, crossings synchronized
============ ============================ ======================= ==============================================

Port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. The chip's registers
that face the west and east channels must therefore be clocked at that arrival, so the chip's tree reaches the block's
``clk`` pin earlier than those registers by the block's mean latency. Each corner's Liberty model carries the block's
tree as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, and its port arcs are timed from the
``clk`` pin, so timing the chip with the model counts the tree. ``make check_clock_tree`` prints the insertion delay,
mean latency and skew of ``clk`` at each corner.

Resets
------

=============== ==================== =========================================== ==================================
Reset           Asserted             Held low at least                           Released
=============== ==================== =========================================== ==================================
``rst_n``       low, asynchronously  4 ``clk`` cycles and 3 ``jtag_tck`` cycles  through a two-stage synchronizer
                                     (60 ns at 50 MHz)                           on ``clk`` and two more registers
``jtag_trst_n`` low, asynchronously  1 ``jtag_tck`` cycle and 4 ``clk`` cycles   while ``jtag_tms`` is high or
                                                                                 ``jtag_tck`` is stopped
=============== ==================== =========================================== ==================================

Both clocks must run while ``rst_n`` is low, because the core uses a synchronous reset and the TAP sees the core reset
through a synchronizer. The resets need no order. Each one alone leaves the crossings between the clocks consistent, and
the testbench applies each alone and both together. ``west_ready`` and ``east_valid`` stay low from the second ``clk``
edge after ``rst_n`` falls until the fourth edge after it rises. After reset all streams are disabled and unkeyed, so
stores are dropped (and counted) until the transaction layer has sent ENABLE and KEY for their stream. Every counter is
then 0 as well, so a stream must get a key that it has not used before, or a COUNTER beyond every value used under its
key, before it carries data. Loading the same key again would repeat every IV used before the reset, which NIST SP
800-38D, section 8, forbids under one key. In ``test_mode`` the synchronizer is bypassed, and ``rst_n`` resets the core
directly from the pin.

Test access
-----------

- The TAP follows IEEE 1149.1 on ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo`` and ``jtag_trst_n``, with a
  4-bit instruction register and IDCODE ``0x10DE_B001``. ``jtag_tdo`` changes on the falling edge of ``jtag_tck``. The
  instructions are listed in ``interface.rst``.
- MBIST is started and read through the TAP. A run first empties the block, then tests the named macros at ``clk``
  speed, and leaves all streams unkeyed.
- The core's registers form 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by at most one
  (1,035 or 1,036 flops in release 1.7, spare flops included). ``test_mode`` high with ``scan_en`` high shifts them at
  100 MHz (``clk`` at 10 ns), and ``test_mode`` high with ``scan_en`` low captures at the functional period. The clock
  gates take ``scan_en`` as their test enable.
- ASAP7's scan flop has only an inverting output, so a chain may invert. ``make checks`` writes each chain's length and
  polarity from the final layout to ``build/checks/chains.txt`` and shifts each chain in simulation.
- The reset synchronizer and the TAP are outside the chains. ``test_mode`` and ``scan_en`` must be low in functional
  operation.

SRAM macros
-----------

The block holds twelve macros: nine ``fakeregfile_64x64`` (line data and byte valid) in three columns under the north
edge, two ``fakeram7_128x64`` (round keys) side by side among the engine and key expansion cells, and one
``fakeram7_64x256`` (hash subkeys) in the south-east corner. The kit has no layout for them, so the GDS holds them as
empty cells of the right name and size, and their LEF views stand for them. A chip GDS merged from the block's GDS
carries them empty as well.

The kit also gives them only a typical timing view and no characterized power:

- Timing at the slow and fast corners uses the typical view with a 10% derate in place of the 5% of the other cells.
  Slack on a macro path, and each arc of the block's Liberty models that passes through a macro, is therefore an
  estimate.
- Power counts 1.2 mW per 64x64, 1.6 mW per 128x64 and 3.5 mW per 64x256 macro at full rate, the specification's
  figures. The block's power and IR drop are therefore estimates.

Fixes in metal
--------------

The layout holds 42 clusters of spare cells on a 20 um grid, listed in ``build/spares/spares.rpt`` with their points,
and all of them are free. Each cluster has two inverters, two NAND2, two NOR2, an AND2, an OR2, an XOR2, an AO22, a
buffer, an HB1 delay cell, a scan flop and a tie-low cell, all LVT, named ``spare_NN_KIND_I``. Every logic input is on
the cluster's tie net ``spare_NN_low`` and every logic output is open. The flop is in a scan chain, clocked from its
nearest register leaf, with its data input tied low.

The scripts of a fix in metal are kept outside the build. They run at commit 80d5198, where they make release 1.6 on
release 1.5's layout, and take these steps:

- The RTL and bench changes are patches in ``eco/``, which ``make eco_sources`` applies to a copy of the released
  sources. ``make eco_synth`` synthesizes the copy.
- ``scripts/eco_patch.py`` compares the two synthesized netlists by simulation, finds the registers whose next state
  changed, and expresses each new next state over the layout's nets as ``S ? A : D``, with ``S`` one net or its
  complement and ``A`` a constant, a net, or the AND of up to three literals of the register's old next-state cone.
  It maps each onto free spares of the nearest clusters (an AO22 for the select, and beside it an AND2, NOR2, NAND2,
  OR2 or inverter for the literals) and writes the netlist edits as odb commands. It refuses any change outside that
  form.
- ``flow/metal_eco.tcl`` applies the edits to a copy of the finished database. No cell is placed, moved, sized or
  removed, fillers included.
- The changed nets are routed alone, with every other net held as special wiring (``scripts/eco_held_def.py`` and
  ``flow/eco_route.tcl``), and their wiring is spliced into the layout. Spares beside any violation that the router
  leaves are left out and the patch is mapped again.
- ``signoff/ide_bridge_eco.toml`` signs the result off against the patched netlist, with a ``[frozen]`` table that
  keeps the base layers, the clock tree, the ports, pins, pin order and outline.

A cluster can serve four registers at most, and only one of them through a NAND2 and an inverter side by side, since
two such pairs in one cluster left pins that the router could not reach.

Views
-----

``make route`` builds the layout to GDS, and ``make views`` writes the hand-off views from its final database into
``build/views/``. They are the views of release 1.7, the delivered layout. ``make check_views`` reads them back and
compares pin names, directions, edges, layers and offsets across all of them. ``make signoff`` builds and checks them
with the rest.

======================= ============================ ============================================================
View                    File                         Serves
======================= ============================ ============================================================
GDS                     ``ide_bridge.gds``           the chip's GDS merge (macros as empty cells)
LEF abstract            ``ide_bridge.lef``           the chip's floorplan and routing: outline, pins, supply
                                                     pins on M9, M1 to M7 blocked, M8 straps as obstructions
Liberty, one a corner   ``ide_bridge_slow.lib``,     the chip's timing with the block as one cell, at SS
                        ``ide_bridge_typical.lib``,  (0.63 V, 100 C), TT and FF, functional mode, ports
                        ``ide_bridge_fast.lib``      without the block's assumed drivers
Netlist                 ``ide_bridge.v``             flat timing and gate-level simulation of the chip (taps
                                                     and fillers left out)
SPEF, one a corner      ``ide_bridge_slow.spef``,    flat timing with the netlist. The kit's extraction rules
                        ``ide_bridge_typical.spef``, hold one process corner, so the three files hold the same
                        ``ide_bridge_fast.spef``     extraction.
SDC, one a mode         ``ide_bridge_func.sdc``,     flat timing of each mode (func, shift, capture, mbist)
                        ``ide_bridge_shift.sdc``,    with the netlist and SPEF
                        ``ide_bridge_capture.sdc``,
                        ``ide_bridge_mbist.sdc``
Pin order               ``ide_bridge.pins``          pin planning: edge, layer, offset and name, one pin a
                                                     line, in order along each edge
======================= ============================ ============================================================

Each Liberty model is written in a session of its own, so that no corner takes another's clock-to-output. The models
hold the functional mode only. The scan and MBIST modes are timed flat, from the netlist, the SPEF and the mode's SDC.

Figures of the current layout
-----------------------------

These figures change with each layout. They are taken from run r35, the whole ``make signoff`` of a clean checkout of
commit df751cb, whose layout (release 1.7) is the one in the picture (``runs/r33_r35_release_1_7.rst``). Figures that
rest on the SRAM views are estimates.

================================== ================== ================== ==================
Figure                             SS                 TT                 FF
================================== ================== ================== ==================
clk insertion delay                314 ps (r35)       233 ps (r35)       188 ps (r35)
clk skew                           44.0 ps (r35)      32.0 ps (r35)      26.3 ps (r35)
sign-off clock latency             293 ps (r35)       219 ps (r35)       177 ps (r35)
sign-off port skew, func           8.7 ps (r35)       6.8 ps (r35)       6.7 ps (r35)
worst setup slack, estimate        +61.6 ps (r35)
worst hold slack, estimate                                               +4.0 ps (r35)
================================== ================== ================== ==================

Insertion delay and skew are those of ``make check_clock_tree`` (all ``clk`` register and macro clock pins, derates
off). The latency is sign-off's mean clock arrival at the 998 port registers, which the top balances to, and the port
skew its spread over them.

================================== ==============================================================
Figure                             Value
================================== ==============================================================
cells, taps and fill aside         59,775, of which 588 spares (r35)
hold cells among them              902 (r35)
synthesized cells                  50,295 (r35)
cell and macro area                15,659 um2, 63.0% of the core (r35)
scan chains                        16 chains of 1,035 and 1,036 flops, spare flops included, stitched by clock leaf (r35)
west pins, centres                 from y = 23.57 to 98.70 um (r35)
east pins, centres                 from y = 50.06 to 102.54 um (r35)
south pins, centres                from x = 6.06 to 190.52 um (r35)
power at the bench's peak          37.4 mW, estimate (r35)
static IR drop at that power       VDD 1.30%, VSS 1.23% against 2.4%, estimate (r35)
drop at 1.25 times, make ir        VDD 1.81%, VSS 1.25% against 3%, estimate (r35)
================================== ==============================================================
