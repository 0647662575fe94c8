Release 1.1
===========

The release run is ``make -j 3 signoff`` on a clean clone of commit 489206b,
with an empty build folder and an empty HOME, followed by ``signoff run
--release`` at each level. The partition ran at 4 threads and the top at 8.
The commit's build inputs equal those of 1768d08 (``signoff-7``); it differs
only in ``signoff/pending``, which no longer lists the clock slew, ECO fanout
and flat skew misses, and in the mutant record. The abstract's antenna areas
(e1fac45) came after it and are not in this release.

.. list-table:: Timeline (times of day)
   :header-rows: 1

   * - Step
     - Finished
   * - start
     - 00:31
   * - ``orx_channel`` synthesis to GDS and views
     - 00:58
   * - ``orx_channel`` sign-off run, beside the top's build
     - 01:30
   * - ``montijo_orx`` synthesis to GDS (route 41 minutes, ECO 18)
     - 02:20
   * - ``montijo_orx`` sign-off run
     - 02:43
   * - the project's own checks
     - 02:57

Every stage database (``.odb``, synthesis to final) and every netlist of
both levels has the same MD5 sum as in ``signoff-7`` (``orx_channel/route.odb``
79d6cdcb..., ``montijo_orx/final.odb`` 0d5482d3...), and every figure below
equals that build's. DRC and LVS ran on this build's own GDS.

The GDS files of both levels differ from ``signoff-7``'s in their date stamps
alone. A dump of the GDSII records shows the same number of records in each
pair (3,107,445 in the partition's stream, 7,483,969 in the top's) and puts
every differing byte in the BGNLIB record and in the BGNSTR record of each
structure (215 structures in the partition's stream, 230 in the top's),
where KLayout's writer puts the time of writing (22:39:14 on 23 December
against 00:58:29 on 24 December for the partition). Every other record is
equal, so the writer's order of cells and shapes repeats. Since 027f3f3 the flow writes the stream with
``gds2_write_timestamps`` off, which sets those dates to zero. Two streams of
this build's final DEF with that writer gave identical files at both levels::

    orx_channel   e825373fb177343d45304664acd48814  (twice)
    montijo_orx   16d1467d8fb708b1872641d6b3f32b04  (twice)

and each differs from this build's own GDS in the date records only. The
release's GDS files keep their dates, and a build at 027f3f3 or later
streams both levels again, because the writer is an input of the GDS.

Sign-off
--------

::

    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS montijo_orx: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``orx_channel``
     - ``montijo_orx``
   * - setup, slow (ns)
     - +0.266
     - +0.330
   * - hold, fast (ns)
     - +0.056
     - +0.068
   * - clock slew, typical
     - within 150 ps
     - within 150 ps
   * - clock insertion, skew, port skew (sign-off, ns)
     - 1.810, 0.289, 0.193
     - 3.585, 0.606, 0.361
   * - IR drop (VDD)
     - 0.068%
     - 0.249%
   * - lines / branches covered
     - 98.4% / 97.6%
     - 96.3% / 92.5%
   * - mutants all / control
     - 96.7% / 95%
     - 93.3% / 85%
   * - power, ``test=workload``, typical
     - 14.65 mW
     - 80.73 mW
   * - DRC, LVS, router
     - clean, clean, 0
     - clean, clean, 0

The top's clock skew and insertion here are sign-off's, over the top's own
registers with the partitions as Liberty views. The figures across the
hierarchy are the project's flat timing below.

Release runs
------------

::

    signoff run signoff/orx_channel.toml --release: SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/montijo_orx.toml --release: SIGNOFF PASS montijo_orx: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars only the main bench counts. It caught 26 of 30 of the
partition's mutants (86.7%, bar 85%) and 19 of 20 in control logic. The
survivors are listed in ``runs/mutants.rst``.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - pass: skew 0.367 to 0.393 ns on the clk_adcN, 0.564 ns on clk_core
       (func, slow), 0.564 ns on clk_scan (shift, slow). Setup +0.374, hold
       +0.110 (slow) and +0.045 (fast), recovery +1.660, removal +0.273 ns
       in func. Hold +0.185 and +0.045 ns in shift. Insertion 2.79 ns at
       most in func, 3.84 ns on clk_scan, 1.85 ns inside a partition.
   * - scan shift, four-state
     - pass (25 chains), pass
   * - utilization and channels
     - 57.3% partition, 69.4% east region, channels 22.68 um
   * - IR drop over the levels
     - VDD 0.316%, VSS 0.178%
   * - partition input diodes
     - 75 of 75
   * - partition Liberty against its layout
     - pass
   * - strict antenna deck, top GDS
     - pass, worst 204.8 inside the partition, none across its edge
   * - every ``-bad`` twin
     - each rejected its bad input

``runs/reset-timing.rst`` comes from the flat timing of ``signoff-7``, whose
netlists and SPEF are the same files. The stop/restart figures of
``runs/stop-restart.rst`` hold for this build (same RTL, same logs).

Hand-off views of both levels were built from this build's databases with
``make handoff HANDOFF_AS_BUILT=1`` in the release clone.

What was not done: the release clone's figures were not recorded again,
because ``runs/signoff.csv`` already held figures within 2% (the record check
passed).
