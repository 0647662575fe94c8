Scan clock and clk_adcN lines at the top
========================================

In the first full sign-off run of the top (``signoff-top-2``) the clk_scan
port registers spread over 2.87 ns at the slow corner, against 1.2 ns:

::

    fail port_skew/shift/slow_1p08V_125C/clk_scan: 2.8695 ns (at most 1.2),
    g_slice[0].u_dump_fifo.g_word[9].word_q[9]$_DFF_P_/CLK at 8.507, mean
    5.637; 2402 of 2475 port registers over

clk_scan enters on the east edge and feeds the core clock mux beside it, the
four partition muxes in the west port strip and the four slice muxes, which
the tree builder moves into the east region. Nothing built a tree on it: the
electrical repair buffered the net from mux to mux, so the west muxes got the
clock 5 to 6 ns after the core mux, and the slice registers in the east
region, whose clock then runs back east along the channels, up to 6 ns after
the core registers. In func, the clk_adcN net from the port buffer to the
slice mux crossed the die unbuffered (1.0 to 1.2 ns of slew at the mux).

The top's clock script now lays both out after the tree (commit 04f0aee):

* a clk_scan trunk north along the east edge to channel 2, a branch each
  along channels 1 and 3 to the port strip, and leaves to the partition
  muxes on either side; the core and slice muxes are fed from the trunk's
  end through two delay cells, because their registers sit 0.8 to 2.4 ns
  below their muxes against about 2.1 ns in a partition;
* a buffer line from each clk_adcN port buffer along channel N to the slice
  mux; every line cell is ``sg13g2_buf_16`` at most 400 um apart.

The number of delay cells was chosen on the placed top with placement
parasitics: with three, the registers' arrivals reached 5.6 ns against a mean
of about 4.9 ns; with two they fell between 3.5 and 5.0 ns.

The run that tested it was the top of commit a28c37e with this clock script,
routed and signed off (``signoff run`` on its own build folder, 6 cores):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-top-2``
     - this run
   * - Shift hold before the shift-mode repair
     - -4.945 ns
     - -0.516 ns
   * - Delay cells of the shift-mode hold repair
     - 2,295
     - 844
   * - clk_scan port skew, slow / typical / fast
     - 2.87 / 1.75 / 1.14 ns
     - 0.69 / 0.42 / 0.27 ns
   * - Clock slew at typical, worst pin
     - 239 ps (8 pins over)
     - 164 ps (6 pins over)
   * - Setup, func, slow (formatter word select)
     - -0.234 ns
     - -0.564 ns
   * - Hold, shift, slow
     - -0.012 ns
     - -0.048 ns (``u_chan2/stat_running`` to a running synchronizer)

It failed ``grid`` and ``ir`` because the line cells, made by odb after the
tree, had no supply connections (``148 supply pins are on no net of their
kind``); the clock script now ends with ``global_connect``. Its DRC and RAM
pin load failures are those of ``signoff-top-2``, since this run had the
older floorplan. The formatter path is still open; it got worse with the
different placement of its repeaters.
