First full sign-off run of the top
==================================

The top was built from a clean build folder at commit a28c37e (4 threads, 92
minutes from synthesis to the GDS, 87 of them in detailed routing and its two
antenna rounds) on the partition views of ``signoff-partition-4``, and
``signoff run signoff/montijo_orx.toml`` (6 cores, 27 minutes) ran whole,
with the levels check reading the partition's passing run.

::

    SIGNOFF FAIL montijo_orx (not signed off): 26 passed; failed: drc,
    slack, clocks, electrical, record; not applicable: frozen, rebuilt,
    faults

Flow figures (slow corner setup, fast corner hold, clk_core):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
   * - placement (ideal clocks)
     - +0.043
     - -0.141
   * - clock tree, after repair and the shift-mode hold repair
     - +0.303
     - +0.050 (func), +0.100 (shift, after 2,295 delay cells from -4.945)
   * - global route, after repair
     - +0.105
     -
   * - routed, the flow's extraction
     - +0.077
     - +0.036

Detailed routing left one marker and no antenna violation.

What failed, with the tool's lines:

* **drc**: ``5.1.NW.b1 : Min. PWell width between NWell regions (different
  net) is 1.8 um``, 111 markers, and ``5.3.NBL.d``, 8 markers, all along the
  top and east edges of the measurement RAM (x 2,052 to 2,172 um, y 1,345
  to 1,738 um). The floorplan's halo is 2 um in x and none in y, so cells
  stood in the rows along the RAM's edges, whose wells are on nets of their
  own.
* **electrical**: ``capacitance/func/slow: 10 pins over; worst
  u_meas_buf.u_ram.u_macro/A_DOUT[53] 73.98 fF (at most 64)``. The RAM's read
  data pins drive the routed nets to the streamer directly.
* **slack**: ``setup/func/slow: -0.2341 ns, u_meas_fmt.source[1] to
  buffer_write_data[40]; 4 of 10747 endpoints``. The path runs through 25
  repeaters from the formatter's source select up the east region to the
  slices' FIFO words and back (6 ns of wire and repeaters). The flow's own
  extraction read +0.077 ns; sign-off takes the slow corner with 1.12 times
  the nominal capacitance. ``hold/shift/slow: -0.0124 ns, u_chan0/cfg_rdata[11]
  to access_rdata[11]``, one endpoint.
* **clocks**: ``port_skew/shift/slow/clk_scan: 2.8695 ns (at most 1.2),
  g_slice[0].u_dump_fifo.g_word[9].word_q[9] at 8.507, mean 5.637; 2402 of
  2475 port registers over``, and 1.75 ns at typical (fast passes, 1.14 ns).
  clk_scan reached the west clock muxes through the electrical repair's
  buffers in series. ``slew/func/typ: 239.42 ps (at most 150),
  g_slice[1].u_chan_ctrl.request_phase[28]/CLK; 8 of 5161 pins over``.
* **record**: the top's figures were not yet in ``runs/signoff.csv``.

Passed: lock, design, size, placement, antenna, structure, equiv,
crossings, grid, parasitics, corners, routing, macros, power (76.67 mW on
``test=workload``), lvs (88,056 instances), constrained, exceptions, sdc,
coverage (lines 96.3%, branches 92.5%), ir (VDD 0.186%, VSS 0.118%), bench
(11 runs), gatesim, rtl, mutants (86.7% of all, 85% of control), levels,
goals.

The flat timing of this build (``make flat-timing``, both levels' final
netlists and SPEF) found func hold -0.079 ns at the slow corner (a slice's
``cfg_en`` register, clocked 0.8 ns before the partition's access registers
that it feeds), clk_adcN skew 0.48 to 0.93 ns and clk_core 0.73 ns against
0.6 ns, and clk_scan skew 4.97 ns with 8.26 ns of insertion in shift.

What followed (commit 04f0aee): clk_scan laid out as a balanced trunk to the
four partition muxes with a delay line to the core and slice muxes, buffer
lines from the clk_adcN port buffers to the slice muxes, rows kept 4 um from
the measurement RAM, and a buffer on each RAM read data pin. The formatter
path and the flow's extraction margin are not yet changed.
