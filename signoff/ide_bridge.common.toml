# MODES
[[mode]]
name = "func"
sdc = ["constraints/ide_bridge.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ide_bridge.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ide_bridge.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ide_bridge.sdc"]

# SCAN PORTS OUTSIDE SHIFT
# The scan pins carry no data outside shift. They are held there to the core ports' budgets at clk speed, which is stricter
# than the tester needs and takes no exception.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so that the tester drives the core reset directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP reset is released while TMS is high or TCK is stopped, when every TAP register already loads its reset value. The synchronizers that it clears absorb a late release in their first stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.start_request", "u_test.drops_request"]
reason = "MBIST start and drop-count requests from the TAP, each held until the core's answer returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_mbist.run_busy", "u_test.u_mbist.run_done", "u_test.drops_ack", "u_reset.core_rst"]
reason = "MBIST busy and done, the drop-count acknowledge and the core reset, each a level seen by the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_test.start_mask"]
reason = "macro mask, held with the start request and loaded when the synchronized request starts a run"

[[crossing]]
scheme = "qualified"
from = ["u_test.u_mbist.run_fail"]
reason = "fail bits, held from done until the next start and taken by the TAP once it sees done"

[[crossing]]
scheme = "qualified"
from = ["u_test.drops_copy"]
reason = "drop-count copy, held from the acknowledge until the next request and taken by the TAP once it sees the acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by placement in the layout"
