Closing the partition's one-cycle paths
=======================================

The partition's second sign-off run (``signoff-partition-2``) missed setup by
0.560 ns on the register read path (``cfg_addr`` to ``cfg_rdata``) and the
flow's own extraction missed by about 0.2 ns on the loop filter's increment
update. These runs, each from synthesis to global route at 4 threads, led to
the RTL that is frozen. Slack is at the slow corner after the clock tree
(propagated clock, placement parasitics) and after the repair at global
route (global-route parasitics).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - After the tree (ns)
     - At global route (ns)
     - Worst path there
   * - 8790163
     - configuration access registered at the port; error shifted by the gains
       in stage 5
     - -0.250
     - not reached
     - ``nco_inc`` to ``increment``: 45 ``rebuffer`` cells in series
   * - 2f354e0
     - no rebuffering in the repair after the tree and at global route;
       carry-save sums in stage 6
     - -0.063
     - -0.749
     - stage 5: ``interp_y``, the product, the 5-level shift,
       ``integral_step``
   * - (not committed)
     - shift back in stage 6, carry-save sums and limits from the top bits
     - -0.160
     - -0.904
     - stage 6: ``ki`` through the shift and the sums to ``increment``
   * - (trial, own build)
     - as 2f354e0, with Booth multipliers and carry-save adder trees in
       synthesis
     - -0.063
     - -0.511
     - stage 5, as above
   * - (trial, own build)
     - shift in stage 6, with Booth multipliers and carry-save adder trees
     - +0.002
     - -0.619
     - stage 6, as above
   * - this record's commit
     - shift split: gains' upper bits in stage 5, lower bits in stage 6;
       Booth multipliers and carry-save adder trees
     - see ``runs/index.rst``
     - see ``runs/index.rst``
     -

What each step found:

* The register read path started at the ports, whose budget leaves 2 ns of
  the cycle to the top, and ran through the address decode and a 16-way read
  multiplexer. The partition now takes ``cfg_we``, ``cfg_addr`` and
  ``cfg_wdata`` into registers with ``cfg_en`` (the port holds them until
  ``cfg_ack``), so an access takes 2 to 64 cycles; each port drives one
  register, which also removes the 301.3 fF load of the address port buffer.
* ``repair_timing`` with the ``buffer`` move strung one-input buffers in
  series on the increment path (45 of them, 5 ns) after the clock tree. The
  repairs after the tree and at global route now size and swap only.
* Synthesis mapped the 45-bit multi-operand sums as chains; carry-save
  stages in the RTL, limits read from the sums' top bits and Yosys's
  ``-booth -arith_tree`` shortened them. With the whole shift in stage 5 the
  product and the shift missed instead; the shift is now split between the
  stages. The gains are sampled with the error, so a write to LOOP_GAIN
  applies to the errors formed after it (specification, Loop filter).

The partition and top benches, coverage and mutants pass on each committed
RTL (``make test``); the unit testbench of the front end and loop passes
(``make test-unit``), including 910 steps at each limit of the increment.
