Second full sign-off run of the partition
=========================================

``signoff run signoff/orx_channel.toml -j 12 --record`` on the partition
routed at commit 0c8adb0 (the fixes of :doc:`signoff-partition-1`), 15
minutes. 25 checks pass, now with DRC, routing, gate-level simulation on both
netlists, equivalence, LVS and IR drop. ``runs/signoff.csv`` holds the run's
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Limit
   * - setup_slack_ns (slow)
     - -0.400
     - -0.560
     - 0
   * - hold_slack_ns
     - +0.042
     - -0.002 (removal, shift)
     - 0
   * - clock_latency_ns
     - 1.85
     - 1.80
     - 2.7
   * - clock_skew_ns
     - 0.37
     - 0.33
     - 0.6
   * - ir_drop_pct
     - 0.047
     - 0.054
     - 1.5
   * - DRC markers
     - 24,988
     - 0
     - 0
   * - router_violations
     - 9,837
     - 0
     - 0
   * - gate-level runs
     - 0 of 22
     - 22 of 22
     - all

What still fails stands in ``signoff/pending``:

::

    fail setup/func/slow_1p08V_125C: -0.55969 ns (at least 0), cfg_addr[6] to
      cfg_rdata[23]$_DFFE_PN0P_/D; 17 of 5572 endpoints miss, by 3.85 ns in all
    fail removal/shift/fast_1p32V_m40C: -0.002085 ns (at least 0), rst_n to
      u_reset.u_sync_global.meta$_DFF_PN0_/RESET_B
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input9162/X
      301.3 fF (at most 300)
    fail nets: 1 nets break an antenna rule: net8525 on Metal3 at
      u_code_gen.u_code_ram.u_macro/A_MEN (ratio 200.11, at most 200.00)

The lower access budget did not help the register read path, which got worse:
the address port's buffer is the smallest one (``buffer_ports``) and drives
301 fF into the read multiplexer, so its delay, not the budget, sets the path.
The next run needs a stronger port buffer or a register between the port and
the multiplexer (the access is held for several cycles, so the read can take
one more cycle without a change at the interface), the antenna repair on the
routed database that is now in the flow, and the loop filter's update
shortened in the RTL. The top was not routed yet in this run's build.
