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

The routed top of the build `c17b` (drawn by `scripts/layout_picture.tcl`):
four partition strips on the west and the east region with the measurement
buffer. `doc/images/montijo_orx_final_clocks.png` shows its clock nets alone.

## Status

The block is **not signed off**. Release 1.3 (511c6bc) is the last
signed-off build (`runs/release-1.3.rst`).

The build `c17b` (44b244d; the clean build `c17a` of d10862a, resumed at the
top's ECO stage, `runs/port-skew.rst`) is the best routed top of the present
flow. `orx_channel` gives **SIGNOFF PASS** (30 checks) there. At the top
every sign-off check passes except the record of the wire length (2.239 m
against the 2.173 m of `runs/signoff.csv`, whose top figures predate the
time base in three parts):

* setup +0.210 ns (slow), hold +0.004 ns (fast), in both modes;
* port skew 0.259 ns for clk_core (func) and 0.406 ns for clk_scan (shift),
  against 0.5 ns and 1.2 ns. A clean `make signoff` of d10862a had read
  0.611 ns and 1.402 ns. Since 44b244d the ECO's late capture and early
  launch leave the clock of every register on a port path as it is
  (`doc/floorplan.rst`, clock structure).

The project's flat timing of `c17b` fails clock skew: 0.744 ns on clk_core
(func) and on clk_scan (shift) at the slow corner, against the
specification's 0.6 ns per domain. The earliest registers are the 16
`stream_record` registers behind the measurement buffer's output gate,
which takes its clock from a level-1 tree buffer; the latest are the setup
round's late capture registers. Two versions of a skew round on the routed
top could not move those registers and were taken out of the flow again
(`runs/port-skew.rst`). Flat setup (+0.203 ns) and hold pass.

The time base counts in three 16-bit parts with registered carries
(1278cf7); `make time-base-proof` shows that it equals a plain 48-bit count
on every cycle, and the setup miss of `c15a` on its ripple is gone in
`c17b`.

Open (`signoff/pending`):

* `flat-skew-clk-core`, the flat clock skew above.
* `montijo_orx:record:wire_length_um`, the record above.
* `antenna-partition-edge`, a `tool:` row. Sign-off's antenna check does not
  count a partition's own wire behind each pin. Pin areas written into the
  LEF or into the database still pass it with sign-off 1.6d (run record
  *Partition antenna view in the top's sign-off*, sixth trial on `c17a`'s
  top after the ECO's func round). The strict antenna deck on the flat GDS
  stands in (`make check-antenna-strict`).
* `mutant-idle-load` and `mutant-dump-queued`, two survivors of the top's
  mutant draw that the locked testbench does not catch. The top's mutants
  check passes.
* `partition-skew-share`. The partition's clock skew at sign-off is
  0.390 ns, over the plan's 0.35 ns share inside a partition.

Not run on `c17b`: `signoff run --release` at either level, and the
hand-off views.

No ECO patch or script of an earlier layout is kept: every ECO is a stage
of the flow, run by `make`.

| Level | Die (um) | Core (um) |
|---|---|---|
| `orx_channel` | 1,780.00 x 646.38 | 1,775.04 x 638.82 at (2.40, 3.78) |
| `montijo_orx` | 2,251.20 x 2,683.80 | 2,246.40 x 2,676.24 at (2.40, 3.78) |

## Targets and results

Figures come from the builds `c16a` (partition and testbench), `c17b`
(the top's sign-off, flat timing and the project checks of the present flow,
44b244d; the checks after flat timing were run on its databases after its
`make signoff` had been stopped) and `c15a` (clean clone of 1bfd7bb, moved to
182c5a4 before the top's ECO stage; the partition figures it alone gives) and their `make -j 3 signoff`,
as each row's run says (`runs/index.rst` has the table of runs and a record
of each run that decided something). Slack is at the slow corner (1.08 V,
125 C) with 5% OCV and the specification's uncertainty, hold at the fast
corner (1.32 V, -40 C). Sign-off figures are the `signoff` command's own,
on the kit's `libs.ref` Liberty views. Flat figures are `make
flat-timing`'s, on both levels' final netlists with the flow's SPEF scaled
per corner and the kit's Liberty views. The top's flat and sign-off figures
rest on the partition's abstract and its final SPEF, not on a typical-only
model.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Samples accepted per sample cycle | 2.0 | 2.0 | `c16a`, bc3a4d6 | met |
| Correlations per integration dump | 24 to 40 | 24 | `c16a`, bc3a4d6 | met |
| First valid measurement record on `m_axis_meas` after the first edge of the returned clk_adcN | 2 integrations | 1.439 (RTL) | `c16a`, bc3a4d6 | met |
| Stop/restart run length | under 100,000 cycles | 23,951 (RTL) | `c16a`, bc3a4d6 | met |
| Line and branch coverage, partition | 90% each | 99.4% / 97.5% (both benches), 97.8% / 96.1% (main bench alone) | `c16a`, bc3a4d6 | met |
| Line and branch coverage, top | 90% each | 97.3% / 93.1% | `c17b`, 44b244d | met |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% (partition, both benches), 90% / 90% (top) | partition `c16a`, bc3a4d6; top `c17b`, 44b244d | met |
| Mutants caught by the main bench alone (the release count), partition | 85% / 70% | 90% / 95% | `signoff run --release` on `c16a`, bc3a4d6 | met |
| Partition setup, hold | >= 0 | +0.155 / +0.025 ns | `c16a`, bc3a4d6 | met |
| Top setup, slow | >= 0 | +0.210 ns | `c17b`, 44b244d | met |
| Top hold, both modes | >= 0 | +0.004 ns (fast, func and shift) | `c17b`, 44b244d | met |
| Setup, hold across the hierarchy, func | >= 0 | +0.203 ns / +0.108 ns (slow), +0.004 ns hold (fast) | flat on `c17b`, 44b244d | met |
| Hold on every sample port register, flat | >= 0 | +0.250 to +0.568 ns (slow), +0.430 to +0.639 ns (fast), 0 of 84 under | flat on `c17b`, 44b244d | met |
| Hold across the hierarchy, shift | >= 0 | +0.108 (slow) / +0.004 ns (fast) | flat on `c17b`, 44b244d | met |
| Recovery, removal across the hierarchy | >= 0 | +1.278 / +0.265 ns (func), removal +0.172 ns (shift, fast) | flat on `c17b`, 44b244d | met |
| Reset release within one cycle (slow), removal (fast), every tree | >= 0 | +2.610 ns (slow) / +0.265 ns (fast) | `runs/reset-timing.rst`, flat on `c17b`, 44b244d | met |
| Insertion from block pin to flop | 4.6 ns | 3.09 ns (func, clk_adc0), 4.10 ns (clk_scan, shift) | flat on `c17b`, 44b244d | met |
| Insertion delay inside the partition | 2.7 ns | 1.63 ns mean and 1.81 ns latest at the port registers (sign-off), 1.88 ns (flat) | `c15a`, 182c5a4 | met |
| Skew per domain | 0.6 ns | 0.390 to 0.462 ns (clk_adcN), **0.744 ns (clk_core)**, **0.744 ns (clk_scan, shift)** flat, slow; sign-off's `clock_skew_ns` 0.744 ns | flat and sign-off on `c17b`, 44b244d | **missed, open** (`signoff/pending`) |
| Skew inside the partition | 0.35 ns planned | 0.390 ns; the clk_adcN domains' flat skew stays within 0.6 ns | `c17b`, 44b244d | **over the plan's share, open** (`signoff/pending`) |
| Port skew at port registers (sign-off) | 0.5 ns (clk_core, clk_adcN), 1.2 ns (clk_scan) | 0.176 ns (partition); top, slow: 0.259 ns (clk_core, func), 0.069 ns at most (clk_adcN), 0.406 ns (clk_scan, shift) | partition `c15a`, 182c5a4; top `c17b`, 44b244d | met |
| Clock slew at registers (sign-off), typical | 150 ps | 127 ps (partition, `c15a`), 123 ps (top, `c17b`) | `c15a`, 182c5a4; `c17b`, 44b244d | met |
| Fanout (sign-off) | 8 | within 8 at both levels | `c17b`, 44b244d | met |
| Static IR drop per rail, summed over the levels | 2.5% | 0.322% (VDD), 0.088% (VSS) | `make ir-levels` on `c17b`, 44b244d | met |
| Partition utilization | 53% starting | 53.1% at placement, 56.9% final | placement at fca2616 (runs table); `make utilization` on `c17b`, 44b244d | met |
| Top utilization, east region | 54% starting | 54.1% at placement, 70.2% final | `place-top`, 7067513; `make utilization` on `c17b`, 44b244d | met |
| Plain channel between partitions | 30 um at most | 22.68 um | `make utilization` on `c17b`, 44b244d | met |
| Antenna diode on every partition input | every input | 75 of 75 | `make check-diodes` on `c17b`, 44b244d | met |
| Antennas by the kit deck made strict | 200 | no marker on the top's GDS at 200 | `make check-antenna-strict` on `c17b`, 44b244d | met; stands in for the `tool:` row `antenna-partition-edge` |
| Partition Liberty against its own timing | 30 ps | within 30 ps at every corner | `make check-liberty` on `c17b`, 44b244d | met |
| Scan shift through every chain, four-state check | pass | pass, 25 chains | `make scan-shift xcheck` on `c17b`, 44b244d | met |
| DRC, LVS, both levels | clean | clean at both levels | `c17b`, 44b244d | met |
| Sign-off record: main figures within 2% of `runs/signoff.csv` | 2% | partition within (its rows renewed by `signoff run --record`); top wire length 2.2392e+06 um against 2.1732e+06 (3.0% over), top rows not renewed | `c17b`, 44b244d | **top missed, open** (`signoff/pending`) |
| Power, `test=workload`, typical | 11.0 mW a partition, 60.0 mW the block (goals of our own) | 9.69 mW a partition (`c15a`), 48.87 mW the block (`c17b`) | `c15a`, 182c5a4; `c17b`, 44b244d | met |

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which is the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3,
and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: the locked limits, the design files, the twelve testbench runs, coverage and the mutation check at both levels, the unit testbench of the front end, the time base proof, then the partition flow through placement with the floorplan check and early sign-off at both levels |
| `make test` | the locked limits, testbench, coverage and mutants at both levels, the unit testbench, and the time base proof |
| `make` | both levels to GDS, their abstracts, and the hand-off views in `build/handoff/LEVEL` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC of each mode, routed database, and a manifest) |
| `make -j 3 signoff` | every level from a clean checkout to GDS, the full sign-off run of each (the partition's while the top is built), then the project's own checks below; fails at the end if any failed |
| `make time-base-proof` | a proof by induction (Yosys `sat`) that the time base, counted in three parts, equals a plain 48-bit count with the same load and reset on every cycle |
| `make xcheck scan-shift` | the four-state reset check (Icarus) and the scan shift simulation through every chain |
| `make flat-timing` | timing across the hierarchy on the final netlists and SPEF, hold on every register behind each channel's sample port, and the reset timing reports |
| `make utilization ir-levels` | utilization by region and channel widths; IR drop per rail summed over the levels |
| `make check-diodes check-liberty` | an antenna diode beside every partition input pin; the partition's Liberty views against its own timing at every corner |
| `make check-antenna-strict` | the kit's antenna deck made strict at run time (a driver joined only on a higher metal counts for nothing) on the top's GDS, held to the kit's ratio of 200; it also sees the wire that OpenROAD's check leaves out, the partition's own behind each pin and a RAM's behind each input; about 15 minutes |
| `make exceptions` | the endpoints that each timing exception matches, by level and mode, from the final databases into `runs/LEVEL_MODE_exceptions.txt` (part of `make signoff`) |
| `make reset-timing RUN=... COMMIT=...` | regenerates `runs/reset-timing.rst` from the last flat timing |
| `make pictures` | the layout pictures in `doc/images` |
| `make cell-classes` | the top's cells by class and by the stage that added them, with the east region's utilization after each stage (`build/checks/cell_classes.txt`) |
| `make power-groups` | power by group (`report_power`) of each level on the inputs of its sign-off power run (`build/checks/power_groups_LEVEL.txt`) |
| `make load-share` | the share of the workload's clock edges in which each register loads a new value, from the RTL under the testbench (`build/load_share/load_share.tsv`) |
| `make power-record POWER_FROM=...` | workload power by group, unit, register group and clock class from each level's sign-off power run (`build/checks/power_record_LEVEL.txt`) |
| `make stage-power STAGE=cts ACTIVITY_FROM=...` | report_power on one stage's database with a sign-off run's workload activity, to judge a change before routing |

Each of the project's checks has a `-bad` twin that runs it on an input it
must reject (`make flat-timing-bad` and so on). Build output goes to
`build/`, which may be a link to a cache folder. Every stage saves a
database, and a stage runs again only when the content of its inputs changes.
The partition's stages run at 4 threads (`THREADS`) and the top's at 8
(`THREADS_montijo_orx`). The count is part of each stage's hash, and another
count rebuilds the level. At the same count a run repeats exactly: the
release build and `signoff-7` have the same stage databases and netlists,
and their GDS streams differed only in the write dates of their BGNLIB and
BGNSTR records, which the stream carries as zero since 027f3f3, so that the
GDS repeats byte for byte as well (`runs/release-1.1.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model of a channel |
| `tb/` | top testbench (`montijo_orx_tb`) and unit testbenches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration, locked limits and pending items of each level |
| `scripts/` | the project's own checks (floorplan, utilization, four-state, scan shift, flat timing, IR over the levels, input diodes, Liberty views, exception endpoints, pictures), the records of cell classes, power by group, load shares and clock cells, and the hand-off rules |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures, reset timing excerpts |
| `tests/` | inputs that the project's own checks are tested on |

## Earlier releases

Each release was built by `make -j 3 signoff` on a clean clone with an empty
build folder and HOME, and judged by `signoff run --release` at each level.
Their records list the verdicts and figures.

| Release | Commit | Record |
|---|---|---|
| 1.3 | 511c6bc | `runs/release-1.3.rst` |
| 1.2 | 502d635 | `runs/release-1.2.rst` |
| 1.1 | 489206b | `runs/release-1.1.rst` |
| 1.0 (not signed off) | e3e2cf8 | `runs/release-1.0.rst` |
