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

The routed top of the release build `release-1.2` (drawn by
`scripts/layout_picture.tcl`): four partition strips on the west and the east
region with the measurement buffer. `doc/images/montijo_orx_final_clocks.png`
shows its clock nets alone.

## Status

Release 1.2 (commit 502d635) is **signed off**. In its release build
`release-1.2` (`make -j 3 signoff` on a clean clone, `runs/release-1.2.rst`)
both levels give **SIGNOFF PASS** (`orx_channel` 30 checks, `montijo_orx`
31), every project check passes, flat timing across the hierarchy included,
and `signoff run --release` passes at both levels. Release 1.1 (489206b)
stays buildable as it is.

The commits after it work towards release 1.3, which cuts the workload's
power, and are **not signed off**. Clock gates now cover every register
group that loads in few workload cycles, the partition's clock tree uses
smaller buffers and matches its gated branches to its ungated registers
(`runs/power-recovery.rst`), and the partition's loop filter and error
detector are mapped apart in synthesis (`runs/loop-filter-mapping.rst`).
In the clean build `c13c` (246cd5d, `make -j 3 signoff` on a clean clone)
the partition draws 9.57 mW against 14.65 mW (goal 11.0) and the block
48.64 mW against 81.00 mW (goal 60.0). Both levels read **SIGNOFF OPEN**
there, on `record` alone at the partition (29 checks passed, setup
+0.307 ns and hold +0.028 ns on the kit's Liberty) and on `record` and
`levels` at the top (29 passed, setup +0.183 ns, hold +0.051 ns).
The project's flat timing passed setup (+0.183 ns), hold and clk_core's
skew (0.500 ns) there, and missed one bar: clk_scan's registers spread
0.640 ns in shift against 0.6, because the four partitions' clk_scan
arrivals stood 0.22 ns apart. The top's ECO now balances the partitions'
clk_scan pins in its shift round and centres each tap on them. On `c13c`'s
routed top (trial `s2`, the shift round, final and flat timing again) the
spread came to 0.532 ns and every flat bar passed. `runs/signoff.csv`
holds the figures of `c13c` (renewed with `signoff run --record`); a
sign-off run on `s2` read the top's own power 0.004 mW and its timing a
few ps away from them.
Release 1.3 waits for a clean build on one commit. The locked
testbench passes with the same figures. Two of the top's mutant survivors
in `c13b` and `c13c` lie in logic that the gating reshaped, in the idle count's load
condition (`idle_load`) and in the dump unit's `queued` flag under
`send_word`; the locked bench does not catch them, the mutants check passes
at 90% / 85%, and both stand in `signoff/pending` (`mutant-idle-load`,
`mutant-dump-queued`).

One `tool:` row stays open in `signoff/pending`: sign-off's antenna check
does not count a partition's own wire behind each pin, so the strict
antenna deck on the flat GDS stands in. The second, sign-off timing with the
flow platform's older Liberty copies, is closed: each level's configuration
now names the kit's own `libs.ref` views for every corner, and on one
partition database sign-off then read the flow's -0.364 ns to the
picosecond (run record *Sign-off on the kit's own Liberty*).

| Level | Die (um) | Core (um) |
|---|---|---|
| `orx_channel` | 1,780.00 x 646.38 | 1,775.04 x 638.82 at (2.40, 3.78) |
| `montijo_orx` | 2,251.20 x 2,683.80 | 2,246.40 x 2,676.24 at (2.40, 3.78) |

## Targets and results

Figures come from the release build `release-1.2` at commit 502d635 unless
the row says otherwise (`runs/index.rst` has the table of runs and a record
of each run that decided something). Slack is at the slow corner (1.08 V,
125 C) with 5% OCV and the specification's uncertainty, hold at the fast
corner (1.32 V, -40 C). Sign-off figures are the `signoff` command's own,
on the flow platform's Liberty copies up to release 1.2 and on the kit's
`libs.ref` views after it. Flat figures are `make
flat-timing`'s, on both levels' final netlists with the flow's SPEF scaled
per corner and the kit's Liberty views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Samples accepted per sample cycle | 2.0 | 2.0 | `release-1.2`, 502d635 |
| Correlations per integration dump | 24 to 40 | 24 | `release-1.2`, 502d635 |
| Restart to first valid measurement | 2 integrations | 1.439 (RTL); 1.327 to 1.375 at gate level with the shorter runs of the release-1.1 bench | `release-1.2`, 502d635; `release-1.1`, 489206b |
| Stop/restart run length | under 100,000 cycles | 23,951 (RTL) | `release-1.2`, 502d635 |
| Line and branch coverage, partition | 90% each | 98.4% / 97.6% | `release-1.2`, 502d635 |
| Line and branch coverage, top | 90% each | 96.3% / 92.6% | `release-1.2`, 502d635 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95% (partition, both benches), 93.3% / 85% (top) | `release-1.2`, 502d635 |
| Mutants caught by the main bench alone (the release count), partition | 85% / 70% | 90% / 95% | `signoff run --release`, `release-1.2`, 502d635 |
| Partition setup, hold | >= 0 | +0.206 / +0.059 ns | `release-1.2`, 502d635 |
| Top setup, slow | >= 0 | +0.383 ns (sign-off), +0.137 ns (flow, kit's views) | `release-1.2`, 502d635 |
| Top hold, both modes | >= 0 | +0.062 ns (fast) | `release-1.2`, 502d635 |
| Setup, hold across the hierarchy, func | >= 0 | +0.101 / +0.042 ns | flat on `release-1.2`, 502d635 |
| Hold across the hierarchy, shift | >= 0 | +0.175 (slow) / +0.045 ns (fast) | flat on `release-1.2`, 502d635 |
| Recovery, removal across the hierarchy | >= 0 | +1.397 / +0.199 ns | flat on `release-1.2`, 502d635 |
| Reset release within one cycle (slow), removal (fast), every tree | >= 0 | +2.821 / +0.199 ns | `runs/reset-timing.rst`, flat on `release-1.2`, 502d635 |
| Insertion from block pin to flop | 4.6 ns | 2.85 ns (func), 3.88 ns (clk_scan, shift) | flat on `release-1.2`, 502d635 |
| Insertion delay inside the partition | 2.7 ns | 1.81 ns (sign-off), 1.89 ns (flat) | `release-1.2`, 502d635 |
| Skew per domain | 0.6 ns | 0.300 to 0.343 ns (clk_adcN), 0.480 ns (clk_core), 0.481 ns (clk_scan) flat; 0.480 ns on clk_core and clk_scan in sign-off's late sink arrivals (`doc/floorplan.rst`, Skew figures) | flat and sign-off on `release-1.2`, 502d635 |
| Skew inside the partition | 0.35 ns planned | 0.29 ns | `release-1.2`, 502d635 |
| Port skew at port registers (sign-off) | sign-off's bar | met (0.277 ns worst at the top) | `release-1.2`, 502d635 |
| Clock slew at registers (sign-off), typical | 150 ps | within 150 ps at both levels | `release-1.2`, 502d635 |
| Fanout (sign-off) | 8 | within 8 at both levels | `release-1.2`, 502d635 |
| Static IR drop per rail, summed over the levels | 2.5% | 0.315% (VDD), 0.175% (VSS) | `make ir-levels` on `release-1.2`, 502d635 |
| Partition utilization | 53% starting | 53.1% at placement, 57.3% final | placement at fca2616 (runs table); `release-1.2`, 502d635 |
| Top utilization, east region | 54% starting | 54.1% at placement (61.8% in `release-1.1`), 69.8% final | `place-top`, 7067513; `make cell-classes` on `release-1.1`, 489206b; `make utilization` on `release-1.2`, 502d635 |
| Plain channel between partitions | 30 um at most | 22.68 um | `make utilization` on `release-1.2`, 502d635 |
| Antenna diode on every partition input | every input | 75 of 75 | `make check-diodes` on `release-1.2`, 502d635 |
| Antennas by the kit deck made strict | 200 | no marker on the top's GDS at 200 | `make check-antenna-strict` on `release-1.2`, 502d635 |
| Partition Liberty against its own timing | 30 ps | within 30 ps at every corner | `make check-liberty` on `release-1.2`, 502d635 |
| Scan shift through every chain, four-state check | pass | pass (25 chains) | `make scan-shift xcheck` on `release-1.2`, 502d635 |
| DRC, LVS, both levels | clean | clean | `release-1.2`, 502d635 |
| Power, `test=workload`, typical | 11.0 mW a partition, 60.0 mW the block (goals of our own) | 14.65 mW a partition, 81.00 mW the top with four | `release-1.2`, 502d635 |
| Power after the clock gating, not signed off | 11.0 / 60.0 mW | 9.57 mW a partition, 48.64 mW the block | `c13c`, 246cd5d |
| Setup, hold after the clock gating, not signed off | >= 0 | partition +0.307 / +0.028 ns, top +0.183 / +0.051 ns (sign-off, kit's Liberty); flat +0.183 / +0.028 ns | `c13c`, 246cd5d |
| Skew per domain after the clock gating, not signed off | 0.6 ns | clk_core 0.500 ns, clk_adcN 0.415 to 0.469 ns, clk_scan in shift 0.640 ns in `c13c` (missed) and 0.532 ns in the trial `s2` with 3840398's shift round | flat on `c13c`, 246cd5d; `s2` |
| East region at the final stage after the clock gating | 69.8% (release 1.2) | 69.4% | `make utilization` on `c13c`, 246cd5d |

The top's flat and sign-off figures rest on the partition's abstract and its
final SPEF, not on a typical-only model.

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

Closed since release 1.2, not yet in a release: the power goals (9.57 mW
a partition, 48.64 mW the block in `c13c`), sign-off on the kit's own
Liberty, the partition's setup on the kit's views (+0.307 ns at sign-off in
`c13c`), the top's setup, hold, clock slew and RAM clock pin slew at
sign-off, clk_core's flat skew (0.500 ns), and the recorded figures of both
levels (`runs/signoff.csv` from `c13c`).

Open (`signoff/pending`), after release 1.2: the `tool:` row on antennas
below and the two mutant survivors named above. Sign-off's antenna check
cannot see the partition's own wire behind each pin through the LEF: a
trial that wrote the wire areas into the LEF, three pins inflated far past
the rule, still passed it with sign-off 1.6d, as did the same areas written into
the database of `c13b`'s routed top (run record *Partition antenna view in
the top's sign-off*), and the strict deck on the flat GDS stands in.
Sign-off timed with the flow platform's Liberty copies (`sg13g2_stdcell`
revision 0.1.3) instead of the kit's views (revision 0.1.4) up to release
1.2; the configurations now name the kit's views.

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
