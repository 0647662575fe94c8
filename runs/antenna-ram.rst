RAM input diodes
================

The strict antenna deck on the top's GDS of the build cache (the partition of
``signoff-7`` and the top built from it with the abstract's antenna areas)
found two nets over the kit's cumulative ratio of 200, while OpenROAD's
antenna repair and check had passed both:

::

     204.8  Metal3          2  M1 1.0, M2 46.7, M3 157.1                1378.76,478.08 in orx_channel (1398.92,2489.04 in the top)
     212.6  Metal4          2  M1 0.9, M2 46.5, M3 38.2, M4 127.0       2138.76,1339.62 in montijo_orx

Cause
-----

Each marker is a pair of gate shapes inside a RAM, 0.2008 um2 together, 27 um
and 33 um behind the RAM's pin edge. They are the input gates of ``A_ADDR[1]`` of the
partition's integration RAM (net ``u_integ.ram_address[1]``) and of
``A_ADDR[0]`` of the top's measurement buffer (net ``net8481``). We compared
``check_antennas -verbose`` on the routed databases with the deck, layer by
layer. Above Metal2 the two agree to 0.1, and they agree on where the
driver's diffusion joins (Metal4 in the partition, Metal5 in the top), so
OpenROAD counts no diffusion that the deck does not. The difference is all
on Metal1 and Metal2, and it is the RAM's own wire behind the pin, which the
RAM's LEF gives as ``ANTENNAPARTIALMETALAREA`` and OpenROAD leaves out:

.. list-table::
   :header-rows: 1

   * - Net
     - Deck M1 / M2
     - OpenROAD M2
     - RAM LEF, Metal2 area over gate
     - Deck total
     - OpenROAD total
   * - ``u_integ.ram_address[1]``
     - 1.0 / 46.7
     - 7.69
     - 7.774 / 0.20085 = 38.7
     - 204.8 (Metal3)
     - 164.76
   * - ``net8481``
     - 0.9 / 46.5
     - 1.81
     - 8.9011 / 0.20085 = 44.3
     - 212.6 (Metal4)
     - 167.05

The RAM's LEF gives such wire on every input, up to 13.9 um2 on Metal2
(``A_ADDR[5]``, a ratio of 70 by itself). The 20% ratio margin of the flow's
antenna repair did not help, because it tightens only the partial ratio of
the via layers. The metal layers' rule is the cumulative ratio, and
``repair_antennas -ratio_margin 50`` on the routed partition found no
violation at all, with this net at 164.8.

Fix
---

Global routing now puts an ``sg13g2_antennanp`` beside every RAM input that
logic drives, just outside the RAM edge that carries the pin, before the
detailed placement and the incremental global route
(``flow/lib/macro_diodes.tcl``). Inputs tied off are left alone, because the
tie cell joins them on Metal1. This places 122 diodes in the partition (440
RAM inputs, 318 tied) and 76 in the top (284 inputs, 208 tied). The router
joins each diode near the pin, on Metal3 for most nets by OpenROAD's check,
so only the Metal1 and Metal2 below that still count. Added up from OpenROAD's
routed wire and the RAM's LEF, with the layers from the diode's up left out,
the RAM nets now reach at most 78.3 in the partition (``A_ADDR[4]``) and
120.6 in the routed top (``A_DIN[1]``).

Partition
---------

The partition was rerun from global route at a8eaf9a, 4 threads, in a copy of
the build cache. Placement was rerun too, because a comment in the input
diode script had changed its hash, and gave the same database. Global
routing placed the 122 diodes, and its antenna repair then found 2 and 1
violations and placed one diode, as before. Detailed routing and both ECO
rounds ended with no marker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build cache (``signoff-7``)
     - RAM diodes, a8eaf9a
   * - Strict deck on the partition's GDS
     - 1 net over 200 (204.8, Metal3)
     - no marker
   * - Worst net, survey from 150
     - 204.8, then 185.4
     - 185.4
   * - Setup, flow's final report, slow
     - +0.374 ns
     - +0.351 ns
   * - Hold, flow's final report, fast
     - +0.042 ns
     - +0.041 ns
   * - Router markers after detailed routing
     - 0
     - 0
   * - Wire length
     - 1,164,444 um
     - 1,164,668 um
   * - Design area
     - 649,546 um2
     - 650,208 um2

The deck took 332 s on the partition's GDS before and 342 s after, with
``ANTENNA_ALLOWED=200``. The check on the build cache's partition GDS failed
as it must::

    FAIL Ant.b_Metal3 ratio 204.8 > 200.0 at 1378.76,479.89 in orx_channel

The deck lists only ratios at or over the kit's limit. For the worst ratio
under it, a scratch copy of the strict deck that lists every metal ratio from
150 was run on both GDS files, outside the project's checks. It found seven
nets from 150 in each. The RAM net at 204.8 is gone, and the worst net after
the fix is one of standard cells at 185.4 (M1 0.7, M2 1.1, M3 177.2, M4 6.4),
the second worst before it.

Top
---

The top was rerun from global route through detailed routing at a8eaf9a, on
the clock-tree database of the build cache, at 4 threads (the cache's top
ran at 8). The stage scripts were run by hand, because a make target at 4
threads would have rebuilt the top from synthesis. Global routing placed 888
block diodes and 76 RAM diodes, its antenna repair found 52 and 34
violations and placed 50 diodes, and detailed routing ended with no marker
after one antenna round (10 nets, 10 diodes). The ECO rounds and the final
stage were not rerun. A GDS was streamed from the routed database with the
partitions drawn from their GDS, without fill.

.. list-table::
   :header-rows: 1

   * - Strict deck, top GDS
     - Worst top net
     - Worst partition net
     - Nets over 200
   * - build cache (``signoff-7`` partition, top with antenna areas), final
     - 212.6 (Metal4, RAM ``A_ADDR[0]``)
     - 204.8
     - 2
   * - routed top of a8eaf9a, build cache partition
     - 197.5 (Metal3, survey)
     - 204.8
     - 1, in the partition
   * - routed top of a8eaf9a, rerun partition
     - under 200 (same routing as above)
     - under 200
     - 0 (no marker)

The top's RAM net is gone, and the partition of the build cache still
carries its own RAM net at 204.8, which the rerun partition does not. The
last row merges the rerun partition's GDS into the routed top, whose routing
was made against the build cache's abstract (the rerun partition has the
same pins and outline, and its abstract was not rebuilt). The deck took
677 s and 670 s on the two top GDS files::

    klayout finished in 670 s, report .../antenna_strict_top_new_partition.lyrdb
    markers 0 on 0 gate shapes
    PASSED

The same survey copy of the deck lists 62 top nets from 150. They crowd just
under the limit (197.5, 197.4, 197.1, 194.8), and each has 0.5 to 2.8 of
its ratio on Metal1, which is the cells' own Metal1, since the top routes
from Metal2 up.

Not checked
-----------

* The partition's abstract, Liberty views and sign-off run were not rebuilt
  for this build, and flat timing was not run.
* The top's ECO rounds and final stage, and its sign-off run, were not
  rerun with the RAM diodes.
* Nets without a RAM pin were not compared layer by layer, so whether
  OpenROAD's figure holds the cells' own Metal1 (0.5 to 2.8 in the deck on
  the top's nets near the limit) is not known. OpenROAD's repair keeps no
  margin on the cumulative ratio, so a net that it passes just under 200
  can reach the deck over 200 by that much. No such net was seen, but the
  top's worst stand at 197.5.
