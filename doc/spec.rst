ide_bridge specification
========================

ide_bridge is the outbound MMIO IDE bridge of one CXL x16 root port. It takes posted MMIO writes from the transaction layer on the
west edge, merges them into 64-byte lines, encrypts and authenticates each line with AES-256-GCM under its stream's key, and sends
each line as one IDE packet of four 256-bit beats to the link layer on the east edge. The CPU has six such ports and one copy of
this block in each. We implement it flat, as one level named ``ide_bridge``, in ASAP7 with one core clock at 1.0625 GHz, about
50,000 placed cells and 12 SRAM macros.

What is seen at the ports, the registers and the TAP is in ``interface.rst``. This note gives the structure behind it, its sizes
and margins, and the floorplan, clocking and power plan. The design review and the cases that it found are in
``design_review.rst``, and the ordering models in ``model.rst``.

Data flow
---------

#. Every west input is registered at the port (cycle 0 of a transfer). A skid entry keeps ``west_ready`` a register output.
#. The store merger compares {stream, line address} against 16 open lines (cycle 1). A hit merges the enabled bytes. A miss takes
   a free slot out of 64 and a free open-line entry, and the new entry is visible to the next cycle's compare. The byte-valid
   word of the line is kept in flops and updated in the same cycle, so a line that becomes full is known at once.
#. In cycle 2 the 32-byte half is written by masked write into four of the eight line-data macros, and the whole byte-valid word
   into the ninth macro. A line that closed in cycle 1 reaches the stream sequencer, which reads the stream's 64-bit invocation
   counter, increments it and writes it back in the same cycle, writes the per-slot table (address, stream, counter) and pushes
   the slot onto the line queue.
#. The keystream engine pops lines in queue order, and issues their AES jobs into two interleaved slots of its round lanes.
#. The packer reads the line data and its byte-valid word, forces invalid bytes to zero, XORs the keystream, and sends the header,
   two ciphertext beats and the MAC beat. GHASH absorbs the header block, the four ciphertext blocks and the length block.

Every close decision goes through one close port, one a cycle, in the order in which it is decided. The counter is allocated at
that port, so close order, counter order and east order are the same. A fence or a drain holds the merger until all of its lines
have passed the close port, so no store behind it can merge into a line from before it, and no line opened after it can take a
lower counter.

Configuration packets are executed in the merger stage, in order with the stores. KEY, ENABLE 0 and COUNTER first close the
stream's lines and then wait until the whole block is empty. Waiting for the whole block, and not only for the stream, keeps the
round-key port free during key expansion without an engine stall, and key changes are rare. The merger takes no transfer behind
the packet until the key is expanded and H is stored, so a store right after a KEY packet is merged under the new key.

Keystream engine
----------------

A lane is one AES round with a composite-field S-box, split in two register stages. "High throughput FPGA implementation of
Advanced Encryption Standard algorithm" (section 1) gives the reason: a composite-field S-box can be pipelined where a table
cannot. Stage A holds the isomorphic map and the GF(2^4)
inversion, stage B the inverse map, the affine transform, ShiftRows, MixColumns and AddRoundKey. Two blocks (slots) alternate
between the stages, so a block takes 28 cycles and each lane does one block-round every cycle.

All lanes share one 128-bit round-key read a cycle. The two 128x64 macros hold the high and low halves of each round key at
address {stream, round}. The read is issued two cycles ahead of use and registered, and the register fans out to every state bit
of every lane. A job is therefore LANES blocks of one stream. The key port is busy with rounds 1 to 14, so round key 0 comes from
a per-stream flop table and is applied as a block enters the lane.

Jobs belong to lines and issue in queue order, data blocks first, with no idle cycle in a slot. At LANES = 2 a line takes two data
jobs, (count 2, count 3) and (count 4, count 5), and a mask job (J0(c), J0(c+1)) unless its stream carries the mask for c. The
mask for c + 1 is carried per stream with its counter, and a line that finds a carried mask for its own counter skips the mask
job. So the lines of one stream alternate three and two jobs, and the engine averages 2.5 jobs, 35 cycles, a line. A mask job may
issue only while its stream carries no unused mask, which keeps a long east stall from overwriting a mask that a waiting line
still needs. At LANES = 1 each line takes five single-block jobs and nothing is carried.

The packer has two keystream buffers. A line is popped only when a buffer is free, and every result of its jobs has a place
before the job issues, so the lanes never stall. No job runs ahead of its line, so a line that finds the block idle has both
slots at once.

Sizes and margins
-----------------

Throughput. With LANES lanes and 5 blocks of 14 rounds a line, the engine needs 70 / LANES cycles a line: 35 cycles at LANES = 2,
which is 64 bytes in 32.9 ns, or 1.94 GB/s at 1.0625 GHz. GHASH needs 6 blocks of 4 cycles, 24 cycles a line, and the packer 4
beats. LANES = 3 would need 23.3 cycles a line, below GHASH's 24, so we build 1 or 2 lanes.

Latency of a closing store with no other line in the block:

====== ==================================================================
Cycle  Step
====== ==================================================================
0      store in the west port register
1      CAM compare, byte-valid update, line full, close decided
2      masked write; counter allocated, slot table written, line queued
3      line popped, first jobs chosen, round-key read for round 1 issued
4      both data jobs load, one in each slot (slot B one cycle later)
4-31   rounds 1 to 14, two cycles each
32-33  ciphertext XOR, header beat in the east port register
34     first ciphertext beat in the east port register
====== ==================================================================

That leaves 6 cycles of the 40, at either lane count, because the first two data jobs start at once in the two slots. A third
round stage would add 14 cycles, so the round stays at two stages of about 450 ps of logic each at SS.

Timing. The period is 941 ps (1.0625 GHz rounded up), with 28 ps of setup and 8 ps of hold uncertainty, 5% OCV, the slow corner
SS at 0.63 V and 100 C, and hold also at FF. The counter loop (8:1 select, 64-bit increment, write back) is the one loop that must
close in a cycle. The SRAMs have a 218 ps clock-to-output and typical-only views, which we derate by 10%, and 50 ps of setup and
hold at every corner.

Memories
--------

=========== ================== ===== =============== =============== ========================================
Role        Macro              Count Ports           Address         Contents
=========== ================== ===== =============== =============== ========================================
line data   fakeregfile_64x64  8     1 read, 1 write slot            macro k holds bytes 8k to 8k+7 of a line
byte valid  fakeregfile_64x64  1     1 read, 1 write slot            one bit a byte
round keys  fakeram7_128x64    2     single          {stream, round} high and low halves of rk0 to rk14
hash keys   fakeram7_64x256    1     single          stream          H in the upper half, the lower half zero
=========== ================== ===== =============== =============== ========================================

Each macro sits behind a wrapper with the MBIST multiplexer and compare. The kit ships no usable simulation model for these
macros, so rtl/models holds our own, with the kit's pin names. Each wrapper clocks its macro's ports through a clock gate
enabled by that port's own enable, BIST included, and opened by scan_en in shift. The kit's Liberty charges internal power on
every clock edge of these macros, and the line store is accessed in a few cycles of each line's 70, so ungated clocks counted
61.7 mW of macro power in r08 against 7.7 mW gated in r09.

Macro area: 9 x 8.36 x 28.0 um = 2,107 um2, 2 x 16.72 x 21.6 um = 722 um2 and 33.25 x 46.8 um = 1,556 um2, 4,385 um2 in all.

Clocks, resets and modes
------------------------

========== ========== ================================ ===========
Clock      Port       func, capture, mbist             shift
========== ========== ================================ ===========
clk        clk        0.941 ns                         10 ns
jtag_tck   jtag_tck   20 ns                            20 ns
========== ========== ================================ ===========

jtag_tck is asynchronous to clk. The crossings are the MBIST request with its held macro mask (TAP to core), the MBIST done,
aborted and fail bits (core to TAP, a synchronized done with held results), the core reset seen by the TAP, and the drop-count
snapshot (a request and acknowledge with a held copy).

rst_n asserts asynchronously into a two-flop synchronizer on clk, and its output passes two more clk registers before it becomes
the core's synchronous reset and gates west_ready and east_valid. Both ports therefore change only on clk edges, and the port
gating and the core enter reset in the same cycle. The core uses a synchronous reset so that every core flop can be a scan flop,
because ASAP7 has no scan flop with an asynchronous reset. In test_mode the synchronizer is bypassed from the pin. jtag_trst_n,
or five jtag_tck edges with jtag_tms high, puts the TAP in Test-Logic-Reset, which cancels every request that the core has not
taken. The minimum reset lengths in ``interface.rst`` follow from these stages: rst_n must reach the second pipeline
register and be seen by the TAP's synchronizer (3 jtag_tck cycles), and jtag_trst_n must reach the core's synchronizer of the TAP
request.

======= ========= ======= ================================================
Mode    test_mode scan_en Timed
======= ========= ======= ================================================
func    0         0       functional paths, macro wrappers functional
shift   1         1       scan chains at 100 MHz
capture 1         0       functional paths at speed
mbist   0         0       BIST paths into the macros, wrappers on BIST
======= ========= ======= ================================================

Register banks that load in few cycles are clocked through a gate (``clock_gate``, an ICG cell) enabled by their own
load condition, and hold no enable multiplexer. 15,584 of the 16,628 registers stand behind a gate. The gated banks are
the merger's entries, write stage and entry order, the sequencer's queue entries and counters, the engine's current
job and its load block and key, the key schedule, the round-key copies, the GHASH core and its input register, the
packer's buffers, entries and east data beat, and the west port's skid and port words. Each gate is opened by scan_en in
shift. The registers left on the free clock are mostly the round lane's two stages and the round key, which change in
about half the cycles of the workload. In r24 the key schedule, the engine's load registers, the GHASH core and input
register, the merger's entry order and the east data beat were still on the free clock and took 2.0 of the 3.9 mW of
register power at TT in the workload.

In shift mode the constraints leave scan_en free instead of holding it at 1. The timer passes no clock through a clock gate
whose test enable is held high, so a held scan_en would leave every gated register untimed. With scan_en free and its 8 ns
budget, both inputs of every scan flop are timed.

Floorplan
---------

The outline is 2:1, long from west to east, at 53% utilization (standard cells and macros over the core) at the floorplan. The
floorplan script derived the core from the synthesized cell area and the macro area until RTL freeze. The outline is now held
in the flow's settings (``die_area`` and ``core_area``): a die of 230.04 x 115.02 um (26,459 um2) and a core of
225.72 x 110.70 um, 2.16 um inside it. A derived outline moves by whole rows, and on r24's netlist 54 um2 more cell area
would give a die of 230.58 x 115.29 um (26,584 um2), outside the locked die area of 26,400 to 26,460 um2. The floorplan check
fails when the die or the core (the rows' extent) of the floorplan or the placement differs from the settings. After the
tree, repair and routing the core is 63% full (r24 and r28).

::

    north   clk, rst_n
    +--------------------------------------------------------------+
    | west  | merger    | AES lane 0         | line store | packer |
    | port  | CAM       |--------------------| 3 x 3,     | east   |
    | regs  | sequencer | key macros, rk0,   | north edge | port   |
    |       | slot      | key expansion      |            |--------|
    |       | table     |--------------------|------------| GHASH  |
    |       | TAP, MBIST| AES lane 1         | bus rows   | macro  |
    +--------------------------------------------------------------+
    south   JTAG and scan pins

- The line store sits beside the packer, because its 512-bit read plus 64 valid bits is the widest bus. Its nine macros stand in
  three columns of three, flush with the north edge, which leaves about 28 um of rows south of them. Two columns are mirrored so
  that they share one pin channel, and the third faces the packer. Macros block M1 to M4, and only M6 runs east to west over a
  macro, so the keystream, mask and header buses run east through the rows south of the store.
- The round-key macros sit between the two lanes, so the round-key fan-out is symmetric.
- GHASH and its macro sit in the south-east beside the packer.
- Macros are flush with the core edge or leave at least 14 um of rows, keep halos for pin access and hold buffers, and lie on the
  manufacturing grid.
- The clock enters at the north centre, and the tree root sits at the core centre.

Clock tree
----------

The clk tree starts with a trunk of our own (``flow/clock_trunk.tcl``). A BUFx12 root beside the core centre drives one
BUFx24 arm for each of 13 taps; the arms stand around the root, and each reaches its tap through a BUFx24 repeater
halfway along it. Twelve taps stand at the centres of groups of registers, found by a weighted k-means whose centres are
kept on rows, so that no tap serves registers on both sides of a macro. Each clock pin on clk weighs the registers it
clocks (one for a register, all behind it for a clock gate), and a tap's price rises while it serves more than a twelfth
of them (1,377 of 16,528 in r24). The prices do not settle in the 100 rounds, so the shares are those of the last round.
In r24 eleven taps serve 1,219 to 1,536 registers through 89 to 876 clock pins, and the packer's tap serves 2,038 through
697, the whole east end north of y = 50 um, because the second tap in the east moved west of the line store 15 rounds
before the end. In r28, whose gate copies are larger and fewer, the twelve taps serve 272 to 2,272 registers. In r32, with the
spares in place, two k-means centres ended on one point and that tap was dropped, so eleven register taps serve 1,219
to 2,015 registers. In r35 all twelve stand again and serve 1,130 to 1,751 registers. The taps
are centred on one arrival later, and r24 and r28 meet their skew budget. Taps of equal shares, from a recursive cut of
the registers at their weighted median, were tried under three kinds of trunk in r29 and not taken: none met the skew,
insertion and slew budgets together (``runs/r29_equal_share_trees.rst``). The thirteenth tap serves the line
store's 18 macro clock gates, which stand beside macro columns far from any register tap. The trunk's cells are fixed and
kept from later repairs, and the trunk's nets are routed first, on M5 to M7 within 1.1 times their spanning length, at
twice the width and spacing.

Below the taps the router's builder works alone, on BUFx6f to BUFx16f, with estimates that follow the extraction rules
and no tree net longer than 60 um: first the subtree behind every register clock gate, then each tap's tree, which
takes the gates' subtrees as sinks with their own delay. A tap's loads are split into groups of at most six, each driven
by a buffer at its centre. Tree drivers whose loads see more than 40 ps on estimates are sized up, to a BUFx24 at most.
The taps are then centred on the latest tap's register window, by up to two delay buffers between the repeater and the
tap and by the tap's size, within 32 ps of slew on estimates. Routed, the taps' centres still drift apart (14.5 ps in
r25a), so the ECO stage centres them again on extracted wires, aimed at the median tap, by the same sizes and delay
buffers within 45 ps of slew. Before that it mends clock slew over 47 ps on extracted wires: a tap is sized up, a
register clock gate is sized up within its Vt (ICGx1 to ICGx5), and a builder leaf hands each load farther than 30 um
from it to the nearest free-clock leaf within 30 um of the load.
After the taps are centred, the ECO stage trims the register window on extracted wires (``flow/clock_trim.tcl``):
under one tap the builder may leave some clock gates a buffer level deeper than others, and in r30e the registers
behind one of them arrived 31 ps after the earliest of that tap. The trim aims every register clock pin of clk at a
band of 25 ps (late arrivals at SS with the 5% derate, 23.8 ps without) round the window's centre, and sizes tree
buffers and register clock gates on the paths of the pins outside it, one size a step and within 45 ps of slew at the
cell's loads, keeping at each step the change that most reduces the pins' summed distance outside the band. The
own check reads the latest late arrival against the earliest early one without derates, which lie about 20 ps apart
at one register, so the band leaves it about 3 ps inside 47 ps. The other macros (the round keys and the hash key) are fed
from the nearest register tree through a buffer, and every macro clock pin has a buffer of its own beside it; the feeds
aim at the centre of the registers' window, and the taps are centred once more after them. The macro clock pin nets are
routed first too.

From the clock port most registers are 9 cells deep: root, arm, repeater, a delay buffer, the tap, a split buffer, a
builder leaf, and the clock gate with its leaf buffer. That is one more than the builder's own tree of r21. In r28 the
latest registers are 10 cells deep, since a larger gate copy may drive a subtree of two levels. Each cell
adds 2 to 3 ps between the early and late arrivals, and trunks of 6 and 7 levels were tried (r22d to r22m): they left
the late arrivals 35 to 37 ps apart once routed, or arm wires of 130 um at 72 ps of slew. The repeater keeps every arm
wire under 70 um, the split buffer keeps a tap's net to six loads, and the delay buffer evens out the taps; each gains
more than the 2 to 3 ps it costs. Clock gates whose registers spread wider than
40 um are copied, one copy for each part of at most 40 um and 64 registers, placed at its centre. A gate's clock pin
loads the free clock as much as four or five registers, so the parts are as large as the slew allows. At 30 um and 48
registers the gates and copies numbered 1,057 (r25a), at 40 um and 64 they number 645, for 0.83 mW less at TT.

=============================== ========================= =====================================================
Budget                          Figure                    Reason
=============================== ========================= =====================================================
insertion delay at SS           at most 350 ps            a BUFx12 tree of this size gives about 300 ps; 331 ps in r28
skew at SS, TT and FF           at most 47 ps             5% of the period; r28 has 44.7, 34.8 and 29.9 ps
clock slew at SS, TT and FF     at most 50 ps             sign-off allows 60 ps at TT; every pin of both trees
hold margin in repair           3 ps over the SDC's 8 ps  the uncertainty is the real margin; 4 ps in the ECO
                                                          stage, on the extraction that sign-off reads
=============================== ========================= =====================================================

The setup budget of a register-to-register path is the period less 28 ps of uncertainty and the 5% derate on both clock
branches beyond their common point, about 10 ps on a 300 ps tree whose branches part near the leaves.

Spare cells
-----------

The layout holds spare cells for fixes in metal. They are generic and serve no change foreseen in the RTL.

- A cluster is 14 LVT cells: 2 INVx1, 2 NAND2x1, 2 NOR2x1, an AND2x2, an OR2x2, an XOR2x1, an AO22x1, a BUFx2, an
  HB1xp67 delay cell, an SDFHx1 scan flop and a TIELOx1 tie cell. They sit in one row, 5.40 um long, 1.46 um2 in all.
- The clusters lie on a 20 um grid, half a pitch off the core centre, so that the trunk root and its arm cells, which
  take the free sites nearest the centre, stay about 10 um from the nearest cluster. A point counts where one row holds
  the whole cluster, 1 um clear of the core edge and of every macro halo. The round-key macros follow the synthesized
  area of the units west of them, so the count follows the RTL. On release 1.7's floorplan it is 42 points: 588 cells
  and 61.2 um2, 0.24% of the core. The west and east columns of points, 2.9 um from the core edge, fall out, which keeps
  the clusters away from the port registers.
- Each cluster's tie cell drives every input of its logic cells and the flop's data input. Every logic output is open.
- The logic spares are placed at their points after global placement, before the chains are stitched, and are fixed and
  dont_touch, so that detailed placement, repair, the tree and fill work round them. The tie nets are dont_touch too.
- The spare flop is left free. Its clock pin joins the free clk net, so the tree builder takes it as one more sink on the
  nearest leaf, and the chains take it like any other register (see Test). An ECO that uses the
  flop therefore does not touch the tree, and the flop stays testable.
- The floorplan and scan check derives the grid again from the settings and the placed macros and counts the clusters by
  point and kind. Every input must be on its cluster's tie net and every output open. Two cases in ``tests/cases/`` (a
  cluster taken out, an input taken off its tie net) must fail it.

The cell ceiling and the held outline leave room for the spares: the 588 cells are 1% of the placed cells, and the core
stays 2.16 um inside the same die.

Metal-only ECO
--------------

A change whose new next states fit the spares is made in metal on the finished layout, by scripts kept outside the
build (they run at commit 80d5198). The patched RTL is synthesized, and the registers whose next state changed are
found by comparing the two netlists.

- The new next state of each changed register must be ``S ? A : D``, with ``S`` a net of the layout or its complement,
  ``D`` the net on the register's D pin, and ``A`` a constant, a net, or the AND of up to three literals, each a net of
  the register's old next-state cone (16 cells deep), true or complemented. Nets outside that cone are not taken, even
  where they carry the same value. The mapper (``scripts/eco_patch.py``) refuses any other change.
- The select takes an AO22, and the literals an AND2, a NAND2, a NOR2, an OR2 or an inverter beside it. Each register
  takes the nearest cluster with free cells, four registers a cluster at most and one NAND2 and inverter pair, because
  a second pair beside the first left pins that the router could not reach.
- The mapper finds the patch by simulation on 4,096 vectors biased bus by bus, and checks the edited netlist on 8,192
  others. Sign-off's equiv and rtl checks of the ECO configuration are the proof.
- Only the changed nets are routed, with every other net held as special wiring, so no neighbour and no trunk wire
  moves. Spares beside a violation that the router leaves are left out, and the patch is mapped again, for up to
  three rounds.

Power grid
----------

Signal routing uses M1 to M7. M8 and M9 carry power only. The grid has M1 and M2 rails, straps on M5 to M7, and an M8 and M9 mesh
under the bumps. Bumps sit on a 50 um lattice over the block, VDD and VSS alternating, and sign-off feeds each rail only at its
bumps. The specification allows 3% of static drop per rail at 1.25 times the peak-workload power, which is 2.4% at the bench's
peak power, or 16.8 mV of the typical corner's 0.7 V. The SRAMs count 1.2 mW per 64x64, 1.6 mW per 128x64 and 3.5 mW per 64x256
macro, 17.5 mW for the twelve.

=========== =========== =========== ==================================================================
Layer       Width (um)  Pitch (um)  Role
=========== =========== =========== ==================================================================
M1, M2      0.018       row         rails on every row
M5          0.12        2.16        crosses every macro and joins its M4 supply pins
M6          0.288       4.32        core straps
M7          0.544       8.64        core straps
M8, M9      1.6         6.25        a VDD and a VSS strap in each pitch, centred on every bump line
=========== =========== =========== ==================================================================

The straps follow from the current. At 1.25 times the workload power of r15 (38.5 mW by ``make ir``, the macros at the
specification's figures) each rail carries 55 mA from five bumps, 11 mA a bump. Under its 16 um pad a bump lands on about
three M9 straps of its rail, so each strap carries about 3.7 mA, half each way, falling to nothing over the 25 um to the
middle between bumps. M9 has about 0.36 ohm a square in the extraction rules, 0.22 ohm/um at 1.6 um, so the M9 share of the
drop is about 1.8 mA x 0.22 ohm/um x 25 um / 2 = 5 mV. M8 and the straps below, at the finer pitches, add about as much again
over their short spans, for about 10 mV against 21 mV allowed. ``make ir`` reads 7.1 mV (VDD) and 8.9 mV (VSS) on r15, and
sign-off read 7.8 and 8.7 mV on r09 with the macros' Liberty power added. The macro grid joins every M4 supply pin of each
macro through the M5 straps; the M6 to M7 and M8 to M9 vias use cut pitches of 0.078 and 0.114 um, which the deck's spacing
rules need.

Test
----

- 16 scan chains whose lengths differ by at most one (1,035 or 1,036 flops in release 1.7, spare flops included), shifted at
  100 MHz from the south-edge pins. They are stitched by location after placement and stitched again by clock leaf once
  the tree stands, so that a scan input is fed from a flop on the same leaf: in r16 1,146 of 16,500 scan inputs crossed
  leaves, and in r21 the layout has 665 hold cells in all. Clock gates are ICG cells whose test enable is scan_en. The
  reset synchronizer and the TAP are outside the chains.
- The TAP has IDCODE, BYPASS and instructions to start MBIST, read its status and read the drop counter. The counter
  clears in the cycle in which the core takes its copy for the TAP, and a drop in that cycle is the first of the new
  count. MBIST runs a March C- test on the named macros at clk speed, compares in each wrapper, and reports done and one
  fail bit per macro.
- SLVT is at most 25% of instances, LVT is unrestricted.
