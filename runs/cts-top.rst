Top clock tree and the dump FIFO's ready
========================================

The top's first clock tree (commit 7d25fe1, partition views from its clock
tree stage) met clk_core and two sample clocks, and missed clk_adc1 and
clk_adc2:

::

    clock           wns_ns    tns_ns   hold_ns
    clk_adc0         0.094     0.000     0.050
    clk_adc1        -0.041    -0.041     0.049
    clk_adc2        -0.122    -0.122     0.049
    clk_adc3         0.009     0.000     0.050
    clk_core         0.006     0.000     0.049

The worst path ran from the dump FIFO's read-pointer synchronizer through the
full compare to the partition's ``dump_ready`` pin:

::

    Startpoint: g_slice[2].u_dump_fifo.g_sync[0].u_write_to_read.d$_DFFE_PN0P_
    Endpoint: u_chan2 (rising edge-triggered flip-flop clocked by clk_adc2)
                            3.272    3.272   clock network delay (propagated)
       4    0.027    0.181    0.833    4.105 ^ ...u_write_to_read.d$_DFFE_PN0P_/Q
                   0.152    0.064    4.914 v u_chan2/dump_ready (orx_channel)
                            0.983    9.316   clock network delay (propagated)
                           -4.275    4.791   library setup time
                                    -0.122   slack (VIOLATED)

The top's tree puts the slice registers about 3.2 ns after the pin, level with
the partition's own registers behind its 1.0 ns pin latency, so a
combinational ready arrives at the partition pin almost 4 ns into the cycle,
against the 3.0 ns the partition's budget allows. The ready is now a
register. It is computed for the write pointer after the cycle's push and the
read pointer as last seen, which can only understate the free space, so the
FIFO never overflows; all eleven testbench runs pass. The scan inputs, which
func does not use, also lost 0.01 ns on a long wire into partition 2 at a
2.0 ns budget, now 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Commit
     - clk_adc0
     - clk_adc1
     - clk_adc2
     - clk_adc3
     - clk_core
     - hold
   * - 7d25fe1
     - +0.094
     - -0.041
     - -0.122
     - +0.009
     - +0.006
     - +0.048
   * - 553a9f5
     - +0.691
     - +0.051
     - +0.060
     - +0.805
     - +0.054
     - +0.048

Slack is at the slow corner with placement parasitics after the tree and its
repair, hold at the fast corner after hold repair. The partition's internal
insertion delay and the skew across both levels are measured by the flat
timing script, which has not run on routed levels yet.
