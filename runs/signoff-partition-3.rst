Third sign-off run of the partition
===================================

The partition was rebuilt from synthesis at commit abb937f (4 threads, 14
minutes from synthesis to the abstracts) with the RTL of ``loop-filter`` and
the flow without rebuffering, with long wires buffered by the electrical
repair. ``signoff run signoff/orx_channel.toml`` (6 cores, 25 minutes) then
ran whole.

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
     - -0.053
     - -0.057
     - +0.050
   * - global route, after repair (global-route parasitics)
     - -0.434
     - -4.9
     - +0.053
   * - routed, the flow's extraction
     - +0.087
     - 0.000
     - +0.035

Detailed routing ended with no marker, and the antenna check on the routed
wires found no violation, so no repair round ran. Final utilization is 57.2%
(cells and RAMs over the core, ``scripts/utilization.tcl``).

Sign-off:

::

    SIGNOFF FAIL orx_channel (not signed off): 25 passed; failed: antenna,
    slack, electrical, record; not applicable: frozen, rebuilt, levels,
    goals, faults

* **slack**: setup -0.011 ns at the slow corner, one endpoint, from the port
  ``dump_ready`` (3.0 ns budget) to the enable of the shadow registers' clock
  gate, through an ``inv_1`` and a ``nand3_1`` on 56 and 59 fF. The flow's
  repair at global route had ended 0.43 ns short on other paths, and this one
  came out of extraction 11 ps short. Hold +0.043 ns.
* **electrical**: two address pins of the integration RAM at 0.630 and
  0.612 ns of slew against the RAM's 0.595 ns.
* **antenna** and the rest of **slack** and **electrical**: the pending rows
  of the second run (antenna ratio 200.11, removal in shift -0.002 ns, the
  address port buffer's 301.3 fF) now pass, and the tool asks for the rows to
  go.
* **record**: the figures moved with the RTL (setup -0.560 to -0.011 ns,
  synthesis cells 22,890 to 21,959, power 14.03 to 14.65 mW, restart
  integrations 1.317 to 1.486).

Passed: lock, design, size, structure, placement, equiv, crossings, lvs,
grid, routing, bench, parasitics, corners, coverage (lines 98.4%, branches
97.6%), constrained, exceptions, clocks (latency 1.80 ns, skew 0.28 ns, port
skew 0.19 ns, clock slew 81 ps), sdc, power (14.65 mW on ``test=workload``),
ir (VDD 0.068%, VSS 0.058%), macros, gatesim (22 of 22), drc, rtl, mutants
(96.7% of all, 95% of control).

What followed (not committed with this run): the repair after the clock
tree aims 0.3 ns past zero and the repair at global route keeps 30% of slew
margin; see ``signoff-partition-4``.
