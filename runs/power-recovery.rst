Power recovery on the workload
==============================

Release 1.2 drew 81.00 mW on the workload at the typical corner, 14.65 mW
in each partition and 22.41 mW in the top's own cells. Release 1.3 sets
goals of 11.0 mW a partition and 60.0 mW for the block in each level's own
configuration. This record gives the measurement that each change rests on,
the changes, and the figures after them.

Measurement
-----------

We rebuilt release 1.2 (``base``: ``make -j 3 signoff`` on a clean clone of
6e0f08f, empty build folder and HOME, 2026-12-24 23:23). Its databases and
streams equal the release build's (top ``eco_func.odb`` b71dded9...,
``orx_channel`` final.gds 5d880c5b..., ``montijo_orx`` final.gds
18eaaf16...). Both levels gave SIGNOFF PASS; the top's sign-off run
finished after its make was stopped by a mistaken ``pkill``, so the
project's own checks did not run on this build. The tables come from sign-off's
``power/instances.tsv`` of each level (``make power-record``), and the load
shares from the RTL under the locked testbench's workload run (``make
load-share``: the share of clock edges after the global reset in which a
register's value changes, 18,702 edges of clk_adc0 and 15,584 of clk_core).

.. list-table:: Power by group, release 1.2 (mW)
   :header-rows: 1

   * - Group
     - ``orx_channel``
     - ``montijo_orx``, own cells
   * - Sequential
     - 7.712 (2,835 flops)
     - 9.437 (5,464 flops)
   * - Clock network
     - 5.321 (700 cells)
     - 12.262 (2,984 cells)
   * - Combinational
     - 1.463
     - 0.621
   * - RAMs
     - 0.151
     - 0.090
   * - Total
     - 14.648
     - 22.410

* In the partition 1,280 flops on the ungated tree took 6.51 mW (5.1 uW
  each) and the 1,555 behind the six existing gates 1.20 mW. At the top the
  2,396 ungated flops took 9.30 mW and the 3,068 gated ones 0.14 mW.
* By unit, the partition's flops outside the correlators cost most: the code
  generator 1.05 mW, the loop filter 0.64, the dump unit 0.58, DC removal
  0.56 and the integration engine 0.55 (its RAM output register alone 0.33
  mW, though the workload never searches). The top's slices took 1.1 to 2.0
  mW each, the formatter 0.52, the start calculation 0.51 and the
  measurement buffer 0.43 mW.

.. list-table:: Load shares of the largest ungated groups, release 1.2
   :header-rows: 1

   * - Register (flops)
     - Level
     - Share
     - Gated in 1.3
   * - ``u_integ.ram_dout_reg`` (64), ``u_dump.meas_bin_value`` (32)
     - partition
     - 0.0000
     - yes
   * - ``u_code_gen.end_tag`` (32), ``u_dump.meas_tag`` (32)
     - partition
     - 0.0005
     - yes
   * - ``u_cfg.cfg_rdata`` (32), ``u_cfg.access_wdata`` (32)
     - partition
     - 0.0025, 0.0087
     - yes
   * - ``u_code_gen.word_a``, ``word_b``, ``ram_wdata``, ``ram_dout_reg``
       (32 each)
     - partition
     - 0.005 to 0.008
     - yes
   * - ``u_dump.dump_data`` (32), ``u_dll.best_value`` (24),
       ``u_corr_bank.sweep_value`` (24)
     - partition
     - 0.015, 0.003, 0.013
     - yes
   * - ``u_loop_filter.step_coarse``, ``kick_coarse`` (40 each),
       ``increment`` (31), ``integrator`` (32)
     - partition
     - 0.22, 0.22, 0.22, 0.11
     - no: loaded in every cycle
   * - ``pair_tag``, ``dc_tag``, ``quant_tag``, ``cross_tag``, NCO
       ``phase`` (32 each), ``interp_tag`` (32)
     - partition
     - 0.38, 0.32
     - no: the sample-rate pipeline
   * - ``u_chan_ctrl.record_time`` (48 x 4), ``idle_remaining`` (24 x 4)
     - top
     - 0.0001, 0.0000
     - yes
   * - ``u_word_buffer.entry`` (2 x 33 x 4), FIFO ``word_data`` (32 x 4)
     - top
     - 0.009, 0.018
     - yes
   * - ``u_cfg_cdc.cfg_wdata`` (32 x 4), ``adc_rdata`` (32 x 4)
     - top
     - 0.011, 0.002
     - yes
   * - parser ``record_data`` (64), ``start_time`` (48), ``header``,
       ``read_value``, ``write_data``, ``time_low`` (32 each)
     - top
     - 0.0001 to 0.041
     - yes
   * - formatter ``record_data`` (64), ``sample_tag``, ``dwell_value``
       (32 each); output ``record`` (64); buffer ``capture`` and
       ``record_data`` (64 each)
     - top
     - 0.000 to 0.048
     - yes
   * - start calculation ``product`` (39), ``rate`` (32)
     - top
     - 0.003, 0.004
     - yes
   * - ``u_timebase.time_base`` (48)
     - top
     - 1.00
     - no

.. list-table:: Clock network by class, release 1.2 (cells, mW)
   :header-rows: 1

   * - Clock, class
     - Ungated
     - Behind a gate
   * - partition clk_adc, tree builder
     - 247 cells, 4.258
     - 365 cells, 0.825
   * - partition clk_adc, dummy loads
     - 35, 0.136
     - 44, 0.000
   * - partition clk_adc, trunk and gates
     - 3 + 6, 0.102
     -
   * - top clk_core, tree builder
     - 434, 6.372
     - 379, 0.001
   * - top clk_core, leaf groups
     - 129, 1.152
     - 187, 0.000
   * - top clk_core, dummy loads, balance delays, ECO cells
     - 75 + 18 + 17, 0.406
     - 278, 0.000
   * - top clk_adcN, tree builder (each)
     - 19 to 35, 0.30 to 0.76
     - 176 to 208, 0.004
   * - top clk_adcN, lines and leaf groups (each)
     - 10 to 28, 0.21 to 0.56
     -
   * - top clk_scan, lines
     - 55, 0.239
     -

The ungated trees cost most: 4.26 of the partition's 5.32 mW and 6.37 of
the top's clk_core network. The tree builder gave every buffer a buf_8 or a
buf_16 (544 and 92 in the partition, 1,763 and 510 at the top), where a leaf
of 8 registers loads it with about 42 fF.

Changes
-------

In order of the measured share.

#. Clock gates on every register group of 8 flops or more whose load
   condition is true in under a quarter of the workload's cycles, from the
   conditions that the RTL already had (specification, Clock gating): 15
   new gates in each partition (943 ungated flops left of 1,280, then 765
   with the code words, the peak search and the sweep register), 45 at the
   top (699 ungated flops left of 2,396). The plan was reviewed before the
   RTL (design review GR-01 to GR-07) and the added groups after it (GR-08,
   GR-09). The locked testbench passes with the same figures, and at
   2c1b436 ``make test`` passed at both levels: coverage 98.3% / 96.9%
   (partition) and 96.5% / 92.2% (top), mutants 90% / 95% and 90% / 85%.
   None of the mutants that survived that draw lies in the new enables:
   they stand in conditions that the RTL had before (the idle count's load
   on a stop in RESTART_WAIT, the dump unit's queued flag, the configuration
   write decode, the integration RAM enable, the loop filter's increment
   clamp, the DC estimate's clamp), in reset synchronizers and in the
   integration engine's base.
#. Smaller clock buffers from the leaf's load (floorplan note, Clock buffer
   sizes), judged at the tree stage of release 1.2's placement with
   report_power (typical corner; the clock network's activity comes from
   the clocks):

   .. list-table::
      :header-rows: 1

      * - Tree
        - Spread of register arrivals
        - Worst clock pin slew
        - Clock network
      * - partition as in 1.2 (root buf_16, buf_8 leaves)
        - 0.222 ns
        - 147 ps
        - 5.99 mW
      * - partition, each buffer sized to its load after the tree
        - 0.477 ns
        - 114 ps
        - not taken
      * - partition, buf_4 branches and leaves
        - 0.294 ns
        - 217 ps
        - 4.37 mW
      * - partition, root buf_8, buf_2 leaves, no dummy loads
        - 0.244 ns
        - 146 ps
        - 4.08 mW
      * - the same with branch buffers 200 um apart (taken)
        - 0.207 ns
        - 142 ps
        - 3.75 mW
      * - top as in 1.2
        - clk_core 0.420 ns
        - 307 ps (FIFO gate pin)
        - 7.42 mW
      * - top, root buf_8, buf_2 leaves, no dummy loads (taken)
        - clk_core 0.434 ns
        - 263 ps (FIFO gate pin)
        - 5.13 mW
      * - the same with branch buffers 200 um apart
        - clk_core 0.503 ns
        - 263 ps
        - 4.90 mW, not taken

   The spreads are of flip-flop clock pins at the typical corner on
   placement parasitics, before the top's branch matching and repairs.

Candidate build c13a
--------------------

``make -j 3 signoff`` on a clean clone of 2c1b436 (empty build folder and
HOME, partition 4 threads, top 8), from 2026-12-25 01:29.

.. list-table:: ``orx_channel`` at sign-off (mW)
   :header-rows: 1

   * - Group
     - release 1.2
     - c13a
     - p13b
   * - Sequential
     - 7.712
     - 5.260
     - 5.275
   * - Clock network
     - 5.321
     - 2.565
     - 2.551
   * - Combinational and RAMs
     - 1.614
     - 1.578
     - 1.527
   * - Total (goal 11.0)
     - 14.648
     - 9.403
     - 9.353

* In c13a 743 flops stayed on the ungated tree (4.03 mW) and 2,093 sat
  behind 21 gates (1.24 mW). The ungated tree took 148 buffers and 1.82 mW,
  the gated trees 463 buffers and 0.62 mW.
* c13a's partition gave SIGNOFF FAIL on two checks. Its clock skew read
  0.915 ns: the tree builder left the big gated branches late (shadow
  registers 2.35 to 2.49 ns, correlator groups 2.07 to 2.27 ns, ungated
  registers 1.52 to 1.89 ns after the ECO). Setup missed by 0.099 ns on the
  loop filter's stage 5 (``interp_y[1]`` to ``u_loop_filter.step_coarse[35]``,
  4 endpoints). ``record`` failed on the moved figures, as it must after
  this change.
* The skew came from the gates, not from the new buffer sizes: the tree
  builder with release 1.2's settings on c13a's placement spread the
  flip-flops from 1.80 to 2.52 ns at the tree stage, and the new settings
  from 1.66 to 2.56 ns. With each gate matched to the ungated registers as
  at the top (f81ad2e), the spread was 1.63 to 1.96 ns.
* p13b rebuilt the partition from c13a's placement with that step:
  sign-off's clocks check passed with 0.316 ns of skew and 128 ps of slew at
  the typical corner, and power read 9.353 mW. Setup still missed by
  0.040 ns on the same path (flow, kit views: -0.405 ns).
* The loop filter path is slower by netlist, not by clock: at the tree
  stage its data took 8.09 ns against 7.26 ns in release 1.2, through 46
  cells instead of 50, with two long-wire buffers placed by the repair. The
  RTL of the timing error detector and the loop filter did not change;
  synthesis maps the whole flattened partition, so the gates elsewhere
  changed its result there. A delay target given to ABC (``-D`` and
  ``map -D 7400``) left the netlist unchanged, because ABC's own estimate
  already met it.
* The partition's ECO now takes the leaf of a register that launches such a
  path one tree buffer higher where the leaf's registers keep 1 ns at their
  inputs (d0b0016). On p13b's routed partition it moved ``interp_y``'s
  leaf 0.17 ns earlier, and the flow read -0.332 ns after the repair
  against -0.415 ns. Through the final stage and sign-off (``p13b-eco``,
  slack and clocks only), setup read +0.009 ns at sign-off and -0.364 ns in
  the flow's final report on the kit's views, so the flat timing will still
  miss on this path. On the kit's views the path starts at
  ``u_ted.ontime_y[1]`` and runs through a carry chain of twelve
  ``o21ai``/``nand2`` stages (2.9 ns) and three ``xnor2_1`` (0.9 ns) before
  the gain shift: the timing error's subtraction was mapped as a ripple
  adder in this netlist.

Top in c13a
-----------

* At the tree stage the top was as before: clk_core +0.323 ns (release 1.2
  +0.343 ns), 121 gated branches matched, clk_adcN +2.9 to +3.2 ns.
* The ECO's first round then added or resized 2,026 cells. Its trim of
  early leaves, which gives a leaf whose registers arrive early a cell in
  front of its buffer, put 1,432 cells on clk_core (1,223 of them behind
  gates) against 235 in release 1.2, and clk_core's registers still spread
  from 1.94 to 2.80 ns after it. Release 1.2's 18 balance delay cells on
  clk_core fell to 2, and its 75 ungated dummy loads to none.
* Power of the top's own cells at sign-off fell from 22.41 to 8.71 mW:
  clock network 12.26 to 5.31 mW (clk_core's ungated network 423 cells
  and 2.43 mW, its 2,226 gated cells 0.13 mW), registers 9.44 to 2.82 mW
  (598 ungated flops 2.44 mW, 4,865 gated 0.38 mW), logic and the RAM 0.71
  to 0.59 mW. With c13a's partition four times (9.40 mW each) sign-off
  puts the block at 46.33 mW against 81.00 mW (goal 60.0, met).
* The top's sign-off gave SIGNOFF FAIL on slack (setup -1.372 ns on the
  start calculation, hold -0.005 ns on two scan inputs), clocks (348 ps of
  slew at two clock pins on a buf_2 leaf), electrical (the measurement
  buffer RAM's clock pin at 0.632 ns against 0.595 ns, also on a buf_2
  leaf), levels and record. clk_core's skew read 0.883 ns. The goals
  check passed.
* The final report read clk_core at -1.662 ns (flow, kit views). The worst
  path is the start calculation's, ``chan_state[6]`` to
  ``u_start_calc.delta_high[45]``: ``delta_high`` now sits behind the
  calculation's gate and is clocked 0.33 ns before the launching register,
  and a ``buf_1`` that the ECO's electrical repair placed on a long wire
  drives 213 fF with 1.35 ns of transition.

Report lines
------------

Sign-off, ``c13a``, ``orx_channel``::

    power_mw  9.4035 (at most 11)
    setup/func/slow_1p08V_125C  -0.099304 ns (at least 0), interp_y[1]$_DFFE_PN0P_/Q
      to u_loop_filter.step_coarse[35]$_DFF_PN0_/D; 4 of 5815 endpoints miss
    port_skew/func/slow_1p08V_125C/clk_adc  0.35367 ns (at most 0.5),
      shadow[119]$_DFF_PN0_/CLK at 2.285, mean 1.932

Sign-off, ``p13b`` and ``p13b-eco``::

    figures: power_mw=9.3529 period_ns=8.333 setup_slack_ns=-0.039761 hold_slack_ns=0.040872
    figures: period_ns=8.333 setup_slack_ns=0.008558 hold_slack_ns=0.040872

Partition ECO, ``p13b-eco``::

    eco func: before setup -0.415 ns, hold 0.005 ns
    eco clock: clkbuf_leaf_98_clk_adc_trunk2_regs   8 registers, clock 1.733 -> 1.562 ns
      (earliest 1.174), one buffer higher
    eco func: after repair (new nets estimated) setup -0.332 ns, hold 0.022 ns

Sign-off, ``c13a``, ``montijo_orx``::

    power_mw  46.326 (goal at most 60)
    setup/func/slow_1p08V_125C  -1.3724 ns (at least 0), chan_state[6]$_DFF_PN0_/Q
      to u_start_calc.delta_high[45]$_DFFE_PN0P_/D; 27 of 11393 endpoints miss
    slew/func/typ_1p20V_25C  348.16 ps (at most 150), g_slice[1].u_time_tag.u_sync.meta$_DFF_PN0_/CLK

After these builds the integration RAM's output register takes its enable
from the second stages of its read and bin pipelines instead of a flag
register of its own, which held the same value outside test mode (the
flop is gone). The builds above had the flag; ``make test`` in CI ran on the
change.

After c13a
----------

Three changes answer c13a's misses. Each was tried on its own build folder
at 4 threads (partition) and 8 threads (top) before the next clean build.

* The top keeps release 1.2's clock tree (``sg13g2_buf_8`` leaves, an
  ``sg13g2_buf_16`` root, dummy loads allowed). The buf_2 leaves saved
  2.3 mW of the top's clock network at the tree stage, but in c13a two
  leaves carried more than a buf_2's budget (348 ps of clock slew, the RAM
  clock pin at 0.632 ns), and the ECO's trim of early leaves, tuned to the
  buf_8 tree, grew from 235 to 1,432 cells. The block stays far under its
  goal without that saving (46.33 mW in c13a against 60.0). The partition
  keeps its buf_2 leaves.
* The start calculation's offset registers (``multiplicand``,
  ``delta_high``, 48 flops) go back to the free clock. Behind the
  calculation's gate they sat on a branch that the tree put 0.33 ns before
  their launching register, and the ECO's late capture, which closes that
  path, could not move them late enough (-1.372 ns). They load in few cycles,
  so this gives back about 0.2 mW.
* The partition's error detector and loop filter are mapped apart in
  synthesis (run record *Loop filter stages mapped apart*). The partition
  of ``x1`` read +0.186 ns of setup and +0.030 ns of hold on the kit's views
  in its final report, against -0.364 ns in ``p13b-eco``.

The top of ``c13b`` (d7c9ba0, a clean build) read -0.019 ns on clk_core in
its final report, and the top of ``x2`` -0.124 ns, on the command input into
the parser: the ECO's electrical repair had put 57 ``sg13g2_buf_1`` on long
routed nets, two of them in series on that path (0.48 and 0.60 ns of slew),
which its sizing had read as met on estimated wires. clk_core's registers
spread from 2.152 to 2.798 ns in ``x2``'s final report (0.646 ns), because
seven registers that level-4 tree buffers clock directly came early, where
the ECO's trim of early leaves does not reach. The top's ECO now keeps
buf_1 out of its wire buffers and gives such registers cells of their own.
On ``x2``'s routed top (the same route, the ECO and final stages run again)
clk_core read +0.085 ns and its registers spread from 2.274 to 2.800 ns
(0.527 ns).

The first top trial (``x2``) stopped in its ECO: ABC had mapped a data
multiplexer of the start calculation to ``sg13g2_mux2_2``, the cell by which
the top's clock steps find the clock muxes, and the early-leaf trim found
no registers behind it (``can't use empty string as operand``). The cell is
now left to the clock muxes in synthesis, and the top's floorplan stops on
any other ``sg13g2_mux2_2``. On ``x2``'s netlist with one ``sg13g2_mux2_1``
swapped for an ``sg13g2_mux2_2`` the floorplan stopped as it should::

    Error: floorplan.tcl, 22 floorplan: _22386_ is an sg13g2_mux2_2 on
      g_slice\[0\].u_chan_ctrl.start_pending, not a clock mux

In ``x1`` the tree builder gave two level-1 buffers of a correlator group's
gated tree 16 loads each, over the fanout limit of 8, which no later repair
mends on a clock net (the ECO's electrical repair left both). The partition's
tree stage now splits such buffers (``c13b``: 0 fanout violations).

Candidate builds c13b and c13c
------------------------------

``c13b`` (d7c9ba0) and ``c13c`` (246cd5d) are ``make -j 3 signoff`` on clean
clones with empty build folders and HOME. Their partitions are the same
files (MD5 of ``final.gds`` 262085f9..., of ``final.odb`` bb6690d6...), and
the two differ only in the top's ECO. Sign-off reads the kit's Liberty in
both.

.. list-table:: Workload power at the typical corner, sign-off (mW)
   :header-rows: 1

   * - Level
     - release 1.2
     - ``c13c``
     - Goal
   * - ``orx_channel`` (one partition)
     - 14.65
     - 9.57
     - 11.0
   * - ``montijo_orx`` (the block)
     - 81.00
     - 48.64
     - 60.0
   * - top's own cells (block less four partitions)
     - 22.41
     - 10.34
     -

.. list-table:: Other figures of ``c13c``
   :header-rows: 1

   * - Figure
     - ``orx_channel``
     - ``montijo_orx``
   * - setup, slow (sign-off, ns)
     - +0.307
     - +0.183
   * - hold, fast (sign-off, ns)
     - +0.028
     - +0.051
   * - clock skew, insertion (sign-off, ns)
     - 0.415, 1.695
     - 0.543, 3.639
   * - flat timing, func: setup, hold (ns)
     -
     - +0.183, +0.028 (fast)
   * - flat skew, clk_core (func) and clk_scan (shift), slow (ns)
     -
     - 0.500, 0.640 (limit 0.6)
   * - coverage, lines / branches
     - 98.3% / 96.9%
     - 96.5% / 92.2%
   * - mutants, all / control
     - 96.7% / 95%
     - 90% / 85%
   * - IR drop
     - 0.043%
     - 0.261%

Sign-off's verdict is SIGNOFF OPEN at both levels, on ``record`` (the
figures moved from release 1.2's) and, at the top, on ``levels``, which
follows the partition's run. ``runs/signoff.csv`` was renewed with
``signoff run --record`` on ``c13b``'s partition and on ``c13c``'s top. The
flat timing missed one bar: clk_scan's registers spread 0.640 ns in shift at
the slow corner, from u_chan1's at 3.370 ns to u_chan0's at 4.005 ns and
slice 0's configuration read gate at 4.010 ns. The shift ECO sizes the east
region's clk_scan taps to the partitions' mean, but the four partitions'
clk_scan arrivals stand 0.22 ns apart. That row stands in
``signoff/pending`` (``shift-skew``).

The shift round of the top's ECO now gives each earlier partition cells in
front of its mux's clk_scan input until its clock pin comes with the latest
partition's. On a copy of ``c13c``'s routed top (trial ``s1``, the ECO,
final and flat timing run again) the partitions' clk_scan pins came within
0.04 ns of each other::

    eco clock: u_chan1  clk_scan 1.988 -> 2.175 ns (latest 2.134), 2 cells
    shift  slow   skew clk_scan (16811 registers)    0.601     0.600  FAIL

The spread fell from 0.640 to 0.601 ns, still 1 ps over. The east region's
taps are sized to the partitions' mean, which rose with them, and slice 0's
configuration read gate now comes last (4.119 ns) against slice 2's FIFO word
branches (3.518 ns). Setup and hold in the flat timing stayed as in ``c13c``
(+0.191 and +0.097 ns at the slow corner, +0.028 and +0.050 ns at the fast
one, func and shift).

Two faults of the tap step remained, both in ``s1``'s ECO log and branch
table. The taps were sized to the mean of each mux's registers, so slice 0's
32 configuration read registers, 0.3 ns after the rest of the slice, came
last. And slice 2's chain of two cells could not come near its offset,
because the cell sizes step by 0.1 to 0.3 ns::

    eco clock: g_slice\[2\].u_adc_clk_mux.u_mux     -0.160 ns wanted, -0.285 ns moved

Its FIFO word registers therefore came 0.125 ns early and were the domain's
earliest. The shift round now centres the range of each mux's registers on
the partitions' middle, and a chain that its sizes leave more than 0.05 ns
early gets one more ``sg13g2_buf_2`` next to its mux (f40befd). Trial ``s2``
took ``s1``'s ``eco_func.odb`` (the same file as ``c13c``'s) and ran the
shift round, final and flat timing again::

    eco clock: g_slice\[2\].u_adc_clk_mux.u_mux     -0.180 ns wanted, -0.179 ns moved
    shift  slow   skew clk_scan (16811 registers)              0.532     0.600  pass

.. list-table:: clk_scan in shift, slow corner, flat timing
   :header-rows: 1

   * - Trial
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``c13c``
     - 3.370 (u_chan1)
     - 4.010 (slice 0 read data)
     - 0.640
   * - ``s1``
     - 3.518 (slice 2 FIFO words)
     - 4.119 (slice 0 read data)
     - 0.601
   * - ``s2``
     - 3.473 (slice 0 FIFO words)
     - 4.005 (u_chan0)
     - 0.532

Every other bar of the flat timing passed in ``s2``, with setup +0.191 ns,
hold +0.099 ns (slow) and +0.028 ns (fast) in func and +0.048 ns (fast) in
shift.

Judging at the tree stage
-------------------------

``make stage-power`` reads a stage's database with a sign-off run's
activity. On release 1.2 it read 14.88 mW for the partition at the tree
stage (sign-off 14.65) and 22.34 mW for the top's own cells (22.41). With
the gates it overstates: report_power gives a gated clock the activity of
its clock, and the flops whose names changed with their enables take none
of the workload's. At c13a's tree stage it read 12.87 mW against sign-off's
9.40 mW. The clock tree trials above were compared on the clock network
alone, which the workload does not change; the gates were judged at
sign-off.

Open in this record
-------------------

* The figures after the changes come from the candidate build ``c13c``
  above and from the trial ``s2``. The release build of 1.3 (run record
  *Release 1.3*) gave the same partition files as ``c13c`` and the same top
  database as ``s2``, and its figures are that record's.
* The Q-only scan flop (``sg13g2_sdfrbpq_1``) was not taken: its clock pin
  draws the same energy as ``sg13g2_sdfrbp_1``'s (0.0107 against 0.0111
  pJ a rising edge in the kit's typical tables), so only its area and the
  unused QN's switching would change. The top's tie cells are leakage only
  and were not measured.
