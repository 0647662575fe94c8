Top placement and the partition's sample port
=============================================

The first placement of the top used timing views written from the placed
partition. Every sample input failed by 6 ns:

::

    clock           wns_ns    tns_ns   hold_ns
    clk_adc0        -6.000   -88.804    -6.247
    clk_core         0.009     0.000    -0.134

The view gave the partition's clock pin 6.6 ns of latency ("macro clock tree
delay -6.625"), because the placed partition has no clock tree and the model
times its 2,700 clock pins through one unbuffered net. We now write the views
from the partition's clock tree stage (``ABSTRACT_STAGE = cts`` in the
Makefile). The top then missed by 1.03 ns on the same pins:

::

    Startpoint: adc0_valid (input port clocked by clk_adc0)
    Endpoint: u_chan0 (rising edge-triggered flip-flop clocked by clk_adc0)
                            3.800    3.800 ^ input external delay
                           -0.535    7.548   macro clock tree delay
                           -4.653    2.895   library setup time
                                    -1.029   slack (VIOLATED)

Inside the partition ``smp_valid`` was the load enable of the 20 data flops
and of the 32-bit pair counter. Its buffer tree took 2.6 ns after the pin, on
top of the 3.8 ns that the source-synchronous budget already spends. The port
register now loads the samples and the valid bit every cycle, and the pair
counter counts the registered valid bit, so each sample pin drives one flop.
The pair numbering is unchanged, and both unit testbenches and the nine top
runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - clk_adc WNS (ns)
     - clk_core WNS (ns)
     - East region
   * - views from the placed partition
     - 89d01f9
     - -6.000
     - +0.009
     - 45.8% (2,330 um die)
   * - views from the clock tree stage
     - 89d01f9, views from cts
     - -1.029
     - +0.106
     - 45.8%
   * - port register without an enable tree
     - fca2616
     - +1.159
     - +0.017
     - 45.8%
   * - die narrowed to 2,251.2 um
     - 7067513
     - +1.159
     - +0.012
     - 54.1%

The east region came out at 45.8% because the die had been sized for the
architecture's 300 um region with a margin; narrowing the die by 78.8 um brings
it to the 54% target. Hold at the fast corner is -0.14 to -0.18 ns before
repair, which runs after the clock tree. The top's clock tree, routing and the
flat timing across the hierarchy were not run.
