Port skew at the top after the time base change
===============================================

A clean ``make signoff`` of d10862a failed the top's sign-off on three
items that ``signoff/pending`` did not list::

    montijo_orx:clocks:port_skew/func/slow_1p08V_125C/clk_core: 0.61097 ns (at most 0.5), g_slice[0].u_chan_ctrl.time_base[28]$_DFFE_PN0P_/CLK at 3.204, mean 2.593; 2 of 366 port registers over
    montijo_orx:clocks:port_skew/shift/slow_1p08V_125C/clk_scan: 1.4023 ns (at most 1.2), stream_record[43]$_DFF_PN0_/CLK at 5.085, mean 3.683; 4 of 2515 port registers over
    montijo_orx:record:wire_length_um: 2.2536e+06, recorded as 2.1732e+06 (within 4.35e+04)

Sign-off holds every register on a path from an input port or to an output
port within 0.5 ns of its clock's mean arrival (3% of the period where that
is more, so 1.2 ns for clk_scan), and takes each arrival as the middle of
its early and late arrivals.

Cause
-----

* The time base is loaded from ``s_axis_cmd_tvalid`` (LOAD_TIME), so its
  registers are port registers. Since the time base counts in three parts,
  its registers' own outputs have over 1 ns of slack, and the ECO's late
  capture took their clocks up to the latest clk_core register, the only
  bound it had. Legalization with every other cell locked can put such a
  cell far from its register, and the ECO times the new clock nets without
  wires.
* In shift every scan register is a port register, through ``scan_en``.
  ``stream_record`` is clocked by leaves of the measurement buffer's output
  clock, in front of which the ECO's early-leaf step put cells. In the
  build ``c16a`` (the same flow) its func round legalized such cells 90 to
  200 um from their leaves, and ``stream_record[22]``'s clock came 1.7 ns
  late behind a delay gate with 1.05 ns of slew. We take this as the cause
  of the shift item; the failing run's own databases were not read.
* ``runs/signoff.csv`` holds the top's figures of the build ``c13c``. The
  time base in three parts and the ECO's clock steps have changed the top's
  layout since, and its wire length moved by 3.7%.

Fix
---

``flow/montijo_orx/eco_clock.tcl`` (919e0d1, reach changed in aafc959):

* Late capture and early launch keep a port register within 0.35 ns of its
  clock's mean arrival (sign-off's bar less 0.15 ns for the unrouted new
  nets), besides the clock's own earliest and latest registers. The port
  registers are found as sign-off describes them: endpoints of paths from
  the non-clock inputs, and startpoints in the fan-in of the outputs.
* Every clock cell of the ECO's clock steps is legalized at once, with all
  other cells locked. A cell legalized more than 50 um from where it was
  put is taken out again, and its load goes back to the cell's input net.
  The rest are FIRM while the repair's cells are legalized.

A scratch harness on the partition's routed database put one cell beside a
register, one inside a RAM and a chain of two whose second cell lay inside
a RAM. The first and the chain's first stayed, the other two were taken
out, and the ECO round routed with no open net and no DRC marker.

Build c17a
----------

``c17a`` is ``make -j 3 signoff`` on a clean clone with an empty build
folder and an empty HOME (partition 4 threads, top 8). It ran at d10862a up
to the top's ``route.odb`` and the partition's sign-off, and was then moved
to aafc959, whose changes reach only the top's ECO stage.

* The partition's ``final.odb`` and ``final.gds`` are ``c16a``'s files (MD5
  2dd76d9e... and b4eb2e09...). Its sign-off gives ``SIGNOFF PASS
  orx_channel: 30 passed`` at d10862a and again at aafc959 (setup
  +0.155 ns, hold +0.025 ns).
* The first try of the ECO's func round, at 919e0d1 with a reach of 20 um,
  took out 259 of its 1,036 clock cells (129 legalized 20 to 30 um away, 97
  at 30 to 60 um, 33 farther, up to 113 um). So many unmended early leaves
  would widen clk_core's spread, so the round was stopped and the reach set
  to 50 um, which took out 48.
* The func round at aafc959::

    eco func: before setup -0.228 ns, hold -0.074 ns
    eco clock: 402 registers on port paths
    eco clock: g_slice[0].u_chan_ctrl.time_base[28]$_DFFE_PN0P_/D setup +0.316 ns, clock 3.007 ns (latest 3.044), 2 cells in front
    eco clock: 7 late capture cells
    eco clock: 1036 clock cells, 48 taken out, the rest within 50.0 um of their places
    eco func: after the clock delays setup -0.072 ns, hold -0.041 ns
    eco func: after repair (new nets estimated) setup 0.149 ns, hold 0.020 ns

  The arrivals here carry the late OCV derate. For port registers of
  clk_core the bound was 3.044 ns, just under the clock's latest register
  (3.051 ns).

Sign-off's timing on the func round's result
--------------------------------------------

Sign-off's parasitics, corners, slack and clocks checks ran on a copy of
the configuration that points at ``c17a``'s ``eco_func.odb`` (``--only
parasitics,corners,slack,clocks``)::

    FAIL  clocks       21 of 22 items passed, 250 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.52213 ns (at most 0.5), u_cmd_parser.phase[6]$_DFF_PN0_/CLK at 3.1, mean 2.578; 1 of 366 port registers over
    FAIL  slack        35 of 42 items passed, 102 s
            fail setup/func/slow_1p08V_125C: -0.10097 ns (at least 0), g_slice[0].u_chan_ctrl.clear$_DFF_PN1_/Q_N to buffer_write_data[45]$_DFF_PN0_/D; 1 of 11397 endpoints miss, by 0.101 ns in all

.. list-table::
   :header-rows: 1

   * - Item
     - d10862a, final
     - ``c17a``, after the func round
   * - port skew, clk_core, func (ns)
     - 0.611 (time_base[28])
     - 0.522 (u_cmd_parser.phase[6])
   * - port skew, clk_scan, shift (ns)
     - 1.402 (stream_record[43])
     - within 1.2 (passed)

* The time base is within the bar. Both late capture cells of
  ``time_base[28]`` were legalized 67 and 80 um away and taken out.
* ``u_cmd_parser.phase[6]`` kept its two late capture cells. The flow read
  its clock at 3.006 ns (late arrival, bound 3.044 ns), and sign-off at
  3.100 ns as the middle of early and late, 0.522 ns after the mean. The
  0.15 ns left for the unrouted clock nets was not enough for two cells
  with their wires, so the fix does not hold this item yet.
* Shift port skew passes on this database, before the shift round, which
  adds hold cells and sizes the clk_scan taps.
* Setup (-0.101 ns) and hold in both modes are read before the shift and
  setup rounds, which repair hold and setup again, so they are not final
  figures.

What has not run
----------------

The ECO's shift and setup rounds, the top's final stage, its sign-off and
the project checks of ``c17a`` had not run when this record was written,
so ``runs/signoff.csv`` is not renewed, and the three items stay in
``signoff/pending``.

* The flow compares late arrivals with their late mean, and sign-off
  middles with their mean, so the basis changes an offset by 5% only. The
  rest of the 0.22 ns between the flow's offset of phase[6] (about 0.30 ns)
  and sign-off's (0.522 ns) lies in new clock nets that the flow times
  without wires. OpenROAD's ``report_checks`` on sign-off's database and
  slow extraction, derate cleared, shows three new cells on phase[6]'s
  clock: an early-leaf cell in front of its leaf buffer (0.252 ns, driving
  21 fF) and the two late capture cells (0.234 and 0.149 ns), with the
  register's clock at 3.064 ns.
* The 48 taken-out cells leave their leaves early by up to the step's
  threshold (0.12 ns before the middle of the mux's registers or 0.4 ns
  before the latest), which widens clk_core's spread by an amount that the
  flat timing has not measured.

Second fix
----------

44b244d: late capture and early launch leave the clock of every port
register as it is, in the func and in the setup round. A window narrowed
by a fixed margin cannot judge clock nets that are timed without their
wires. The clock steps that still reach port registers are the early-leaf
delays, which move early registers towards the middle of their clock mux's
registers, and in shift the partition inputs and the clk_scan taps. Each
round now prints the port skew of its input, which is the previous round's
routed and extracted result, at the slow corner with the derate cleared.

On ``c17a``'s routed top, before the ECO, the three worst setup endpoints
were port registers, on input paths (slow extraction, OpenROAD with the
flow's constraints)::

    -0.228 g_slice[0].u_chan_ctrl.time_base[25]$_DFFE_PN0P_/D <- s_axis_cmd_tvalid
    -0.159 u_cmd_parser.phase[6]$_DFF_PN0_/D                  <- s_axis_cmd_tdata[26]
    -0.016 g_slice[0].u_chan_ctrl.time_base[28]$_DFFE_PN0P_/D <- s_axis_cmd_tvalid

The first runs through a ``sg13g2_nor2_1`` with 8 loads (0.66 ns of slew)
and three ``sg13g2_buf_1`` in series, which the round's sizing can take
instead of late capture.

Build c17b
----------

``c17b`` is ``c17a``'s clone and build folder moved to 44b244d, whose
change reaches only the top's ECO stage (``flow/montijo_orx/eco_clock.tcl``)
and the Makefile's ECO rules. ``make -j 3 signoff`` resumed there with an
empty HOME: the partition's sign-off ran again and the top restarted at its
ECO's func round from ``c17a``'s ``route.odb``.

* ``SIGNOFF PASS orx_channel: 30 passed`` at 44b244d.
* The func round, 1 h 53 min::

    eco func: before setup -0.228 ns, hold -0.074 ns
    eco clock: input port skew clk_core  0.402 ns at u_out_stream.record\[23\]$_DFF_PN0_, mean 2.447 ns, 368 port registers, bar 0.500 ns
    eco clock: g_slice[0].u_chan_ctrl.time_base[25]$_DFFE_PN0P_/D on a port path, clock left as it is
    eco clock: u_cmd_parser.phase[6]$_DFF_PN0_/D on a port path, clock left as it is
    eco clock: 1 late capture cells
    eco clock: 1030 clock cells, 46 taken out, the rest within 50.0 um of their places
    eco func: after the clock delays setup -0.182 ns, hold -0.041 ns
    eco func: after repair (new nets estimated) setup 0.101 ns, hold 0.020 ns
    eco func: 1514 nets routed again

  Four endpoints on port paths kept their clocks, and sizing alone took
  the round from -0.182 ns to +0.101 ns on its estimate.

Sign-off's parasitics, corners, slack and clocks checks on a copy of that
``eco_func.odb`` (same scratch configuration as for ``c17a``)::

    PASS  clocks       22 of 22 items passed, 198 s
    FAIL  slack        35 of 42 items passed, 69 s
            fail setup/func/slow_1p08V_125C: -0.069186 ns (at least 0), g_slice[0].u_chan_ctrl.clear$_DFF_PN1_/Q_N to buffer_write_data[45]$_DFF_PN0_/D; 1 of 11397 endpoints miss, by 0.06919 ns in all

.. list-table::
   :header-rows: 1

   * - Item
     - ``c17a``, after the func round
     - ``c17b``, after the func round
   * - port skew, clk_core, func, slow (ns)
     - 0.522 (u_cmd_parser.phase[6])
     - 0.257 (u_out_stream.record[2])
   * - port skew, clk_scan, shift, slow (ns)
     - within 1.2
     - 0.538 (g_slice[2].u_chan_ctrl.request_header[23])
   * - setup, func, slow (ns)
     - -0.101
     - -0.069, same path

The setup path runs from ``clear`` through seven wire buffers (1.75 ns)
and a ``sg13g2_nor2_1`` with 0.76 ns of slew into the measurement buffer's
write data. Hold misses in func (27 endpoints at the fast corner, -0.114 ns)
and shift (180, -0.196 ns at fast, -0.492 ns at slow) are read before the
shift and setup rounds, which repair both.

c17b's later rounds and the top's sign-off
------------------------------------------

The shift round took 25 minutes and the setup round 16 (two delay cells in
front of each of three partitions' clk_scan inputs, 194 cells added or
resized in shift; 28 late capture cells on ``buffer_write_data``, none on a
port path, 4 taken out by the reach, in setup)::

    eco setup: before setup -0.086 ns, hold 0.049 ns
    eco clock: input port skew clk_core  0.263 ns at u_out_stream.record\[2\]$_DFF_PN0_, mean 2.614 ns, 368 port registers, bar 0.500 ns
    eco clock: u_cmd_parser.phase[6]$_DFF_PN0_/D on a port path, clock left as it is
    eco setup: after repair (new nets estimated) setup 0.186 ns, hold 0.023 ns

The top's sign-off in the same ``make -j 3 signoff`` (44b244d)::

    SIGNOFF FAIL montijo_orx (not signed off): 28 passed; failed: slack, clocks; open: record; not applicable: frozen, rebuilt, faults

Slack and clocks failed only on their pending rows, under which nothing
failed any more; the record failed on the wire length, which its pending
row lists::

    setup/func/slow_1p08V_125C: 0.21022 ns, s_axis_cmd_tdata[26] to u_cmd_parser.phase[6]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C: 0.00425 ns, g_slice[1].u_chan_ctrl.record_time[44]$_DFFE_PN0P_/Q to buffer_write_data[44]$_DFF_PN0_/D
    port_skew/func/slow_1p08V_125C/clk_core: 0.25878 ns (at most 0.5), u_out_stream.record[2]$_DFF_PN0_/CLK at 2.835, mean 2.576
    port_skew/shift/slow_1p08V_125C/clk_scan: 0.40606 ns (at most 1.2), stream_record[22]$_DFF_PN0_/CLK at 3.352, mean 3.758
    wire_length_um: 2.2392e+06, recorded as 2.1732e+06 (within 4.35e+04)

.. list-table::
   :header-rows: 1

   * - Item
     - d10862a, final
     - ``c17b``, final
   * - port skew, clk_core, func, slow (ns)
     - 0.611
     - 0.259
   * - port skew, clk_scan, shift, slow (ns)
     - 1.402
     - 0.406
   * - setup, func, slow (ns)
     - not read (c15a: -0.124)
     - +0.210
   * - hold, func, fast (ns)
     - not read
     - +0.004
   * - wire length (um)
     - 2.2536e+06
     - 2.2392e+06

The partition gave ``SIGNOFF PASS orx_channel: 30 passed`` in the same run.

Flat timing
-----------

``make flat-timing`` on ``c17b``'s final databases passed setup (+0.203 ns,
slow, func) and hold (+0.004 ns, fast) but failed clock skew::

    FAIL func slow skew clk_core (3065 registers) 0.744 against 0.600
    FAIL shift slow skew clk_scan (16813 registers) 0.744 against 0.600

The earliest clk_core registers are the 16 ``stream_record`` registers
behind ``u_meas_buf.u_output_gate`` (2.169 ns in the flat timing), whose
gate takes its clock from the level-1 tree buffer ``clkbuf_1_1_1_core_clk_regs``
and whose leaves have no ECO cell in front of them in the final database.
The func round's early-leaf step had counted its registers from 2.423 ns
(late derate) and then took out 45 of its cells under the 50 um reach. The
latest are two ``buffer_write_data`` registers behind the setup round's late
capture cells (2.91 ns). The word buffer's entry gates of slices 0 and 1
come next at 2.257 and 2.265 ns. The same registers set clk_scan's skew in
shift. Sign-off's own clocks check passes at both levels; its figure
``clock_skew_ns`` reads 0.7436 ns too.

Skew round, tried and taken out
-------------------------------

Two versions of a skew round after the setup round were tried on ``c17b``'s
setup round result (e0f440a and 098264f, taken out again in 7a4522b):

* One cell in front of each early clock gate, or register where no gate
  was above it, with the smallest of ``sg13g2_buf_2`` and the delay gates
  that brought the group past 0.55 ns before the latest register while its
  latest register stayed 0.05 ns before that. It chose a
  ``sg13g2_dlygate4sd2_1`` for the output gate (2.202 to 2.466 ns), a
  ``sg13g2_dlygate4sd1_1`` for slice 0's entry gate and a ``sg13g2_buf_2`` for
  one ``u_meas_fmt`` register. Slice 1's entry gate could not move as a
  whole, since its registers spread from 2.29 to 2.86 ns. Legalization put
  the three cells 104.3, 87.1 and 50.6 um away, and the reach took them all
  out, so the round was stopped before routing.
* No new cell: each early point's clock input moves to a later net of its
  own branch of the tree. Run up to the choice of moves, it found a net
  37.8 um from slice 0's entry gate and none for the output gate, whose only
  candidate within reach was rejected after a trial reconnection. A
  reconnected routed net loses its extraction, so such a trial is read
  without wires, and the round was not taken further.

What has not run
----------------

* No build of the present flow has passed flat timing, so the block is not
  signed off, and the project checks that follow flat timing in ``make
  signoff`` were stopped in ``c17b`` and rerun on its databases afterwards
  (see the table of runs).
* ``signoff run --release`` and the hand-off views were not run on
  ``c17b``.
