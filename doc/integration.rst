Montijo-ORX integration notes
=============================

Montijo-ORX sits between four ADCs on its west edge and the terminal's
command and measurement streams on its east edge. Each ADC drives its own
sample clock, and the block tells the ADC sequencer through ``chan_idle`` when
that clock may stop. The ports and registers are given in :doc:`interface`,
and the layout in :doc:`floorplan`.

The measured figures of the released build, each with its run, are in the
README's table of targets, and these notes do not repeat them. Other figures
here name the run they come from (records in ``runs/``). The items that stay
open are listed at the end.

Outline and placement
---------------------

Both levels are fixed at RTL freeze. The top is routed with the four
partitions placed as hard blocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core origin (um)
     - Rows
   * - ``montijo_orx``
     - 2,251.20 x 2,683.80
     - 2,246.40 x 2,676.24
     - (2.40, 3.78)
     - 708
   * - ``orx_channel``
     - 1,780.00 x 646.38
     - 1,775.04 x 638.82
     - (2.40, 3.78)
     - 169

The partitions are stacked from the north edge of the core, channel 0
northmost, each with a 22.68 um routing channel (six rows) on its north side.
Only the channel's repeaters may be placed there. A port strip runs along the
west edge, and a 10.08 um gap separates the partitions from the east region,
which holds the top logic and the measurement buffer.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Channel above it, y (um)
   * - ``u_chan0``
     - (20.16, 2,010.96)
     - R0
     - 2,657.34 to 2,680.02
   * - ``u_chan1``
     - (20.16, 1,341.90)
     - R0
     - 1,988.28 to 2,010.96
   * - ``u_chan2``
     - (20.16, 672.84)
     - R0
     - 1,319.22 to 1,341.90
   * - ``u_chan3``
     - (20.16, 3.78)
     - R0
     - 650.16 to 672.84

The port strip spans x = 2.40 to 20.16 um and the east region x = 1,810.24 to
2,248.80 um, both at full core height. The measurement buffer is rotated R90,
placed 170 um east of the east region's west edge and centred in height, and
the rows keep 4 um from it on every side.

Pins on the west and east edges are on Metal3. The pins placed by hand
(``clk_adcN``, ``chan_idle[N]`` and the partition's ``clk_adc``) are 0.6 x
0.3 um on a Metal3 track, and the other pins keep 3 um from them.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - ``montijo_orx``
     - west
     - per channel band: ``clk_adcN`` at the partition's mid-height, the
       ``adcN_*`` pins within 60 um of it, ``chan_idle[N]`` in the middle of
       channel N
   * - ``montijo_orx``
     - east
     - ``s_axis_cmd_*`` and ``m_axis_meas_*`` within 160 um of mid-height, and
       ``clk_core``, ``rst_n``, ``clk_scan``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out`` anywhere on the edge, as the pin placer
       puts them
   * - ``orx_channel``
     - west
     - ``clk_adc`` at mid-height, ``smp_*`` within 60 um of it
   * - ``orx_channel``
     - east
     - every other pin

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply pins
   * - ``montijo_orx``
     - Metal2 to TopMetal1
     - TopMetal2
   * - ``orx_channel``
     - Metal2 to Metal5
     - TopMetal1

Nothing of the chip may be routed over the block except power on TopMetal2.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V. Its supply pins are
horizontal TopMetal2 stripes across the whole block (4.0 um wide at a 75.6 um
pitch), and the chip grid connects to them on TopMetal2. The RAM array supply
is joined to VDD inside the block.

* The top has Metal1 rails and TopMetal1 straps (2.2 um at a 75.6 um pitch) in
  the port strip and the east region, joined to the TopMetal2 stripes by
  TopVia2. The measurement buffer gets upright TopMetal1 straps across its
  Metal4 supply pins.
* Over each partition the top adds only TopVia2, onto the partition's own
  TopMetal1 straps where the stripes cross them.
* A partition has Metal1 rails and TopMetal1 straps (4.0 um at a 75.6 um
  pitch), which are its supply pins, and Metal5 straps over its two RAMs
  across their Metal4 supply pins. No core-wide Metal5 layer is built.

The limit is 2.5% static IR drop per rail, 30 mV at 1.2 V. A partition's
current passes through the top's TopMetal2 before it reaches the partition's
grid, so the two drops add. The partition is given 1.5% (18 mV), counted from
its TopMetal1 pins, and the top 1.0% (12 mV), counted from its TopMetal2 pins
to the partition pins and its own cells. Each share is a limit of that
level's sign-off, and the sum is checked by ``make ir-levels``. The sum is
in the README's table of targets, as a static figure at the power of
``test=workload`` at the typical corner.

Power by group
~~~~~~~~~~~~~~

The table gives the power of ``test=workload`` at the typical corner (1.2 V,
25 C) in the release build ``release-1.1``. The figures are OpenSTA's
``report_power`` groups, made by ``make power-groups``
(``scripts/power_groups.tcl``) from the same inputs as sign-off's power
check: its layout, its typical extraction, its port loads and the
workload's activity on every pin.

.. list-table::
   :header-rows: 1

   * - Group
     - ``orx_channel`` (mW)
     - ``montijo_orx``, own cells (mW)
     - ``montijo_orx`` with four partitions (mW)
   * - Clock network
     - 5.318
     - 11.777
     - 33.049
   * - Registers
     - 7.713
     - 9.427
     - 40.280
   * - Combinational logic
     - 1.464
     - 0.848
     - 6.703
   * - Macros
     - 0.151 (code and integration RAMs)
     - 0.090 (measurement buffer)
     - 0.694
   * - Pads
     - none
     - none
     - none
   * - Total
     - 14.647
     - 22.141
     - 80.727

* The top's own report counts its cells and the measurement buffer, and a
  partition instance has no power there. Sign-off adds the partition's own
  run (14.65 mW) for each of the four, and the last column adds the
  partition's groups four times. Both totals equal sign-off's, 14.65 mW and
  80.73 mW.
* Sign-off's power script sets no clocks, and without them
  ``report_power`` counts the clock network as combinational logic. The
  clock row therefore comes from a second report with the clocks of the
  func mode. In that report OpenSTA also gives the clock's activity to the
  partition RAMs' read data pins, which it takes for part of the clock
  network behind the clock-to-output arc (240 M transitions per second on
  bit 15 of the code RAM's output, against 0.46 M in the workload). That adds
  0.61 mW to the registers behind them and 0.26 mW to the RAMs (15.52 mW in
  all), so the register and macro rows come from the report without clocks.
  At the top both reports give the same total.
* Sign-off's own split of the top's cells (clock 11.755 mW, combinational
  0.870 mW) counts an instance as clock network when one of its outputs
  carries a clock, and differs from OpenSTA's by 0.02 mW.
* The clock network takes 41% of the block and the registers 50%.
* The clock gates and smaller clock buffers of release 1.3 bring a
  partition to 9.57 mW and the block to 48.64 mW. Its power by group, from
  sign-off's instance report, is in the run record *Release 1.3*. With the
  gates, ``make power-groups`` no longer gives sign-off's totals (9.44 mW
  for the partition without clocks, 10.59 mW with them, against 9.57 mW on
  the release build), so this table stays at release 1.1.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Edge
   * - clk_adc0 to clk_adc3
     - ADC N
     - 8.333 ns
     - west
   * - clk_core
     - terminal synthesizer
     - 10.0 ns
     - east
   * - clk_scan
     - tester, shift only
     - 40.0 ns
     - east

The five functional clocks are asynchronous to each other, and no phase
relation between them is needed. The periods above are the shortest that the
block is timed for. clk_scan is used only in scan shift.

``test_mode`` is static and tied low in operation. The clock muxes are plain
multiplexers, so ``test_mode`` may change only while the clocks are stopped
or ``rst_n`` is asserted.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The block's trees are built inside it. The Liberty views give the chip the
clock-to-output and setup figures at each port, with the block's insertion
included. The planned limits are 4.6 ns of insertion from a block pin to a
register and 0.6 ns of skew per domain. The sign-off figures of the top count
only the top's own registers, so the figures across the hierarchy come from
the project's flat timing of the final netlists. Both are in the README's
table of targets.

ADC clock stop and return
~~~~~~~~~~~~~~~~~~~~~~~~~

``chan_idle[N]`` high means that channel N is stopped and held in reset. The
sequencer follows these rules:

* The ADC may stop clk_adcN only after ``chan_idle[N]`` has risen. It may stop
  it at any phase, and a runt pulse on the way down does no harm, because
  the channel and its slice are in reset with every RAM enable low. A clock
  that keeps running while ``chan_idle[N]`` is high does no harm either.
* When ``chan_idle[N]`` falls, the ADC brings its clock back as full cycles and
  keeps it running until ``chan_idle[N]`` rises again. The channel leaves
  reset at the 18th edge of the returned clock (two synchronizer stages and
  the 16-cycle restart hold) and raises ``stat_running`` at the 19th. The
  controller waits for that as long as it takes.
* After ``rst_n`` every ``chan_idle`` is low. A running clock must keep
  running. An ADC that is off may stay off, and its channel then waits in
  RESTARTING until its clock comes or software stops it.
* ``adcN_valid`` may be low in any cycle. Samples that arrive while the
  channel is in reset are dropped.

``chan_idle[N]`` stays high for at least ``MIN_IDLE`` core cycles, and for
exactly that long when a START is already waiting (one cycle for 0 or 1). The
reset value is 1000 (10 us). Software sets ``MIN_IDLE`` to the sequencer's
longest reaction time, from ``chan_idle[N]`` rising to clk_adcN having
stopped, rounded up to core cycles. A restart that comes earlier waits for
it, so a late clock stop can never hit a running channel.

``chan_idle`` is launched on clk_core with a 4.5 ns output budget. A
sequencer on another clock must synchronize it.

Reset
-----

``rst_n`` is asynchronous and low active, with no relation needed to any
clock. It asserts at once in every domain and is released through a
synchronizer in each: clk_core, the four top clk_adcN slices and the four
partitions. The raw ``rst_n`` is bounded at 7.0 ns from the pin to each
synchronizer. A domain whose clock is stopped stays in reset until its clock
runs.

* clk_core leaves reset at its second edge after ``rst_n`` rises, and
  ``s_axis_cmd_tready`` rises after the third, so the first command word moves
  at the fourth edge at the earliest.
* Each channel leaves reset at the 18th edge of its clk_adcN, raises
  ``stat_running`` at the 19th and shows RUN in ``CHAN_STATE`` from the third
  clk_core edge after that clk_adcN edge. A register access whose header is
  taken at that third edge still gets error 3, and one taken at the fourth
  or later is served (:doc:`interface`, Resets).

A channel's own reset comes only from the stop and restart sequence and
touches no other channel or the top. What each reset does alone, and which
testbench runs exercise it, is in :doc:`interface` (Resets, Reset tests).

Recovery and removal across the hierarchy are in the README's table of
targets, and ``runs/reset-timing.rst`` lists each reset tree.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers behind the
port, except the sample ports, which are source-synchronous and count from
clk_adcN at the pin. Every input is driven by ``sg13g2_buf_2`` and every
output loaded with 15 fF, with 5% on-chip variation on cells and nets.
Uncertainty is 0.25 ns for setup and 0.05 ns for hold on clk_adcN, and
0.30 ns and 0.05 ns on clk_core and clk_scan.

.. list-table:: Top, func (``constraints/montijo_orx_func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay min / max (ns)
     - Output delay min / max (ns)
   * - ``adcN_data``, ``adcN_valid``
     - clk_adcN at the pin
     - 0.6 / 3.8
     -
   * - ``chan_idle``
     - clk_core
     -
     - 0.0 / 4.5
   * - ``m_axis_meas_tdata``, ``tvalid``, ``tlast``
     - clk_core
     -
     - 0.0 / 4.5
   * - ``m_axis_meas_tready``
     - clk_core
     - 0.0 / 4.5
     -
   * - ``s_axis_cmd_tdata``, ``tvalid``, ``tlast``
     - clk_core
     - 0.0 / 4.0
     -
   * - ``s_axis_cmd_tready``
     - clk_core
     -
     - 0.0 / 4.0
   * - ``scan_in``, ``scan_out`` of chains 4N to 4N+3 and 16+N
     - clk_adcN
     - 0.0 / 1.0
     - 0.0 / 1.0
   * - ``scan_in[20]``, ``scan_out[20]``
     - clk_core
     - 0.0 / 1.0
     - 0.0 / 1.0

In func, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. The
scan ports are unused there and get a short budget only so that their paths
are constrained. ``rst_n`` gets a 7.0 ns bound and no hold check, and so does
every crossing between clk_core and each clk_adcN, in both directions.

In shift (``constraints/montijo_orx_shift.sdc``), ``test_mode`` and
``scan_en`` are held at 1, only clk_scan runs, and every input and output,
``rst_n`` included, gets 0.0 to 16.0 ns against clk_scan (40% of its period).

The partition's own budgets are derived from the top's and are met inside the
block. They matter only to a reuse of ``orx_channel`` on its own.

.. list-table:: Partition, func (``constraints/orx_channel_func.sdc``)
   :header-rows: 1

   * - Ports
     - Input delay min / max (ns)
     - Output delay min / max (ns)
   * - ``smp_data``, ``smp_valid`` (clk_adc at the pin)
     - 0.6 / 3.8
     -
   * - ``cfg_en``, ``dump_ready``, ``start_go``, ``start_stop``
     - 0.0 / 3.0
     -
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - 0.0 / 2.0
     -
   * - ``cfg_ack``, ``cfg_rdata``, ``dump_*``, ``stat_*``
     -
     - 0.0 / 3.0
   * - ``scan_in``, ``scan_out``
     - 0.0 / 3.0
     - 0.0 / 3.0

``rst_n`` and ``chan_rst_n`` get 7.0 ns and no hold check. In shift every port
gets 0.0 to 16.0 ns against clk_scan.

Software sequences
------------------

All commands go to ``s_axis_cmd``. Results, errors and events come back as
records on ``m_axis_meas``. ``CHAN_STATE`` (top register 0x04) shows each
controller's state.

Configure after reset
~~~~~~~~~~~~~~~~~~~~~

#. Wait until ``CHAN_STATE`` shows the channel in RUN (0). Until then the
   channel is in RESTARTING, and register accesses get error 3.
#. Set the time base with LOAD_TIME.
#. Load the code. Write ``CODE_ADDR`` = 0, then WRITE_FIXED 512 words to
   ``CODE_DATA``. The code RAM keeps its contents through a stop but must be
   reloaded after every ``rst_n``.
#. Write ``NCO_INC``, ``MU_RECIP`` = floor(2^40 / ``NCO_INC``),
   ``LOOP_GAIN``, ``INT_LEN``, the AGC registers, ``VALID_THR``, ``DWELL``
   and last ``CTRL``.

At 50 Mchip/s, for example, ``NCO_INC`` = round(50 / 120 x 2^32) =
1,789,569,707 and ``MU_RECIP`` = 614.

Start
~~~~~

A START carries a time ``Ts``, the code phase ``phi_s`` expected at ``Ts`` and
the code rate ``R``. The channel does not wait for ``Ts``. The controller picks
``t0 = T + 64`` from the time base ``T`` and extrapolates the aid to it::

    delta    = t0 - Ts
    phi0     = phi_s + ((delta * R) >>> 8)      (mod 2**31)
    CODE_AID = phi0[30:16]

``phi_s`` is in units of 2^-16 half-chip and ``R`` in 2^-24 half-chips per core
cycle. At 50 Mchip/s the code advances one half-chip per core cycle, so
``R`` = 2^24. A ``delta`` of 1,000 cycles then adds 1,000 half-chips to
``phi_s``.

``Ts`` must lie within 2^24 core cycles (167.8 ms) of ``t0``. Otherwise the
START gets error 4 and the channel returns to RUN without a start.

The start pulse leaves the controller 64 core cycles after it took ``T``
(when the time base equals ``t0``), and the started event record carries the
time base of that cycle. The start calculation is shared, so channels started
together take their ``T`` in turn, 18 core cycles each. The pulse reaches the channel 3 to 4
clk_adc cycles later. Software adds the code phase of that latency to
``phi_s``. The remaining one-cycle spread is 0.42 chip at 50 Mchip/s, well
inside the window of 6 chips early to 5.5 chips late that 24 correlators give.
Software must not write ``CODE_AID`` itself between a START and its started
event.

Stop
~~~~

A STOP lets the dump in progress finish, and the channel then sends its stop
marker. When the marker has been taken, a stopped event record is written
and ``chan_idle[N]`` rises. From the moment the STOP is accepted, register
accesses to the channel get error 3, until ``stat_running`` is seen after the
restart.

Restart
~~~~~~~

A START to a stopped channel restarts it. The controller waits out
``MIN_IDLE``, lowers ``chan_idle[N]``, waits for ``stat_running`` and then runs
the start sequence above. The configuration registers and the code RAM have
kept their contents, so nothing is written again, and ``CODE_AID`` is
overwritten by the aid. Software gives the ``Ts`` and ``phi_s`` of its own
prediction, and the controller extrapolates them to the actual start. A
further START before the restart completes replaces the first one's
``Ts``, ``phi_s`` and ``R``.

A STOP sent before the restart completes (states RESTART_WAIT and
RESTARTING) cancels it, and ``chan_idle[N]`` rises at once. A channel whose
ADC is off after ``rst_n`` is stopped the same way, without its clock.

Scan and test
-------------

The block has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``.
Each chain lies in one clock domain and is stitched by the flow by location,
so no chain crosses a domain and none needs a lockup latch. No chain ends on
the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Clock in test mode
     - Length (flops)
   * - 4N + k (k = 0 to 3)
     - partition N, its chain k
     - clk_scan through the clk_adcN partition mux
     - 681, 681, 681, 680
   * - 16 + N
     - top clk_adcN slice (FIFO storage, write side, handshake receive half)
     - clk_scan through the clk_adcN slice mux
     - 600 each
   * - 20
     - clk_core
     - clk_scan through the clk_core mux
     - 2,761

The lengths are those traced by the scan shift check on the placed
databases of commit eb0aada (``runs/checks-first.rst``). The lengths of the
signed-off builds are not recorded. In ``signoff-top-4`` the same check passed
through all 25 chains: the partition's four, the top's five and the sixteen
partition chains through the top. One load takes 2,761 shift cycles, 110 us
at 25 MHz.

Settings:

* ``test_mode`` = 1 puts every register on clk_scan through its domain's
  clock mux, makes the reset synchronizers pass ``rst_n`` straight through and
  makes ``chan_rst_n`` follow ``rst_n`` alone. It holds the enables of the
  channels' code and integration RAMs low.
* ``scan_en`` = 1 selects shift and opens every clock gate.
* ``rst_n`` is held high during shift, so that no reset clears the chains.

The measurement buffer's RAM enable is not gated by ``test_mode``. In shift
it follows whatever the buffer's pointer and count flops hold, so the RAM
may be written and read, and its read data is unknown to a pattern. Its
contents are lost anyway, because ``rst_n`` empties the buffer.

Shift is the only timed test mode. Capture is not timed in any mode, so a
pattern that captures across a domain boundary, or from a RAM output, should
be masked. The scan shift check (``tests/scan``, ``make scan-shift``)
simulates the placed netlist without delays, with the functional clocks low,
``rst_n`` high and clk_scan at 40 ns. Shift timing rests on the shift-mode
constraints, and its hold across the hierarchy is in the README's table of
targets.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Per
     - Contents
   * - GDS
     - level
     - full layout, the top with its partitions included
   * - LEF
     - level
     - abstract: outline, pins, obstructions, supply pins (TopMetal2 at the
       top, TopMetal1 in the partition)
   * - Liberty
     - level and corner (slow 1.08 V 125 C, typical 1.2 V 25 C, fast
       1.32 V -40 C)
     - port timing in func mode, with the level's insertion delay
   * - Netlist
     - level
     - final Verilog netlist
   * - SPEF
     - level and corner
     - the flow's extraction, with ``*C_UNIT`` set to the corner's
       capacitance factor (1.12 slow, 1 typical, 0.88 fast)
   * - SDC
     - level and mode (func, shift), with ``orx_electrical.sdc``
     - clocks, case analysis, port budgets and crossing bounds

Each corner's SPEF carries sign-off's capacitance factor in its ``*C_UNIT``
line, so it must not be scaled again. The Liberty views are written from the
func SDC with ``test_mode`` at 0, so clk_scan has no arc in them. They carry
no OCV derate on the partition's own paths, because OpenSTA's
``write_timing_model`` leaves it out, so a hold check at a partition input
reads about 5% of the partition's clock insertion and input path better on
the view than flat (about 0.2 ns on the sample ports at the slow corner). Scan shift
at the chip is timed flat, from the netlists and SPEF with the shift SDC. The
SDC files source the
sign-off tool's ``sdc.tcl`` for the mean clock arrival, which is not part of
the hand-off, so a chip flow without that tool must replace those lines.

What sign-off does not check
----------------------------

The sign-off tool judges each level on its own, and its notes list what it
leaves out. These points are not covered by sign-off:

* Timing across the hierarchy. The top is timed with the partition's
  Liberty view, so paths inside the partition, skew across the two levels
  and the match of the partition's budgets with the top's are not judged.
  The project's flat timing covers them (README, table of targets).
* Antennas across the partition edge, in part. The partition's LEF gives
  each pin the gate and diffusion areas that its net reaches inside
  (``flow/lib/abstract_antenna.tcl``), so the top's antenna repair and
  sign-off's antenna check count a partition's gates and diodes on every top
  net. They do not see the partition's own wire from the pin to those
  cells, nor on which layer it joins them. LEF could carry that wire
  (``ANTENNAPARTIALMETALAREA``, ``ANTENNAMAXAREACAR``), but sign-off's check
  counts neither: with both on the pins, three of them inflated far past
  the rule, it still passed (the run record *Partition antenna view in the
  top's sign-off*). The partition therefore carries
  an antenna diode (``sg13g2_antennanp``) on the net of every input pin,
  fixed in the row beside the pin at placement (``make check-diodes``
  checks each within 25 um of its pin), and the top puts a diode beside
  every top gate that a partition output drives, before global routing
  (``flow/lib/block_diodes.tcl``). The kit's antenna deck, made strict so
  that it counts only diffusion on the layer already built, runs on the
  flat GDS of the top and holds every net to the kit's ratio of 200
  (``make check-antenna-strict``).
* Antennas on RAM inputs. The RAM's LEF gives the wire behind each input
  inside the RAM, up to a ratio of 70 on Metal2, and OpenROAD's antenna
  check and repair leave it out. In ``signoff-7`` the strict deck's worst
  net, at 204.8 inside the partition, was a RAM address net that OpenROAD
  read at 164.8. Global routing therefore puts a diode beside every RAM
  input that logic drives (``flow/lib/macro_diodes.tcl``), and the strict
  deck checks the result.
* Crossings that the configuration lists as "static" or "other" (``test_mode``,
  the configuration access data held across the handshake, the raw resets
  into the partitions, ``rst_n`` in shift) are taken on their stated reason.
  Gray coding, pulse width, data stability, reconvergence and reset-domain
  crossings are not judged, and are tested in the testbench.
* Scan. Sign-off does not trace chains, and its equivalence check compares
  the netlists with ``scan_en`` held at 0. The project's scan shift check
  traces and shifts every chain, without delays.
* Static IR drop is judged per level against its share. The sum over the
  levels is the project's ``make ir-levels``, and current density is not
  judged.
* Gate-level simulation has no delays, and power counts no glitches.

Open items
----------

Six items stand in ``signoff/pending``:

* ``antenna-partition-edge``: antennas across the partition edge, in the
  part that sign-off cannot see through the LEF, as the trials with the
  wire areas in the LEF or the database showed (above). The diodes and the
  strict deck stand in.
* ``mutant-idle-load`` and ``mutant-dump-queued``: two surviving mutants of
  the top's draw, in the idle count's load condition and in the dump's send
  condition, which the main testbench does not catch. The top's mutant check
  passes.
* ``partition-skew-share``: the partition's clock skew is over the plan's
  0.35 ns share inside a partition.
* ``flat-skew-clk-core``: across the hierarchy, clk_core's skew at the slow
  corner is 0.744 ns in the build ``c17b``, against the specification's
  0.6 ns per domain, and clk_scan's in shift the same, on the same
  registers. The earliest are the ``stream_record`` registers behind the
  measurement buffer's output gate, which hangs on a level-1 tree buffer.
  No ECO cell stands in front of their leaves, while the ECO's func round,
  which had counted them as delayed, took out 45 of its early-leaf cells
  under the 50 um reach. The block is not signed off while this stands.
* ``montijo_orx:record:wire_length_um``: the top's wire length in ``c17b``,
  2.239 m, is 3.0% over the 2.173 m of ``runs/signoff.csv``, whose top
  figures predate the time base in three parts.
