# Montijo-ORX

Montijo-ORX is a four-channel optical ranging correlator receiver in IHP
SG13G2. Each channel takes two 10-bit photodetector samples per 120 MHz ADC
clock, recovers the chip timing of its partner's 16,384-chip ranging code,
correlates it in 24 correlators at half-chip offsets and dumps every
integration. The top parses command packets, stops and restarts each channel's
clock on its own, moves dumps to the 100 MHz core clock, tags them with a
48-bit satellite time and streams 64-bit records on AXI4-Stream. The channel
partition `orx_channel` is hardened once and placed four times; the top is
`montijo_orx`. Nine SRAMs are used: a code RAM and an integration RAM per
channel and the top's measurement buffer.

![montijo_orx routed](doc/images/montijo_orx_routed.png)

The picture is the routed top (run `route-top`, second routing, in
[runs/](runs/index.rst)), drawn by `scripts/layout_picture.tcl`: four partition
strips on the west, the east region with the measurement buffer on its side,
and the TopMetal1 and TopMetal2 grid.

## Status

The design is **not signed off**. The RTL, reference model and testbench are
complete and pass, with coverage and mutation checks met at both levels. The
partition `orx_channel` is routed to GDS and its full sign-off run passes 25
checks (DRC, LVS, routing, gate-level simulation, equivalence, crossings, IR
drop among them) and misses setup on the register read path by 0.56 ns,
removal in shift by 2 ps, one antenna ratio and one port buffer's load; these
stand in `signoff/pending`. The loop filter's one-cycle update also misses by
about 0.2 ns and needs an RTL change, so the RTL is not frozen. The top
`montijo_orx` has been routed once with no router marker and positive
extracted slack (clk_core +0.257 ns), but with 83 antenna nets open; its
final stage, GDS and sign-off run are open, and so are the figures that
need both levels (flat timing, insertion delay from the block pin, skew per
domain across the levels, IR drop summed over the levels).

## Targets and results

Figures are from the runs named, at the commit given; `runs/index.rst` has the
table of runs and a record of each run that decided something. Slack is at
the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, hold at the fast corner (1.32 V, -40 C). Sign-off figures are the
`signoff` command's own, from its full run of the partition.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Samples accepted per sample cycle | 2.0 | 2.0 | bench `test=workload`, 0c8adb0 |
| Correlations per integration dump | 24 to 40 | 24 | bench `test=workload`, 0c8adb0 |
| Restart to first valid measurement | 2 integrations | 1.317 | bench `test=stop_restart`, 0c8adb0 |
| Stop/restart run length | under 100,000 cycles | 17,873 | bench `test=stop_restart`, 0c8adb0 |
| Line and branch coverage | 90% each | 98.0% / 97.2% (partition), 95.9% / 92.0% (top) | `signoff-partition-2`, 0c8adb0; `mutants`, 4abe67c |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 (partition), 28 / 17 (top) | `mutants`; ca15b51, 5b9507a |
| Partition setup slack, clk_adc 8.333 ns | >= 0 | -0.560 ns (sign-off) | `signoff-partition-2`, 0c8adb0 |
| Partition hold, recovery and removal | >= 0 | -0.002 ns (removal in shift) | `signoff-partition-2`, 0c8adb0 |
| Insertion delay inside the partition | 2.7 ns | 1.80 ns | `signoff-partition-2`, 0c8adb0 |
| Skew inside the partition | 0.6 ns (0.35 planned) | 0.33 ns | `signoff-partition-2`, 0c8adb0 |
| Static IR drop, partition share | 1.5% | 0.054% | `signoff-partition-2`, 0c8adb0 |
| Partition DRC and LVS | clean | clean | `signoff-partition-2`, 0c8adb0 |
| Top setup slack, clk_core / clk_adcN | >= 0 | +0.257 / +0.888 ns routed, own extraction | `route-top`, 7b0c392 |
| Top hold slack | >= 0 | +0.013 ns routed, own extraction | `route-top`, 7b0c392 |
| Partition utilization | 53% | 53.1% at placement | `place-top`, fca2616 |
| Top utilization (east region) | 54% | 54.1% at placement | `place-top`, 7067513 |
| Plain channel between partitions | 30 um at most | 22.68 um | `flow/montijo_orx/setup.tcl` |
| Partition cells (logic, at synthesis) | about 17,000 | 21,046 with 24 correlators | `synth-ncorr`, fca2616 |
| Top cells of its own (logic, at synthesis) | about 10,000 | 17,700 | `route-top`, 683c473 |
| Insertion delay from the block pin 4.6 ns, skew 0.6 ns per domain across levels | | not measured | |
| Static IR drop summed over the levels, 2.5% | | not measured | |

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which is the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3,
and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: the locked limits, the design files, the eleven testbench runs and the mutation check at both levels, then the partition flow through placement with the floorplan check and early sign-off at both levels |
| `make test` | the locked limits, testbench and mutants at both levels only |
| `make xcheck scan-shift` | the four-state reset check (Icarus) and the scan shift simulation through every chain |
| `make flat-timing` | timing across the hierarchy, with the reset timing reports, on the final netlists |
| `make` | synthesis, floorplan and placement of both levels |
| `make pictures` | the layout pictures in `doc/images` |
| `make signoff` | every level from a clean checkout to GDS and the full sign-off run |

Build output goes to `build/`, which may be a link to a cache folder. Every
stage saves a database, and a stage runs again only when the content of its
inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model of a channel |
| `tb/` | top testbench (`montijo_orx_tb`) and unit testbenches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration and locked limits of each level |
| `scripts/` | the project's own checks (floorplan, utilization, four-state, scan shift, flat timing, exception endpoints, pictures) |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs that the project's own checks are tested on |
