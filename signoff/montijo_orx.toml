include = "signoff/montijo_orx.limits.toml"
design = "design.json"

[files]
synth = "build/montijo_orx/synth.v"
odb = "build/montijo_orx/final.odb"
gds = "build/montijo_orx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/montijo_orx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/montijo_orx_shift.sdc"]

# The scan ports in func, which the tester uses in shift only
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The channel partition, hardened once and placed four times
[[macro]]
name = "orx_channel"
lef = "build/orx_channel/orx_channel.lef"
gds = "build/orx_channel/final.gds"
lib = { slow = "build/orx_channel/orx_channel_slow.lib", typical = "build/orx_channel/orx_channel_typ.lib", fast = "build/orx_channel/orx_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops before the power grid and chained by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "raw global reset into the synchronizers of clk_core, the clk_adcN slices and the partitions"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester drives rst_n on clk_scan"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for the whole of each mode"
