Correlators per channel from the first synthesis
================================================

The requirement allows 24 to 40 correlators per channel after trial synthesis
and plans the channel at about 17,000 cells. We synthesized ``orx_channel`` with
the flow's own script (``make synth-orx_channel``: Yosys, delay-driven ABC at
8,333 ps, slow Liberty) at 32 and at 24.

.. list-table::
   :header-rows: 1

   * - ``N_CORR``
     - Commit
     - Logic cells
     - Flops
     - Clock gates
     - Buffers
     - Area (um2, with RAMs)
   * - 32
     - 075b637
     - 23,204
     - 3,114
     - 7
     - 1,652
     - 591,008
   * - 24
     - 4ef182a
     - 20,904
     - 2,723
     - 6
     - 1,493
     - 550,201

Logic cells count every cell except buffers, ties and the RAMs. One correlator
costs about 290 cells (its 24-bit accumulator and adder, its shadow register
and its share of the read multiplexers), so 17,000 cells would need fewer than
the 24 that the requirement allows. We set ``N_CORR = 24``, the allowed value
nearest the plan. The search then steps 24 half-chips per dwell, and a restart
aid must fall within 6 chips early to 5.5 chips late of the true code phase.

The top's own logic is 17,404 cells (5,153 flops, 76 clock gates) against the
plan's 10,000; the FIFO storage alone is 2,112 flops. That is within the 1.5
times the planned 20,000 that sign-off allows in the synthesized netlist.

The channel's unit testbench (``tb/unit/orx_channel_tb.sv``) passed at 24
correlators after the change, with the dwell peak now taken as the first of
equal values in correlator order, which matters once bins wrap past 1023.
