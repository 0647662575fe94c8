Second full sign-off run of the top
===================================

The top of commit 14dfe99 (the clock lines of 04f0aee, rows kept 4 um from
the measurement RAM and a buffer on each RAM read data pin) was built from
synthesis to GDS on the partition views of ``signoff-partition-4`` (about 82
minutes), and ``signoff run signoff/montijo_orx.toml -j 8 --record`` ran
whole on it. An earlier sign-off run of the same database was started while
other runs were loading the machine and is not counted.

Flow figures (slow corner setup, fast corner hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
   * - placement (ideal clocks)
     - +0.065
     - -0.146
   * - clock tree, after repair
     - +0.303
     - +0.050 (func)
   * - shift-mode hold repair (792 delay cells)
     -
     - -0.489 before, +0.100 after
   * - global route, after repair
     - +0.021
     -
   * - routed, the flow's extraction, clk_core
     - +0.218
     - +0.001

Detailed routing left no marker and no antenna violation. The east region
ended at 66.0% and the channels at 22.68 um.

What passed: lock, design, size, structure, equiv, crossings, placement,
antenna, bench, routing, rtl, coverage, parasitics, corners, lvs, macros,
power (77.25 mW on ``test=workload``), constrained, exceptions, sdc, and
**drc, now clean** (the 4 um keep-out around the RAM answered the 119
NW.b1 and NBL.d markers of ``signoff-top-2``). The figures went into
``runs/signoff.csv``.

What failed:

* **grid** and **ir**: the 74 cells of the clock lines, created by odb after
  the tree, kept their 148 supply pins on no net. The clock script called
  ``global_connect`` after ``set_dont_touch``, and global_connect skips a
  dont_touch cell with only a warning (ODB-0383). The IR check could not run
  on a grid with unconnected cells. Fixed in fb9058b (the call moved ahead
  of set_dont_touch).
* **electrical**: RAM read data pin ``A_DOUT[51]`` at 72.24 fF against 64
  (4 pins over). The buffers on these pins, added in 14dfe99, were placed by
  global placement several rows away from the pins. A buffer ``wire13140``
  drove 16 loads against 8, and ``A_BIST_DIN[46]``, held by a tie cell, had
  0.392 ns of slew at the fast corner against 0.38.
* **slack**: ``setup/func/slow``: -0.048 ns from slice 1's dump FIFO output
  word (``word_data[28]``) through the formatter's pop back to the FIFO's
  ``word_data[9]``, 2 endpoints. The flow's own extraction read +0.218 ns on
  clk_core, because sign-off extracts the slow corner with 1.12 times the
  nominal capacitance. ``hold/shift/slow``: -0.002 ns from
  ``u_chan2/stat_running`` to the first stage of slice 2's running
  synchronizer.
* **clocks**: ``slew/func/typ``: 185.74 ps against 150 at 27 clk_core
  register clock pins, worst ``g_slice[0].u_chan_ctrl.request_time[38]``.
  The shift port skew passed.
* **gatesim**: the final netlist failed 10 of the 11 testbench runs with the
  registers' initial values from seed 2 (``channels not in RUN: 0 6 0 0``,
  channel 1 held in its restart state). The synthesized netlist passed, and
  the final netlist of the ``scan-clock`` build had passed 22 of 22. The
  cause was not found in this run.

Changes that followed:

* the clock lines join the supplies before they are marked dont_touch
  (fb9058b);
* each RAM output buffer and each tie cell on a RAM input is fixed in the
  row beside its pin at the floorplan;
* the top times the slow corner with 1.12 times the nominal wire capacitance
  and the fast corner with 0.88 times (``capacitance_scale`` in its setup),
  as sign-off extracts them, so that repair sees the formatter path as
  sign-off does;
* the top's leaf clock buffers are all buf_8, over clusters of 50 um;
* the shift-mode hold repair aims at 0.15 ns.

The database, the sign-off report and the logs of this run were lost with
the build machine's cache; the figures above are those written down when the
run ended, and ``runs/signoff.csv`` holds the recorded ones.
