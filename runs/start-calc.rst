Start calculation path at the routed top
=======================================

The top was built from synthesis to detailed routing with the flow changes
that followed ``signoff-top-3`` (capacitance scaled per corner in the
repairs, RAM pin cells fixed beside their pins, buf_8 clock leaves, shift
hold repair to 0.15 ns), at 8 threads, on the partition views of
``signoff-partition-4``. The new ECO stage extracted the routed database and
read it with the slow corner's capacitance at 1.12 times nominal, as sign-off
does:

::

    eco: before setup -0.731 ns, hold 0.075 ns

Only one endpoint failed; the next was +0.12 ns
(``g_slice[0].u_chan_ctrl.time_base[47]``). The path, from the report of the
routed database:

::

    Startpoint: chan_state[6]$_DFF_PN0_
    Endpoint: calc_in_range$_DFFE_PN0P_
      2.693   clock network delay (propagated)
      3.122 ^ chan_state[6]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
      ...     55 gates: channel pick, start time select, 48-bit subtraction
      9.731 ^ _35430_/Y (sg13g2_xnor2_1)
     11.008 v _35536_/Y (sg13g2_nand3_1)    0.052 pF, 0.731 ns slew
     12.645 ^ calc_in_range$_DFFE_PN0P_/D
      2.383   clock network delay (propagated)
     -0.731   slack (VIOLATED)

The range check of the 48-bit offset sat behind the subtraction in the same
cycle. Sizing in the ECO gained 0.025 ns (the gates are the largest of their
kind in the kit), and buffering on the routed nets failed (``RSZ-0075
makeBufferedNet failed``). Global routing had read -0.56 ns on the same
endpoint after its repair, so the miss was known before detailed routing.

Fix: the range check now reads the offset registered in IDLE (the
multiplicand and a new ``delta_high`` register) in the first multiply cycle.
``in_range`` is read only with ``done``, 17 cycles later, so the controllers
see no change; the testbench gave the same 19 results and figures (``signoff
run --only lock,design,bench``). The change is listed in the specification's
RTL freeze section.

Before and after, clk_core at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - With the fix
   * - placement
     - +0.011
     - +0.055
   * - clock tree, after repair
     - +0.011
     - +0.322
   * - global route, after repair
     - -0.56 (calc_in_range)
     - see ``signoff-top-4``

The database of this run was replaced by the next build; it was not signed
off.
