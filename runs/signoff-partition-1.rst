First full sign-off run of the partition
========================================

``signoff run signoff/orx_channel.toml -j 12`` on the routed partition of
commit 683c473 (final stage from eb0aada), 15 minutes. 22 checks passed,
among them equivalence, structure, crossings, the bench, coverage, mutants,
LVS, the power grid and clocks. The figures that the specification bounds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - clock_latency_ns (insertion inside the partition)
     - 1.85
     - 2.7
   * - clock_skew_ns
     - 0.37
     - 0.6 (0.35 planned inside the partition)
   * - ir_drop_pct
     - 0.047
     - 1.5
   * - setup_slack_ns (slow corner)
     - -0.400
     - 0
   * - hold_slack_ns (fast corner)
     - +0.042
     - 0
   * - utilisation_pct (cells, taps and RAMs over the core)
     - 56.3
     -
   * - power_mw (workload)
     - 13.9
     -

The failures, with the tool's lines, and what followed:

* slack: ``setup/func/slow_1p08V_125C: -0.40014 ns (at least 0), cfg_addr[3]
  to cfg_rdata[24]$_DFFE_PN0P_/D; 21 of 5572 endpoints miss``. The register
  read path had the 3.0 ns budget of a clk_adc port, but the access inputs
  are held by the handshake and the top bounds them by its 7.0 ns crossing;
  their budget is 2.0 ns now. The loop filter's increment (-0.165 ns in our
  own extraction) remains.
* routing and drc: ``rules/Min_Area/Metal2: 8683``, and the KLayout deck's
  ``M2.d``, ``M3.d`` and ``M4.d`` minimum areas, 24,988 markers. The ECO stage
  had saved the database after extraction, which drops the router's
  minimum-area patches; it saves before extraction now. One ``M3.b`` spacing
  at (0.36, 323.16) was the clock pin 0.17 um from ``smp_data[5]``; both pins
  now keep to the track grid with 3 um around the clock.
* antenna: ``net9516 on Metal3 at output9516/A (ratio 205.47, at most
  200.00)``. Antenna repair now keeps a 20% ratio margin.
* electrical: ``u_integ.u_integ_ram.u_macro/A_DIN[32] 0.6515 ns (at most
  0.5952)`` and ``input9479/X 308.7 fF (at most 300)``. Repair now keeps 15%
  slew and load margins.
* gatesim: every run failed at 8.7 ns, ``m_axis_meas changed while tvalid was
  high and tready low``, before the bench's first reset, because the
  gate-level runs start from random states. The bench now judges nothing
  before its first reset has acted.
* record: no row in ``runs/signoff.csv`` yet.
