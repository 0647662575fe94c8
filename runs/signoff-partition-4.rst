Fourth sign-off run of the partition
====================================

The partition was rebuilt from a clean build folder at commit a28c37e (4
threads, 14 minutes from synthesis to the GDS), with the repair after the
clock tree aiming 0.3 ns past zero and the repair at global route keeping
30% of slew margin. ``signoff run signoff/orx_channel.toml --record`` (7
cores, 21 minutes) then ran whole and passed:

::

    SIGNOFF PASS orx_channel: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

Flow figures (slow corner setup, fast corner hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - placement (ideal clock)
     - +0.050
     - 0.000
     - -0.273 (before hold repair)
   * - clock tree, after repair
     - +0.207
     - 0.000
     - +0.050
   * - global route, after repair (global-route parasitics)
     - -0.438
     - -5.1
     - +0.051
   * - routed, the flow's extraction
     - +0.116
     - 0.000
     - +0.035

Detailed routing ended with no marker and the routed antenna check found no
violation. Final utilization is 57%.

Sign-off figures against the third run (commit abb937f):

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - Setup, func, slow (``dump_ready`` to the shadow clock gate)
     - -0.011 ns
     - +0.004 ns
   * - Hold, fast
     - +0.043 ns
     - +0.043 ns
   * - Removal, shift, fast (``rst_n`` to the global synchronizer)
     - -0.002 ns (second run)
     - +0.235 ns
   * - Integration RAM address slew
     - 0.630 ns (limit 0.595)
     - within limits (electrical 19 of 19)
   * - Clock latency, skew, port skew (func, slow)
     - 1.80, 0.28, 0.19 ns
     - 1.80, 0.29, 0.13 ns
   * - IR drop VDD / VSS
     - 0.068% / 0.058%
     - 0.068% / 0.058%
   * - Power (``test=workload``, typical)
     - 14.65 mW
     - 14.65 mW
   * - Coverage, lines / branches
     - 98.4% / 97.6%
     - 98.4% / 97.6%
   * - Mutants caught, all / control
     - 96.7% / 95%
     - 96.7% / 95%

The setup margin is 4 ps, on the port path from ``dump_ready`` (its 3.0 ns
budget) to the enable of the shadow registers' clock gate. It passes, but a
later change of the partition's netlist can break it again. Two mutants survive, and
neither is proved equivalent by the tool. ``u_integ.read_issue`` stuck at 1
only adds RAM reads whose data nothing takes. ``u_cfg.access_en`` stuck at 1
in the write condition repeats the last write for as long as the held access
registers name a configuration register; they change only with the next
access, and no configuration register changes between accesses, so we found
no case in which the repeated write differs.

This run is the one that the top's levels check reads.
