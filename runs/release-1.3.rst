Release 1.3
===========

Release 1.3 cuts the workload's power (run record *Power recovery on the
workload*) and keeps every other target of release 1.2. The release run is
``make -j 3 signoff`` on a clean clone of 511c6bc with an empty build folder
and an empty HOME, followed by ``signoff run --release`` at each level. The
clone stayed at 511c6bc from start to end. The partition ran at 4 threads
and the top at 8.

.. list-table:: Timeline (times of day)
   :header-rows: 1

   * - Step
     - Finished
   * - start
     - 15:27
   * - ``orx_channel`` synthesis to GDS and views
     - 15:51
   * - ``orx_channel`` sign-off run, beside the top's build
     - 16:22
   * - ``montijo_orx`` synthesis to routing
     - 16:43
   * - ``montijo_orx`` ECO (both rounds), final and GDS
     - 17:07
   * - ``montijo_orx`` sign-off run
     - 17:36
   * - the project's own checks
     - 17:47

The build repeated the earlier builds wherever its inputs were theirs. The
partition's ``final.gds`` and ``final.odb`` are the same files as in
``c13b`` and ``c13c``. The top's ``route.odb`` and ``eco_func.odb`` are
``c13c``'s, and its ``eco.odb`` and ``final.odb`` are those of the trial
``s2``, which ran the shift round of 3840398 on ``c13c``'s ECO input.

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
     - +0.307
     - +0.191
   * - hold, fast (ns)
     - +0.028
     - +0.048
   * - clock slew (ps)
     - 135
     - 120
   * - clock insertion, skew, port skew (ns)
     - 1.695, 0.415, 0.244
     - 3.688, 0.528, 0.323
   * - IR drop (VDD)
     - 0.043%
     - 0.261%
   * - lines / branches covered
     - 98.3% / 96.9%
     - 96.5% / 92.2%
   * - mutants all / control
     - 96.7% / 95%
     - 90% / 85%
   * - power, ``test=workload``, typical
     - 9.57 mW
     - 48.64 mW
   * - DRC, LVS, router
     - clean, clean, 0
     - clean, clean, 0

The record check passed at both levels against ``runs/signoff.csv`` as
committed, so the file was not written again.

Power
-----

Sign-off's power check on the locked ``test=workload`` at the typical
corner, grouped by ``make power-record POWER_FROM=build/signoff`` from each
level's ``power/instances.tsv``. The top's own cells are the block less its
four partitions.

.. list-table:: Workload power (mW)
   :header-rows: 1

   * - Group
     - ``orx_channel``, 1.2
     - ``orx_channel``, 1.3
     - top's own cells, 1.2
     - top's own cells, 1.3
   * - Sequential
     - 7.712
     - 5.297
     - 9.437
     - 3.044
   * - Clock network
     - 5.321
     - 2.598
     - 12.262
     - 6.632
   * - Combinational
     - 1.463
     - 1.527
     - 0.621
     - 0.579
   * - RAMs
     - 0.151
     - 0.151
     - 0.090
     - 0.090
   * - Total
     - 14.648
     - 9.574
     - 22.410
     - 10.345

.. list-table:: Power goals
   :header-rows: 1

   * - Level
     - Release 1.2
     - Release 1.3
     - Goal
   * - ``orx_channel`` (one partition)
     - 14.65
     - 9.57
     - 11.0
   * - ``montijo_orx`` (the block)
     - 81.00
     - 48.64
     - 60.0

Release runs
------------

::

    signoff run signoff/orx_channel.toml --release: SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/montijo_orx.toml --release: SIGNOFF PASS montijo_orx: 31 passed; not applicable: frozen, rebuilt, faults

Each ran with ``--out build/signoff/release-LEVEL``, so that the sign-off
runs of the build stayed as they were. At the release bars only the main
bench counts. The partition's main bench caught 90% of
all its mutants and 90% of those in control logic (bar 85% / 70%), the
top's 90% and 85%.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - pass: skew 0.415 to 0.469 ns on the clk_adcN and 0.500 ns on clk_core
       (func, slow), 0.532 ns on clk_scan (shift, slow). Setup +0.191, hold
       +0.099 (slow) and +0.028 (fast), recovery +1.557, removal +0.263 ns
       in func. Hold +0.099 and +0.048 ns, removal +0.152 ns in shift. Insertion 3.235 ns at
       most in func, 4.005 ns on clk_scan, 1.891 ns inside a partition.
   * - scan shift, four-state
     - pass (25 chains), pass
   * - utilization and channels
     - 56.0% partition, 69.4% east region, channels 22.68 um
   * - IR drop over the levels
     - VDD 0.304%, VSS 0.087%
   * - partition input diodes
     - 75 of 75
   * - partition Liberty against its layout
     - pass
   * - strict antenna deck at 200, top GDS
     - pass, no marker
   * - every ``-bad`` twin
     - each rejected its bad input

``make -j 3 signoff`` exited 0 at 17:47.

``runs/reset-timing.rst`` could not be written from the build's own flat
timing run. Its generator compares each tree's slack in the table with the
slack line of the path report below it, and one of them read 7.487 ns in the
table and 7.486 ns in the report, two roundings of the same value. The flat
timing script now takes the table's slack from the report's own line. It was
run again on this build's final netlists and SPEF after the release, with
every figure of ``flat_timing.txt`` unchanged, and the record was written
from that run.

Hand-off
--------

The hand-off views of both levels were built from this build's databases
with ``make handoff HANDOFF_AS_BUILT=1`` in the release clone: GDS, routed
database, netlist, LEF, Liberty and SPEF for each corner, the SDC of each
mode and a manifest with their SHA-256 sums.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``orx_channel`` final.gds
     - 262085f9df30494e606e809e3aee52c9
   * - ``orx_channel`` final.odb
     - bb6690d6d823835ca80e84c70a19b6f7
   * - ``montijo_orx`` final.gds
     - bd4ad1aeb8ab3e8ed35ef66d64898147
   * - ``montijo_orx`` final.odb
     - e2a7fdf9d72c259d12e9cd90ebc5d0f9
   * - ``montijo_orx`` eco_func.odb
     - 78ee8114210bdf1422fca35b45343e19

Open after the release
----------------------

* ``signoff/pending`` keeps the ``tool:`` row ``antenna-partition-edge``.
  Sign-off's antenna check cannot see the partition's own wire behind each
  pin, and ``make check-antenna-strict`` on the flat GDS stands in.
* Two survivors of the top's mutant draw lie in logic that the clock gating
  reshaped (``mutant-idle-load``, ``mutant-dump-queued``). The locked bench
  does not catch them, and the top's mutants check passes at 90% / 85%.

* ``partition-skew-share`` (listed after the release): the partition's
  clock skew at sign-off is 0.415 ns, over the 0.35 ns share that the plan
  gives the partition (0.29 ns in release 1.2). The
  specification's 0.6 ns per domain holds in both readings, and the reset
  trees keep +1.621 ns of recovery and +0.263 ns of removal.

What was not done: the gate-level restart figures were not extracted again
from this build's gate-level runs (gatesim passed at both levels). Sign-off's
DRC checked no density at either level, as its notes say. The release runs
also left out the kit's extra rule decks ("this is a release of over 10,000
cells"); the build's own sign-off runs ran them, with no violation.
