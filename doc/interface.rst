Interface of ide_bridge
=======================

ide_bridge sits between the transaction layer (west) and the link layer's TLP path (east) of one CXL x16 root port. It takes
posted MMIO writes and configuration packets on one valid/ready channel, merges the writes into 64-byte lines, encrypts and
authenticates each line with AES-256-GCM under its stream's key, and sends each line east as one packet of four 256-bit beats.
This note gives what is seen at the ports and registers, fully enough to verify from.

Ports
-----

Every west and east signal is sampled on the rising edge of ``clk``. JTAG signals belong to ``jtag_tck``.

=================== ===== ====== ==============================================================
Port                Dir   Width  Meaning
=================== ===== ====== ==============================================================
clk                 in    1      core clock, 1.0625 GHz (10 ns in scan shift)
rst_n               in    1      reset, asserted low, asynchronous assertion
west_valid          in    1      a transfer is offered
west_ready          out   1      the bridge takes the transfer in this cycle if west_valid is high
west_data           in    256    store data, or a configuration argument
west_byte_en        in    32     byte enables of a store
west_line_addr      in    46     line address (byte address bits 51 to 6); opcode of a configuration packet
west_half           in    1      32-byte half of the line that a store writes
west_stream         in    3      stream ID
west_config         in    1      the transfer is a configuration packet
east_valid          out   1      a beat is offered
east_ready          in    1      the link layer takes the beat in this cycle if east_valid is high
east_data           out   256    beat data
east_first          out   1      the beat is the first of a packet (header)
east_last           out   1      the beat is the last of a packet (MAC)
jtag_tck            in    1      test clock, 50 MHz, asynchronous to clk
jtag_tms            in    1      TAP mode select
jtag_tdi            in    1      TAP data in
jtag_tdo            out   1      TAP data out, changes on the falling edge of jtag_tck
jtag_trst_n         in    1      TAP reset, asserted low, asynchronous
scan_en             in    1      scan shift enable
test_mode           in    1      scan test mode
scan_in             in    16     scan chain inputs
scan_out            out   16     scan chain outputs
=================== ===== ====== ==============================================================

A transfer happens in a cycle in which both valid and ready are high. The bridge never makes ``west_ready`` depend on
``west_valid`` in the same cycle, and never lowers ``east_valid`` or changes ``east_data``, ``east_first`` or ``east_last`` while
a beat waits for ``east_ready``. ``test_mode`` and ``scan_en`` are low in functional operation.

Byte order
----------

The channel carries bytes. Byte *b* of a 256-bit beat is in bits ``8b+7`` to ``8b``. A store with ``west_half`` = *h* writes line
bytes ``32h`` to ``32h+31``: line byte ``32h+b`` comes from ``west_data[8b+7:8b]`` when ``west_byte_en[b]`` is high. AES and GCM
take their blocks as byte strings in this order, so byte *n* of a 16-byte block is the *n*-th byte of the string, as in the AES
and GCM standards.

West channel
------------

A transfer with ``west_config`` low is a store. A transfer with ``west_config`` high is a configuration packet, with its opcode in
``west_line_addr[3:0]`` and its argument in ``west_data``. ``west_stream`` names the stream in both. Transfers take effect in the
order in which they are accepted.

Configuration opcodes
~~~~~~~~~~~~~~~~~~~~~

====== ========= ============================= ==========================================================================
Opcode Name      Argument                      Effect
====== ========= ============================= ==========================================================================
0x1    KEY       ``west_data``: 256-bit key,   Drains, then loads the stream's key, computes its hash subkey H and marks
                 key byte *j* in byte *j*      the stream keyed. Clears the stream's carried tag mask.
0x2    ENABLE    ``west_data[0]``              1: enables the stream at once. 0: drains, then disables the stream.
0x3    COUNTER   ``west_data[63:0]``           Drains, then sets the stream's next invocation counter.
0x4    FENCE     none                          Closes every open line of the stream, oldest first, one a cycle.
0x5    TIMEOUT   ``west_data[15:0]``           Sets the line timeout for every stream, in clk cycles. 0 turns it off.
                                               The new value applies at once to every open line, counted from its open.
others           none                          Accepted and ignored.
====== ========= ============================= ==========================================================================

To drain, the bridge closes every open line of the stream as a fence does, and then waits until no closed line of any stream is
left anywhere in the bridge: the line queue, the keystream engine, GHASH, the packer and the east port register are all empty.
Only then is the change made. For KEY, the bridge then expands the key and computes H, which takes about 50 cycles. No transfer
that follows a configuration packet takes effect before that packet has completed, so a store that follows a KEY packet in the next
transfer is merged under the new key and is not dropped. While a packet waits, ``west_ready`` stays low once the port register is
full. Line timeouts do not fire during a FENCE or a drain. A line whose timeout runs out then closes after the packet
completes.

After reset every stream is disabled and unkeyed, every counter is 0, and the timeout is 256 cycles.

Stores and lines
~~~~~~~~~~~~~~~~

A store is merged only if its stream is enabled and keyed. A store to any other stream is dropped and counted in the drop
counter (16 bits, saturating, readable through the TAP, and cleared when the core takes its copy), whatever its byte
enables. A store with no byte enabled to an enabled
and keyed stream is accepted and has no effect.

The bridge holds up to 16 open lines. A store whose stream and line address match an open line writes its enabled bytes into that
line; later data for a byte replaces earlier data. A store that matches no open line opens a new one, and the store that follows
it in the next cycle already finds it. A line closes:

- when all 64 of its bytes have been written (full),
- on a FENCE of its stream, or on the drain of a KEY, ENABLE 0 or COUNTER packet of its stream,
- on timeout, when at least the timeout and at most the timeout plus 20 cycles have passed since the line was opened,
- on capacity, when a store opens a line while 16 are open: the oldest open line closes first.

Each line closes in exactly one cycle, the close cycle, and the bridge decides at most one close a cycle. A store that arrives
after the close cycle of a line opens a new line with the same address. When a store and the timeout meet on one line in one
cycle, either may win: the store is merged into the old line or opens a new one, and both outcomes are correct.
The bridge has 64 line slots. A line holds one from its open until the packer reads it, and a store that needs a new line
while no slot is free waits.

At its close the line takes its stream's invocation counter, and the counter is incremented by one, modulo 2 to the 64. Lines
leave the east port in the order of their close cycles, over all streams. So each stream's lines leave in counter order, a fenced
line leaves before any line opened after the fence, and a line opened after a close of the same address leaves after it.

East packets
------------

Each closed line leaves as one packet of four beats: header, ciphertext bytes 0 to 31, ciphertext bytes 32 to 63, and the MAC.
With ``east_ready`` high, the first ciphertext beat follows the header in the next cycle. The later beats may follow after a gap:
at LANES = 1 the second ciphertext beat waits for its keystream, and at either lane count the MAC beat waits for GHASH. Beats of
two packets never interleave.

Header beat (``east_first`` high):

================ ======================================================================
Bits             Field
================ ======================================================================
63:0             byte mask: bit *n* is set if line byte *n* was written
109:64           line address
112:110          stream ID
127:113          zero
191:128          invocation counter of the line
223:192          zero
255:224          IDE prefix: ``0x92`` in bits 255:248, zero in 247:227, stream ID in 226:224
================ ======================================================================

Header bytes 0 to 15 (bits 127:0) are the additional authenticated data (AAD).

Ciphertext beats: byte *b* of the first carries ciphertext byte *b*, and of the second ciphertext byte ``32+b``.
MAC beat (``east_last`` high): bytes 0 to 11 carry the 96-bit MAC, and bytes 12 to 31 are zero.

Encryption and authentication
-----------------------------

Each line is one AES-256-GCM message under its stream's key K, as in NIST SP 800-38D, "Recommendation for Block Cipher Modes of
Operation: Galois/Counter Mode (GCM) and GMAC", section 7.1, with:

- IV: 12 bytes, the fixed field followed by the line's invocation counter, each most significant byte first. The fixed field is
  the 32-bit value ``0x8000_0000`` plus the stream ID.
- J0 = IV followed by the 32-bit count 1, and the data blocks use counts 2 to 5.
- Plaintext P: the 64 line bytes, with every byte whose mask bit is clear replaced by zero.
- AAD A: header bytes 0 to 15. Ciphertext C: 64 bytes. The tag length is 96 bits.

So C = P xor E(K, IV||2) ... E(K, IV||5) block by block, S = GHASH_H(A || C || [128]64 || [512]64) with H = E(K, 0^128), and
MAC = MSB96(E(K, J0) xor S).

Throughput and latency
----------------------

========================================================== =========================
Figure                                                     Value
========================================================== =========================
Sustained rate, back-to-back full lines, LANES lanes       one line per 70 / LANES cycles
Latency, west port register to first ciphertext beat       at most 40 cycles (34 planned)
========================================================== =========================

Latency counts from the cycle in which a closing store is in the west port register (the cycle after its transfer) to the cycle
in which the first ciphertext beat is in the east port register (``east_valid`` high with it), with no other line in the bridge.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer on ``clk``, whose output passes through two
more ``clk`` registers before it resets the core and gates ``west_ready`` and ``east_valid``. Both ports therefore change only on
``clk`` edges, and from the second ``clk`` edge after ``rst_n`` falls until the fourth edge after it rises, ``west_ready`` and
``east_valid`` are low and no transfer takes place. A beat or transfer offered in that time is neither taken nor given. The core
reset clears every line, open or in flight, the queue, the engine, the packer, the stream enables, keys, counters, the timeout
and the drop counter. In ``test_mode`` the synchronizer is bypassed.

``jtag_trst_n`` resets the TAP to Test-Logic-Reset and clears its instruction, its MBIST and DROPS requests and its held
results, while Test-Logic-Reset reached with ``jtag_tms`` (five ``jtag_tck`` edges with it high, from any state) loads IDCODE,
cancels an MBIST start still waiting for the core's reset to end and a DROPS copy not yet returned, and keeps the held results.
Either way a run that the core has taken goes on to its end, and neither touches the core. ``jtag_trst_n`` must be released
while ``jtag_tms`` is high or ``jtag_tck`` is stopped, because it clears the TAP without a synchronizer.

Each reset alone leaves the crossings between the two clocks consistent:

- rst_n alone during an MBIST run stops the run. The TAP sees the core reset through a synchronizer, drops its request and
  reports the run as aborted. A request pending in the TAP when rst_n falls does not start a run when rst_n rises.
- jtag_trst_n alone during an MBIST run lets the run finish. Its results are discarded, busy reads 1 until the run has ended,
  and the core behaves as after any MBIST run.

Minimum reset lengths: ``rst_n`` low for at least 4 ``clk`` cycles and 3 ``jtag_tck`` cycles (60 ns at 50 MHz), so that the core
pipeline, the port gating and the TAP's synchronizer all see it. ``jtag_trst_n`` low for at least 1 ``jtag_tck`` cycle and 4
``clk`` cycles. An access in the first cycle after a reset ends is taken normally.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures ``0001``.

=========== ====== ========= ===============================================================================
Instruction Code   DR length Use
=========== ====== ========= ===============================================================================
IDCODE      0001   32        reads ``0x10DE_B001``; selected after reset
MBIST_START 0010   12        captures zeros. Update-DR starts an MBIST run on the macros whose bits are set
STATUS      0011   16        reads the MBIST status
DROPS       0100   17        reads the drop counter
BYPASS      1111   1         bypass; so do all other codes
=========== ====== ========= ===============================================================================

Macro numbering for MBIST: 0 to 7 line data, 8 byte valid, 9 round keys high, 10 round keys low, 11 hash subkeys.

MBIST_START: the 12 bits shifted in name the macros to test (a run with no bit set still drains and unkeys). The request is held
until the core takes it. The core stops taking west transfers, closes every open line and waits until the bridge is empty, as a
drain does, runs a March C- test at ``clk`` speed on the named macros, and reports done with one fail bit per macro. After a run,
every stream is unkeyed and must be keyed again, because the march overwrites round keys, hash subkeys and lines. Stream enables
and counters are kept. A start while busy reads 1 is ignored. A start taken while rst_n holds the core in reset stays pending
and runs once the core leaves reset, unless the TAP reaches Test-Logic-Reset first.

The core starts a run only between transfers, or while a configuration packet is closing its stream's lines, in which case
the run's own drain closes the remaining open lines of every stream, oldest first, and the packet completes after the run (a
KEY then leaves its stream keyed). A packet that waits for the bridge to empty or loads a key completes before the run starts.

STATUS captures, from bit 0: ``done`` (the last run finished), ``busy`` (a start is pending or a run has not ended),
``aborted`` (the last run was stopped by rst_n), one zero bit, then ``fail[11:0]`` in bits 15:4. A run stopped by rst_n leaves
``done`` clear (0x0004). ``busy`` stays set until the core's run has ended, also after jtag_trst_n, and a run has ended once
``busy`` reads 0. At the end of a run ``done`` is set a few ``jtag_tck`` cycles before ``busy`` clears, so STATUS reads 0x0003
for that time. Results stay until the next start or jtag_trst_n.

DROPS: selecting the instruction (Update-IR) asks the core for a copy of the drop counter, and the counter clears when the
core takes its copy. Capture-DR reads ``count[15:0]`` in bits 15:0 and a valid bit in bit 16, which is set once the copy has
arrived. The count has no meaning while the valid bit is clear, and a Capture-DR without a new Update-IR reads the same copy.
Wait at least 8 ``jtag_tck`` cycles after Update-IR (Update-IR to Capture-DR), counted from the rise of rst_n if the core is in
reset at Update-IR.

A drop in the cycle in which the core takes its copy is not in the copy and is the first drop of the new count, so no drop is
lost or counted twice. A counter saturated at 0xFFFF is copied as 0xFFFF and counts again from 0 (or 1, with a drop in that
cycle). rst_n clears the counter and does not touch a copy that the TAP already holds. A TAP reset after the core has taken
its copy and before the DR scan that reads it loses the copy and its drops, so the next read returns only the drops since
that copy.

Scan
----

With ``test_mode`` high the core's registers form 16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz while
``scan_en`` is high. Their lengths differ by at most one (1,035 or 1,036 flops in release 1.7). The reset synchronizer and the
TAP are outside the chains. ASAP7's scan flop has only an inverting output, so a chain may invert the data.
