Sign-off 7: both levels from a clean clone of 1768d08
=====================================================

``make -j 3 signoff`` ran on a clean clone of commit 1768d08 with an empty
build folder and an empty HOME, the partition at 4 threads and the top at 8.
The commit carries the two fixes that release-1.0 left open: the clock stage
gives a leaf's nearest group of loads its own buffer when it lies more than
150 um away, and the ECO repeats its electrical repair while any fanout is
over its limit.

.. list-table:: Timeline (times of day)
   :header-rows: 1

   * - Step
     - Finished
   * - start
     - 22:10
   * - ``orx_channel`` synthesis to GDS and views
     - 22:39
   * - ``orx_channel`` sign-off run, beside the top's build
     - 23:04
   * - ``montijo_orx`` synthesis to GDS (route 47 minutes, ECO 23)
     - 00:05
   * - ``montijo_orx`` sign-off run
     - 00:30
   * - the project's own checks
     - 00:44

Sign-off
--------

::

    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL montijo_orx (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, faults

Both failures of the top are rows of ``signoff/pending`` under which nothing
failed any more::

    fail pending/fanout/*: nothing fails under the pending row montijo_orx:electrical:fanout/*: remove the row
    fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row montijo_orx:clocks:slew/*/typ_1p20V_25C: remove the row

The clock slew at the typical corner is within 150 ps on every clock pin, and
no cell drives more than 8 loads. The ECO's electrical repair ran twice
(``eco func: electrical repair in 2 passes, 0 fanout violations left``). The
rows are removed in 489206b, the commit of ``release-1.1``, whose build
inputs equal those of 1768d08.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``signoff-7``
   * - Top setup, slow corner (sign-off)
     - +0.355 ns
     - +0.330 ns
   * - Top hold, fast corner (sign-off)
     - +0.069 ns
     - +0.068 ns
   * - Clock slew at the typical corner, worst pin
     - 221.2 ps
     - within 150 ps (item passed)
   * - Cells over the fanout limit
     - 3
     - 0
   * - Top power
     - 80.54 mW
     - 80.73 mW
   * - Top IR drop
     - 0.252%
     - 0.249%
   * - Top wire length
     - 2.188 m
     - 2.204 m

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and the flow's SPEF, all
four partitions linked flat, passed every row. The skew that failed in
release-1.0 came from the request gates' branches of clk_core, whose far
leaf groups now have their own buffers.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Limit
     - ``release-1.0``
     - ``signoff-7``
   * - Skew clk_adc0 to clk_adc3
     - 0.6 ns
     - 0.369 to 0.622 ns
     - 0.367 to 0.393 ns
   * - Skew clk_core
     - 0.6 ns
     - 0.657 ns
     - 0.564 ns
   * - Skew clk_scan
     - 0.6 ns
     - 0.769 ns
     - 0.564 ns (0.279 ns fast)
   * - Insertion, func
     - 4.6 ns
     - 2.80 ns
     - 2.787 ns (clk_adc0), 2.598 ns (clk_core)
   * - Insertion, clk_scan
     - 4.6 ns
     - 4.062 ns
     - 3.839 ns
   * - Insertion inside a partition
     - 2.7 ns
     - 1.85 ns
     - 1.847 ns
   * - Setup, func
     - >= 0
     - +0.374 ns
     - +0.374 ns
   * - Hold, func slow / fast
     - >= 0
     - +0.110 / +0.049 ns
     - +0.110 / +0.045 ns
   * - Recovery / removal, func
     - >= 0
     - +1.646 / +0.273 ns
     - +1.660 / +0.273 ns
   * - Hold, shift slow / fast
     - >= 0
     -
     - +0.185 / +0.045 ns

The shift hold repair after the clock tree placed 52 delay cells (worst
hold -0.163 ns before it), and the ECO's shift round moved the worst shift
hold from -0.065 to +0.050 ns with 61 cells added or resized.

At the clock tree stage, with placement parasitics
(``make flat-timing-early FLAT_PARTITION_STAGE=final FLAT_TOP_STAGE=cts``),
the same build read 0.396 ns on clk_core, 0.51 to 0.587 ns on the clk_adcN
and 0.639 ns on clk_scan. The ECO sizes the partitions' delay chains and
the clk_scan taps again on the routed extraction (``eco clock:`` lines), so
clk_scan came within its limit only after it.

Other checks
------------

Every project check passed: scan shift through all 25 chains, the four-state
check, utilization (partition 57.3%, east region 69.4%, each channel
22.68 um wide), IR drop summed over the levels (VDD 0.316%, VSS 0.178%), the
input diodes (75 of 75), the Liberty check, and the strict antenna deck on
the top's GDS (one net at 204.8 within 220, inside the partition at
1378.76, 478.08 um). Every ``-bad`` twin rejected its input.

Antenna areas in the abstract
-----------------------------

The abstract's LEF had no antenna areas on its pins, so the top's antenna
repair and sign-off's antenna check took every partition pin for a bare wire
end. ``flow/lib/abstract_antenna.tcl`` now gives each pin the gate and
diffusion areas that its net reaches inside the level, summed from the
cells' LEF (on 148 pins; the 75 inputs carry their diode's 2.0154 um2 of
diffusion). A top built with it in the build cache, from the partition of
this run and the same settings, found 52 antenna violations at global route
for 55 and placed 50 diodes for 52. Its sign-off run failed on the same two
stale rows alone, with the antenna check passed (setup +0.331 ns, hold
+0.064 ns). Every project check passed on it: flat skew 0.362 to 0.387 ns
on the clk_adcN, 0.578 ns on clk_core and on clk_scan, and the strict
antenna deck's worst net at 212.6 within 220 (Metal4, in the top at
2138.76, 1339.62 um). The top's own hand-off LEF, written with the
same script from that build's final database, got areas on its 209 signal
pins. This change came after the release build and is not in
``release-1.1``.
