Sixth sign-off run of the top
=============================

The top was rebuilt at 8 threads from synthesis with the flow of commit
144ff38, on the views of ``signoff-partition-5`` (the partition's layout did
not change). Three changes went in, each from a figure of
``signoff-top-5``:

* ``marker_consumed`` comes from a register in the formatter (fb31618,
  recorded in the specification's RTL freeze table), against the -0.313 ns
  setup miss from the formatter to the controllers' idle counters.
* After the tree, the loads of every leaf clock buffer are grouped along y
  within 100 um, and each group away from its buffer gets a buffer of its
  own (284 groups). The request gates' leaves had driven registers up to
  766 um away, with 221 ps of slew at the typical corner.
* The ECO sizes the partition clock delays (func round) and the clk_scan
  taps (shift round) again on the extraction, trying every size of each
  chain (``flow/montijo_orx/eco_clock.tcl``).

Synthesis to GDS took about 3 hours 40 minutes beside two partition sign-off
runs. ``signoff run signoff/montijo_orx.toml`` then ran whole in 43 minutes
at commit 1b0a0d3 with the bench of twelve runs:

::

    SIGNOFF FAIL montijo_orx (not signed off): 29 passed; failed: clocks;
    open: slack; not applicable: frozen, rebuilt, faults

* **clocks** failed only on its two pending rows for the slew, which
  nothing fails under any more: the worst clock slew at the typical corner
  is 118.1 ps against 150 (0 of 5,464 pins over). The rows are removed.
* **slack** is open on its pending row: setup at the slow corner misses by
  0.366 ns at 6 endpoints (1.794 ns in all), from ``u_meas_fmt.source[0]``
  through the head of the current word buffer (marker decode and pop) to
  ``g_slice[0].u_word_buffer.count[0]``. The formatter's registers were
  placed at y = 800 to 870 um and slice 0's word buffer at y = 2,020 um, so
  the pop crosses 1,200 um of the east region and comes back in one core
  cycle. The marker path of ``signoff-top-5`` is gone. Hold is met at every
  corner in both modes (+0.066 ns at the fast corner).

Everything else passes: crossings, equivalence, DRC and LVS clean, antenna,
grid, IR drop (0.257% on VDD), electrical, port skew (0.340 ns in shift,
0.230 ns on clk_core), bench (twelve runs), coverage 96.3% of lines and
92.5% of branches, mutants 28 of 30 (93.3%) and 17 of 20 (85%), gate-level
simulation of all twelve runs from four starts on both netlists, levels
(against ``signoff-partition-6``), and the goals with the die area. Power
on ``test=workload`` at the typical corner is 80.28 mW.

ECO figures (the flow's own extraction, capacitance scaled as sign-off
scales it):

::

    eco func: before setup 0.262 ns, hold 0.016 ns
    eco clock: u_chan0  -0.338 ns wanted, -0.371 ns moved
    eco clock: u_chan1  -0.360 ns wanted, -0.372 ns moved
    eco clock: u_chan2  -0.314 ns wanted, -0.294 ns moved
    eco clock: u_chan3  -0.322 ns wanted, -0.285 ns moved
    eco func: after repair (new nets estimated) setup 0.195 ns, hold 0.039 ns
    eco shift: before setup 14.362 ns, hold -0.168 ns
    eco clock: u_core_clk_mux.u_mux  -0.582 ns wanted, -0.583 ns moved
    eco shift: after repair (new nets estimated) setup 13.696 ns, hold 0.050 ns

The flow's setup figure read 0.6 ns better than sign-off's on the word buffer
path, so the ECO did not see the miss. Its timing is of the routed database
before the ECO's own edits and routing, and we have not yet found where the
two extractions part on this path.

Own checks on this build
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-top-5``
     - This run
   * - Setup, func, slow (sign-off)
     - -0.313 ns, 68 endpoints
     - -0.366 ns, 6 endpoints
   * - Clock slew, typical (sign-off)
     - 219.7 ps
     - 118.1 ps
   * - Flat setup, func, slow
     - -0.082 ns
     - -0.092 ns (same word buffer path)
   * - Flat hold, func / shift, fast
     - +0.046 / +0.046 ns
     - +0.046 / +0.046 ns
   * - Flat recovery, removal
     - +1.989 / +0.080 ns
     - +0.898 / +0.304 ns
   * - Flat skew clk_adc0 to clk_adc3, slow
     - 0.692 to 0.743 ns
     - 0.357 to 0.433 ns
   * - Flat skew clk_core, slow
     - 0.366 ns
     - 0.490 ns
   * - Flat skew clk_scan, shift, slow
     - 0.843 ns
     - 0.599 ns (limit 0.6)
   * - Flat insertion, func / clk_scan
     - 3.07 / 4.344 ns
     - 2.705 / 3.893 ns
   * - East region utilization, final
     - 68.9%
     - 69.0%
   * - IR drop over the levels, VDD / VSS
     - 0.314% / 0.161%
     - 0.325% / 0.154%

``make scan-shift`` (25 chains), ``make xcheck``, ``make utilization``
(channels 22.68 um), ``make check-diodes`` (75 inputs), ``make
check-liberty`` and ``make ir-levels`` pass. The reset timing record
(:doc:`reset-timing`) is regenerated from this flat timing. ``make
check-antenna-strict`` on this GDS passes after 1,308 s. Its first attempt
stopped on a relative report path, which is fixed (d7240c9):

::

    markers 10 on 2 gate shapes
    worst metal ratio 204.8 (Ant.b_Metal3) at 1378.76,478.08 in orx_channel
    1 net over the kit limit on a metal rule
    10 markers stand within the allowed ratio
    PASSED

The one net lies inside the partition, at a RAM address pin, and no marker
lies on a net that crosses the partition edge.

At the clock tree, before routing, the flat timing on placement parasitics
(``flat_timing.tcl`` on the tree's netlist with the partition's final views)
already put every domain within 0.6 ns: clk_adcN 0.364 to 0.479 ns, clk_core
0.471 ns, clk_scan 0.575 ns. Its hold miss of -0.157 ns at the slow corner
sat on the sample port paths into the partitions, whose clock delays the ECO
then shortened by 0.29 to 0.37 ns; routed, flat hold is +0.110 ns at the
slow corner.

Next fix
--------

The word buffers belong beside the formatter, since both of their own
paths are register to register (FIFO output register to buffer, buffer count
to FIFO read enable), while the pop is not. A placement region for the four
word buffers and the formatter at the measurement buffer's mid-height pins
takes the pop round trip off the east region. That needs a new top build
from placement.
