Sign-off run 8 (release 1.2 candidate)
======================================

``make -j 3 signoff`` on a clean clone of commit a66ebfd, with an empty build
folder and an empty HOME, partition at 4 threads and top at 8, from 09:03 to
11:26. The commit carries the RAM input diodes (a8eaf9a), the strict
antenna deck at the kit's 200, the abstract's antenna areas (e1fac45), the
top's clock skew fix (ca75758), the stream without date stamps and the
testbench steps for the first access after a restart, the stop latency and
the six stop/restart requests. The partition is signed off. The top is not,
so this build is not a release.

::

    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL montijo_orx (not signed off): 24 passed; failed: grid, routing, ir, lvs, parasitics, slack, record; not applicable: frozen, rebuilt, faults

Failures of the top
-------------------

Six of the seven failures have one cause. The ECO's early-leaf step of the
clock skew fix (``trim_early_leaves``) put 120 cells in front of early clock
leaves and gave them, and their new nets, the dont_touch mark of the leaf::

    fail opens: 103 of 38423 signal nets open: eco_clock_trim23401_56_out (eco_clock_trim23401_56/X on Metal1 at 2215.193 1842.545 um does not reach eco_clock_trim23401_174/A), ...
    fail pins: 240 supply pins are on no net of their kind (global_connect ties cells that were added late): eco_clock_trim18741_15/VDD, ...
    fail slow_1p08V_125C: 103 of 33037 loaded nets have no or partial parasitics (unrouted or open?): eco_clock_trim18741_0_out, ...

``global_connect`` skips a dont_touch cell, so the 120 cells had no supply
(grid, and ir, which cannot count their current), and the ECO's router left
103 of their output nets open (routing, lvs, parasitics). The routed trials
of the skew fix (run record *Clock skew of the top's request registers*)
were judged with ``--only clocks`` alone, which does not look for opens.
Commit 3fd57aa no longer marks the new cells and nets; it has not been
rebuilt yet.

The seventh is setup at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.23543 ns (at least 0), chan_state[6]$_DFF_PN0_/Q to u_start_calc.delta_high[46]$_DFFE_PN0P_/D; 8 of 11350 endpoints miss, by 0.9914 ns in all

The path launches from a register on a spread leaf group (clock at 2.74 ns
through ``clock_spread21``) into the start calculation. The flow's own view
had this build's top at -0.070 ns before the ECO, against +0.090 ns in
``release-1.1`` and +0.093 ns in the skew trials, so the loss was there
before the early-leaf cells, on this build's placement, which differs from
the trials' (partition with the RAM input diodes). The record check fails on
the same figure (recorded +0.355 ns). Whether the unrouted nets moved it at
sign-off is not known. Flat timing read -0.022 ns on the same path group.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``orx_channel``
     - ``montijo_orx``
   * - setup, slow (ns)
     - +0.206
     - -0.235 (fails)
   * - hold, fast (ns)
     - +0.059
     - +0.068
   * - clock skew, port skew (sign-off, ns)
     - 0.287, 0.192
     - 0.562, 0.301
   * - IR drop (VDD)
     - 0.068%
     - not counted (unpowered cells)
   * - lines / branches covered
     - 98.4% / 97.6%
     - 96.3% / 92.6%
   * - mutants all / control
     - 96.7% / 95%
     - 93.3% / 85%
   * - power, ``test=workload``, typical
     - 14.65 mW
     - 81.04 mW
   * - DRC, LVS
     - clean, clean
     - clean, 103 opens

The top's clk_core and clk_scan spread 0.562 ns at sign-off here (0.606 in
``release-1.1``, 0.430 and 0.443 in the second routed trial), with the
early-leaf cells' nets unextracted.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - strict antenna deck at 200, top GDS
     - pass, no marker (``release-1.1``: 204.8 on a RAM address net)
   * - flat timing
     - fails: 103 unannotated nets in every session, and func setup -0.022 ns
       at the slow corner. Hold +0.109 (slow) and +0.043 ns (fast), recovery
       +1.693, removal +0.280 ns. Skew 0.323 to 0.351 ns on the clk_adcN and
       0.533 ns on clk_core (func, slow). Insertion 2.79 ns at most, 1.85 ns
       inside a partition.
   * - IR drop over the levels
     - fails: the top has no drop figure
   * - scan shift, input diodes, Liberty, four-state check, every ``-bad`` twin
     - pass

What follows
------------

The top is rebuilt from its ECO with 3fd57aa, and the setup loss on the
spread leaf groups' paths into the start calculation is traced before a
release is built. Release 1.1 (489206b) stays the signed-off release.
