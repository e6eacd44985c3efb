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
