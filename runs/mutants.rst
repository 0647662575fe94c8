Mutation checks of the testbench
================================

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught. We ran ``signoff run ... --only
bench,mutants`` at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules
     - Control logic
     - Result
   * - montijo_orx
     - 89d01f9
     - 25 of 30
     - 16 of 20
     - fail
   * - montijo_orx
     - 5b9507a
     - 28 of 30
     - 17 of 20
     - pass
   * - orx_channel
     - 4f3f2b5
     - 24 of 30
     - at least 14 of 20
     - fail
   * - orx_channel
     - ca15b51
     - 28 of 30
     - 19 of 20
     - pass

At the top, five mutants survived the first bench. Three showed behaviour that
the specification defines but no run reached, and the bench now covers them:

* the clk_core mux with its input inverted: every run now requires the
  clk_core outputs to hold between rising edges;
* ``stat_running`` without a reset: the new ``test=clock_cut`` run stops an
  ADC clock in the same step that ``chan_idle`` rises, which the integration
  notes allow;
* the measurement buffer's read flag without a reset: the new
  ``test=test_mode`` run resets the block with records waiting.

The two that still survive (a dump FIFO synchronizer's first stage without a
reset, and a slice reset synchronizer released one edge early) are held in
reset or idle whenever they could differ, as far as we can tell, but that is
not proved.

In the partition the survivors concern the loop filter's saturation at the
negative limit, the DC estimate's clamp at zero, a stop against a later
integration end, a reset during a register access and at an integration end,
and the integration RAM enable. The partition's directed testbench became an
extra bench of its configuration at 4f3f2b5 and now also drives the loop
integrator into both limits, lifts the AGC gain past 255, times stops just
before, on and after an integration end, resets the channel in test mode on
the integration-end strobe, and resets the block in the cycle of a register
acknowledge. Two survivors remain. The DC clamp at zero cannot fire, because
one pair moves the estimate by at most 1/128 of itself; the integration RAM
enable stuck on adds only reads whose data nothing takes. Neither is proved by
the tool. The top's own bench alone catches 80% of the partition's draw, which
a release, counting the main bench only, would not accept.

Coverage at the top, from the same bench at 4abe67c: 95.9% of lines and
92.0% of branches, against 90% for each.
