Lane count from the first synthesis (r01, r02)
===============================================

The plan sets the lane count from the first synthesis: 1 or 2, whichever comes nearest 50,000 placed cells. We synthesized and
placed the full RTL of commit 96998bf twice, once with ``LANES = 2`` (r01) and once with the package edited to ``LANES = 1``
(r02), with the flow of that commit, through detailed placement at the slow corner.

=================== ============== ============== ==================================================
Unit                LANES = 2      LANES = 1      Plan estimate (cells)
=================== ============== ============== ==================================================
u_sequencer         12,912         12,851         16,000 with the per-slot table
u_engine            10,949         4,943          6,000 a lane and 3,000 shared
u_ghash             10,170         9,289          9,000
u_packer            9,337          7,627          4,000
u_merger, u_west    8,622          8,659          6,000
u_key_unit          3,151          3,211          3,000
u_line_store        1,796          1,780          part of test, 4,000
u_test, u_reset     714            710            part of test
top level           6,054          5,234          repair buffers
placed cells        63,705         54,304         about 57,000 and 51,000 logic cells
synthesized cells   59,900         50,716
setup WNS (ps)      0.0            0.0            placement parasitics, SS
=================== ============== ============== ==================================================

One lane comes nearest 50,000 placed cells, so the package now sets ``LANES = 1``. At one lane the bench measures 70 cycles a line
and a latency of 34 cycles (bench on the RTL of da9003a with the package at one lane), within the specification's 70 / LANES and 40.

Two units came out far from the plan, and we looked at both before moving the lane count:

- The packer is about twice its estimate. It holds two 512-bit line buffers with the plaintext into which the keystream is
  XORed, three 96-bit tag-mask entries, the header fields of two lines and the 256-bit east port register, about 1,700 flops,
  with their clock gates and byte multiplexers. The plan's 4,000 counted one buffer.
- The merger and west port are 8,600 against 6,000. The port register with its skid entry (two 342-bit transfers), the 16
  open-line entries of 135 bits and the 360-bit line-store write register account for about 3,500 flops alone.

Neither count was padded or trimmed to reach the target. The placed counts exclude 2,797 (r01) and 2,579 (r02) tap cells, as
sign-off's placed_cells does. Clock-tree, hold and repair buffers will add to them after the tree.
