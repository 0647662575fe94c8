Clock skew of the top's request registers
=========================================

Release 1.1 met the 0.6 ns skew limit on clk_core and clk_scan by a few
picoseconds only in the project's flat timing (0.564 ns, the midpoint of
early and late arrival). Sign-off's own sink arrivals at the top's
registers, which are late arrivals at the slow corner with OCV, spread
0.606 ns on both clocks::

    sink  clk_core  g_slice[1].u_chan_ctrl.request_phase[14]$_DFF_PN0_/CLK  2.093729
    sink  clk_core  g_slice[1].u_chan_ctrl.request_time[33]$_DFF_PN0_/CLK   2.699388

Both ends belong to one controller's request gate. Its 143 registers feed
the shared start calculation and lie over 1,500 um of the east region
(y = 744 to 2,237 um for channel 1). The tree builder gives the gate a tree
of its own, and the spread-leaf step of ``flow/montijo_orx/clock_gates.tcl``
then hangs every far group of a leaf one buffer (or a repeater and a
buffer) below that leaf. Those groups came last (2.55 to 2.70 ns), while the
registers on the leaves themselves came first (2.09 to 2.24 ns). The gated
branch is matched to the ungated registers by its mean only, so both tails
stayed. Routing widened them: clk_core spread 0.435 ns on placement
parasitics after the tree, 0.542 ns at global route and 0.606 ns at sign-off.

Fix
---

* Spread group feeds (tree stage). Each spread group's feed climbs its
  branch one buffer at a time, in rounds with new parasitics, while that
  brings the group's mean nearer to the mean of the branch's registers on
  plain leaves.
* Early leaves (ECO stage, on the extraction). Every leaf buffer that drives
  only registers, and whose registers arrive more than 0.12 ns before the
  middle of their clock mux's registers or 0.4 ns before the latest, gets a
  small buffer or a delay cell in front of it (``trim_early_leaves`` in
  ``flow/lib/clock_balance.tcl``).
* Delay cells at the tree stage are taken out again when they overshoot by
  more than they corrected. One fine cell for the ungated registers of
  channel 1's slice, which were 0.09 ns early, had left them 0.18 ns late.

An early-leaf trim at the tree stage as well was tried and dropped: at
global route clk_core then spread 0.520 ns, against 0.494 ns without it.

Trial
-----

Two trials ran on a copy of the build cache's top placement (the partition
of ``signoff-7`` with its antenna areas), at 8 threads, through the tree,
global route, detailed route, both ECO rounds and the final stage, and then
``signoff run --only clocks`` on each. The first had the first two parts of
the fix, the second all three (commit ca75758, without the RAM input diodes
of a8eaf9a).

.. list-table:: Spread of sink arrivals at the top's registers, slow corner (ns)
   :header-rows: 1

   * - Clock
     - Release 1.1 (sign-off)
     - First trial
     - Second trial
   * - clk_core, func
     - 0.606
     - 0.430
     - 0.430
   * - clk_scan, shift
     - 0.606
     - 0.520
     - 0.443
   * - clk_adc0 to clk_adc3, func (slice registers)
     - 0.318, 0.314, 0.381, 0.272
     - 0.208, 0.451, 0.293, 0.134
     - 0.223, 0.189, 0.289, 0.139

.. list-table:: clk_core spread in the flow's own view (ns)
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Trial
   * - tree, placement parasitics
     - 0.435
     - 0.472
   * - global route
     - 0.542
     - 0.494

In the first trial clk_scan's ends were channel 1's slice registers: its
gated FIFO words at 3.46 ns against its ungated synchronizers at 3.98 ns,
the overshoot that the third part of the fix removes. In the second, the
ends are one of those FIFO words (3.358 ns) and a start calculation register
on a far leaf group (3.801 ns). The first trial's clock slew at
the typical corner was 89.7 ps (limit 150) and its port skew 0.154 ns on
clk_core and 0.360 ns on clk_scan. Its ECO rounds added 270 (func) and 62
(shift) cells, against 75 and 61 in release 1.1. Setup, hold and the other
sign-off checks were not run on either trial.
