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

The routed top of the release build `release-1.3` (drawn by
`scripts/layout_picture.tcl`): four partition strips on the west and the east
region with the measurement buffer. `doc/images/montijo_orx_final_clocks.png`
shows its clock nets alone.

## Status

The change after release 1.3 is **not signed off**. It mends a CODE_DATA
access between `start_stop` and the channel reset, writes the exception
endpoint lists from the final databases in `make signoff`, and corrects the
partition's clock tree and the top's ECO (`runs/code-data-stop.rst`). Its
build `c14b` (`make -j 3 signoff` on a clean clone of f3c4159) gives
**SIGNOFF PASS** for `orx_channel` (30 checks) and failed `montijo_orx` on
setup (-0.234 ns on slice 0's time base). The top's setup round of e967d3e,
run on that build's routed top (trial `e1`), brings the top's setup to
+0.089 ns in the flow and flat, but the flat timing then misses func hold
at the slow corner by 0.087 ns on the sample port of channel 2
(`adc2_data[13]` into `u_chan2`), which the top's sign-off, on the
partition's Liberty view, does not see (`signoff/pending`,
`flat-hold-sample-port`). `signoff run --release` on the partition fails
its mutant bar: the main testbench alone catches 25 of 30 (83.3%, bar 85%)
on this RTL's draw. The table of targets below holds release 1.3's figures,
and the section *Build c14b* gives the new build's.

Release 1.3 (commit 511c6bc) is **signed off**. In its release build
`release-1.3` (`make -j 3 signoff` on a clean clone that stayed at that
commit, empty build folder and HOME, `runs/release-1.3.rst`) both levels
give **SIGNOFF PASS** (`orx_channel` 30 checks, `montijo_orx` 31), every
project check passes, flat timing across the hierarchy included, and
`signoff run --release` passes at both levels. Release 1.3 cuts the
workload's power to 9.57 mW a partition (14.65 mW in release 1.2, goal 11.0)
and 48.64 mW for the block (81.00 mW, goal 60.0). Clock gates cover every
register group that loads in few workload cycles, the partition's clock tree
uses smaller buffers and matches its gated branches to its ungated registers
(`runs/power-recovery.rst`), and the partition's loop filter and error
detector are mapped apart in synthesis (`runs/loop-filter-mapping.rst`).
Sign-off now times both levels on the kit's own `libs.ref` Liberty views.
Releases 1.1 (489206b) and 1.2 (502d635) stay buildable as they are.

Open (`signoff/pending`):

* `antenna-partition-edge`, a `tool:` row. Sign-off's antenna check does not
  count a partition's own wire behind each pin. A trial that wrote the wire
  areas into the LEF, three pins inflated far past the rule, still passed it
  with sign-off 1.6d, as did the same areas written into the database of
  `c13b`'s routed top (run record *Partition antenna view in the top's
  sign-off*). The strict antenna deck on the flat GDS stands in
  (`make check-antenna-strict`, no marker in `release-1.3`).
* `mutant-idle-load` and `mutant-dump-queued`. Two of the top's mutant
  survivors lie in logic that the gating reshaped, the idle count's load
  condition (`idle_load`) and the dump unit's `queued` flag under
  `send_word`. The locked testbench does not catch them, and the top's
  mutants check passes at 90% / 85%.
* `partition-skew-share`. The partition's clock skew at sign-off is
  0.390 ns in `c14b` (0.415 ns in release 1.3), over the plan's 0.35 ns
  share inside a partition (0.29 ns in release 1.2). The specification's
  0.6 ns per domain holds in both readings.
* `flat-hold-sample-port`. In `c14b` with the trial `e1`, func hold across
  the hierarchy is -0.087 ns at the slow corner on `adc2_data[13]` into
  `u_chan2` (above).
* `mutant-release-partition`. At the release bar the partition's main
  testbench alone catches 83.3% of this RTL's mutant draw (bar 85%), so
  `signoff run --release` fails on `c14b`'s partition.

| Level | Die (um) | Core (um) |
|---|---|---|
| `orx_channel` | 1,780.00 x 646.38 | 1,775.04 x 638.82 at (2.40, 3.78) |
| `montijo_orx` | 2,251.20 x 2,683.80 | 2,246.40 x 2,676.24 at (2.40, 3.78) |

## Targets and results

Figures come from the release build `release-1.3` at commit 511c6bc unless
the row says otherwise (`runs/index.rst` has the table of runs and a record
of each run that decided something). Slack is at the slow corner (1.08 V,
125 C) with 5% OCV and the specification's uncertainty, hold at the fast
corner (1.32 V, -40 C). Sign-off figures are the `signoff` command's own, on
the kit's `libs.ref` Liberty views (release 1.2 and earlier used the flow
platform's copies). Flat figures are `make flat-timing`'s, on both levels'
final netlists with the flow's SPEF scaled per corner and the kit's Liberty
views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Samples accepted per sample cycle | 2.0 | 2.0 | `release-1.3`, 511c6bc |
| Correlations per integration dump | 24 to 40 | 24 | `release-1.3`, 511c6bc |
| First valid measurement record on `m_axis_meas` after the first edge of the returned clk_adcN | 2 integrations | 1.439 (RTL); 1.327 to 1.375 at gate level with the shorter runs of the release-1.1 bench | `release-1.3`, 511c6bc; `release-1.1`, 489206b |
| Stop/restart run length | under 100,000 cycles | 23,951 (RTL) | `release-1.3`, 511c6bc |
| Line and branch coverage, partition | 90% each | 98.3% / 96.9% | `release-1.3`, 511c6bc |
| Line and branch coverage, top | 90% each | 96.5% / 92.2% | `release-1.3`, 511c6bc |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95% (partition, both benches), 90% / 85% (top) | `release-1.3`, 511c6bc |
| Mutants caught by the main bench alone (the release count), partition | 85% / 70% | 90% / 90% | `signoff run --release`, `release-1.3`, 511c6bc |
| Partition setup, hold | >= 0 | +0.307 / +0.028 ns | `release-1.3`, 511c6bc |
| Top setup, slow | >= 0 | +0.191 ns (sign-off), +0.047 ns (flow) | `release-1.3`, 511c6bc |
| Top hold, both modes | >= 0 | +0.048 ns (fast) | `release-1.3`, 511c6bc |
| Setup, hold across the hierarchy, func | >= 0 | +0.191 / +0.028 ns | flat on `release-1.3`, 511c6bc |
| Hold across the hierarchy, shift | >= 0 | +0.099 (slow) / +0.048 ns (fast) | flat on `release-1.3`, 511c6bc |
| Recovery, removal across the hierarchy | >= 0 | +1.557 / +0.263 ns (func), removal +0.152 ns (shift) | flat on `release-1.3`, 511c6bc |
| Reset release within one cycle (slow), removal (fast), every tree | >= 0 | +1.621 / +0.263 ns | `runs/reset-timing.rst`, flat on `release-1.3`, 511c6bc |
| Insertion from block pin to flop | 4.6 ns | 3.24 ns (func), 4.01 ns (clk_scan, shift) | flat on `release-1.3`, 511c6bc |
| Insertion delay inside the partition | 2.7 ns | 1.70 ns (sign-off), 1.89 ns (flat) | `release-1.3`, 511c6bc |
| Skew per domain | 0.6 ns | 0.415 to 0.469 ns (clk_adcN), 0.500 ns (clk_core), 0.532 ns (clk_scan, shift) flat; 0.528 ns at the top in sign-off | flat and sign-off on `release-1.3`, 511c6bc |
| Skew inside the partition | 0.35 ns planned | 0.415 ns (0.29 ns in `release-1.2`), over the plan's share since the clock gating; the domains' flat skew stays within 0.6 ns, and the reset release keeps +1.621 / +0.263 ns | `release-1.3`, 511c6bc |
| Port skew at port registers (sign-off) | sign-off's bar | met (0.323 ns worst at the top) | `release-1.3`, 511c6bc |
| Clock slew at registers (sign-off), typical | 150 ps | 135 ps (partition), 120 ps (top) | `release-1.3`, 511c6bc |
| Fanout (sign-off) | 8 | within 8 at both levels | `release-1.3`, 511c6bc |
| Static IR drop per rail, summed over the levels | 2.5% | 0.304% (VDD), 0.087% (VSS) | `make ir-levels` on `release-1.3`, 511c6bc |
| Partition utilization | 53% starting | 53.1% at placement, 56.0% final | placement at fca2616 (runs table); `release-1.3`, 511c6bc |
| Top utilization, east region | 54% starting | 54.1% at placement (61.8% in `release-1.1`), 69.4% final (69.8% in `release-1.2`) | `place-top`, 7067513; `make cell-classes` on `release-1.1`, 489206b; `make utilization` on `release-1.3`, 511c6bc |
| Plain channel between partitions | 30 um at most | 22.68 um | `make utilization` on `release-1.3`, 511c6bc |
| Antenna diode on every partition input | every input | 75 of 75 | `make check-diodes` on `release-1.3`, 511c6bc |
| Antennas by the kit deck made strict | 200 | no marker on the top's GDS at 200 | `make check-antenna-strict` on `release-1.3`, 511c6bc |
| Partition Liberty against its own timing | 30 ps | within 30 ps at every corner | `make check-liberty` on `release-1.3`, 511c6bc |
| Scan shift through every chain, four-state check | pass | pass (25 chains) | `make scan-shift xcheck` on `release-1.3`, 511c6bc |
| DRC, LVS, both levels | clean | clean | `release-1.3`, 511c6bc |
| Power, `test=workload`, typical | 11.0 mW a partition, 60.0 mW the block (goals of our own) | 9.57 mW a partition, 48.64 mW the block (14.65 and 81.00 mW in `release-1.2`) | `release-1.3`, 511c6bc |

The top's flat and sign-off figures rest on the partition's abstract and its
final SPEF, not on a typical-only model.

Closed in release 1.3, on top of release 1.2's list: the power goals, by
clock gates from the RTL's load conditions and smaller clock trees; sign-off
on the kit's own Liberty at both levels; the partition's setup on the kit's
views, by mapping its loop filter and error detector apart in synthesis; and
clk_scan's skew in shift with the gated top, by balancing the partitions'
clk_scan pins and centring the east region's taps in the ECO's shift round
(0.532 ns, from 0.640 ns in `c13c`).

Closed in release 1.2, on top of release 1.1's list: the first channel access
after a restart and the stop latency fixed in the interface note and held
by the top testbench at RTL and gate level; every stop and restart request
tested at the ports; GDS streams without date stamps; the antenna areas of
the partition's pins in its LEF; a diode beside every RAM input that logic
drives, with the strict deck held to the kit's 200; and the top's skew,
0.480 ns on clk_core and clk_scan at sign-off against 0.606 ns in
`release-1.1`. The top's setup after the new clock tree is closed in the
ECO by late capture of the start calculation's offset registers and an
earlier clock for the register that launches into them (run record *Setup
into the start calculation after signoff-8*).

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

## Build c14b

`c14b` is `make -j 3 signoff` on a clean clone of f3c4159 with an empty
build folder and HOME (partition 4 threads, top 8). Its top missed setup,
and the setup round of e967d3e was run on its routed top (trial `e1`),
followed by the final stage, the GDS and the top's sign-off and project
checks in a checkout of 440b6d2, which has e967d3e's flow (`runs/code-data-stop.rst`). A clean build
of e967d3e itself was not run.

| Figure | `orx_channel` (`c14b`) | `montijo_orx` (`e1`) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 30 checks | 23 checks passed (DRC and LVS among them) and none failed when the session ended; mutants, gate-level simulation, RTL lint, power, IR, levels, goals and record had not finished |
| `signoff run --release` | FAIL on mutants: main bench alone 83.3% (25 of 30), bar 85%; control 90% | not run |
| Setup, slow / hold, fast (sign-off) | +0.155 / +0.025 ns | +0.089 / +0.048 ns |
| Clock skew, insertion, slew (sign-off) | 0.390 ns, 1.63 ns, 127 ps | clocks check passed (figures not read) |
| Power, `test=workload`, typical | 9.69 mW | not finished (49.08 mW in `c14b`) |
| Coverage, mutants (both benches) | 99.4% / 97.5%, 93.3% / 95% | bench and coverage passed; mutants not finished |
| Flat setup / hold, func | | +0.089 ns / -0.087 ns (slow), +0.025 ns (fast) |
| Flat recovery / removal, func | | +0.918 ns (slow) / +0.274 ns (fast) |
| Flat hold, removal, shift | | +0.125 (slow) / +0.048 ns (fast), removal +0.370 ns |
| Flat skew per domain, slow | | 0.390 to 0.481 ns (clk_adcN), 0.572 ns (clk_core), 0.572 ns (clk_scan, shift) |
| Flat insertion | | 3.21 ns (func), 4.02 ns (clk_scan), 1.88 ns inside a partition |

## Release 1.3

Release 1.3 is commit 511c6bc, built by `make -j 3 signoff` on a clean clone
with an empty build folder and an empty HOME, which stayed at that commit
from start to end, then judged by `signoff run --release` at each level
(`runs/release-1.3.rst`, with the MD5 sums of both levels' `final.gds` and
`final.odb`).

| Run | Verdict |
|---|---|
| `make -j 3 signoff`, `orx_channel` | SIGNOFF PASS, 30 checks |
| `make -j 3 signoff`, `montijo_orx` | SIGNOFF PASS, 31 checks |
| `make -j 3 signoff`, project checks | every check passes |
| `signoff run --release`, `orx_channel` | SIGNOFF PASS, 30 checks (main bench alone: 90% / 90% of mutants) |
| `signoff run --release`, `montijo_orx` | SIGNOFF PASS, 31 checks (main bench alone: 90% / 85% of mutants) |

Workload power at the typical corner from sign-off's power check, before
and after (mW):

| Level | Release 1.2 | Release 1.3 | Goal |
|---|---|---|---|
| `orx_channel`, one partition | 14.65 | 9.57 | 11.0 |
| `orx_channel`, sequential / clock network | 7.71 / 5.32 | 5.30 / 2.60 | |
| `montijo_orx`, the block | 81.00 | 48.64 | 60.0 |
| `montijo_orx`, own cells | 22.41 | 10.35 | |
| `montijo_orx`, own sequential / clock network | 9.44 / 12.26 | 3.04 / 6.63 | |

The hand-off views of both levels were built from the release databases by
`make handoff HANDOFF_AS_BUILT=1` in the release clone.

## Release 1.2

Release 1.2 is commit 502d635, built by `make -j 3 signoff` on a clean clone
with an empty build folder and an empty HOME, then judged by `signoff run
--release` at each level (`runs/release-1.2.rst`). The clone was made at
a3158a7 and moved to d5415d1 before the top's ECO stage and to 502d635 before
the top's sign-off run. These commits differ only in the ECO's clock script,
documents and `signoff/pending`, so every stage ran on the inputs of
502d635, as the stage hashes show.

| Run | Verdict |
|---|---|
| `make -j 3 signoff`, `orx_channel` | SIGNOFF PASS, 30 checks |
| `make -j 3 signoff`, `montijo_orx` | SIGNOFF PASS, 31 checks |
| `make -j 3 signoff`, project checks | every check passes |
| `signoff run --release`, `orx_channel` | SIGNOFF PASS, 30 checks (main bench alone: 90% / 95% of mutants) |
| `signoff run --release`, `montijo_orx` | SIGNOFF PASS, 31 checks |

The hand-off views of both levels were built from the release databases by
`make handoff HANDOFF_AS_BUILT=1` in the release clone.

## Release 1.1

Release 1.1 is commit 489206b, built by `make -j 3 signoff` on a clean clone
with an empty build folder, then judged by `signoff run --release` at each
level (`runs/release-1.1.rst`). Its build inputs equal those of 1768d08, and
every stage database and netlist matched the build `signoff-7` of that
commit. The GDS streams differed from `signoff-7`'s only in their write
dates.

| Run | Verdict |
|---|---|
| `make -j 3 signoff`, `orx_channel` | SIGNOFF PASS, 30 checks |
| `make -j 3 signoff`, `montijo_orx` | SIGNOFF PASS, 31 checks |
| `make -j 3 signoff`, project checks | every check passes |
| `signoff run --release`, `orx_channel` | SIGNOFF PASS, 30 checks (main bench alone: 86.7% / 95% of mutants) |
| `signoff run --release`, `montijo_orx` | SIGNOFF PASS, 31 checks |

The hand-off views of both levels were built from the release databases by
`make handoff HANDOFF_AS_BUILT=1` in the release clone.

Release 1.0 (commit e3e2cf8, `runs/release-1.0.rst`) was not signed off: the
top failed on clock slew, fanout and a stale pending row, and flat timing on
skew.
