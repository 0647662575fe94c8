Runs
====

Each row is one run of the flow from a clean build folder at the named commit,
at 4 threads. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, hold at the fast corner (1.32 V, -40 C), both with
ideal clocks until the clock tree exists. Utilization is the project's own
measure (cells and RAMs over the partition core, or top cells and the
measurement buffer over the east region).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - :doc:`synth-ncorr` (32)
     - 075b637
     - orx_channel
     - synthesis
     -
     -
     -
     -
     -
     - 591,008
     -
   * - :doc:`synth-ncorr` (24)
     - 4ef182a
     - orx_channel
     - synthesis
     -
     -
     -
     -
     -
     - 550,201
     -
   * - :doc:`place-outline`, 695.52 um
     - 4ef182a
     - orx_channel
     - placement
     - 0.000
     - 0.000
     - -0.263
     -
     -
     - 602,226
     - 49%
   * - :doc:`place-outline`, 646.38 um
     - 013e6db
     - orx_channel
     - placement
     - +0.019
     - 0.000
     - -0.254
     -
     -
     - 604,594
     - 53.3%

Areas include the RAMs. Hold is before any hold repair, which runs after the
clock tree; the worst hold paths are the sample ports, timed against the pin.
