Time base in three parts
========================

In ``c15a`` the top missed setup at the slow corner on its own time base::

    fail setup/func/slow_1p08V_125C: -0.12386 ns (at least 0), g_slice[0].u_chan_ctrl.time_base[0]$_DFF_PN0_/Q to g_slice[0].u_chan_ctrl.time_base[45]$_DFF_PN0_/D

Cause
-----

The time base was a single 48-bit ``time_base + 1`` with a load. Synthesis
mapped the increment as a ripple of about 40 gates from bit 0 to bit 47,
9.5 ns of a 10 ns period at the slow corner once the nets were routed. Two
ECO attempts sized cells on that chain and left its depth as it was
(``runs/eco-resize-reach.rst``). No other 48-bit time base arithmetic was
near the limit in ``c15a``'s sign-off report. The start calculation's
subtraction into ``u_start_calc.delta_high`` (+0.356 ns) starts at the
channel pick, and the time base reaches it early.

Fix
---

1278cf7. ``orx_timebase`` counts in three 16-bit parts. The low part counts
every cycle. The middle part counts when a registered flag says that the low
part is all ones, and the high part when both flags are set. Each flag is
computed for the value that its part takes at the same edge, and a load sets
it from the loaded value, so the flags always equal ``&low`` and ``&middle``
and the count equals a 48-bit increment on every cycle. The longest
increment is now 16 bits.

Checks of the change
--------------------

* ``make time-base-proof`` proves by induction with Yosys ``sat`` that the
  time base equals a plain 48-bit count with the same load and reset on
  every cycle. The flag assertion in the RTL (``FORMAL`` only) is proven with
  it, which closes the induction at length 1. ``make time-base-proof-bad``
  runs it on four broken versions in ``tests/cases`` and needs a
  counterexample from reset for each.
* The main testbench's ``test=cmd_errors`` has a step "time base carry"
  (``doc/interface.rst``, under the requests' steps). It loads the time base
  below carries through bit 44 and bit 31 to 32 and checks time tags and
  TIME_LO/TIME_HI reads across them.

The step on each version of the time base, ``test=cmd_errors`` with seed 1
(Verilator, the main bench's file list with the version swapped in):

.. list-table::
   :header-rows: 1

   * - Version
     - Result
     - First errors
   * - RTL (1278cf7)
     - BENCH PASS
     -
   * - ``orx_timebase_carry_dropped.sv``, high part never counts
     - fail, 7 errors
     - ``time tag 87956635254784 outside 87960930222079 to 87960930222082``
   * - ``orx_timebase_carry_late.sv``, carries one cycle late
     - fail, 6 errors
     - ``time tag 87960930156544 outside 87960930222079 to 87960930222082``
   * - ``orx_timebase_load_carry_lost.sv``, a load of low part all ones loses its carry
     - fail, 5 errors
     - ``time tag 87960930156547 outside 87960930222082 to 87960930222085``
   * - ``orx_timebase_middle_load_lost.sv``, a load of middle part all ones loses the high carry
     - fail, 7 errors
     - ``time tag 87956635254784 outside 87960930222079 to 87960930222082``

The twelve runs of the main bench took 26.0 s together with the step, which
adds 0.2 s to ``test=cmd_errors``. The step passed with bench seeds 2 to 9
as well.
