Release 1.0
===========

The release run is ``make -j 3 signoff`` on a clean clone of commit e3e2cf8,
with an empty build folder, followed by ``signoff run --release`` at each
level. The partition ran at 4 threads and the top at 8. The commit carries
the formatter placement and the flow's cut resistance of
``formatter-placement``, and the diodes beside the top gates that the
partitions drive.

.. list-table:: Timeline (times of day)
   :header-rows: 1

   * - Step
     - Finished
   * - start
     - 15:34
   * - ``orx_channel`` synthesis to GDS and views
     - 16:26
   * - ``orx_channel`` sign-off run, beside the top's build
     - 17:04
   * - ``montijo_orx`` synthesis to GDS (route 56 minutes, ECO 40)
     - 18:26
   * - ``montijo_orx`` sign-off run
     - 19:04
   * - the project's own checks
     - 19:35

The partition's stages up to routing gave byte-identical databases to the
build of ``signoff-partition-6`` (route.odb MD5 79d6cdcb...), and its ECO
read the same figures, so its sign-off figures equal that run's.

Sign-off
--------

::

    SIGNOFF PASS orx_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL montijo_orx (not signed off): 27 passed; failed: slack, clocks,
    electrical, record; not applicable: frozen, rebuilt, faults

The partition's lock check had nothing to compare, because the clone had no
copy of the locked limits beside it. The top's run had one, and its lock
check passed. The top's four failures:

* **slack** failed only on its pending row, which nothing fails under any
  more. Setup at the slow corner is +0.355 ns (-0.366 ns in
  ``signoff-top-6``), so the formatter placement closed the pop path. The
  row is removed.
* **clocks**: 221.21 ps of clock slew at the typical corner against 150, on
  28 of 5,464 pins, all request registers of the controllers
  (``g_slice[0].u_chan_ctrl.request_time[10]`` worst). The leaf buffer
  ``clkbuf_5_12_0`` of slice 0's request gate sits at y = 1,334 um and keeps
  its nearest group of 4 registers at y = 1,735 to 1,818 um. The spread
  step of the clock stage leaves the nearest group on its buffer however far
  it lies.
* **electrical**: fanout 16 against 8 on ``wire12976``, ``wire12978`` and
  ``wire12979``. The ECO's electrical repair put each in front of one FIFO
  bit's 16 registers and their 16 diodes for wire length, and did not check
  the new buffer's fanout.
* **record**: the figures moved from the recorded ones (power 80.539 mW
  against 78.898, setup +0.355 ns against -0.313, wire length 2.188e6 um
  against 2.119e6). ``runs/signoff.csv`` is recorded again from this build
  (``signoff run --only power,slack,routing --record`` in the release
  clone, which renews those five figures).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``orx_channel``
     - ``montijo_orx``
   * - setup, slow (ns)
     - +0.266
     - +0.355
   * - hold, fast (ns)
     - +0.056
     - +0.069
   * - clock slew, typical (ps)
     - within 150
     - 221.2
   * - port skew (ns)
     -
     - 0.506
   * - IR drop (VDD)
     - 0.068%
     - 0.252%
   * - lines / branches covered
     - 98.4% / 97.6%
     - 96.3% / 92.5%
   * - mutants all / control
     - 90% / 95%
     - 93.3% / 85%
   * - power, ``test=workload``, typical
     - 14.65 mW
     - 80.54 mW
   * - DRC, LVS, router
     - clean, clean, 0
     - clean, clean, 0

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - **FAIL**: skew 0.622 ns on clk_adc1 and 0.657 ns on clk_core (func,
       slow), 0.769 ns on clk_scan (shift, slow), against 0.6. Setup +0.374,
       hold +0.110 (slow) and +0.049 (fast), recovery +1.646, removal
       +0.273 (func, fast). Insertion 2.80 ns at most in func, 4.06 ns on
       clk_scan, 1.85 ns inside a partition.
   * - scan shift, four-state
     - pass (25 chains), pass
   * - utilization and channels
     - 57.3% partition, 69.2% east region, channels 22.68 um
   * - IR drop over the levels
     - VDD 0.319%, VSS 0.178%
   * - partition input diodes
     - 75 of 75
   * - partition Liberty against its layout
     - pass
   * - strict antenna deck, top GDS
     - pass, worst 204.8 inside the partition at a RAM address pin, none
       across the partition edge
   * - every ``-bad`` twin
     - each rejected its bad input, except ``reset-timing-bad``, which
       depends on the flat timing and so did not run

The clk_core spread comes from the request gates' branches, which hold both
ends (1.996 to 2.653 ns at the slow corner, the rest of the domain 2.113 to
2.521 ns), the same branches as the slew miss. ``runs/reset-timing.rst`` is
regenerated from this build's flat timing.

The ECO, on the flow's extraction with the LEF's cut resistance:

::

    eco func: before setup 0.003 ns, hold 0.018 ns
    eco func: after repair (new nets estimated) setup 0.074 ns, hold 0.031 ns
    eco shift: before setup 13.190 ns, hold -0.120 ns
    eco shift: after repair (new nets estimated) setup 13.231 ns, hold 0.051 ns

Release runs
------------

``signoff run --release`` then ran at each level on the release build, each
into a folder of its own (``--out``), with the locked limits beside the
clone:

::

    SIGNOFF FAIL orx_channel (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL montijo_orx (not signed off): 27 passed; failed: slack,
    clocks, electrical, record; not applicable: frozen, rebuilt, faults

At a release only the main bench counts for mutants. The partition's main
bench catches 25 of 30 (83.3%, at least 85), with 19 of 20 control mutants,
as its pending row states; the top's catches 93.3% and 85%. The top failed
on the same four checks as in the full run. Both lock checks passed.

Hand-off views
--------------

``make handoff HANDOFF_AS_BUILT=1`` in the release clone built every view of
both levels into ``build/handoff`` (GDS, LEF, Liberty and SPEF at three
corners, netlist, SDC of each mode, routed database, manifest) from the
release databases.

Fixes that followed
-------------------

Both are written and not yet built through sign-off:

* The clock stage gives the nearest group of a leaf its own buffer when the
  group's centre lies more than 150 um from the leaf
  (``flow/montijo_orx/clock_gates.tcl``). Run at 4 threads on this build's
  placement, it gave 371 groups a buffer (296 before), and with placement
  parasitics at the typical corner the worst register clock slew fell from
  218.4 ps (52 register pins over 140 ps) to 160.9 ps, on the measurement
  buffer's clock pin alone, which the change does not touch.
* The ECO runs its electrical repair again while any fanout is over, at
  most three passes. On this build's routed database (placement parasitics,
  4 threads) the first pass made the three violations and the second left
  none.

The flat skew misses need a look at the clock stage with flat figures, as
``early_cts`` did before: the request branches first, then the shift taps.
