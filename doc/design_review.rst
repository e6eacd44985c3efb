Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below has a
failing case, and the plan was corrected before the RTL was written. A second reading of the plan and the requirements found
four more cases (SR-1 to SR-4). Test names are the testbench runs (``+test=NAME``) of ``tb/ide_bridge_tb.sv``.

========= ========================================================= ======== =============================================== ===========================================
Id        Failing case                                              Severity Fix                                             Covered by
========= ========================================================= ======== =============================================== ===========================================
DR-1      A reused slot leaks old bytes: a short line of stream 0   high     Every store writes the whole valid word from    ``merge`` (all 64 slots filled on one
          in a slot that held a full stream 3 line is sent with              the open-line flops; the packer forces invalid  stream, then a short store on another that
          stream 3's bytes under stream 0's key.                             bytes to zero.                                  closes on timeout)
DR-2      Mask-ahead jobs stall or deadlock back-to-back lines of   high     Masks belong to lines: a line without a         ``one_stream`` (200 lines, watchdog),
          one stream, or cost 37 to 43 cycles a line.                        carried mask runs (J0(c), J0(c+1)) and carries  ``workload`` (FIGURE line_cycles)
                                                                             c+1; two keystream buffers in the packer.
DR-3      Masks for the wrong counters once several lines of a      high     The carried mask is computed from the line's    ``workload`` (every MAC checked); RTL
          stream are queued.                                                 own counter plus one, kept with that counter    assertion on the carried counter
                                                                             and compared when used.
DR-4      A key change overruns the stream's jobs, or H of an       high     KEY, ENABLE 0 and COUNTER wait until the whole  ``config`` (key change in each cycle of the
          earlier key lands after a later one.                               block is empty; packets execute in order.       last jobs, back-to-back key packets)
DR-5      A write to an unkeyed stream deadlocks the queue.         high     Such writes are dropped and counted and never   ``config`` (reset, write to stream 2, then
                                                                             open a line; a disable drains like a key        key it; disable with lines open and queued)
                                                                             change.
DR-6      MBIST in mid-traffic corrupts lines and keys and leaves   high     A start stops the west port and waits until     ``mbist`` (start in mid-traffic, then a
          streams keyed on march data.                                       the block is empty; every stream is unkeyed     store to a stream keyed before)
                                                                             after the run.
DR-7      A store after a fence merges into a line from before it.  high     A fence holds the merger until all its lines    ``fence`` (16 open lines, then stores to
                                                                             have passed the close port.                     each address in each of the next 16 cycles)
DR-8      The second half of a new line misses the CAM.             medium   A new entry is in the CAM for the next compare. ``merge`` (two halves in consecutive
                                                                                                                             cycles), ``workload``
DR-9      Reset and the crossings: ports high at the edge after     medium   Ports gated by the registered core reset; MBIST ``reset``
          rst_n falls; a pending TAP request starts MBIST after              results held in the TAP; a pending request does
          rst_n; a short rst_n reads as done with no fail bits.              not start after rst_n; the TAP sees the core
                                                                             reset and reports the run as aborted.
DR-10     At LANES = 1 a background mask job holds a slot and a     medium   No job runs ahead of its line.                  ``latency`` (line sent 0 to 30 cycles after
          lone line takes 55 cycles.                                                                                         the previous line's last beat)
DR-11     The cell estimate was low, so the sizing rule would pick  high     Estimates corrected; the first synthesis counts ``runs/r01_r02_lane_count.rst``
          the wrong lane count.                                              cells by unit and sets LANES.
DR-12     The line store blocks east-west routing.                  medium   The store is flush with the north edge, two     ``runs/r03_r04_placement_and_global_route.rst``
                                                                             columns share a pin channel, buses run south of with its overflow picture
                                                                             it.
SR-1      A store right after a KEY packet is dropped, because the  high     The merger takes nothing behind a KEY packet    ``config`` (KEY for idle stream 3, then a
          stream is unkeyed while H is computed.                             until the stream is keyed again.                store in the next transfer)
SR-2      A line opened after a fence closes before the fence's     high     All closes pass one close port in decision      ``fence`` (eight partial lines, a fence, a
          own lines and takes a lower counter.                               order; a fence holds the merger until its lines new line at X filled in the next two cycles)
                                                                             have passed it.
SR-3      A long east stall lets a later mask job overwrite the     high     A mask job issues only while its stream         ``one_stream`` (east_ready low for about 45
          carried mask that a waiting line still needs.                      carries no unused mask.                         cycles with line c+1 in the port); the
                                                                                                                             pipeline model in ``model.rst``
SR-4      rst_n changes east_valid and west_ready asynchronously    medium   The synchronizer output passes two clk          ``reset`` (ports sampled just before and
          into running neighbours.                                           registers before it gates the ports and resets  after each edge)
                                                                             the core.
========= ========================================================= ======== =============================================== ===========================================

Clock tree of equal shares
--------------------------

The plan for a clock tree whose taps serve equal shares of the registers was read before its first trial by a
reviewer who had the requirements and the planned clocking section only, once with a star trunk (CR) and once with a
quadrant trunk (CQ). The trials are recorded in ``runs/r29_equal_share_trees.rst``. No trial met the goals, and the
tree of release 1.3 stays, so the plan's section was not taken into ``doc/spec.rst``.

========= ========================================================= ======== =============================================================== ===================
Id        Failing case                                              Severity Outcome                                                         Covered by
========= ========================================================= ======== =============================================================== ===================
CR-1      Tap sizes span 6 to 12 ps at a tap's load, less than the  high     Confirmed: sized taps left arms and taps 10 to 30 ps apart; the r29a, r29e
          16 ps between a 20 um and a 128 um arm.                            star's repeaters were sized too and then drove the routed wires
                                                                             at 81 ps.
CR-2      Equal shares do not give equal depth: a tap of 36 clock   high     Confirmed as a split level or levels of one load under some     r29g, r29k, r29l
          pins gets one builder level, one of 234 gets three.                taps (r29g tap 1, r29k tap 3); not fixed by the trials.
CR-3      The root's best point lies on the round-key macros, so    medium   The root stands on the nearest row (100.8, 69.4 um); its        r29a to r29j
          the longest arm is about 135 um.                                   longest arm was 123 to 147 um.
CR-4      A 10 ps store lead is about 6 ps at FF and cannot give 50 high     Confirmed: with the lead, 110 cells still pad paths into the    r29c, r29m
          ps of macro hold without delay cells.                              store (r29m).
CR-5      The 300 ps and 40 ps budgets have no margin on the plan's medium   Confirmed: no trial met both; the best were 280.2 ps and 44.9   r29f, r29g
          own figures.                                                       ps, in different trials.
CR-6      The ECO move could put a gated register on a free clock.  high     No fault: the move takes loads only from free-clock leaves to   r28 (equivalence),
                                                                             free-clock leaves (ECO stage, since r25m); the plan's text was  r29a to r29j
                                                                             loose.
CR-7      Two taps may differ by 11.6% although each is within 6%.  low      The bound is per tap: the cut gave -2.6% to +2.0%.              r29a to r29l
CR-8      The regions' size and layout do not follow from the cut   low      Regions taken from the cut on r28's placement; the east region  r29a
          on the real density.                                               came out 87 x 74 um.
CR-9      The store tap's centre falls on a macro column.           low      It stands on the nearest row, as in r28.                        r29a to r29j
CQ-1      The quadrant trunk's stage delays are below the cells'    high     Tap inputs switched at 104 to 140 ps, about 25 ps before the    r29b
          tables, so 300 ps does not close.                                  star's; insertion 312.8 ps with the east taps late.
CQ-2      The first two cuts give strips, not four quarters, on     medium   Confirmed: the east quarter spans x 111 to 225 um and its arm   r29b
          this aspect ratio.                                                 drove the east taps across the line store.
CQ-3      Root, an arm cell and the store tap land on macros.       medium   Each stands on the nearest row; the east arm stood at the       r29b
                                                                             store's west edge.
CQ-4      The store tap cannot be held to a 10 ps lead with its     high     It got delay buffers (one at most) and its window still lay up  r29c, r29e
          size alone.                                                        to 20 ps from the aim.
CQ-5      Even at 10 ps the lead leaves hold cells at the store's   medium   Confirmed (CR-4). A store tap beside the writers' taps on one   r29b, r29m
          inputs.                                                            arm took the cells to 18.
CQ-6      Tap sizes cannot absorb a builder level between taps.     high     Confirmed (CR-2).                                               r29g, r29k
CQ-7      The share bound does not hold between two taps.           low      As CR-7.                                                        r29a to r29l
CQ-8      Centring on the median does not bound the west registers  low      West inputs took 352 to 434 cells in every trial.               r29a to r29n
          against the mean.
========= ========================================================= ======== =============================================================== ===================

Spare cells and a metal-only ECO
--------------------------------

The design review of the plan for release 1.5's spare cells and release 1.6's metal-only ECO found the cases below
before the first script, and the plan was corrected for each.

========= ========================================================= ======== =============================================== ===========================================
Id        Failing case                                              Severity Fix                                             Covered by
========= ========================================================= ======== =============================================== ===========================================
EC-1      The ECO's configuration cannot name its own netlist or    high     The bump sources moved to                       ``signoff/ide_bridge_eco.toml`` names the
          layout: it would include the layout configuration, whose           ``signoff/ide_bridge.bumps.toml`` and the modes patched copy's netlist, the ECO's DEF and
          files are release 1.5's, and an included file cannot be            and crossings to ``ide_bridge.common.toml``,    GDS and ``build/metal_eco/src/design.json``;
          overridden, so frozen would compare release 1.5 with               which both configurations include; each names   r32's ECO run: frozen against the saved
          itself and equivalence of the drop counter would fail.             its own files and design file.                  release 1.5 database and equivalence with
                                                                                                                             the patched copy both pass (r30e's run had
                                                                                                                             failed equivalence on bit 0, the patch's
                                                                                                                             fault, fixed in b59b5f1)
EC-2      The router moves neighbouring wires and clock trunks      medium   The changed nets are routed with every other    r32's ECO: 61,010 nets held and spliced
          whatever their wire type, so a moved trunk could fail the          net held as special wiring in a scratch DEF     back unchanged, frozen's clock_tree and
          own clock checks, which read only the base.                        and spliced back; a goal bounds nets_rerouted;  base_layers items pass, 51 nets rerouted
                                                                             the own checks run on the ECO's layout too.     against the goal of 51, and the own clock,
                                                                                                                             scan and reset checks pass on the ECO layout
EC-3      A TAP reset after the core's copy loses the copy's drops  medium   ``doc/interface.rst`` states that a TAP reset   the ECO bench's reset run with
          in release 1.6, where release 1.5 returns them at the              between the copy and the DR scan discards the   ``+drops_clear``, case ``drops_tap_reset``,
          next read.                                                         copy and, in release 1.6, its drops.            in r32's ECO bench check
========= ========================================================= ======== =============================================== ===========================================
