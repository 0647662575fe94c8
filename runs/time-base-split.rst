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

Build c16a
----------

``c16a`` is ``make -j 3 signoff`` on a clean clone of 1278cf7 with an empty
build folder and HOME (partition 4 threads, top 8). The clone was moved to
bc3a4d6 after the partition's first sign-off, while the top was at global
routing. The commit between adds the testbench step and its document, and
no input of a flow stage. The partition's sign-off was run again at
bc3a4d6, then its ``signoff run --release``. The build was stopped in the
top's ECO stage.

The partition's ``final.odb`` (2dd76d9e...) and ``final.gds`` (b4eb2e09...)
are ``c15a``'s files. At bc3a4d6::

    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults    (sign-off)
    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)

The top's timing before and after the change, with the top's own figures
from the flow's logs and sign-off's slack check (``signoff run --only
parasitics,corners,slack`` on a copy of the configuration that points at the
stage's database):

.. list-table::
   :header-rows: 1

   * - Point
     - ``c15a`` (48-bit increment)
     - ``c16a`` (three parts)
   * - Global route, repair start
     - -0.657 ns, ``delta_high[47]``
     - -0.185 ns, ``u_cmd_parser.phase[6]``
   * - Routed, ECO func round start (flow)
     - -0.395 ns
     - -0.228 ns
   * - Routed, sign-off slack check
     - not run
     - -0.004 ns, ``s_axis_cmd_tvalid`` to ``time_base[25]`` (the load)
   * - ECO func round, estimated after repair
     - +0.004 ns
     - +0.149 ns

In ``c16a``'s routed top the increment is no longer among the worst
endpoints. Every time base register's worst path is the load from
``s_axis_cmd_tvalid``, and the worst path from one time base register to
another has over 5 ns of slack.

The ECO's func round of ``c16a`` broke the clock
-----------------------------------------------

Sign-off's slack check on the database after the func round
(``eco_func.odb``) finds setup at -0.006 ns but hold at -1.178 ns::

    fail hold/func/slow_1p08V_125C: -1.1784 ns (at least 0), u_meas_buf.capture[22]$_DFF_P_/Q to stream_record[22]$_DFF_PN0_/D; 8 of 11168 endpoints miss

The capturing register's clock passes three cells that the early-leaf step
put in front of a leaf buffer of ``u_meas_buf.output_clk``
(``eco_clock_trim21482_239``, ``_638`` and ``_832``). Each was inserted 4 um
from the leaf and legalized 90 to 200 um away in the east region, so the
delay gate drives 166 fF with a slew of 1.05 ns and the register's clock
comes at 4.19 ns against 2.45 ns at the launching register. The round's
estimate, made before legalization, read hold +0.021 ns. The step put 1,014
cells in front of leaves of the four slices and the core, against 593 in
``c15a``. After it, clk_core's registers spanned 2.282 to 2.906 ns, against
1.934 to 2.597 ns in ``c15a``. We did not trace why this layout needed so
many more. The resize reach rule of 0e1893a leaves these cells alone.

The shift round then estimated hold +0.050 ns with 216 cells on the data
paths, and the setup round read its routed result in the flow as::

    eco setup: before setup -0.029 ns, hold 0.038 ns
    eco setup: after repair (new nets estimated) setup 0.258 ns, hold 0.031 ns

The data delays mend hold, but a clock slew of 1.05 ns and a capture
1.7 ns after the launch would still fail sign-off's clock slew check and the
flat skew limit of 0.6 ns, unless a later round changed those cells, which
was not checked. We expect ``c16a``'s top to fail at sign-off. The next
layout gives the early-leaf cells a reach of their own, like the resized
cells, and restarts from ``c16a``'s routed top, whose inputs are unchanged.

What was not run
----------------

* ``c16a`` was stopped while the setup round routed its 39 nets. The top's
  final stage, sign-off, ``--release`` and the project checks did not run.
* The hand-off views were not built from ``c16a``.
