Partition outline at 24 correlators
===================================

The first outline, 1,780 x 695.52 um, had been sized for 32 correlators. With
24 the placed partition filled only 49% of its core, below the 53% target.

::

    clock           wns_ns    tns_ns   hold_ns
    clk_adc         -0.000    -0.000    -0.263
    Design area 602226 um^2 49% utilization.

We kept the width, which the four stacked strips and the east region share, and
cut the core to 169 rows (1,780 x 646.38 um die). The same netlist then placed
at 53.3% with a small gain in slack.

::

    clock           wns_ns    tns_ns   hold_ns
    clk_adc          0.019     0.000    -0.254
    region          cells_um2     area_um2  percent
    core               604594      1133931    53.3%

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Utilization
     - WNS (ns)
     - Hold before repair (ns)
   * - 1,780 x 695.52
     - 49%
     - 0.000
     - -0.263
   * - 1,780 x 646.38
     - 53.3%
     - +0.019
     - -0.254

The top's die height follows the partitions: four strips of 646.38 um with a
22.68 um channel each give a 2,683.8 um die. The worst setup paths at
placement are a register read (``cfg_addr`` to ``cfg_rdata``, with the port's
3.0 ns budget) and the interpolation fraction (the NCO residue times
``MU_RECIP``), each at +0.02 ns. The hold figures are the sample ports, timed against the pin, which hold repair
after the clock tree must cover. Clock tree, routing and the reset tree were
not run.
