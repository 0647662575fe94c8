Setup into the start calculation after signoff-8
================================================

In ``signoff-8`` the top missed setup by 0.235 ns at the slow corner on eight
paths from ``chan_state[6]`` to ``u_start_calc.delta_high``. Each crosses the
channel pick, the start time select and the 48-bit subtraction, about 55
gates, in one clk_core cycle. Release-1.1 met the same paths with +0.330 ns,
so the loss came from the new placement and clock tree, not from the RTL.

Reading the path
----------------

From sign-off's report (func, slow)::

    2.7381 ^ chan_state[6]$_DFF_PN0_/CLK        through clock_spread21 (2.7378)
    85.88 fF  1.1716  0.9891  4.3950 v _23703_/Y (sg13g2_nand3_1)
    82.43 fF  0.1627  0.5121  4.9071 v wire8527/X (sg13g2_buf_4)
    ...       55 gates
    12.4243 ^ u_start_calc.delta_high[46]$_DFFE_PN0P_/CLK
    -0.2354   slack (VIOLATED)

We found three causes.

- The launching register hangs below a spread leaf group of its own, so it
  is clocked 0.31 ns after the capturing register (2.74 against 2.42 ns).
- A ``nand3_1``, which the kit has in one size only, drives 86 fF of routed
  wire with 1.17 ns of transition. Placement had estimated 44 fF, so the
  repair after the tree left it, and the repair at global route could
  neither size the gate nor buffer the net for setup.
- The flow's final report read the extraction at nominal capacitance at both
  corners, while sign-off scales it by 1.12 at the slow corner. The flow
  read -0.022 ns on the same database, and the flat timing, which took the
  same SPEF, read -0.022 ns too. Summed along the path, the scaling accounts
  for the whole 0.213 ns between the two readings.

Fixes
-----

- The final stage writes the extraction once for each corner with its
  capacitance scaled as sign-off scales it (``final_slow.spef``,
  ``final_fast.spef``) and reports on those. The flat timing takes them by
  default.
- The top's repairs after the tree hold every net to 1.0 ns of transition
  (``repair_max_transition``, 0.7 ns at global route with its slew margin).
  The limit is the flow's own and is not in the constraints.
- The ECO's clock step gives each register whose setup slack is under
  0.25 ns, and whose own paths keep 1.0 ns more than it takes, delay cells in
  front of its clock pin, one at a time while its slack improves, three at
  most. The offset registers feed only the range check of the next cycle,
  which has several nanoseconds to spare.

Trial
-----

The trial rebuilt the top from the clock tree on ``signoff-8``'s placement
(the partition unchanged), at 8 threads, with the stage scripts run by hand
at aa2a7e5. The clean build of 7bdfb66 placed the top to the same database
(equal MD5 sums of ``place.odb``, and of the partition's ``final.odb`` and
views).

.. list-table::
   :header-rows: 1

   * - Step, clk_core setup at the slow corner
     - ``signoff-8``
     - Trial
   * - after the tree's repair (placement parasitics)
     - +0.347
     - +0.303
   * - after the repair at global route
     - -0.123
     - -0.141
   * - ECO, on the extraction, before its changes
     - -0.070
     - -0.138
   * - ECO, after its clock step
     - -0.070
     - +0.245

With the transition limit the tree's repair found 86 slew violations, and
the repair at global route 141 (one in ``signoff-8``), where it inserted 427
buffers against 359. On the worst path it
cut the ``nand3_1`` net to 57 fF and 0.80 ns of transition (0.70 ns of delay
against 0.99), but the path took another branch through the subtraction and
its slack at global route did not improve. The late capture step then put 22
cells in front of the clock pins of 12 offset registers and two time base
registers of controller 0.

Sign-off of the trial (``signoff run`` on the trial's databases at 7bdfb66)::

    SIGNOFF FAIL montijo_orx (not signed off): 28 passed; failed: routing, lvs, parasitics
    setup/func/slow_1p08V_125C 0.46295 ns (at least 0), chan_state[6]$_DFF_PN0_/Q to u_start_calc.delta_high[41]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C 0.064295 ns (at least 0)
    fail opens: 98 of 38571 signal nets open: eco_clock_trim23401_9_out ...

Setup now passes with +0.463 ns. The flow's final report, on the scaled
extraction, read +0.211 ns on the same database (``delta_high[45]``), so it
now errs on the safe side. Clocks, DRC, IR, power (81.02 mW), the record
and every other check passed.

The three failures had one cause. 95 of the 343 early-leaf cells' nets and
3 of the 22 late capture nets had no wires, although 3fd57aa had lifted the
``dont_touch`` marks. The ECO started the incremental global router after
its clock step, and the router routes only the nets that change after it
starts. The nets of clock step cells that the legalizer later moved were
routed; the others were not. The router now starts ahead of the clock step,
and the ECO stops when any net with two or more pins has no wires. That
test finds exactly sign-off's 98 nets on the trial's final database and none
on the partition's.

The ECO was then run again on the trial's routed database with both
changes (a3158a7). No net was left open, and sign-off's routing,
parasitics, slack and clock checks passed on the result (``--only``). Its
LVS check passed 11 of 12 items; the twelfth asked for the partition's own
sign-off report, which the scratch build folder did not hold.

Flat timing and the cell library
--------------------------------

``make flat-timing`` on the second trial failed::

    func   slow   setup slack                                  0.101     0.000  pass
    func   slow   skew clk_core (3064 registers)               0.787     0.600  FAIL
    shift  slow   skew clk_scan (16804 registers)              0.787     0.600  FAIL

The late capture cells had taken six offset registers to 2.81 to 3.02 ns,
past the 2.71 ns of the latest other clk_core register. The step now undoes
a cell that takes a register past the latest register of its clock.

The flat timing also read setup 0.37 ns below sign-off on the same layout.
Most of that comes from the cell library. Sign-off reads the flow
platform's Liberty copies (``sg13g2_stdcell`` revision 0.1.3), while the
flow and the flat timing read the kit's ``libs.ref`` views (revision 0.1.4,
whose pin capacitances are ranges). The same database, SPEF and constraints
in one OpenSTA session read, on ``delta_high[41]``::

    platform copies (0.1.3)   11.893   11.418    0.475 (MET)
    kit views (0.1.4)         11.895   11.670    0.226 (MET)

The first equals sign-off's figure. The kit's views are the ones that the
project builds and checks with, so sign-off's slack on this path is 0.25 ns
more hopeful than the kit's. ``signoff/pending`` lists this as a ``tool:``
row, with the flat timing on the kit's views standing in.

With the capture bounded, the margin on the kit's views had to come from
the launching side too. Where a path under the margin starts at a register
of a spread leaf group, the ECO now feeds the group's buffer from one tree
buffer higher, if every register of the group keeps 1 ns at its input, the
upper net stays under 8 loads, and no register comes before the earliest
register of its clock. On the trial's routed database the ECO's view
(kit's views, scaled extraction) read::

    eco func: before setup -0.138 ns, hold 0.035 ns
    eco clock: 13 late capture cells
    eco clock: clock_spread21           1 registers, clock taken one buffer higher
    eco func: after the clock delays setup 0.216 ns, hold 0.032 ns

The release build ``release-1.2`` (502d635) repeated this ECO exactly and
closed the top with sign-off setup +0.383 ns (``chan_state[7]`` to
``delta_high[46]``), the flow's final report at +0.137 ns and the flat
timing at +0.101 ns on the kit's views. Skew stayed at 0.480 ns on clk_core
in sign-off's late sink arrivals and 0.480 ns in the flat timing.

.. list-table::
   :header-rows: 1

   * - clk_core, slow corner
     - ``signoff-8``
     - ``release-1.2``
   * - setup, sign-off
     - -0.235
     - +0.383
   * - setup, flat timing
     - -0.022 (nominal capacitance)
     - +0.101 (scaled)
   * - sink spread, sign-off
     - 0.562
     - 0.480
   * - skew, flat timing
     - 0.533
     - 0.480
   * - nets left open by the ECO
     - 103
     - 0

Not done: the transition limit was not tried apart from the other changes,
so its own effect on the final slack is not known.

After the release, the scan over a clock's register arrivals, which both
new steps had written out, became one proc (``register_arrivals``). The
ECO's first round run again with it on the release build's routed database
(8 threads) wrote an ``eco_func.odb`` with the same MD5 sum as the release's
(b71dded9...).
