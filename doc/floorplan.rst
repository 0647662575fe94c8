Montijo-ORX floorplan and clocking
==================================

The four channel partitions are stacked north to south as west-to-east
strips, channel 0 northmost, so samples enter on the west edge and dumps leave
on the east. A 20 um port strip runs along the west edge, a 20 um routing
channel lies north of each partition, and the top logic and the measurement
buffer fill an east region at full height.

Every size below is a first cut from register counts. The first synthesis
replaces these numbers, and the outline is fixed at RTL freeze. Figures marked
(estimate) rest on a guessed delay or cell count rather than on a report.

Area estimate
-------------

We count the registers that the specification defines and price them at
63.5 um2 for a scan flop with reset (``sg13g2_sdfrbpq_1``). Every other cell is
taken at about 10 um2, and the cell totals are the expected 17,000 per
partition and 10,000 in the top. RAM areas are the datasheet sizes.

.. list-table:: Partition flops at ``N_CORR`` = 32 (estimate)
   :header-rows: 1

   * - Group
     - Flops
   * - Correlators and shadow registers (2 x 32 x 24 bits)
     - 1,536
   * - Front end and loops, sample port to loop filter
     - 310
   * - Code generator (RAM output register, code windows, replica index)
     - 200
   * - Configuration, status and read data
     - 240
   * - Peak search, slip and integration counters
     - 150
   * - Search bins (RAM output register, write data, dwell peak)
     - 200
   * - Dump unit and reset counter
     - 55
   * - Total
     - about 2,700

.. list-table:: Top flops (estimate)
   :header-rows: 1

   * - Group
     - Flops
   * - Dump FIFO storage (4 x 16 x 33 bits)
     - 2,112
   * - FIFO pointers and their synchronizers
     - 160
   * - Time-tag synchronizers and queues
     - 400
   * - Configuration crossings
     - 320
   * - Channel controllers
     - 520
   * - Command parser, registers and time base
     - 270
   * - Response queue, formatter and streamer
     - 380
   * - Reset synchronizers
     - 10
   * - Total
     - about 4,200

The FIFO storage is half of the top's flops. It is the first place to look if
the east region comes out too full.

.. list-table:: Area and outline
   :header-rows: 1

   * - Item
     - Partition (um2)
     - Top (um2)
   * - Flops at 63.5 um2
     - 171,500
     - 266,700
   * - Other cells at 10 um2
     - 143,000 (14,300 cells)
     - 58,000 (5,800 cells)
   * - Code RAM, 416.64 x 191.34 um
     - 79,720
     -
   * - Integration RAM or measurement buffer, 784.48 x 191.34 um
     - 150,102
     - 150,102
   * - Total
     - 544,300
     - 474,800
   * - Area needed at the starting utilization
     - 1,027,000 at 53%
     - 879,300 at 54%

Each further pair of correlators adds 96 flops and about 200 other cells
(8,100 um2), so ``N_CORR`` = 40 adds about 33,000 um2 and 115 um of partition
width. ``N_CORR`` is therefore settled before the outline.

Outline
-------

The first synthesis replaced the estimate above (run ``synth-ncorr`` in
``runs/``). With 24 correlators the placed partition holds 604,600 um2 of
cells and RAMs. We keep the partition 1,780 um wide, because the width is
shared by all four strips, and take 169 core rows, which gives a
1,780 x 646.38 um partition at 53.3% (run ``place-outline``). The top's own
cells and the measurement buffer place at 634,800 um2, so the east region is
438.6 um wide for 54.1% (run ``place-top``).

A routing channel carries three nets and their repeaters: clk_adcN eastward,
the clk_scan branch westward (channels 1 and 3) and ``chan_idle[N]``
westward. Six cell rows
(22.68 um) hold the repeaters, against a limit of 30 um. Nothing else is
routed or placed in it, since a soft blockage keeps other cells out.

.. list-table:: Regions, origin at the south-west corner of the die
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - Port strip
     - 2.40 to 20.16
     - 3.78 to 2,680.02
   * - Partition 0, channel 0
     - 20.16 to 1,800.16
     - 2,010.96 to 2,657.34, 2,657.34 to 2,680.02
   * - Partition 1, channel 1
     - 20.16 to 1,800.16
     - 1,341.90 to 1,988.28, 1,988.28 to 2,010.96
   * - Partition 2, channel 2
     - 20.16 to 1,800.16
     - 672.84 to 1,319.22, 1,319.22 to 1,341.90
   * - Partition 3, channel 3
     - 20.16 to 1,800.16
     - 3.78 to 650.16, 650.16 to 672.84
   * - East region
     - 1,810.24 to 2,248.80
     - 3.78 to 2,680.02

The block is 2,251.2 x 2,683.8 um (6.04 mm2), with 3.78 um of die margin
around the core. All four partitions are placed in R0, and a 10.08 um gap
separates them from the east region.

Utilization is measured by a project script. Partition utilization is (cells +
RAMs) / partition area, and top utilization is (top cells + measurement buffer)
/ east region. The channels and the port strip are reported on their own.

Partition placement
-------------------

* Both RAMs sit along the north edge in R0, so their pins (bottom edge,
  Metal2) face south into the logic. The integration RAM is flush with the
  east edge. The code RAM is centred between the front end and the
  integration RAM, above the correlator bank.
* The integration RAM ends at the east edge of the core and the code RAM
  sits 60 um west of it, from x = 516 um to 933 um, so the west 516 um stay
  free of RAM for the front end. Each RAM has a 10 um halo.
* The front end (sample port to NCO) fills the west 400 um at full height. The
  correlator bank lies under the code RAM, the integration engine under the
  integration RAM, and the dump and configuration units at the east edge.
* ``orx_ch_reset`` is placed at the centre of the partition, at the root of
  both reset trees.
* The code RAM output goes straight into a register at the macro pins, with
  no logic between. The code window register is copied once per eight
  correlators to keep its fanout local.

.. list-table:: Partition pins, north to south
   :header-rows: 1

   * - Edge
     - Order
   * - West (Metal3)
     - ``smp_data[19:10]``, ``clk_adc`` at mid-height, ``smp_valid``,
       ``smp_data[9:0]``
   * - East (Metal3)
     - ``cfg_*``, ``start_go``, ``start_stop``, ``rst_n``, ``chan_rst_n``,
       ``test_mode``, ``scan_en``, ``stat_running``, ``stat_int_toggle``,
       ``dump_*``, ``scan_in[3:0]``, ``scan_out[3:0]``

The resets enter near mid-height, so their path to the synchronizers at the
centre stays short.

Top placement
-------------

* The port strip holds the input buffers of the sample ports, their hold
  delay cells and the four clk_adcN clock muxes, each in its own channel's
  band.
* Each channel's dump FIFO, time tag, configuration crossing and controller
  sit in the east region beside their partition's east edge. The clk_core
  mux sits next to the clk_core pin.
* The measurement buffer is rotated R90 (191.34 um wide, 784.48 um high) and
  centred at mid-height. Its pins face east, toward the formatter, the
  streamer and the command parser, which sit with the AXI ports at the middle
  of the east edge. The FIFO read data reaches the formatter over the buffer
  on Metal5 and TopMetal1, because the buffer blocks only Metal1 to Metal4.
* The rows keep 4 um from the measurement buffer on every side, because its
  wells are on nets of its own. Each cell that drives a read data pin
  (``sg13g2_buf_4``) or holds an input at a constant (a tie cell) is fixed
  in the first free sites of the row beside that pin, so that the pins see
  only a few microns of wire.
* The registers of the formatter and of the four word buffers (406 flops)
  are placed by script in rows under the measurement buffer, each in twice
  its width so that their gates fit between them, and are fixed through
  global placement only (``flow/montijo_orx/preplace.tcl``). The formatter
  pops a word buffer's head in the cycle that it decodes it, so this loop
  stays within about 250 um. Placed by wire length alone, slice 0's word
  buffer sat beside its FIFO 1,600 um away and the pop crossed the east
  region three times. The FIFO to word buffer paths are register to
  register in both directions, so they take the long wires instead.
* Bands 1 and 2 are the crowded part of the east region, since the buffer
  takes half of their width. The core logic that does not touch the buffer
  (parser registers, time base) may spread into bands 0 and 3.

.. list-table:: Block pins, north to south
   :header-rows: 1

   * - Edge
     - Order
   * - West
     - per channel band, channel 0 first: ``chan_idle[N]`` beside channel N,
       ``adcN_data[19:10]``, ``clk_adcN`` in line with the partition's
       ``clk_adc`` pin, ``adcN_valid``, ``adcN_data[9:0]``
   * - East, band N
     - ``scan_in`` and ``scan_out`` of chains 4N to 4N+3 and 16+N
   * - East, middle
     - ``s_axis_cmd_*``, ``clk_core``, ``rst_n``, ``clk_scan``,
       ``test_mode``, ``scan_en``, ``scan_in[20]``, ``scan_out[20]``,
       ``m_axis_meas_*``

Power grid
----------

The partitions use Metal1 rails and vertical TopMetal1 straps (4 um every
75.6 um), and their supply pins are the TopMetal1 straps. The RAMs get Metal5
straps across their Metal4 supply pins. A core-wide Metal5 layer of straps is
not built yet, because pdngen stopped on it (PDN-0179); the IR-drop figure
will show whether the partition needs it. The top uses the same
layers in the east region and the port strip, and carries the chip's power on
horizontal TopMetal2 stripes, which are the block's supply pins. TopVia2 joins
them to every partition TopMetal1 pin that they cross.

The limit is 2.5% static IR drop per rail, 30 mV at 1.2 V. A partition's
current passes through the top's TopMetal2 before it reaches the partition's
own grid, so the two drops add. We give the partition 1.5% (18 mV), because
its current reaches each cell on the thin lower layers, and the top 1.0%
(12 mV). The partition's figure counts from its TopMetal1 pins, the top's
from its TopMetal2 pins to the partition pins and its own cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Covers
   * - func
     - clk_adc0 to clk_adc3 (8.333 ns), clk_core (10.0 ns)
     - ``test_mode`` = 0, ``scan_en`` = 0
     - normal operation with any subset of channels stopped
   * - shift
     - clk_scan (40.0 ns)
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift

In the partition both clocks are created on the port ``clk_adc``, clk_adc in
func and clk_scan in shift.

A stopped channel needs no mode of its own. Its clock launches nothing, and
every path out of its domain is a bounded crossing whose check does not
depend on the launch clock running. The top registers on that clock are held
in reset while it is stopped (FIFO write side), or are idle, because a STOP
waits for the configuration handshake to finish. Reset holds every RAM enable
low, so a runt pulse of a stopping clock writes nothing.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Share
   * - Skew per domain
     - 0.6 ns
     - 0.35 ns inside a partition, 0.25 ns between the top tree and the
       partition
   * - Insertion from block pin to flop
     - 4.6 ns
     - 2.7 ns inside a partition, the rest in the port strip and the top

* The partition tree runs as a trunk from the west pin to the centre and is
  balanced from there. Insertion inside the partition is at most 2.7 ns, and
  skew at most 0.35 ns.
* clk_adcN feeds two muxes. The partition's own mux stays in the port strip
  beside the pin. The slice mux is moved by the tree builder to the
  channel's registers in the east region and is fed by a buffer line along
  channel N (``sg13g2_buf_16`` at most 400 um apart), laid out after the
  tree; left unbuffered, that 2 mm net had 1.2 ns of slew.
* clk_core enters at the middle of the east edge and its tree stays in the
  east region.
* Every leaf buffer of the top's trees is an ``sg13g2_buf_2`` over a cluster
  of 8 sinks at most and 50 um across, and the root an ``sg13g2_buf_8``
  (Clock buffer sizes below). A clock buffer left with more than 8 loads is
  split in two along x after the tree.
* The request registers of each controller feed the shared start
  calculation and spread over up to 700 um of the east region, and the tree
  builder still gave each leaf of a request gate 5 of them (221 ps of slew
  at the typical corner in ``signoff-top-5``). After the tree the loads of
  every leaf buffer are grouped along y within 100 um. The group nearest the
  buffer stays on it if its centre lies within 150 um, and each other group
  gets an ``sg13g2_buf_8`` at its centre, fed from the leaf through a
  repeater halfway when it lies more than 300 um away. In ``release-1.0``
  the nearest group of some request leaves lay 450 um away (221 ps again);
  with the 150 um reach every clock pin met 150 ps in ``signoff-7``.
* Those groups hang one or two buffers below their leaf, so in
  ``release-1.1`` they came last in their branch and the registers on the
  leaves themselves first: one request gate's registers spread from 2.09 to
  2.70 ns, the whole of clk_core's 0.606 ns at sign-off. Each group's feed
  therefore climbs its branch one buffer at a time, in rounds with new
  parasitics, while that brings the group nearer to the mean of the
  branch's registers on plain leaves.
* The tree builder makes every clock gate's branch a tree of its own and
  never weighs it against the ungated registers of its mux. After the tree,
  ``flow/montijo_orx/clock_gates.tcl`` measures the arrivals (slow corner,
  placement parasitics, without the OCV derate, as flat timing compares
  them) and matches them in three steps. A gate whose registers are late
  takes its clock from the ungated tree buffer (or the mux) whose output
  comes earlier by the difference, within 400 um and below 8 loads, and
  goes back when the move leaves its registers farther from the target,
  because the choice leaves out the gate's own load on the new buffer; a
  gate whose registers are early gets delay cells in front of its clock
  pin.
  Where a slice's FIFO gates stay late even from the mux (the gate and its
  tree add more than the 72-register ungated tree), the buffer that feeds
  only the ungated registers gets delay cells instead. Last, each
  partition's functional clock gets delay cells in front of its mux, so
  that the middle of its registers (the view's ``max_clock_tree_path`` less
  0.15 ns) meets the middle of its slice's range. The partition pin is
  reached 1.1 to 1.5 ns before the slice mux, at the end of the line. A
  delay cell that overshoots by more than it corrected is taken out again.
* Routing spreads the leaves further (clk_core 0.435 ns at the tree, 0.542 ns
  at global route and 0.606 ns at sign-off in ``release-1.1``). In the ECO's
  first round, on the extraction, every leaf buffer that drives only
  registers and whose registers arrive more than 0.12 ns before the middle
  of their mux's registers, or 0.4 ns before the latest, gets a small buffer
  or a delay cell in front of it (run record *Clock skew of the top's
  request registers*).
* clk_scan enters on the east edge. A trunk runs north along the east edge
  to channel 2, and from there one branch each runs along channels 1 and 3
  to the port strip, where it splits to the partition muxes on either side.
  The core mux and the four slice muxes are fed from the same point by short
  lines. In the shift session after the tree,
  ``flow/montijo_orx/clock_shift.tcl`` puts delay cells in front of each of
  those five muxes' test inputs until the mean of its registers meets the
  middle of the partitions' registers.
* Both sets of delay cells are sized at the tree on placement parasitics,
  and routed in ``signoff-top-5`` the partitions' registers came 0.35 to
  0.45 ns after their slices'. The ECO therefore sizes each chain again on
  the extraction, before its repair (``flow/montijo_orx/eco_clock.tcl``).
  It tries every size of the chain's cells among ``sg13g2_buf_2`` and the
  three ``sg13g2_dlygate4sd`` cells, which all fit the placed site, and keeps
  the one that moves the chain's output by the measured offset. The
  functional round does the partition delays and the shift round the taps.
* In the shift round each partition's clk_scan input first gets cells until
  its clock pin comes with the latest partition's. Each tap chain then
  centres the range of its mux's registers, not their mean, on the middle of
  the partitions' registers, because a few late registers (slice 0's
  configuration read data) otherwise set the domain's latest arrival. The
  cell sizes step by 0.1 to 0.3 ns, so a chain that comes out more than
  0.05 ns early gets one more ``sg13g2_buf_2`` next to its mux.
* The offset registers of the start calculation close the longest clk_core
  path (channel pick, start time select and the 48-bit subtraction, 9.2 to
  9.4 ns of logic and wire at the slow corner). They feed only the range
  check of the next cycle, so their clock may come late. In the ECO's first
  round, after the clock delays, every register whose setup slack on the
  extraction is under 0.25 ns, and whose own paths keep 1.0 ns more than the
  move takes, gets up to three cells (``sg13g2_buf_2`` or
  ``sg13g2_dlygate4sd1_1``) in front of its clock pin, one at a time while
  its slack improves and while it stays before the latest register of its
  clock. Where such a path starts at a register of a spread leaf group, the
  group's buffer is fed from one tree buffer higher, if the group's
  registers keep 1.0 ns at their inputs and stay after the earliest register
  of their clock. Both moves therefore leave the domain's range of arrivals
  as it was (run record *Setup into the start calculation after signoff-8*).
* A register on a path from an input port or to an output port is held
  tighter. Sign-off wants its clock within 0.5 ns of the mean arrival of
  its clock's registers (3% of the period where that is more, since the
  design has macros). Late capture and early launch leave every such
  register's clock as it is, in the functional and in the setup round,
  because their new clock nets are timed without wires. The time base is
  such a register, because a LOAD_TIME command reaches its load from
  ``s_axis_cmd_tvalid``. The clock steps that remain at port registers
  are the early-leaf delays, which move early registers towards the
  middle of their clock mux's registers, the partition delays and, in
  shift, the clk_scan taps. Each round prints the port skew of its input,
  the previous round's routed and extracted result, on the slow corner
  without derate, the way sign-off measures it. The partitions' clock pins
  are counted there as registers without their internal insertion delay,
  so for the clocks that reach a partition (clk_adcN, and clk_scan in
  shift) the print's worst register is a partition read about 1 ns early,
  and it says nothing about the top's own registers of those clocks.
* Every clock cell that the ECO inserts is legalized at once, with all other
  cells locked, before the repair. The east region has little room left
  near the leaves, and a cell that the legalizer puts more than 50 um from
  its place is taken out again, so that its registers keep their earlier
  clock instead of a long wire behind a weak cell. 50 um of wire adds
  about 10 fF to a cell's load; the delay that this leaves untimed in the
  ECO has not been measured on its own. The cells that stay are
  marked FIRM, so that the repair's cells are placed around them.
* RAM clocks are not tapped early. Clock to output is 6.4 to 6.6 ns at the
  slow corner, which leaves about 1.1 ns (estimate) for the wire and the setup
  of the register at the macro pins.
* Clock gates (``orx_clk_gate``, ``sg13g2_slgcp_1``, test enable on
  ``scan_en``) cover every register group of 8 flops or more whose load
  condition is true in under a quarter of the workload's cycles
  (specification, Clock gating). Each gate is a sink of its domain's tree
  and roots a tree of its own, so the buffers behind a closed gate stop
  with its registers.

Clock buffer sizes
~~~~~~~~~~~~~~~~~~

A buffer's transition at the typical corner grows almost linearly with its
load. From the kit's typical tables at 0.1 ns of input transition, each size
stays within 100 ps up to the load below, which leaves 50 ps of the 150 ps
clock slew limit to the wire's resistance and to extraction. A leaf of 8
sinks (3.2 fF each) within a 60 um cluster carries about 25 fF of pins and
17 fF of wire, about 42 fF in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - Load for 100 ps
     - Input
     - Energy per clock cycle
   * - ``sg13g2_buf_2``
     - 44 fF
     - 2.8 fF
     - 0.019 pJ
   * - ``sg13g2_buf_4``
     - 87 fF
     - 4.0 fF
     - 0.036 pJ
   * - ``sg13g2_buf_8``
     - 178 fF
     - 9.3 fF
     - 0.073 pJ
   * - ``sg13g2_buf_16``
     - 356 fF
     - 18.5 fF
     - 0.146 pJ

* The partition's leaves are therefore ``sg13g2_buf_2``. The tree builder
  does not always hold its 60 um cluster diameter, so a leaf can carry a
  long wire, and a buf_2 past about 60 fF at the slow corner comes near the
  150 ps clock slew limit at sign-off. The tree stage therefore gives a
  ``sg13g2_buf_4`` to every leaf estimated over 60 fF with placement
  parasitics.
* The top keeps ``sg13g2_buf_8`` leaves and a ``sg13g2_buf_16`` root, as in
  release 1.2. Its clusters hold RAM clock pins and registers spread over
  the east region, and with buf_2 leaves in ``c13a`` two leaves carried more
  than this budget (348 ps of slew at a time-tag synchronizer's clock pin,
  and the measurement buffer RAM's clock pin over its Liberty limit). The
  ECO's trim of early leaves, which is tuned to the buf_8 tree, also grew
  from 235 to 1,432 cells there, and clk_core's registers spread over
  0.88 ns at sign-off.
* Branch buffers stay ``sg13g2_buf_8``. They drive up to 8 leaf inputs and
  100 to 200 um of wire, which a buf_4 would carry by the table, but with
  buf_4 branches the tree builder's balance failed: the partition's
  registers spread over 0.29 to 0.34 ns at the tree stage against 0.22 ns,
  and a gate's clock pin reached 217 ps.
* The partition's root is an ``sg13g2_buf_8``, and the tree builder adds no
  dummy loads there, which did not narrow the spread.
* In the partition the branch buffers stand 200 um apart. The top keeps
  100 um, because at 200 um clk_core's registers spread over 0.50 ns at the
  tree stage against 0.43 ns.
* Sizing each buffer to its load after the tree was tried first and spread
  the partition's registers over 0.48 ns, because the tree had been
  balanced with the builder's sizes.

At the tree stage of the release-1.2 placement the partition's clock
network fell from 5.99 to 3.75 mW (report_power, typical corner). The top's
fell from 7.42 to 5.13 mW with buf_2 leaves, a saving that the top gives up
for the reasons above (run record *Power recovery on the workload*).

Crossings
~~~~~~~~~

The five functional clocks are asynchronous. The SDC does not use
``set_clock_groups``, because that would also remove the bound on the
crossings. Instead each clk_adcN gets ``set_max_delay 7.0
-ignore_clock_latency`` and ``set_false_path -hold`` to clk_core and from
clk_core. Each exception names its launch and capture clocks. Its expanded
endpoint list is kept under ``runs/`` (``LEVEL_func_exceptions.txt``), as
"False Path vs Multicycle Path: Prove the Exception Before Adding It" asks in
its section "Prove the exception survived the implementation". ``make
signoff`` writes the lists from each level's final database and extraction
(``make exceptions``). Those in the tree come from the build ``c17b``
(44b244d), whose project checks wrote them on its final databases. Each launch and capture object of an
exception is traced on its own, so an endpoint that several exceptions reach is listed under every
one, with its launch and capture clocks. A false path is traced with itself
unset, so its list holds the hold paths that it removes.

The lists show two things that the SDC alone does not. The bound from the
raw resets also ends at the test-mode reset multiplexers, whose reset input
case analysis switches off, and at the input diodes. The hold false path from
the raw resets matches no path, because the reset ports carry no input delay
and no hold check starts at them. It stays, so that an input delay added
later cannot bring in a hold check on an asynchronous input.

The clk_adcN pairs get no exception. A channel's data reaches the other
channels only through clk_core (dump FIFO, configuration crossing, start and
stop), so no path joins two channel domains. OpenSTA on the final netlist of
``release-1.1`` (slow corner, the partitions as Liberty views) finds no setup
or hold path from any clk_adcN to another, while it finds the 73 endpoints
from clk_adc0 to clk_core that the exception lists hold. A path between two
channels that a later change adds is then timed as a single-cycle path
between two 8.333 ns clocks and shows up as a timing failure, instead of
passing under a bound that was meant for the FIFOs.

The bound comes from the Gray-coded FIFO pointers. Two bits that change at
successive launch edges must reach the synchronizer in that order. The
``-ignore_clock_latency`` delay leaves out the launch skew (up to 0.6 ns) and
the setup uncertainty, so with the shortest launch period::

    D + 0.6 + 0.25 < 8.333 ns   so   D < 7.48 ns

We use 7.0 ns, a margin of 0.48 ns. A bound of 8.0 ns would let two bits from
successive launches arrive together. Launches on clk_core (10.0 ns) have more
room, and one bound for every crossing keeps the SDC simple.

The data of the configuration handshake is held before its request toggles
and settles within 7.6 ns, which is less than the capture period (8.333 ns or
more) that the request's second synchronizer stage adds. The same bound
applies to the asynchronous inputs ``rst_n`` and ``chan_rst_n`` at the
synchronizers.

Sample port timing
~~~~~~~~~~~~~~~~~~

The sample ports are source-synchronous. Their input delays (0.6 ns and
3.8 ns) count from clk_adcN at the pin, so the full insertion delay ``L`` to
the port register enters both checks. With ``d`` the data path through the
port strip::

    setup   3.8 + d_max + t_setup + 0.25 <= 8.333 + L_slow
    hold    0.6 + d_min >= L_fast + t_hold + 0.05

At the fast corner ``L`` is about 1.5 ns (estimate), so each sample input
needs about 1.0 ns of added delay, four ``sg13g2_dlygate4sd3_1`` cells in the
port strip. The same cells take about 2.4 ns at the slow corner, which still
leaves about 4 ns of setup slack against ``L_slow`` of 2.75 ns or more
(estimate). The port registers stay on the balanced tree and are not clocked
early.

At the top the same hold check also carries the top's clock path to the
partition pin (the port buffer, the partition's delay cells and its clock
mux) against the data's port buffer alone. The top times it on the
partition's Liberty view, which is written without the OCV derate of the
partition's own clock and input paths, so the view reads each sample port
about 0.2 ns better than flat timing at the slow corner. The ECO's hold
repair therefore reads the sample ports with a minimum input delay of
0.3 ns instead of 0.6 ns (``eco_hold_inputs`` in the top's setup), and flat
timing checks every register behind each channel's sample port.

Every other port counts from the mean clock arrival at its registers.
``chan_idle[N]`` crosses the block along channel N, about 2,000 um, and
takes about 1.5 ns (estimate) of the 5.2 ns left after its 4.5 ns output
delay and the uncertainty.

Resets
------

``rst_n`` is synchronized in every domain: clk_core, the four top clk_adcN
slices and each partition. Inside a partition, ``orx_ch_reset`` synchronizes
``rst_n`` and ``chan_rst_n`` at the centre, and each output drives a tree that
the flow builds by script from there. The ``rst_n`` tree reaches the
configuration registers (``CODE_ADDR`` and ``BIN_ADDR`` included), and the
channel tree reaches everything else.

The release must meet recovery within one 8.333 ns cycle at the slow corner
and removal at the fast corner, with no exception. The synchronizer flop sits
on the same balanced clock tree as the flops it releases, so the insertion
delay cancels and only the 0.35 ns partition skew remains::

    recovery   t_cq + t_tree + t_rec <= 8.333 - 0.25 - 0.35
    removal    t_cq + t_tree >= t_rem + 0.05 + 0.35

The tree reaches the farthest corner, about 1,220 um from the centre, in
about 1.5 ns at the slow corner (estimate), far inside the 7.7 ns that
recovery allows. At the fast corner the synchronizer output and the tree take
about 0.8 ns (estimate), which exceeds the 0.4 ns of skew and uncertainty plus
the removal time of the flops.

``chan_rst_n`` is driven by one top cell as ``rst_n & (run | test_mode)``. In
test mode the synchronizers pass their raw inputs, so in shift no scan flop
reaches a reset pin.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length (estimate)
   * - 0 to 15, chain 4N + k
     - partition N, chain k
     - about 680 flops
   * - 16 to 19
     - top clk_adcN slice (FIFO storage and write side)
     - about 560 flops
   * - 20
     - clk_core
     - about 1,960 flops

* Scan flops keep their reset, and every register is on clk_scan in test
  mode through its domain's clock mux.
* No chain crosses a domain or ends on the first stage of a synchronizer.
* RAM enables are held low in test mode.
* The flow's scan stage stitches every chain. The partition's scan ports
  already exist in its RTL.
* The clk_core chain is the longest, so one load takes about 1,960 shift
  cycles (78 us at 25 MHz). The interface gives clk_core a single chain, so
  it is not split.

Timing closure
--------------

The kit's extraction rules are nominal only, and sign-off times the slow
corner with 1.12 times their capacitance and the fast corner with 0.88 times.
The top's repair after the tree and at global route uses the same factors on
its layer values (``capacitance_scale`` in its setup), since its long paths
across the east region are mostly wire. The partition, which meets timing at
sign-off with nominal values in its flow, keeps them.

The kit's wire settings write 2 ohms a cut into the database for Via1 to
Via4, against 20 ohms in the technology LEF, which sign-off extracts with.
The flow's extraction (ECO and final stage) therefore sets every cut layer
back to the LEF's resistance first. Without it, the ECO of ``signoff-top-6``
read the formatter's pop path at +0.195 ns where sign-off read -0.366 ns.
With it, the flow reads the same layout at -0.51 ns, so it now errs on the
safe side.

The routed top then gets a scripted ECO (``flow/lib/eco.tcl``). The
database is extracted in a session of its own, and each corner reads the
result with its capacitance scaled, as the final stage's reports and the
flat timing also do. Electrical repair, setup repair by
sizing and hold repair follow, with every cell that they leave alone locked
while the new and resized cells are legalized. At the top a resized cell
that legalization moves more than 10 um takes its old size and place back,
because the east region is near 70% full and a larger cell can find no room
at its site, while the repair had judged it on the old position. Only the
nets of changed cells are routed again.

East region by stage
--------------------

The east region holds 1,173,692 um2 of rows beside the measurement buffer.
The tables below record where its area went in ``release-1.1``, from the
stage databases of the top (``make cell-classes``, which runs
``scripts/cell_classes.tcl`` and writes ``build/checks/cell_classes.txt``).
Each instance counts at the stage where it first appears, by its master and
by the name that the stage gives it. Area that a later stage adds by resizing
counts at that stage. The east column is the part of each row that stands in
the east region at the final stage, so it sums to the final 814,752 um2 (fill
excluded). The port strip and the channels hold the rest.

.. list-table:: Top cells by the stage that added them (``release-1.1``)
   :header-rows: 1

   * - Stage
     - Class
     - Cells
     - Area (um2)
     - In the east region (um2)
   * - synthesis, floorplan
     - registers
     - 5,464
     - 376,728
     - 373,280
   * -
     - RAM read data drivers
     - 64
     - 929
     - 929
   * -
     - clock gates
     - 76
     - 2,344
     - 2,344
   * -
     - measurement buffer RAM
     - 1
     - 150,102
     - 150,102
   * -
     - other logic
     - 13,562
     - 119,830
     - 119,339
   * -
     - tie cells
     - 3,179
     - 23,072
     - 23,057
   * - placement
     - resized
     - 8
     - 42
     - 42
   * -
     - port buffers
     - 203
     - 1,479
     - 833
   * -
     - repair buffers
     - 5,758
     - 56,979
     - 55,254
   * - clock tree
     - removed
     - 19
     - -312
     - 0
   * -
     - resized
     - 17
     - 60
     - 60
   * -
     - clock buffers, leaf groups
     - 423
     - 11,218
     - 11,195
   * -
     - clock buffers, tree builder
     - 1,754
     - 49,363
     - 49,248
   * -
     - clock delay cells
     - 45
     - 675
     - 539
   * -
     - clock dummy loads
     - 265
     - 2,250
     - 2,239
   * -
     - clock lines and muxes
     - 80
     - 3,440
     - 1,678
   * -
     - hold cells, func
     - 567
     - 9,259
     - 7,675
   * -
     - hold cells, shift
     - 52
     - 849
     - 833
   * -
     - repair buffers
     - 304
     - 3,754
     - 3,716
   * - global route
     - resized
     - 39
     - 147
     - 147
   * -
     - antenna repair diodes
     - 52
     - 283
     - 283
   * -
     - block diodes
     - 888
     - 4,834
     - 4,654
   * -
     - hold cells, func
     - 70
     - 1,143
     - 1,143
   * -
     - repair buffers
     - 359
     - 5,079
     - 4,734
   * - detailed route
     - antenna repair diodes
     - 8
     - 44
     - 38
   * - ECO, func round
     - resized
     - 8
     - -27
     - 0
   * -
     - antenna repair diodes
     - 3
     - 16
     - 11
   * -
     - hold cells, func
     - 6
     - 98
     - 98
   * -
     - repair buffers
     - 61
     - 466
     - 452
   * - ECO, shift round
     - resized
     - 9
     - -20
     - -20
   * -
     - hold cells, shift
     - 52
     - 849
     - 849
   * - final
     - fill
     - 54,925
     - 564,307
     - 340,733

.. list-table:: East region after each stage (``release-1.1``, 1,173,692 um2)
   :header-rows: 1

   * - Stage
     - Cells and RAM (um2)
     - Utilization
   * - placement
     - 725,287
     - 61.8%
   * - clock tree
     - 802,445
     - 68.4%
   * - global route
     - 813,324
     - 69.3%
   * - detailed route
     - 813,362
     - 69.3%
   * - ECO, func round
     - 813,922
     - 69.3%
   * - ECO, shift round
     - 814,752
     - 69.4%
   * - final
     - 814,752
     - 69.4%

The classes are recognized as follows:

* Synthesis and floorplan are every instance of the floorplan database, split
  by master (``sg13g2_sdfrbp``, ``sg13g2_slgcp``, ``sg13g2_tie*``), with the
  ``meas_ram_*_buffer`` drivers by name. No database is saved at synthesis.
  Its netlist has 23,836 cells, and the floorplan removes its 1,550 buffers
  and adds the 64 drivers.
* Port buffers are ``inputN`` and ``outputN``, and repair buffers are
  ``wireN``, ``fanoutN``, ``max_lengthN`` and ``placeN``, the resizer's names.
* Clock buffers are the tree builder's ``clkbuf_*``, the leaf group buffers
  and repeaters ``clock_spread*``, and the lines and muxes of the clock
  scripts (``clk_adcN_line_*``, ``clk_adcN_port_buffer*``,
  ``clk_adcN_partition_mux``, ``clk_scan_*``, ``clock_balance_split*``).
  Clock delay cells are ``clock_balance_delay*``, ``clock_balance_ungated*``,
  ``clk_scan_tap_delay*`` and ``clk_adcN_partition_delay*``, and dummy loads
  are the tree builder's ``clkloadN``.
* Hold cells are ``holdN``. Their mode follows from the session: the
  functional repairs of the clock tree, global route and the ECO's first
  round, and the shift repairs after the tree and in the ECO's second round.
  The shift session after the tree saves over the clock tree stage's
  database, so its 52 cells are told by number. The resizer numbers new
  instances after the highest existing number, so they are the last 52, the
  count in ``cts_hold_mode.log``.
* Block diodes are ``block_diode_N``, and the antenna repair's diodes
  ``ANTENNA_*``. The top places no input diodes, which only the partition
  has.
* A resized instance keeps its name and changes its master. The removed
  cells at the clock tree are the 19 buffers that the resizer took out there
  (17 wire buffers, one port buffer and one long-wire buffer).

.. list-table:: Main classes in the east region, ``release-1.1``
   :header-rows: 1

   * - Class
     - East region (um2)
     - Points
   * - synthesis, tie cells
     - 23,057
     - 2.0
   * - placement, repair buffers
     - 55,254
     - 4.7
   * - clock tree, clock buffers
     - 62,121
     - 5.3
   * - clock tree, dummy loads and delay cells
     - 2,778
     - 0.2
   * - hold cells, func (all stages)
     - 8,916
     - 0.8
   * - hold cells, shift (all stages)
     - 1,682
     - 0.1
   * - repair buffers after placement
     - 8,902
     - 0.8
   * - block and antenna diodes
     - 4,986
     - 0.4

The placement of ``release-1.1`` already stands at 61.8%, against the 54.1%
of ``place-top`` at 7067513, which came before a tie cell for each constant
load (683c473) and before the 300 um wire limit at every stage (abb937f).
The table does not split that difference. From placement to the final stage
the region grows by 89,465 um2 (7.6 points), 77,158 um2 of it at the clock
tree stage, where the clock buffers alone take 62,121 um2. The tree
builder's buffers are the largest part (49,248 um2), followed by the leaf
group buffers (11,195 um2). Hold cells of both modes take 10,598 um2, and the
ECO adds 1,390 um2.

Open points
-----------

The floorplan and clock plan have no open item in ``signoff/pending`` since
``signoff-7``. The east region ends at 69.4% after the hold repairs of both
modes, against 54% planned and 61.8% at placement in ``release-1.1``
(East region by stage).

Skew figures
------------

Two skew figures are kept for each domain, and both must stay within the
specification's 0.6 ns.

* Sign-off's clock check lists each register's sink arrival at the top: the
  late arrival at the slow corner with the 5% OCV derate, from the block
  pin. Its spread covers the top's own registers only, since a partition is
  a macro there.
* The project's flat timing (``make flat-timing``) reads both levels'
  netlists and SPEF and takes each register's arrival as the midpoint of
  early and late, so the derate falls out. It covers the partitions'
  registers as well, which makes it the only figure for a clk_adcN domain
  as a whole.

In ``release-1.1`` clk_core read 0.606 ns at sign-off and 0.564 ns flat. In
``release-1.2`` it reads 0.480 ns on both, and clk_scan 0.480 ns at sign-off
and 0.481 ns flat.
In ``release-1.3``, with the clock gates, sign-off reads 0.528 ns at the top,
and flat timing 0.500 ns on clk_core and 0.532 ns on clk_scan in shift.
