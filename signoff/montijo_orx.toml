include = "signoff/montijo_orx.limits.toml"
design = "design.json"

[files]
synth = "build/montijo_orx/synth.v"
odb = "build/montijo_orx/final.odb"
gds = "build/montijo_orx/final.gds"

# Workload power at the typical corner for the block with its four
# partitions, a goal of our own set from the 81.00 mW of release 1.2
[[goal]]
figure = "power_mw"
max = 60.0

# The kit's own standard-cell Liberty (libs.ref), in place of the older
# copies in the flow platform that sign-off reads by default. The flow's
# repairs and the flat timing read the same views. The RAM views are the
# platform's, whose tables equal the kit's.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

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

# Crossings between clk_core and each clk_adcN
[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_cfg_cdc.acknowledge", "g_slice[*].u_cfg_cdc.request", "g_slice[*].u_chan_ctrl.start_toggle", "g_slice[*].u_chan_ctrl.stop_toggle", "g_slice[*].u_dump_fifo.g_sync[*].u_read_to_write.d", "g_slice[*].u_dump_fifo.g_sync[*].u_write_to_read.d", "u_chan*.stat_int_toggle", "u_chan*.stat_running"]
reason = "configuration handshake request and acknowledge, start and stop toggles, Gray-coded FIFO pointers, and the partition's integration-end toggle and running flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
to = ["u_cmd_parser.read_value"]
reason = "read data held in clk_adcN from the access until the next one, taken in clk_core after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["g_slice[*].u_dump_fifo.g_word[*].word_q"]
to = ["g_slice[*].fifo_data", "g_slice[*].fifo_last"]
reason = "dump FIFO storage written in clk_adcN and taken into the clk_core output register only below the synchronized write pointer; the output register is named by the slice's net that it drives into the word buffer"

[[crossing]]
scheme = "other"
from = ["g_slice[*].u_cfg_cdc.cfg_we", "cfg_wdata", "cfg_addr"]
to = ["u_chan*.cfg_we", "u_chan*.cfg_wdata", "u_chan*.cfg_addr"]
reason = "access held in clk_core from the request until the acknowledge; the partition takes it on cfg_en, which the clk_adcN half of the handshake raises from the synchronized request, inside the hardened block where this check cannot see"

[[crossing]]
scheme = "other"
from = ["g_slice[*].u_chan_ctrl.run", "rst_n"]
to = ["u_chan*.chan_rst_n", "u_chan*.rst_n"]
modes = ["func"]
reason = "raw resets into the partition, which synchronizes both in orx_ch_reset; the partition's own crossing check covers them"

[[crossing]]
scheme = "reset"
from = ["g_slice[*].u_chan_ctrl.run"]
modes = ["func"]
reason = "the run bit asserts a channel's reset at once; the top's clk_adcN slice synchronizes its release"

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
