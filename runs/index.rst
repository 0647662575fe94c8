Runs
====

Each row is one run of the flow from a clean build folder at the named commit,
at 4 threads unless the row says otherwise. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, hold at the fast corner (1.32 V, -40 C), both with
ideal clocks until the clock tree exists. Utilization is the project's own
measure (cells and RAMs over the partition core, or top cells and the
measurement buffer over the east region).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - :doc:`synth-ncorr` (32)
     - 075b637
     - orx_channel
     - synthesis
     -
     -
     -
     -
     -
     - 591,008
     -
   * - :doc:`synth-ncorr` (24)
     - 4ef182a
     - orx_channel
     - synthesis
     -
     -
     -
     -
     -
     - 550,201
     -
   * - :doc:`place-outline`, 695.52 um
     - 4ef182a
     - orx_channel
     - placement
     - 0.000
     - 0.000
     - -0.263
     -
     -
     - 602,226
     - 49%
   * - :doc:`place-outline`, 646.38 um
     - 013e6db
     - orx_channel
     - placement
     - +0.019
     - 0.000
     - -0.254
     -
     -
     - 604,594
     - 53.3%

   * - :doc:`place-top`, views from the placed partition
     - 89d01f9
     - montijo_orx
     - placement
     - -6.000 (clk_adc0)
     - -88.8
     - -6.247
     -
     -
     -
     - 45.8%
   * - :doc:`place-top`, sample port without enable tree
     - fca2616
     - orx_channel
     - clock tree
     - +0.001
     - 0.000
     - +0.050
     -
     -
     - 622,252
     - 53.1% at placement
   * - :doc:`place-top`, sample port without enable tree
     - fca2616
     - montijo_orx
     - placement
     - +0.017 (clk_core), +1.159 (clk_adc0)
     - 0.000
     - -0.218
     -
     -
     -
     - 45.8%
   * - :doc:`place-top`, die 2,251.2 um wide
     - 7067513
     - montijo_orx
     - placement
     - +0.012 (clk_core), +1.159 (clk_adc0)
     - 0.000
     - -0.181
     -
     -
     -
     - 54.1%

   * - :doc:`cts-top`
     - 553a9f5
     - montijo_orx
     - clock tree
     - +0.054 (clk_core), +0.051 (clk_adc1)
     - 0.000
     - +0.048
     -
     -
     -
     - 54.1% at placement
   * - :doc:`route-partition`
     - 683c473
     - orx_channel
     - routed
     - -0.143 (own extraction)
     - -0.371
     - +0.031
     - 0
     - 0 (router)
     - 622,252 at the clock tree
     -
   * - :doc:`route-partition`, second routing; :doc:`signoff-partition-1`
     - eb0aada
     - orx_channel
     - final, GDS, sign-off
     - -0.165 (own), -0.400 (sign-off)
     - -0.301
     - +0.030 (own), +0.042 (sign-off)
     - 0
     - 24,988 (deck, minimum area)
     - 408,250 cells, 1,150,600 die
     - 56.3% (sign-off)
   * - :doc:`route-top`
     - eb0aada
     - montijo_orx
     - global route; detailed route stopped (DRT-0073)
     - +0.154
     - 0.000
     - +0.050
     - 0
     -
     -
     -

   * - :doc:`signoff-partition-2`
     - 0c8adb0
     - orx_channel
     - final, GDS, sign-off
     - -0.232 (own), -0.560 (sign-off)
     - -0.456 (own)
     - +0.013 (own), -0.002 (sign-off removal in shift)
     - 0
     - 0 (deck), 0 (router)
     -
     - 56.2% (sign-off)

   * - :doc:`route-top`, second routing
     - 7b0c392
     - montijo_orx
     - routed, extracted
     - +0.257 (clk_core), +0.888 (clk_adc0)
     - 0.000
     - +0.013
     - 0
     - 0 (router), 83 antenna nets
     -
     -

   * - :doc:`loop-filter`, :doc:`signoff-partition-3`
     - abb937f
     - orx_channel
     - final, GDS, sign-off
     - +0.087 (own), -0.011 (sign-off)
     - 0.000 (own)
     - +0.035 (own), +0.043 (sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 418,798 cells
     - 57.2% (final)

   * - :doc:`signoff-partition-4`
     - a28c37e
     - orx_channel
     - final, GDS, sign-off (SIGNOFF PASS)
     - +0.116 (own), +0.004 (sign-off)
     - 0.000
     - +0.035 (own), +0.043 (sign-off)
     - 0
     - 0 (deck), 0 (router)
     - 418,800 cells
     - 57%

   * - :doc:`signoff-top-2`
     - a28c37e
     - montijo_orx
     - final, GDS, sign-off (5 checks failed)
     - +0.077 (own), -0.234 (sign-off)
     - 0.000 (own)
     - +0.036 (own), -0.012 (sign-off, shift)
     - 0
     - 119 (deck), 1 (router)
     -
     - 67.5% east region (final)
   * - :doc:`scan-clock`, the clock script of 04f0aee on a28c37e
     - a28c37e, 04f0aee
     - montijo_orx
     - final, GDS, sign-off (7 checks failed)
     - -0.152 (own), -0.564 (sign-off)
     - -0.214 (own)
     - +0.047 (own), -0.048 (sign-off, shift)
     - 0
     - 119 (deck), 0 (router)
     -
     -
   * - :doc:`signoff-top-3`
     - 14dfe99
     - montijo_orx
     - final, GDS, sign-off (6 checks failed)
     - +0.218 (own), -0.048 (sign-off)
     - 0.000 (own)
     - +0.001 (own), -0.002 (sign-off, shift)
     - 0
     - 0 (deck), 0 (router)
     -
     - 66.0% east region (final)
   * - :doc:`signoff-partition-4`, repeated on a rebuild from synthesis
     - fb9058b
     - orx_channel
     - final, GDS, sign-off (passed, 29 checks)
     - +0.116 (own), +0.004 (sign-off)
     - 0.000 (own)
     - +0.035 (own), +0.043 (sign-off)
     - 0
     - 0
     - 418,800 cells
     - 57.2% (final)
   * - :doc:`start-calc` (8 threads)
     - a0a58fd without its RTL change
     - montijo_orx
     - routed, ECO stage
     - -0.731 (scaled extraction)
     - -0.7
     - +0.075 (scaled extraction)
     - 0
     - 0 (router)
     -
     -
   * - :doc:`signoff-top-4` (8 threads)
     - a0a58fd
     - montijo_orx
     - final, GDS, ECO, sign-off (2 checks failed)
     - +0.009 (own), -0.280 (sign-off)
     - 0.000 (own), -2.666 (sign-off)
     - +0.066 (own), -0.167 (sign-off, shift)
     - 0
     - 0 (router)
     -
     - 69.3% east region (final)
   * - :doc:`eco-partition`, :doc:`signoff-partition-5`
     - f9a8e39
     - orx_channel
     - final, GDS, ECO, sign-off (SIGNOFF PASS, 29 checks)
     - +0.374 (own), +0.266 (sign-off)
     - 0.000
     - +0.042 (own), +0.056 (sign-off)
     - 0
     - 0 (router)
     - 419,723 cells
     - 57.3% (sign-off)
   * - :doc:`clock-balance`, gates matched (8 threads)
     - 42f49f9
     - montijo_orx
     - clock tree, flat estimate
     - +0.113 (flat)
     -
     - +0.221 (flat, shift slow)
     -
     -
     -
     -
   * - :doc:`clock-balance`, partitions delayed (8 threads)
     - fa4a10d
     - montijo_orx
     - clock tree, flat estimate
     - +0.116 (flat)
     -
     - +0.221 (flat, shift slow)
     -
     -
     -
     -
   * - :doc:`clock-balance`, no derate in the match, margin 0.05 ns (8 threads)
     - 0976c64
     - montijo_orx
     - clock tree, flat estimate
     - +0.146 (flat)
     -
     - +0.181 (flat, shift slow)
     -
     -
     -
     -
   * - :doc:`signoff-top-5` (8 threads)
     - 0976c64
     - montijo_orx
     - final, GDS, ECO, sign-off (4 checks failed)
     - -0.082 (own), -0.313 (sign-off)
     - -0.687 (own), -10.32 (sign-off)
     - +0.052 (own), +0.070 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     -
     - 68.9% east region (final)
   * - :doc:`signoff-partition-6`
     - 144ff38, 916d00f
     - orx_channel
     - sign-off on the layout of signoff-partition-5, twice (SIGNOFF PASS, 30 checks)
     - +0.266 (sign-off)
     - 0.000
     - +0.056 (sign-off)
     - 0
     - 0 (router)
     - 419,723 cells
     - 57.3% (sign-off)
   * - :doc:`signoff-top-6` (8 threads)
     - 144ff38
     - montijo_orx
     - final, GDS, ECO, sign-off (clocks failed on stale pending rows, slack open)
     - -0.092 (own), -0.366 (sign-off)
     - -1.794 (sign-off)
     - +0.046 (own), +0.066 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     -
     - 69.0% east region (final)
   * - :doc:`formatter-placement` (8 and 4 threads)
     - e3e2cf8
     - montijo_orx
     - placement to global route on the floorplan of signoff-top-6, registers of the formatter and word buffers placed by script
     - +0.084 (global route, after repair)
     - 0.000
     - +0.050 (clock tree)
     - 0
     -
     -
     -
   * - :doc:`release-1.0` (4 and 8 threads)
     - e3e2cf8
     - both
     - clean clone to GDS, sign-off at both levels (partition PASS; top failed clocks, electrical, record and a stale pending row), release runs
     - +0.266 / +0.355 (sign-off), +0.374 (own)
     - 0.000
     - +0.056 / +0.069 (sign-off), +0.049 (own)
     - 0
     - 0 (router), 0 (deck)
     -
     - 57.3% partition, 69.2% east region (final)
   * - :doc:`signoff-7` (4 and 8 threads)
     - 1768d08
     - both
     - clean clone to GDS, sign-off at both levels (partition PASS; top failed only on two stale pending rows), flat timing PASS
     - +0.266 / +0.330 (sign-off), +0.374 (own)
     - 0.000
     - +0.056 / +0.068 (sign-off), +0.045 (own)
     - 0
     - 0 (router), 0 (deck)
     -
     - 57.3% partition, 69.4% east region (final)
   * - :doc:`release-1.1` (4 and 8 threads)
     - 489206b
     - both
     - clean clone to GDS, SIGNOFF PASS at both levels, every project check passed, release runs PASS; databases equal to ``signoff-7``
     - +0.266 / +0.330 (sign-off), +0.374 (own)
     - 0.000
     - +0.056 / +0.068 (sign-off), +0.045 (own)
     - 0
     - 0 (router), 0 (deck)
     -
     - 57.3% partition, 69.4% east region (final)
   * - :doc:`signoff-7`, abstract with antenna areas (8 threads, build cache)
     - e1fac45
     - montijo_orx
     - floorplan to GDS on the partition of ``signoff-7``, sign-off (failed only on the same two stale rows; antenna passed)
     - +0.331 (sign-off)
     - 0.000
     - +0.064 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     -
     -
   * - :doc:`antenna-view` (1 thread, build cache)
     - e1fac45
     - montijo_orx
     - sign-off's antenna check alone, on a copy of the top's final database whose partition pins carry their wire areas, three of them inflated (passed)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`antenna-ram`, RAM input diodes (build cache copy)
     - a8eaf9a
     - orx_channel
     - global route to GDS on the clock tree of ``signoff-7``, strict deck on the partition's GDS (no net at 200 or over, worst 185.4)
     - +0.351 (own)
     - 0.000
     - +0.041 (own)
     - 0
     - 0 (router), 0 (deck)
     - 650,208
     - 57% (final report)
   * - :doc:`antenna-ram`, RAM input diodes (build cache copy, stage scripts by hand)
     - a8eaf9a
     - montijo_orx
     - global route and detailed routing on the clock tree of the build cache's top, GDS from the routed database; strict deck with the rerun partition's GDS: no net at 200 or over (ECO and final not rerun)
     -
     -
     -
     - 0
     - 0 (router), 0 (deck)
     -
     -
   * - :doc:`clock-skew`, spread group feeds and early leaves (build cache placement, 8 threads, stage scripts by hand)
     - ca75758 less the overshoot removal
     - montijo_orx
     - clock tree to final, then ``signoff run --only clocks``: clk_core 0.430 ns and clk_scan 0.520 ns of sink spread (0.606 and 0.606 in ``release-1.1``)
     - +0.093 (flow, before the ECO)
     -
     - +0.031 (flow, after the ECO's clock step)
     - 0
     -
     -
     -
   * - :doc:`clock-skew`, second trial with the overshoot removal (build cache placement, 8 threads, stage scripts by hand)
     - ca75758
     - montijo_orx
     - clock tree to final, then ``signoff run --only clocks``: clk_core 0.430 ns and clk_scan 0.443 ns of sink spread
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`signoff-8` (clean clone, make -j 3 signoff, partition 4 threads, top 8)
     - a66ebfd
     - both
     - GDS and sign-off: SIGNOFF PASS orx_channel (30), SIGNOFF FAIL montijo_orx (grid, routing, ir, lvs, parasitics, slack, record); strict deck no net at 200
     - +0.206 / -0.235 (top)
     -
     - +0.059 / +0.068
     - 0
     - clean; top LVS 103 opens
     -
     - 57.3% / east region not measured
   * - :doc:`late-capture`, trial (signoff-8 placement, 8 threads, stage scripts by hand)
     - aa2a7e5
     - montijo_orx
     - clock tree to final, then full sign-off: SIGNOFF FAIL (routing, lvs, parasitics: 98 open clock step nets), setup +0.463 at sign-off; flat skew 0.787 on clk_core after the ECO was run again at a3158a7
     - -0.141 (global route), +0.463 (sign-off)
     -
     - +0.064
     - 0
     - clean; 98 opens
     -
     -
   * - :doc:`release-1.2` (clean clone, make -j 3 signoff, partition 4 threads, top 8)
     - 502d635
     - both
     - GDS and sign-off: SIGNOFF PASS at both levels (30, 31), every project check passes, --release passes at both levels
     - +0.206 / +0.383 (top)
     -
     - +0.059 / +0.062
     - 0
     - clean
     -
     - 57.3% / 69.8% east region
   * - ``base``, :doc:`power-recovery` (clean clone, make -j 3 signoff)
     - 6e0f08f
     - both
     - GDS and sign-off: SIGNOFF PASS at both levels (the top's run finished after its make was stopped by mistake, so the project checks did not run); databases and GDS equal release-1.2's
     - +0.206 / +0.383 (top)
     -
     - +0.059 / +0.062
     - 0
     - clean
     -
     -
   * - ``c13a``, :doc:`power-recovery` (clean clone, make -j 3 signoff)
     - 2c1b436
     - orx_channel
     - GDS and sign-off: SIGNOFF FAIL on slack (setup -0.099) and record; clock skew 0.915 ns passed sign-off's clocks check; power 9.403 mW
     - -0.465 (flow), -0.099 (sign-off)
     -
     - +0.034
     - 0
     - clean
     - 410,360
     -
   * - ``c13a``, :doc:`power-recovery` (the top of the same build)
     - 2c1b436
     - montijo_orx
     - GDS and sign-off: SIGNOFF FAIL on slack (setup -1.372, hold -0.005), clocks (slew 348 ps), electrical (RAM clock pin slew), levels, record; goals pass; power 46.33 mW block, 8.71 mW own cells; skew 0.883
     - -1.662 (flow), -1.372 (sign-off)
     -
     - -0.005
     - 0
     - clean
     -
     -
   * - ``p13b``, :doc:`power-recovery` (c13a's placement, tree to final, sign-off slack, clocks, power)
     - f81ad2e
     - orx_channel
     - GDS; slack fails (setup -0.040), clocks pass (skew 0.316 ns), power 9.353 mW
     - -0.405 (flow), -0.040 (sign-off)
     -
     - +0.041
     - 0
     - clean
     -
     -
   * - ``p13b-eco``, :doc:`power-recovery` (p13b's routed partition, ECO to final, sign-off slack and clocks)
     - d0b0016
     - orx_channel
     - GDS; sign-off slack and clocks pass (setup +0.009, hold +0.041); the flow's final report on the kit's views -0.364
     - -0.364 (flow), +0.009 (sign-off)
     -
     - +0.041
     - 0
     - clean
     -
     -
   * - ``p13b-eco`` on the kit's Liberty, :doc:`kit-liberty` (sign-off's timing group alone)
     - d0b0016
     - orx_channel
     - sign-off timing with the kit's ``libs.ref`` views: -0.364, equal to the flow's final report
     - -0.364 (sign-off)
     -
     - +0.020
     -
     -
     -
     -
   * - ``x1``, :doc:`loop-filter-mapping` (own build folder, synthesis to final)
     - d7c9ba0 less the clock buffer split and the mux2_2 rule
     - orx_channel
     - GDS; final report on the kit's views
     - +0.186 (flow)
     - 0.000
     - +0.030
     - 0
     -
     -
     - 57% (the flow's design utilization)
   * - ``x2``, :doc:`power-recovery` (own build folder, top on p13b's views)
     - d7c9ba0 before the mux2_2 rule
     - montijo_orx
     - stopped in the ECO: a data mux mapped to sg13g2_mux2_2 was taken for a clock mux
     - -0.995 (flow, routed, before the ECO)
     -
     - -0.033
     -
     -
     -
     -
   * - ``c13b``, :doc:`power-recovery` (clean clone, make -j 3 signoff)
     - d7c9ba0
     - orx_channel
     - GDS and sign-off on the kit's Liberty: SIGNOFF OPEN on record alone (29 passed); power 9.574 mW; skew 0.415 ns
     - +0.372 (flow), +0.307 (sign-off)
     - 0.000
     - +0.028
     - 0
     - clean
     - 405,277
     - 56.0%
   * - ``c13b``, :doc:`power-recovery` (the top of the same build)
     - d7c9ba0
     - montijo_orx
     - GDS and sign-off on the kit's Liberty: SIGNOFF OPEN on levels and record (29 passed); power 48.59 mW; flat timing fails on skew (clk_core 0.638 ns, clk_scan in shift 0.660 ns)
     - -0.019 (flow), +0.121 (sign-off), +0.121 (flat)
     -
     - +0.051
     - 0
     - clean
     -
     -
   * - ``x2`` ECO, :doc:`power-recovery` (x2's routed top, ECO and final again)
     - 246cd5d
     - montijo_orx
     - GDS; sign-off's timing group: setup and hold pass, no clock or electrical miss; clk_core registers spread 0.527 ns in the final report
     - +0.085 (flow), +0.255 (sign-off)
     -
     - +0.048
     -
     -
     -
     -
   * - ``c13c``, :doc:`power-recovery` (clean clone, make -j 3 signoff)
     - 246cd5d
     - orx_channel
     - GDS and sign-off: SIGNOFF OPEN on record alone; final.gds and final.odb equal c13b's byte for byte; runs/signoff.csv renewed from c13b by signoff --record
     - +0.372 (flow), +0.307 (sign-off)
     - 0.000
     - +0.028
     - 0
     - clean
     - 405,277
     - 56.0%
   * - ``c13c``, :doc:`power-recovery` (the top of the same build)
     - 246cd5d
     - montijo_orx
     - GDS and sign-off: SIGNOFF OPEN on levels and record (29 passed); power 48.64 mW; flat timing passes setup (+0.183), hold and clk_core skew (0.500) and misses clk_scan's skew in shift (0.640); runs/signoff.csv renewed by signoff --record on this build
     - +0.045 (flow), +0.183 (sign-off), +0.183 (flat)
     -
     - +0.051
     - 0
     - clean
     -
     -
   * - ``s1``, :doc:`power-recovery` (c13c's routed top, ECO, final and flat timing again)
     - c13c with the shift round's partition step
     - montijo_orx
     - GDS; flat timing passes setup, hold and clk_core skew and misses clk_scan's skew in shift by 1 ps (0.601 ns)
     - +0.191 (flat)
     -
     - +0.097 (slow), +0.028 (fast)
     -
     -
     -
     -
   * - ``s2``, :doc:`power-recovery` (s1's ECO func database, shift round, final and flat timing again)
     - s1 with 3840398's shift-round taps
     - montijo_orx
     - final; flat timing passes every bar, clk_scan's skew in shift 0.532 ns; a sign-off run, stopped in its DRC (the trial wrote no new GDS), passed grid, timing and power (top's own cells 10.345 mW)
     - +0.191 (flat)
     -
     - +0.099 (slow), +0.028 (fast)
     -
     -
     -
     -
   * - ``c13d`` (clean clone, make -j 3 signoff)
     - f40befd, moved to 3840398 during the top's synthesis
     - both
     - stopped after 20 minutes, before either level reached GDS, because the release build was to run on a commit of its own
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`release-1.3` (clean clone, make -j 3 signoff, partition 4 threads, top 8)
     - 511c6bc
     - both
     - GDS and sign-off: SIGNOFF PASS at both levels (30, 31), every project check passes, --release passes at both levels; power 9.57 mW a partition, 48.64 mW the block; flat skew 0.532 ns on clk_scan in shift
     - +0.307 / +0.191 (top); +0.191 (flat)
     -
     - +0.028 / +0.048
     - 0
     - clean
     -
     - 56.0% / 69.4% east region
   * - ``c14a``, :doc:`code-data-stop` (make -j 3 signoff in the working tree, empty build folder)
     - d0bd341 and 41f6df6 before they were committed
     - both
     - partition GDS and sign-off: SIGNOFF FAIL on clock slew (171.67 ps at the typical corner, 16 of 2837 pins over 150 ps) and record (cell area, wire length and setup moved over 2%); clock skew 0.628 ns; top stopped in detailed routing once the tree fix was found
     - +0.093 (sign-off, partition)
     -
     - +0.024 (sign-off, partition)
     -
     - clean (sign-off DRC and LVS, partition)
     - 418,203
     -
   * - ``t1``, :doc:`code-data-stop` (c14a's placement, tree stage with 96ce86f's changes)
     - 96ce86f
     - orx_channel
     - clock tree: nine leaves to buf_4, every gated branch within 1.669 to 1.828 ns against 1.710 ns, register clock arrivals 1.57 to 1.93 ns (1.61 to 2.18 ns in c14a)
     - +0.183
     - 0.000
     - +0.049
     -
     -
     -
     -

   * - ``c14b``, :doc:`code-data-stop` (clean clone, make -j 3 signoff, partition 4 threads, top 8)
     - f3c4159
     - both
     - GDS and sign-off: SIGNOFF PASS for orx_channel (30), whose --release run fails on mutants (main bench 83.3%); montijo_orx SIGNOFF FAIL on setup (-0.234 ns, slice 0's time base) and record; stopped in the project checks
     - +0.155 / -0.234 (top)
     - -0.317 (top)
     - +0.025 / +0.048
     - 0
     - clean
     - 415,210
     - 56.9% partition
   * - ``e1``, :doc:`code-data-stop` (c14b's routed top, e967d3e's setup round, final, GDS, sign-off and project checks)
     - e967d3e (440b6d2 for sign-off)
     - montijo_orx
     - GDS; the top's setup met (+0.089 ns flow and flat); flat timing fails func hold at the slow corner (-0.087 ns, adc2_data[13] into u_chan2); every other project check passes
     - +0.089 (flow, flat)
     - 0.000
     - -0.087 (flat, slow), +0.025 (flat, fast)
     -
     -
     -
     - 69.7% east region
   * - ``h1``, :doc:`sample-port-hold` (e1's ECO output, 1bfd7bb's setup round without its clock step, final, flat timing)
     - 1bfd7bb
     - montijo_orx
     - final; 16 hold cells on the sample ports; flat hold met on every sample port (adc2 +0.364 ns slow); flat setup -0.118 ns from the second round's upsizing of one gate on the time base
     - -0.118 (flat)
     -
     - +0.115 (flat, slow), +0.025 (flat, fast)
     -
     -
     -
     -
   * - ``c15a``, :doc:`eco-resize-reach` (clean clone of 1bfd7bb moved to 182c5a4 before the top's ECO, make -j 3 signoff, partition 4 threads, top 8)
     - 182c5a4
     - both
     - GDS and sign-off: SIGNOFF PASS for orx_channel (30), whose --release run passes (main bench 86.7%); montijo_orx SIGNOFF FAIL on setup (-0.124 ns, slice 0's time base) and record; every project check passes except flat setup, flat hold met on every sample port
     - +0.155 / -0.124 (top)
     - -0.124 (top)
     - +0.025 / +0.048
     - 0
     - clean
     - 415,210
     - 56.9% partition / 69.7% east region
   * - ``t2``, :doc:`eco-resize-reach` (c15a's route.odb, 0e1893a's ECO rounds at 8 threads, final, flat timing)
     - 0e1893a
     - montijo_orx
     - final; 6 far-moved resized cells returned to their old sizes; setup -0.106 ns (flow and flat) on time_base[44]
     - -0.106 (flow, flat)
     - -0.150
     - +0.108 (flat, slow), +0.025 (flat, fast)
     -
     -
     -
     -
   * - ``c16a``, :doc:`time-base-split` (clean clone of 1278cf7 moved to bc3a4d6 after the partition's first sign-off, make -j 3 signoff, partition 4 threads, top 8)
     - bc3a4d6
     - both
     - partition GDS and sign-off: SIGNOFF PASS (30), --release passes (main bench 90%); top routed, then the ECO's func round put early-leaf clock cells 90 to 200 um from their leaves (hold -1.178 ns at sign-off's slack check on eco_func.odb); top sign-off not run
     - +0.155 / -0.004 (top, routed, sign-off slack check)
     -
     - +0.025 / -1.178 (top, after the ECO func round)
     - 0
     - clean (partition)
     - 415,210
     - 56.9% partition
   * - ``c17a``, :doc:`port-skew` (clean clone of d10862a moved to aafc959 after the top's routing, make -j 3 signoff, partition 4 threads, top 8)
     - aafc959
     - both
     - partition GDS and sign-off: SIGNOFF PASS (30); top through the ECO func round with the port register bound and the clock cell reach (48 of 1,036 clock cells taken out); sign-off's clocks check on eco_func.odb: clk_core port skew 0.522 ns (func), clk_scan within 1.2 ns (shift); top final and sign-off not run
     - +0.155 / -0.101 (top, sign-off slack check on eco_func.odb)
     -
     - +0.025 / -0.057 (top func, fast, on eco_func.odb, before the later rounds)
     - 0
     - clean (partition)
     - 415,210
     - 56.9% partition
   * - ``c17b``, :doc:`port-skew` (c17a's clone and build folder moved to 44b244d, whose change reaches only the top's ECO stage; make -j 3 signoff resumed at the ECO's func round from c17a's route.odb, partition 4 threads, top 8)
     - 44b244d
     - both
     - partition: SIGNOFF PASS (30); top through the three ECO rounds, final and sign-off: every check passes except the record's wire length (2.2392e+06 against 2.1732e+06) and three pending rows under which nothing failed any more; clk_core port skew 0.259 ns (func), clk_scan 0.406 ns (shift); flat timing fails clock skew, 0.744 ns on clk_core and clk_scan against 0.6; the project checks after flat timing were stopped and rerun on the same databases
     - +0.155 / +0.210 (top, sign-off)
     -
     - +0.025 / +0.004 (top, fast, func and shift)
     - 0
     - clean (both)
     - 415,210
     - 56.9% partition

Areas include the RAMs; the top's area column is left empty because its
design area counts the partitions. Hold is before any hold repair, which runs
after the clock tree, except in the clock tree rows. The partition's synthesis
at fca2616 gave 21,046 logic cells (2,723 flops).
