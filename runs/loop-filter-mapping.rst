Loop filter stages mapped apart
===============================

After the clock gates of release 1.3 went in, the partition missed setup on
the kit's views on the loop filter's stage 5 (``u_ted.ontime_y`` through the
slope, the product and the coarse gain shift to ``step_coarse``), -0.364 ns
in ``p13b-eco``. The same RTL had met in release 1.2. Sign-off, then on the
platform's Liberty copies, read +0.009 ns (run record *Sign-off on the kit's
own Liberty*).

Cause
-----

Timed on the synthesized netlist alone (kit Liberty, slow corner, ideal
clocks, no wires), stage 6 of the first trial build ``x1`` runs from
``u_loop_filter.ki_fine[0]`` through the fine shift and 32 nand2 stages in
series to ``increment[3]``::

    0.601 v _22389_/X (sg13g2_buf_8)
    ...
    1.893 ^ _24061_/Y (sg13g2_o21ai_1)
    2.011 v _24073_/Y (sg13g2_nand2_2)
    ... 30 more nand2 ...
    4.574 ^ _24645_/Y (sg13g2_nand2_2)
    6.217 v increment[3]$_DFF_PN0_/D (sg13g2_dfrbp_1)

That is a ripple carry. Before ABC the adder is a Kogge-Stone tree (the
generic netlist of the loop filter is 30 levels deep from register to
register, with any final-adder choice of ``arith_tree``). ABC maps the
flattened partition against one required time, the longest path in its own
delay model, which lies elsewhere (``stime`` put the network at 41.7 ns with
the library's wire-load model), and its area recovery relaxes every shorter
path, the loop filter's adders among them. Each build's small changes then
move these stages by a few tenths of a nanosecond: stage 5 read 6.04 ns at
synthesis in ``c13a`` against 5.83 ns in release 1.2, and stage 6 moved by
0.33 ns between ``c13a`` and ``x1``. A required time given to ``map -D``
below the network's longest path left the loop filter unchanged (ABC:
"Cannot meet the target required times (5000.00). Continue anyway."), and
``map`` without its fanin factor made stage 6 0.4 ns slower.

Fix
---

The error detector and the loop filter are elaborated as modules of their
own and mapped apart (``mapped_apart`` in ``flow/orx_channel/setup.tcl``),
so each module's longest path sets its own required time, and the partition
is flattened after mapping. The registers keep their names, except that the
increment register is now ``u_loop_filter.increment``. The multiplier also
takes the held half-chip interpolant as the operand that it recodes
(``orx_ch_ted``). Worst setup slack at synthesis, in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - release 1.2
     - ``c13a``
     - ``x1`` (operand order)
     - mapped apart, old order
     - mapped apart, new order
   * - ``u_loop_filter.step_coarse`` (stage 5)
     - 2.281
     - 2.097
     - 2.285
     - 2.803
     - 3.018
   * - ``u_loop_filter.integrator`` (stage 6)
     - 2.271
     - 2.644
     - 2.174
     - 2.828
     - 2.828
   * - ``increment`` (stage 6)
     - 2.025
     - 2.248
     - 1.915
     - 2.635
     - 2.635

The partition gains 1,034 logic cells at synthesis (20,740 against 19,706
in ``x1``) and 2% of cell area (559,353 um2 against 548,535 um2 in
``c13a``).
