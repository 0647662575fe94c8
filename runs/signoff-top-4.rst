Third full sign-off run of the top
==================================

The top of commit a0a58fd (the start calculation's range check one cycle
later, capacitance scaled per corner in the repairs, RAM pin cells fixed
beside their pins, buf_8 clock leaves, shift hold repair to 0.15 ns and the
new ECO stage) was built from synthesis to GDS at 8 threads on the partition
views of ``signoff-partition-4``, rebuilt at 4 threads and signed off again
before the RTL change
(SIGNOFF PASS, 29 checks). From synthesis to the GDS took about 85 minutes,
35 of them in detailed routing and 30 in the ECO stage. ``signoff run
signoff/montijo_orx.toml -j 8 --record`` then ran whole.

Flow figures, clk_core (slow corner setup with 1.12 times the nominal
capacitance, fast corner hold with 0.88 times, except the final row):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
   * - placement (ideal clocks)
     - +0.055
     - -0.166
   * - clock tree, after repair
     - +0.322
     - +0.050 (func)
   * - shift-mode hold repair (2,935 delay cells)
     -
     - -0.522 before, +0.150 after
   * - global route, after repair
     - +0.122 (worst ``u_start_calc.delta_high[45]``)
     -
   * - ECO on the routed database, scaled extraction
     - -0.083 before, +0.116 after (new nets estimated)
     - +0.066
   * - final, the flow's extraction with nominal capacitance
     - +0.009
     - +0.066

The ECO added or resized 45 cells (59 buffers on 53 long wires and 3
fanout misses in its electrical repair) and routed 81 nets again; detailed
routing ended with no marker, and an antenna round added diodes on 2 nets.
The east region ended at 69.3% (66.0% in ``signoff-top-3``), and the
channels at 22.68 um.

::

    SIGNOFF FAIL montijo_orx (not signed off): 27 passed; failed: slack,
    clocks, levels; not applicable: frozen, rebuilt, faults, record

    FAIL  levels       0 of 1 items passed
          fail orx_channel: build/signoff/orx_channel/report.json says PASS,
          but changed since: rtl/orx_start_calc.sv
    FAIL  slack        39 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.27959 ns (at least 0),
          g_slice[0].u_dump_fifo.word_data[28]$_DFFE_PP_/Q to
          g_slice[2].u_time_tag.g_entry[1].u_gate.u_gate/GATE; 25 of 10790
          endpoints miss, by 2.666 ns in all
          fail hold/shift/slow_1p08V_125C: -0.16665 ns (at least 0),
          u_chan2/stat_running to
          g_slice[2].u_chan_ctrl.u_running_sync.meta$_DFF_PN0_/D; 3 of 10789
          endpoints miss
          fail hold/shift/typ_1p20V_25C: -0.052226 ns, the same path
    FAIL  clocks       19 of 22 items passed
          fail port_skew/func/slow_1p08V_125C/clk_core: 0.53414 ns (at most
          0.5), g_slice[1].u_time_tag.entry[81]$_DFF_P_/CLK at 1.836, mean 2.37
          fail slew/func/typ_1p20V_25C: 202.6 ps (at most 150),
          g_slice[0].u_chan_ctrl.request_rate[5]$_DFF_PN0_/CLK; 34 of 5184
          pins over (shift alike)

Diagnosis:

* Levels: the partition's passing run reads every RTL file of the design,
  and the start calculation (a top module) changed after it. A new
  partition run on the same database was started after this run and had
  passed every check up to the gate-level simulation when the work stopped;
  it did not finish, so the row stays in ``signoff/pending``.

* Setup: the formatter's read path from a slice's FIFO output register to
  the time tag's clock gate enable in another slice crosses the east region
  twice. The flow's final report, with nominal capacitance, read +0.009 ns,
  and the ECO's own estimate after its repair +0.116 ns; the nets that the
  ECO routed again came out longer than it estimated, so a second ECO round
  with a fresh extraction is the next step.
* Shift hold: the shift-mode repair runs once, after the tree, with
  placement parasitics; it reached +0.150 ns, and routing took 0.32 ns of it
  on the path from partition 2's running flag into slice 2. The ECO repairs
  hold in func only.
* Clock slew: the failing pins all hang on the request clock gate of a
  controller (``request_clk``). Its tree has a leaf buffer with 10 loads
  (``clknet_5_8_0_g_slice[0].u_chan_ctrl.request_clk``), so the tree
  builder's sink clustering did not act on that gated net, and stronger leaf
  buffers did not help (185.7 ps in ``signoff-top-3``).

Figures of the run: power 77.05 mW on ``test=workload`` (typical), line
and branch coverage 96.3% and 92.5%, mutants 90% of all and 85% of control
(27 of 30 and 17 of 20), IR drop 0.248% (VDD) of the top's own, 0 DRC
markers, 0 router violations, 98,047 cells over both levels.

The six surviving mutants want better tests, which are not yet written:

* ``orx_sync.sv:13``: ``g_slice[1].u_dump_fifo.g_sync[2].u_write_to_read.meta``
  never reset;
* ``orx_ch_cfg.sv:141``: bit 13 of the code RAM read data stuck at 0 in
  ``u_chan0.u_cfg.cfg_rdata``;
* ``orx_reset_sync.sv:12``: ``g_slice[0].u_adc_reset_sync.meta`` stuck at 1;
* ``orx_chan_ctrl.sv:199``: ``state != STOPPED`` inverted in the update of
  ``running_dropped``;
* ``orx_ch_cfg.sv:149``: the branch after ``if (code_step)`` stuck at 1 in
  the busy check;
* ``orx_ch_cfg.sv:84``: ``cfg_en`` inverted as the condition of the access
  address update in ``u_chan2``.

Passed: lock, design, size, structure, equiv, crossings, routing, antenna,
lvs, **grid** and **ir** (the clock lines now join the supplies),
parasitics, **electrical** (the RAM pin cells beside their pins and the
ECO's electrical repair cleared the pin load, fanout and slew misses of
``signoff-top-3``), corners, power, bench, placement, coverage, exceptions,
constrained, sdc, macros, rtl and **gatesim** (22 of 22 on both netlists;
the final netlist of ``signoff-top-3`` had failed 10 runs from one random
start, and the cause of that was not found).

.. list-table:: Against the previous run
   :header-rows: 1

   * - Figure
     - ``signoff-top-3``
     - this run
   * - Setup, func, slow
     - -0.048 ns (2 endpoints)
     - -0.280 ns (25 endpoints)
   * - Hold, shift, slow
     - -0.002 ns
     - -0.167 ns
   * - Clock slew at typical
     - 185.7 ps (27 pins)
     - 202.6 ps (34 pins)
   * - RAM read data pin load
     - 72.24 fF (4 pins over 64)
     - passes
   * - Supply pins on no net
     - 148
     - none
   * - Gate-level simulation of the final netlist
     - 10 of 11 runs failed from one random start
     - passes

The project's own checks on this build: flat timing fails on skew per
domain (clk_adc1 0.678 ns, clk_adc2 0.701 ns, clk_core 1.218 ns against
0.6), on shift hold (-0.235 ns slow, -0.093 ns fast) and on clk_scan
(skew 1.616 ns, insertion 5.021 ns at the slow corner); setup +0.009 ns,
func hold +0.028 ns, recovery +1.066 ns and removal +0.071 ns (shift, fast) pass. The scan
shift simulation (25 chains) and the four-state check pass, and utilization
and channel widths pass their limits.
