Hold on the sample ports across the hierarchy
=============================================

Flat timing of trial ``e1`` (the routed top of ``c14b`` through the setup
round of e967d3e) missed func hold at the slow corner on channel 2's sample
port, while the top's sign-off passed the same check::

    flat, slow    adc2_data[13] -> u_chan2/pair_s1[3]    -0.087 ns (VIOLATED)
    sign-off      adc2_data[13] -> u_chan2 (view)        +0.128 ns (MET)

Cause
-----

The top's clock reaches ``u_chan2/clk_adc`` through the port buffer, a
``sg13g2_dlygate4sd3_1`` of the ECO's partition clock step (0.609 ns) and
the partition mux, 1.015 ns in all. The data reaches the partition pin
through its port buffer alone (0.110 ns). Inside the partition the port
register's hold rests on its own hold cells (1.79 ns) against the
partition's clock insertion (1.74 ns).

The partition's Liberty view gives ``smp_data[13]`` a hold constraint of
-0.477 ns. Flat timing, with the 5% OCV derate on the partition's clock path
(late) and data path (early), reads the same check 0.215 ns worse. We wrote
the slow view of ``e1``'s partition twice, once with the derate of the
constraints and once with every derate set to 1.0 before
``write_timing_model``. Both views are identical (``smp_data[13]`` hold
-0.47719 / -0.53556 ns, ``max_clock_tree_path`` 1.75791 ns), so OpenSTA
leaves the derate out of the model. The top's repair and its sign-off
therefore see about 0.2 ns more hold margin at a partition input than the
flat design has.

Per channel, every register behind the sample port (query on ``e1``'s final
netlists and SPEF, func mode):

.. list-table::
   :header-rows: 1

   * - Channel
     - Registers
     - Worst hold, slow (ns)
     - Under 0, slow
     - Worst hold, fast (ns)
   * - 0
     - 21
     - +0.444
     - 0
     - +0.571
   * - 1
     - 21
     - +0.086
     - 0
     - +0.373
   * - 2
     - 21
     - -0.087
     - 10
     - +0.290
   * - 3
     - 21
     - +0.143
     - 0
     - +0.388

Fix
---

1bfd7bb. The top's ECO repairs hold with the sample ports' minimum input
delay at 0.3 ns instead of the constraints' 0.6 ns (``eco_hold_inputs`` in
``flow/montijo_orx/setup.tcl``, read by ``flow/lib/eco.tcl`` in the func and
setup rounds). The 0.3 ns covers the 0.215 ns seen, with room for the
spread between channels. Setup on these ports has over 3 ns of slack at the
slow corner (+3.167 ns worst in ``h1``, channel 0), so the added delay
costs nothing there. Flat timing now has a hold row per channel
over every register behind its sample port, in both corners. On ``e1`` as
it stood the new rows failed (``hold adc2 ports (21 registers, 10 under)
-0.087``), and ``make flat-timing-bad`` holds them to a limit that nothing
meets.

Trial ``h1``
------------

We ran the setup round of 1bfd7bb once more on ``e1``'s ECO output, without
the clock step (which expects the shift round's output), then the final
stage and flat timing. The hold repair added 16 ``sg13g2_dlygate4sd3_1``.

.. list-table::
   :header-rows: 1

   * - Flat hold, func
     - ``e1``
     - ``h1``
   * - adc0 ports, slow / fast
     - +0.444 / +0.571
     - +0.444 / +0.571
   * - adc1 ports, slow / fast
     - +0.086 / +0.373
     - +0.115 / +0.380
   * - adc2 ports, slow / fast
     - -0.087 / +0.290
     - +0.364 / +0.498
   * - adc3 ports, slow / fast
     - +0.143 / +0.388
     - +0.143 / +0.388
   * - whole design, slow / fast
     - -0.087 / +0.025
     - +0.115 / +0.025

The same trial lost flat setup: -0.118 ns on slice 0's time base
(``time_base[0]`` to ``time_base[45]``), against +0.089 ns in ``e1``. The
second setup round upsized ``_22633_`` (``nor3_1`` to ``nor3_2``) on its
estimate, and the routed nets of the new size came out slower. That round
runs only once in the flow, so this figure belongs to the trial, and the
clean build of 1bfd7bb gives the flow's own result.
