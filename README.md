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

<img src="doc/images/montijo_orx_final.png" alt="montijo_orx routed" width="300">

The routed top of run `signoff-top-6` (drawn by `scripts/layout_picture.tcl`):
four partition strips on the west and the east region with the measurement
buffer. `doc/images/montijo_orx_final_clocks.png` shows its clock nets alone.

## Status

The design is **not signed off**. The partition `orx_channel` gives
**SIGNOFF PASS** (run `signoff-partition-6`, 30 checks, at commits 144ff38
and 916d00f on the layout built at f9a8e39). The top `montijo_orx` (run
`signoff-top-6`, built with the flow of 144ff38, judged at 1b0a0d3) passes 29
checks and misses setup at the slow corner by 0.366 ns at 6 endpoints, on the
formatter's pop to the word buffers across the east region (open on its
pending row). Its clocks check failed only on two pending rows for a slew miss
that the build fixed (118.1 ps against 150); with the rows removed,
`signoff run --only clocks` on the same database passes. DRC, LVS, antenna,
grid, IR drop, electrical limits, hold, port skew, crossings, bench, coverage,
mutants, gate-level simulation, levels and goals pass. Flat timing across the
levels meets every clock limit and misses only setup, on the same path. Each
miss stands in `signoff/pending` with its figure and cause.

| Level | Die (um) | Core (um) |
|---|---|---|
| `orx_channel` | 1,780.00 x 646.38 | 1,775.04 x 638.82 at (2.40, 3.78) |
| `montijo_orx` | 2,251.20 x 2,683.80 | 2,246.40 x 2,676.24 at (2.40, 3.78) |

## Targets and results

Figures come from the runs named, at the commit whose flow built them
(`runs/index.rst` has the table of runs and a record of each run that decided
something). Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, hold at the fast corner (1.32 V, -40 C).
Sign-off figures are the `signoff` command's own. Flat figures are
`make flat-timing`'s, on both levels' final netlists with the flow's SPEF at
nominal capacitance.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Samples accepted per sample cycle | 2.0 | 2.0 | `signoff-top-6`, 144ff38 |
| Correlations per integration dump | 24 to 40 | 24 | `signoff-top-6`, 144ff38 |
| Restart to first valid measurement | 2 integrations | 1.327 (RTL), 1.316 to 1.375 at gate level | `signoff-top-6`, 144ff38 |
| Stop/restart run length | under 100,000 cycles | 19,887 | `signoff-top-6`, 144ff38 |
| Line and branch coverage, partition | 90% each | 98.4% / 97.6% | `signoff-partition-6`, 916d00f |
| Line and branch coverage, top | 90% each | 96.3% / 92.5% | `signoff-top-6`, 144ff38 |
| Mutants caught, all / control | 85% / 70% | 90% / 95% (partition, both benches), 93.3% / 85% (top) | `signoff-partition-6`, 916d00f; `signoff-top-6`, 144ff38 |
| Mutants caught by the main bench alone (the release count), partition | 85% / 70% | **83.3%** / 95% | `runs/mutants.rst`, e7223ec |
| Partition setup, hold | >= 0 | +0.266 / +0.056 ns | `signoff-partition-6`, 916d00f |
| Partition recovery, removal (both modes) | >= 0 | +2.805 / +0.237 ns | `signoff-partition-5`, f9a8e39 |
| Insertion delay inside the partition | 2.7 ns | 1.81 ns (sign-off), 1.85 ns (flat) | `signoff-partition-6`, 916d00f; flat on `signoff-top-6`, 144ff38 |
| Skew inside the partition | 0.35 ns planned | 0.29 ns | `signoff-partition-6`, 916d00f |
| Partition DRC, LVS | clean | clean | `signoff-partition-6`, 916d00f |
| Top setup, slow | >= 0 | **-0.366 ns** (6 endpoints) | `signoff-top-6`, 144ff38 |
| Top hold, both modes | >= 0 | +0.066 ns (fast) | `signoff-top-6`, 144ff38 |
| Setup across the hierarchy | >= 0 | **-0.092 ns** | flat on `signoff-top-6`, 144ff38 |
| Hold across the hierarchy | >= 0 | +0.046 ns (func, fast), +0.046 ns (shift, fast) | flat on `signoff-top-6`, 144ff38 |
| Recovery, removal across the hierarchy | >= 0 | +0.898 / +0.304 ns | flat on `signoff-top-6`, 144ff38 |
| Reset release within one cycle (slow), removal (fast), every tree | >= 0 | +2.975 / +0.304 ns | `runs/reset-timing.rst`, flat on `signoff-top-6`, 144ff38 |
| Insertion from block pin to flop | 4.6 ns | 2.71 ns (func), 3.89 ns (clk_scan, shift) | flat on `signoff-top-6`, 144ff38 |
| Skew per domain | 0.6 ns | 0.36 to 0.43 ns (clk_adcN), 0.49 ns (clk_core), 0.599 ns (clk_scan) | flat on `signoff-top-6`, 144ff38 |
| Port skew at port registers (sign-off) | sign-off's bar | met (0.340 ns worst) | `signoff-top-6`, 144ff38 |
| Clock slew at registers (sign-off), typical | 150 ps | 118.1 ps (top), 78.5 ps (partition) | `signoff-top-6`, 144ff38; `signoff-partition-6`, 916d00f |
| Static IR drop per rail, summed over the levels | 2.5% | 0.325% (VDD), 0.154% (VSS) | `make ir-levels` on `signoff-partition-6`, 916d00f and `signoff-top-6`, 144ff38 |
| Partition utilization | 53% starting | 53.1% at placement, 57.3% final | placement at fca2616 (runs table); `signoff-partition-6`, 916d00f |
| Top utilization, east region | 54% starting | 54.1% at placement, 69.0% final | `place-top`, 7067513; `make utilization` on `signoff-top-6`, 144ff38 |
| Plain channel between partitions | 30 um at most | 22.68 um | `make utilization` on `signoff-top-6`, 144ff38 |
| Antenna diode on every partition input | every input | 75 of 75 | `make check-diodes` on `signoff-partition-6`, 916d00f |
| Antennas by the kit deck made strict, top GDS | 200 (220 may stand) | 204.8, one net inside the partition, none across its edge | `make check-antenna-strict` on `signoff-top-6`, 144ff38 |
| Partition Liberty against its own timing | 30 ps | within 30 ps at every corner | `make check-liberty` on `signoff-partition-6`, 916d00f |
| Scan shift through every chain, four-state check | pass | pass (25 chains) | `make scan-shift xcheck` on `signoff-top-6`, 144ff38 |
| Top DRC, LVS | clean | clean | `signoff-top-6`, 144ff38 |
| Power, `test=workload`, typical | | 14.65 mW a partition, 80.28 mW the top with four | `signoff-partition-6`, 916d00f; `signoff-top-6`, 144ff38 |

Figures in bold miss their limit. The top's flat and sign-off figures rest on
the partition's abstract and its final SPEF, not on a typical-only model.

Closed: throughput, stop/restart (RTL and gate level), coverage and mutants
in a full run, the whole partition, the top's hold in both modes, clock
slew, port skew, every flat skew and insertion limit, reset release and
removal, DRC, LVS, grid, IR drop, electrical limits, gate-level simulation,
utilization and channels, the partition-edge diodes and strict antennas, the
partition's Liberty views and the reset tests of each domain alone. Open:
the top's setup on the formatter's pop to the word buffers (sign-off and
flat), the partition's mutant bar when the main bench alone counts
(`runs/mutants.rst`), the exact first cycle of a channel access after a
restart, and the antenna gap at the partition edge that sign-off cannot see
(`signoff/pending`, a `tool:` row). `doc/floorplan.rst` (Open points) gives
the next fixes.

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which is the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3,
and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: the locked limits, the design files, the twelve testbench runs, coverage and the mutation check at both levels, the unit testbench of the front end, then the partition flow through placement with the floorplan check and early sign-off at both levels |
| `make test` | the locked limits, testbench, coverage and mutants at both levels, and the unit testbench |
| `make` | both levels to GDS, their abstracts, and the hand-off views in `build/handoff/LEVEL` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC of each mode, routed database, and a manifest) |
| `make -j 3 signoff` | every level from a clean checkout to GDS, the full sign-off run of each (the partition's while the top is built), then the project's own checks below; fails at the end if any failed |
| `make xcheck scan-shift` | the four-state reset check (Icarus) and the scan shift simulation through every chain |
| `make flat-timing` | timing across the hierarchy on the final netlists and SPEF, with the reset timing reports |
| `make utilization ir-levels` | utilization by region and channel widths; IR drop per rail summed over the levels |
| `make check-diodes check-liberty` | an antenna diode beside every partition input pin; the partition's Liberty views against its own timing at every corner |
| `make check-antenna-strict` | the kit's antenna deck made strict at run time (a driver joined only on a higher metal counts for nothing) on the top's GDS, which sign-off's check cannot replace across the partition edge; about 25 minutes |
| `make reset-timing RUN=... COMMIT=...` | regenerates `runs/reset-timing.rst` from the last flat timing |
| `make pictures` | the layout pictures in `doc/images` |

Each of the project's checks has a `-bad` twin that runs it on an input it
must reject (`make flat-timing-bad` and so on). Build output goes to
`build/`, which may be a link to a cache folder. Every stage saves a
database, and a stage runs again only when the content of its inputs changes.
The partition's stages run at 4 threads (`THREADS`) and the top's at 8
(`THREADS_montijo_orx`). The count is part of each stage's hash, so a run
repeats exactly, and another count rebuilds the level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model of a channel |
| `tb/` | top testbench (`montijo_orx_tb`) and unit testbenches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration, locked limits and pending items of each level |
| `scripts/` | the project's own checks (floorplan, utilization, four-state, scan shift, flat timing, IR over the levels, input diodes, Liberty views, exception endpoints, pictures) and the hand-off rules |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures, reset timing excerpts |
| `tests/` | inputs that the project's own checks are tested on |

## Release 1.0

Not made yet. The release run (`make signoff` from a clean checkout, then
`signoff run --release` at each level) follows once closure has landed.
