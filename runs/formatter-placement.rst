Formatter and word buffer placement
===================================

``signoff-top-6`` missed setup at the slow corner by 0.366 ns on one path
class: from ``u_meas_fmt.source[0]`` through the head word of the current
word buffer (marker decode, pop) to ``g_slice[0].u_word_buffer.count[0]``.
The formatter's registers were placed at y = 707 to 915 um and slice 0's
word buffer beside its FIFO at y = 2,018 to 2,518 um. Sign-off's path shows
the pop crossing the east region three times in one core cycle, with about
30 wire buffers:

::

    6 42.4229 0.1452 0.4947  3.0466 ^ u_meas_fmt.source[0]$_DFFE_PN0P_/Q
    ...                               (12 wire buffers to the slice)
    1  7.8847 0.0989 0.0891  5.3905 ^ _24210_/Y (sg13g2_nand3_1)
    ...                               (8 wire buffers back to the formatter)
    3 22.6104 0.4567 0.4780  8.2884 v _24211_/Y (sg13g2_nand4_1)
    ...                               (7 wire buffers to the slice again)
                  0.1561 0.0004 12.0147 ^ g_slice[0].u_word_buffer.count[0]$_DFFE_PN0P_/D
                                -0.3656   slack (VIOLATED)

The ECO did not repair it, because the flow's extraction read the path
0.6 ns better than sign-off (ECO +0.262 ns before repair, +0.195 ns after).

Extraction
----------

The database of every stage holds 2 ohms a cut for Via1 to Via4, written by
the kit's wire settings (``setRC.tcl``, ``set_layer_rc -via``), while the
technology LEF gives 20 ohms, and sign-off sets the LEF's values before its
own extraction. We extracted the final database of ``signoff-top-6`` again
with the LEF's values (``flow/lib/cut_resistance.tcl`` ahead of
``flow/lib/extract.tcl``, 4 threads) and timed it as the ECO does:

.. list-table::
   :header-rows: 1

   * - Extraction of the same final database
     - Word buffer pop path, slow
   * - flow, 2 ohms a cut (flat timing of ``signoff-top-6``)
     - -0.092 ns
   * - flow, LEF cut resistance
     - -0.51 ns
   * - sign-off
     - -0.366 ns

The flow's extraction now sets the LEF's cut resistance in the ECO and the
final stage, so it errs on the safe side by about 0.14 ns on this path. The
partition's ECO read -0.183 ns before and +0.080 ns after repair, the same
as before the change, on an unchanged routed database.

A fence that did not serve
--------------------------

A fence region for the formatter's and the word buffers' 406 registers
(``odb::dbRegion_create``, EXCLUSIVE, 268.8 x 211.7 um under the
measurement buffer) stopped global placement:

::

    [INFO GPL-0015] Region area:                 56899.584 um^2
    [INFO GPL-0017] Fixed instances area:       249712.243 um^2
    [INFO GPL-0019] Utilization:                   -13.099 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.1300.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

No fixed cell overlaps the fence (checked on the floorplan database), so
the placer's count is wrong. The fence was dropped.

Registers placed by script
--------------------------

``flow/montijo_orx/preplace.tcl`` puts the 406 registers in rows under the
measurement buffer, north to south in the order of the slices (slice 0,
slice 1, formatter, slice 2, slice 3), each in twice its width, and fixes
them through global placement only. Their gates are placed freely, and the
FIFO to word buffer paths, register to register in both directions, take
the long wires. The run below used the floorplan of ``signoff-top-6`` and
the partition views of ``signoff-partition-6`` (place at 8 threads, clock
tree and global route at 4 threads), with the flow of commit e3e2cf8, which
also puts 903 antenna diodes beside the top gates that the partitions drive.
Slacks are at the slow corner with placement parasitics, on the stage's
database:

.. list-table::
   :header-rows: 1

   * - Endpoint, slow corner
     - Before, placement
     - After, placement
     - Before, global route database
     - After, global route database
   * - slice 0 word buffer count
     - +0.54
     - +2.60
     - +0.48
     - +2.54
   * - slice 0 ``marker_consumed`` in the controller
     - +1.27
     - +2.32
     - +0.82
     - +1.75
   * - slice 0 word buffer entry (from the FIFO)
     - +5.08
     - +5.76
     -
     -
   * - ``u_start_calc.delta_high[47]``
     - +0.02
     - +0.05
     - +0.93
     - +0.75

At global route, with its own parasitics, repair began from 17 violating
endpoints at -0.652 ns on ``u_start_calc.delta_high[43]`` (111 at
-1.082 ns on the word buffer before) and sized them to +0.084 ns with no
overflow. After the tree, clk_core's slack was +0.283 ns (+0.286 ns
before). Antenna repair at global route left 3 nets for the router's own
rounds (0 before).

The routed figures come from the release build (``release-1.0``), which
starts from a clean checkout with this flow.
