# Sign-off configuration of the FlexE slice; the limits are the specification's
include = "signoff/flexe_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/flexe_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/flexe_slice/base/6_final.odb"
gds = "build/flow/results/asap7/flexe_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flexe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flexe_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/flexe_slice_capture.sdc"]

# Scan capture runs both functional trees from scan_clk, so the paths between the core and APB
# trees are timed as synchronous paths in this mode only.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and enter through two-flop reset synchronizers"

# test ports
# The functional mode leaves half the core cycle outside the chain ends, so they stay timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

# In the test modes the tester and chip-level scan routing take half the 10 ns cycle on each side.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
