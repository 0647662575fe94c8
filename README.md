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

![montijo_orx placed](doc/images/montijo_orx_place.png)

The picture is the placed top (run `place-top` in [runs/](runs/index.rst)),
drawn by `scripts/layout_picture.tcl` (`make pictures`): four partition strips
on the west, the east region with the measurement buffer, and the TopMetal1
and TopMetal2 grid.

## Status

The design is **not signed off**. The RTL, reference model and testbench are
complete, both levels are synthesized and placed, and the partition has a
clock tree. Routing, GDS and the full sign-off run have not been done yet.
What is open is listed in `signoff/pending` and `tb/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Samples accepted per sample cycle | 2.0 | 2.0 | bench `test=workload` |
| Correlations per integration dump | 24 to 40 | 24 | bench `test=workload` |
| Restart to first valid measurement | 2 integrations | see below | bench `test=stop_restart` |
| Stop/restart run length | under 100,000 cycles | see below | bench `test=stop_restart` |
| Partition setup slack, clk_adc 8.333 ns, slow | >= 0 | see below | runs/ |
| Top setup slack, clk_core 10.0 ns, slow | >= 0 | see below | runs/ |
| Partition utilization | 53% | see below | runs/ |
| Top utilization (east region) | 54% | see below | runs/ |
| Plain channel between partitions | 30 um at most | 22.68 um | `flow/montijo_orx/setup.tcl` |
| Partition cells | about 17,000 | see below | runs/synth-ncorr |
| Top cells of its own | about 10,000 | see below | runs/synth-ncorr |
| Insertion delay, skew, recovery/removal, IR drop | | not measured yet | |

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
KLayout, GNU make, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the locked limits, the design files and the nine testbench runs at both levels, then the partition flow through placement with the floorplan check and early sign-off at both levels |
| `make test` | the testbench and locked limits at both levels only |
| `make` | synthesis, floorplan and placement of both levels |
| `make pictures` | the layout pictures in `doc/images` |
| `make signoff` | every level from a clean checkout to GDS and the full sign-off run |

Build output goes to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model of a channel |
| `tb/` | top testbench (`montijo_orx_tb`) and unit testbenches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration and locked limits of each level |
| `scripts/` | the project's own checks (floorplan, utilization, exception endpoints, pictures) |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are tested on |
