First routing of the partition
==============================

The partition was routed at commit 683c473 (4 threads): global route with
Metal2 at 0.65, Metal3 at 0.5 and the upper layers at 0.15, repair at
global-route parasitics, antenna repair, then detailed routing.

* Global route had no overflow (Metal2 47%, Metal3 50% used).
* Detailed routing took 14 minutes and 50 iterations. It held one marker from
  the 5th iteration to the 48th and ended with none:

  ::

      [INFO DRT-0199]   Number of violations = 0.
      Total wire length = 1160848 um.
      Total number of vias = 175965.

* Setup at the slow corner went from -0.246 ns at global route (38 endpoints,
  worst the loop filter's increment) to -0.143 ns with extracted parasitics
  (TNS -0.371 ns); hold at the fast corner was +0.031 ns.

The ECO stage then resized five gates, which brought setup to +0.005 ns, but
its incremental detailed route stopped at once:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(537.12, 439.2)
      end=(538.56, 451.39), layer Metal2 on net _21967_

Every such wire ends on the RAM pin row (y = 451.39 um). The router takes
back its own routed database only without them, and we found no setting that
avoids it in the time we had. The ECO stage therefore keeps the routed
database and reports its extracted timing, and the timing margin moved to the
repair at global route, which now aims 0.15 ns past zero.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - global route, after repair
     - -0.246
     - -2.9
     - +0.052
   * - routed, extracted
     - -0.143
     - -0.371
     - +0.031
   * - routed, after the sizing ECO (not routed again)
     - +0.005
     - 0.000
     -

Second routing
--------------

With the margin in the global-route repair (commit eb0aada) the repair still
ended at -0.245 ns on the loop filter's increment, which sizing and
buffering cannot shorten further. Detailed routing again ended with no
marker, one antenna violation was left (``ANT-0002 Found 1 net violations``),
and the extracted slack at the final stage is -0.165 ns (TNS -0.301 ns), with
hold at +0.030 ns. The loop filter's one-cycle update (error, shift by ``ki``,
the integrator's saturation and the four-input sum of the increment) is the
path that the RTL must shorten; the stage table leaves it no register to
spare. The routed partition is in ``doc/images/orx_channel_final.png``.
