Release 1.2
===========

The release run is ``make -j 3 signoff`` on a clean clone with an empty
build folder and an empty HOME, followed by ``signoff run --release`` at
each level. The partition ran at 4 threads and the top at 8. The clone was
made at a3158a7 and moved to d5415d1 while the top was in detailed routing,
before its ECO stage started, and to 502d635 before the top's sign-off run.
Between a3158a7 and 502d635 only ``flow/montijo_orx/eco_clock.tcl`` (an
input of the top's ECO stage alone), documents and ``signoff/pending``
changed. Every stage therefore ran on the inputs of 502d635, and the stage
hashes in the build folder are those of that commit.

.. list-table:: Timeline (times of day)
   :header-rows: 1

   * - Step
     - Finished
   * - start
     - 16:30
   * - ``orx_channel`` synthesis to GDS and views
     - 17:02
   * - ``orx_channel`` sign-off run, beside the top's build
     - 17:37
   * - ``montijo_orx`` synthesis to GDS (route 36 minutes, ECO 23)
     - 18:16
   * - ``montijo_orx`` sign-off run
     - 18:50
   * - the project's own checks
     - 19:05

The partition's stage databases and views are the same files as in
``signoff-8`` (MD5 sums of ``final.odb`` and the slow view equal), and so
is the top's placement. From the clock tree on, the top follows the trial
of the run record *Setup into the start calculation after signoff-8*; its
ECO printed the same figures as the trial's (+0.216 ns after the clock
step, 461 cells added or resized, 667 nets routed again).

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
     - +0.206
     - +0.383
   * - hold, fast (ns)
     - +0.059
     - +0.062
   * - clock slew, typical
     - within 150 ps
     - within 150 ps
   * - clock insertion, skew, port skew (sign-off, ns)
     - 1.811, 0.287, 0.192
     - 3.598, 0.480, 0.277
   * - IR drop (VDD)
     - 0.068%
     - 0.247%
   * - lines / branches covered
     - 98.4% / 97.6%
     - 96.3% / 92.6%
   * - mutants all / control
     - 96.7% / 95%
     - 93.3% / 85%
   * - power, ``test=workload``, typical
     - 14.65 mW
     - 81.00 mW
   * - DRC, LVS, router
     - clean, clean, 0
     - clean, clean, 0

The top's worst setup path runs from ``chan_state[7]`` to
``u_start_calc.delta_high[46]``. Sign-off's late sink arrivals at the top's
registers (func and shift, slow corner) spread as follows:

.. list-table::
   :header-rows: 1

   * - Clock
     - Spread (ns)
     - Earliest, latest (ns)
   * - clk_core
     - 0.480
     - 2.236, 2.716
   * - clk_scan
     - 0.480
     - 3.396, 3.876
   * - clk_adc0 to clk_adc3 (the top's registers of each slice)
     - 0.158 to 0.339
     -

Release runs
------------

::

    signoff run signoff/orx_channel.toml --release: SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/montijo_orx.toml --release: SIGNOFF PASS montijo_orx: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars only the main bench counts. It caught 27 of 30 of the
partition's mutants (90%, bar 85%) and 19 of 20 in control logic.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - pass: skew 0.300 to 0.343 ns on the clk_adcN, 0.480 ns on clk_core
       (func, slow), 0.481 ns on clk_scan (shift, slow). Setup +0.101, hold
       +0.133 (slow) and +0.042 (fast), recovery +1.397, removal +0.199 ns
       in func. Hold +0.175 and +0.045 ns in shift. Insertion 2.85 ns at
       most in func, 3.88 ns on clk_scan, 1.89 ns inside a partition.
   * - scan shift, four-state
     - pass (25 chains), pass
   * - utilization and channels
     - 57.3% partition, 69.8% east region, channels 22.68 um
   * - IR drop over the levels
     - VDD 0.315%, VSS 0.175%
   * - partition input diodes
     - 75 of 75
   * - partition Liberty against its layout
     - pass
   * - strict antenna deck at 200, top GDS
     - pass, no marker
   * - every ``-bad`` twin
     - each rejected its bad input

The flat timing reads the kit's Liberty views, sign-off the flow platform's
older copies (``signoff/pending``, row ``liberty-revision``). Its setup
figure (+0.101 ns) is therefore the lower of the two readings of the top's
worst path. ``runs/reset-timing.rst`` was written from this build's flat
timing by ``make reset-timing``.

The hand-off views of both levels were built from this build's databases
with ``make handoff HANDOFF_AS_BUILT=1`` in the release clone.

After the release, ``flow/montijo_orx/eco_clock.tcl`` was changed only by
moving a repeated loop into a proc. The ECO's first round on this build's
routed database gave a byte-identical ``eco_func.odb`` with it (run record
*Setup into the start calculation after signoff-8*).

What was not done: the gate-level restart figures were not extracted again
from this build's gate-level runs (gatesim passed 24 of 24 at the top), and
the figures in ``runs/signoff.csv`` were not recorded again, because the
record check passed at both levels with the figures already there.

Checksums
---------

The release build's record gave no checksums of its streams and databases.
A later clean ``make -j 3 signoff`` of 6e0f08f (whose build inputs equal
502d635's, ``base`` in *Power recovery on the workload*) produced the
``eco_func.odb`` named above and the following files; a second clean build
of 502d635 had given the same sums. Release records give them from 1.3 on.

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``orx_channel`` final.gds
     - 5d880c5be5a1006b4f91fabe6cd64707
   * - ``orx_channel`` final.odb
     - 688247c150ae3da258590cbb9a9cc98c
   * - ``montijo_orx`` final.gds
     - 18eaaf16408ba5ab02e259aae41010d7
   * - ``montijo_orx`` final.odb
     - 8e29d36555e6deb46525cd573b852f19
   * - ``montijo_orx`` eco_func.odb
     - b71dded90410fce0cc852f2a35c9d3c5
