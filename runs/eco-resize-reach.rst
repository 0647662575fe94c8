Build c15a and the ECO's resize reach
=====================================

``c15a`` is ``make -j 3 signoff`` on a clean clone of 1bfd7bb with an empty
build folder and an empty HOME (partition 4 threads, top 8). The clone was
moved to 182c5a4 before the top's ECO stage. The commits between change the
main testbench, flat timing's bad case, documents and records, and no input
of a flow stage, so every stage ran on the inputs of 182c5a4. The
partition's sign-off, which had run at 1bfd7bb, was run again at 182c5a4
before the top's sign-off, so that its bench, coverage, mutants and
gate-level runs are those of the new testbench.

The build repeated ``c14b`` wherever its inputs were ``c14b``'s: the
partition's ``final.odb`` (2dd76d9e...) and ``final.gds`` (b4eb2e09...) are
``c14b``'s files, and so are the top's ``synth.v``, ``place.odb``,
``cts.odb`` and ``grt.odb``.

Results
-------

The partition's sign-off at 182c5a4, then ``signoff run --release`` on it,
then the top's sign-off::

    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1905 s
    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF FAIL montijo_orx (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults
    FAIL  slack        41 of 42 items passed, 134 s
            fail setup/func/slow_1p08V_125C: -0.12386 ns (at least 0), g_slice[0].u_chan_ctrl.time_base[0]$_DFF_PN0_/Q to g_slice[0].u_chan_ctrl.time_base[45]$_DFF_PN0_/D; 1 of 11393 endpoints miss, by 0.1239 ns in all

The sample-port margin of 1bfd7bb works in the flow as it did in trial
``h1``. Flat hold on every register behind the sample ports:

.. list-table::
   :header-rows: 1

   * - Channel
     - Slow (ns)
     - Fast (ns)
   * - 0
     - +0.444
     - +0.571
   * - 1
     - +0.115
     - +0.380
   * - 2
     - +0.353
     - +0.495
   * - 3
     - +0.143
     - +0.388

The top's setup missed again on slice 0's 48-bit time base. The ECO's
rounds read::

    eco func: after the clock delays setup -0.210 ns, hold -0.007 ns
    eco func: after repair (new nets estimated) setup 0.004 ns, hold 0.020 ns
    eco setup: before setup -0.268 ns, hold 0.048 ns
    eco setup: after the clock delays setup -0.083 ns, hold 0.048 ns
    eco setup: after repair (new nets estimated) setup 0.077 ns, hold 0.028 ns

and the final report -0.124 ns, equal to sign-off's.

Cause
-----

The repair sizes cells on the routed design, locks every cell that it left
alone and legalizes the new and resized cells between them. The east region
is near 70% full, and a larger cell can find no room at its site. Cell
positions before and after each round of ``c15a`` (dumped from the stage
databases):

.. list-table::
   :header-rows: 1

   * - Round
     - Cells resized
     - Moved over 10 um
     - Farthest
   * - func
     - 12
     - 4
     - ``_22641_`` a21oi_1 to a21oi_2, 73.3 um; ``_22635_`` nor3_1 to nor3_2, 63.0 um
   * - shift and setup
     - 14
     - 4
     - ``_22633_`` nor3_1 to nor3_2, 83.8 um; ``wire11966`` buf_4 to buf_8, 72.1 um

Five of the far-moved cells lie on the worst path itself (``_22633_``,
``_22635_``, ``_22641_``, ``wire11966`` and ``place5103``), the path that
the repair worked on. Their nets are estimated at the old
positions during the repair and routed at the new ones. The setup round of
trial ``e1`` had left ``_22633_`` as a nor3_1 and met +0.089 ns. The fourth
far move is a clk_scan tap delay cell of the shift round's clock step
(14.4 um).

Fix
---

562ab43 and 0e1893a. After legalization, a resized cell that moved more
than ``eco_resize_reach_um`` (10 um, set in the top's setup) takes its old
size and place back, and the new cells are legalized again around it. The
clock step's delay cells, which carry dont_touch, keep their sizes. The
partition sets no reach, so its ECO is unchanged.

Trial ``t2``
------------

``c15a``'s routed top (``route.odb``, equal to ``c14b``'s up to global
routing) through the three ECO rounds of 0e1893a at 8 threads, the final
stage and flat timing, in a build folder of its own::

    eco func: after repair (new nets estimated) setup 0.004 ns, hold 0.020 ns
    eco func: 4 resized cells moved over 10.0 um and took their old size back
    eco shift: 0 resized cells moved over 10.0 um and took their old size back
    eco setup: before setup -0.090 ns, hold 0.048 ns
    eco setup: after the clock delays setup -0.115 ns, hold 0.048 ns
    eco setup: after repair (new nets estimated) setup 0.051 ns, hold 0.028 ns
    eco setup: 2 resized cells moved over 10.0 um and took their old size back

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c15a``
     - ``t2``
   * - setup before the setup round (ECO's own reading)
     - -0.268 ns
     - -0.090 ns
   * - setup, final report
     - -0.124 ns (1 endpoint)
     - -0.106 ns (TNS -0.150 ns)
   * - flat setup, slow
     - -0.124 ns
     - -0.106 ns
   * - flat hold, func, slow / fast
     - +0.115 / +0.025 ns
     - +0.108 / +0.025 ns
   * - flat hold, shift, slow / fast
     - +0.117 / +0.048 ns
     - +0.108 / +0.049 ns
   * - flat skew, clk_core / clk_scan (shift), slow
     - 0.557 / 0.557 ns
     - 0.595 / 0.595 ns

With the far moves undone, the routed result follows the func round's
estimate more closely, and the setup round starts from -0.090 ns instead of
-0.268 ns. The time base still misses, now at ``time_base[44]`` through
``place5100``, which the func round sized up to a buf_4 and moved 7.6 um,
inside the reach::

    Startpoint: g_slice[0].u_chan_ctrl.time_base[0]$_DFF_PN0_
    Endpoint: g_slice[0].u_chan_ctrl.time_base[44]$_DFF_PN0_
         3    0.172    0.236    0.401   10.117 v place5100/X (sg13g2_buf_4)
         2    0.068    0.074    0.347   10.464 v max_length12594/X (sg13g2_buf_8)
                                        -0.106   slack (VIOLATED)

The increment is a ripple chain of about 40 gates (9.5 ns of logic in a
10 ns period at the slow corner), so every ECO round trades a few tens of
picoseconds on it. The trial also left clk_core's flat skew at 0.595 ns,
5 ps under the limit (0.557 ns in ``c15a``). Its setup round placed four
late capture cells against three in ``c15a``, and the cause of the wider
spread was not traced. The reach rule
stays in the flow because it makes the routed result follow the estimate,
but it does not close the path. The cause that remains is the time base's
structure, which only a change of its RTL or synthesis can mend, and that
means a new layout of the top.

Not run
-------

No clean build of 0e1893a was run. The block is not signed off.
