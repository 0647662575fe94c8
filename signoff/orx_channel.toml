include = "signoff/orx_channel.limits.toml"
design = "designs/orx_channel.json"

[files]
synth = "build/orx_channel/synth.v"
odb = "build/orx_channel/final.odb"
gds = "build/orx_channel/final.gds"

# Workload power at the typical corner, a goal of our own set from the
# 14.65 mW of release 1.2
[[goal]]
figure = "power_mw"
max = 11.0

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
sdc = ["constraints/orx_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orx_channel_shift.sdc"]

# Port budgets, derived from the top's in the functional constraints
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.6, 3.8]              # source-synchronous, as at the top
against = "pin"

[[timing.port]]
name = "cfg_we"
modes = ["func"]
input_ns = [0.0, 2.0]              # held by the handshake, bounded at the top

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "dump_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "start_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The partition's own directed testbench: cycle-exact dumps against the model,
# an overrun, stops and restarts, search bins and RAM access at the port
[[extra_bench]]
top = "orx_channel_tb"
files = [
  "rtl/orx_ch_cfg.sv",
  "rtl/orx_ch_code_gen.sv",
  "rtl/orx_ch_corr_bank.sv",
  "rtl/orx_ch_correlator.sv",
  "rtl/orx_ch_dc_agc.sv",
  "rtl/orx_ch_dll.sv",
  "rtl/orx_ch_dump.sv",
  "rtl/orx_ch_integ.sv",
  "rtl/orx_ch_interp.sv",
  "rtl/orx_ch_loop_filter.sv",
  "rtl/orx_ch_nco.sv",
  "rtl/orx_ch_prefix_adder.sv",
  "rtl/orx_ch_reset.sv",
  "rtl/orx_ch_sample_in.sv",
  "rtl/orx_ch_ted.sv",
  "rtl/orx_channel.sv",
  "rtl/orx_clk_gate.sv",
  "rtl/orx_reset_sync.sv",
  "rtl/orx_sram_512x32.sv",
  "rtl/orx_sram_512x64.sv",
  "model/orx_model_pkg.sv",
  "tb/unit/orx_channel_tb.sv"
]
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops before the power grid and chained by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "chan_rst_n"]
modes = ["func"]
reason = "raw global and channel resets into the synchronizers of orx_ch_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "chan_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester drives the resets on clk_scan"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for the whole of each mode"
