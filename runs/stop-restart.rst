Stop and restart of every channel
=================================

The top testbench run ``test=stop_restart`` starts all four channels with
the loop and AGC on, one pair in 64 invalid, and waits for one dump from
each. It then stops and restarts each channel once, in a shuffled order, one
channel every 9 us plus a random delay of up to 3 us. Each STOP lands a
random time after an integration end, so it often falls inside the dump being
sent. Each clock stop falls 20 to 300 ns after ``chan_idle`` rises, at any
phase, with or without a runt pulse. One channel, drawn at random, gets its
START right after its stopped event, so that the START waits in RESTART_WAIT
until ``MIN_IDLE`` is over. The others get it 1 to 10 us after the event.
Every record of every channel is compared with the reference model
(``model/orx_model_pkg.sv``) bit for bit, the channels that keep running
included.

The run is the specification's measured result for a stop and restart:

* one run under 100,000 sample cycles (figure ``stop_restart_cycles``, at
  most 99,999 clk_adc0 cycles),
* each channel stopped and restarted in random order and phase,
* the other channels' measurements equal to the model's bit for bit,
* the restarted channel's first valid measurement within two integration
  periods of its clock's return (figure ``restart_integrations``, at most 2),
* the sample-count latency one constant, unchanged by a restart.

The figures below are from the sign-off tool's bench check on commit
62b4537, which added the log lines quoted here and changed nothing else
(``signoff run signoff/montijo_orx.toml --only lock,design,bench``, all 11
runs passed, Verilator 5.046):

::

    PASS  bench        19 of 19 items passed, 649 s
    figures: bench_samples_per_cycle=2 bench_correlations_per_dump=24
    bench_restart_integrations=1.318 bench_stop_restart_cycles=19716

The figures are the same as before the log lines were added, so the run's
behaviour did not change.

Seed and length
---------------

The testbench seeds its random generator from ``+seed`` (default 1), and the
sign-off check passes ``+verilator+seed+1``, which sets the registers' start
values and the draws made before the testbench seeds its generator. The run
prints both:

::

    seed 1, +verilator+seed+1

The run took 19,716 clk_adc0 cycles from time zero to its end at 167 us,
with clk_adc0 off for 3.02 us in between. Note that the check also passes ``+period_ns=8.333``,
which is outside the 9.9 to 10.1 ns that the testbench accepts, so clk_core
runs at its default 10 ns.

Stops
-----

The shuffle gave the order 3, 2, 0, 1, and channel 0 took the START right
after its stop. Every STOP was taken 1.000 ns after a clk_core rising edge,
because the testbench drives command words 1 ns after the edge. Cycle counts
are the rising edges of each clock since time zero, and the phase is the time
since the last clk_core rising edge.

.. list-table::
   :header-rows: 1

   * - Order
     - Channel
     - STOP taken (ns)
     - Stopped event (ns)
     - Clock stop (ns)
     - clk_adcN cycle
     - clk_core cycle
     - Phase (ns)
     - Stop in
   * - 1
     - 3
     - 126,354.662
     - 127,163.662
     - 127,298.349
     - 15,276
     - 12,730
     - 4.687
     - low phase, no runt
   * - 2
     - 2
     - 132,304.662
     - 132,723.662
     - 132,805.612
     - 15,937
     - 13,281
     - 1.950
     - low phase, no runt
   * - 3
     - 0
     - 143,364.662
     - 144,053.662
     - 144,070.397
     - 17,290
     - 14,407
     - 6.735
     - high phase, cut short
   * - 4
     - 1
     - 149,814.662
     - 150,003.662
     - 150,142.404
     - 18,018
     - 15,014
     - 8.742
     - high phase, cut short

All four STOPs fell within 1.5 us of an integration end, and 3 dumps in
progress were completed after their STOP, as the drain requires.

Restarts
--------

The clock returns at a random phase once ``chan_idle`` has fallen and the
sequencer's return delay is over. "Release" is the clk_adcN edge at which the
testbench resumes valid pairs, 8 clk_adcN cycles after it takes the started
event. The table gives the time base of that event.

.. list-table::
   :header-rows: 1

   * - Channel
     - START taken (ns)
     - Clock return (ns)
     - clk_core cycle
     - Phase (ns)
     - Release (ns)
     - clk_adcN cycle at release
     - Started at time base
   * - 3
     - 133,714.662
     - 134,277.928
     - 13,428
     - 4.266
     - 135,261.220
     - 15,395
     - 5579019896
   * - 2
     - 140,904.662
     - 141,756.826
     - 14,176
     - 3.164
     - 142,740.137
     - 16,056
     - 5579020644
   * - 0
     - 144,114.662 (right after the stop)
     - 147,086.536
     - 14,709
     - 2.874
     - 148,069.804
     - 17,409
     - 5579021177
   * - 1
     - 151,314.662
     - 153,876.082
     - 15,388
     - 2.420
     - 154,867.706
     - 18,138
     - 5579021856

The clocks were off for 6.98 us (channel 3), 8.95 us (2), 3.02 us (0) and
3.73 us (1). A stopped clock counts no edges, so each clk_adcN count at the
return equals its count at the stop.

First valid measurement
-----------------------

The testbench counts from the return of clk_adcN to the arrival of the last
record of the first valid dump, in integration periods of 5,760 ns (INT_LEN
255). Every restarted channel gave its first valid measurement from the first
integration after the aid:

.. list-table::
   :header-rows: 1

   * - Channel
     - Integration periods
   * - 0
     - 1.318
   * - 1
     - 1.309
   * - 2
     - 1.313
   * - 3
     - 1.313

The worst, 1.318, is the figure ``restart_integrations``.

Sample-count latency
--------------------

The sample tag of a dump is the pair number of the integration's last pair.
The testbench numbers the pairs that the port register captures, from the
release, exactly as the model does, and the model closes each integration in
the step of that pair. A dump whose tag named another pair would find no
model integration with that tag or fail the record compare. In all 30 dumps
the tag equals the port pair number, so the latency in pairs is the same
constant before and after every restart.

A latency in clk_adc cycles inside the partition is not visible at the ports,
and we did not add logic to measure it. What the testbench can measure is the
time from the capture of the tagged pair to the core cycle whose time base is
the dump's time tag:

.. list-table::
   :header-rows: 1

   * - Channel
     - Dumps before the stop
     - Latency before (clk_adc cycles)
     - Dumps after the restart
     - Latency after (clk_adc cycles)
   * - 0
     - 5
     - 7.236 to 7.929
     - 3
     - 7.910 to 8.356
   * - 1
     - 6
     - 7.678 to 8.368
     - 2
     - 8.145 to 8.375
   * - 2
     - 3
     - 7.232 to 8.064
     - 4
     - 7.839 to 8.072
   * - 3
     - 2
     - 7.572 to 7.801
     - 5
     - 7.411 to 8.241

Over all 30 dumps the range is 7.232 to 8.375 cycles, a spread of 1.14
clk_adc cycles. That is less than one clk_core cycle (1.2 clk_adc cycles),
which is the spread that the clk_core synchronizer of the integration end
gives at a random phase. The restart does not move the range.

Bit-exact comparison
--------------------

Each dump carries 14 records (the measurement and time records and 12
correlation records for 24 correlators). No dump was discarded and no record
differed:

.. list-table::
   :header-rows: 1

   * - Channel
     - Dumps
     - Records compared
     - Mismatches
   * - 0
     - 8
     - 112
     - 0
   * - 1
     - 8
     - 112
     - 0
   * - 2
     - 7
     - 98
     - 0
   * - 3
     - 7
     - 98
     - 0

The record counts are worked out from the dumps checked. The mismatch
count is kept for every dump and for the run as a whole, not per channel.
Every dump line of the log shows 0 mismatches, and the run's count of record
errors is 0.

Log excerpts
------------

Channel 0, the START right after its stop:

::

    channel 0 tag 3457 before the stop: port pair 3457 captured at 142952.207 ns,
      time tag 5579020686 is 7.375 clk_adc cycles later, 14 records, 0 mismatches
    channel 0 STOP taken at 143364.662 ns, clk_adc0 cycle 17205, clk_core cycle
      14337, 1.000 ns after a clk_core rising edge
    channel 0 stopped event at 144053.662 ns, clk_adc0 cycle 17288, clk_core cycle
      14406, 0.000 ns after a clk_core rising edge
    clk_adc0 stopped in its high phase at 144070.397 ns, clk_adc0 cycle 17290,
      clk_core cycle 14407, 6.735 ns after a clk_core rising edge
    channel 0 START taken right after the stop at 144114.662 ns, clk_adc0 cycle
      17290, clk_core cycle 14412, 1.000 ns after a clk_core rising edge
    clk_adc0 returned at 147086.536 ns, clk_adc0 cycle 17290, clk_core cycle
      14709, 2.874 ns after a clk_core rising edge
    channel 0 released at 148069.804 ns, clk_adc0 cycle 17409, clk_core cycle
      14807, 6.142 ns after a clk_core rising edge, started at time base 5579021177
    restart of channel 0: valid after 1.318 integration periods
    channel 0 tag 692 after the restart: port pair 692 captured at 153927.751 ns,
      time tag 5579021784 is 7.910 clk_adc cycles later, 14 records, 0 mismatches

End of the run:

::

    4 of 4 stops within 1.5 us of an integration end, 3 dumps completed after a STOP
    channel 0: 112 records in 8 dumps compared bit for bit with the model
    channel 1: 112 records in 8 dumps compared bit for bit with the model
    channel 2: 98 records in 7 dumps compared bit for bit with the model
    channel 3: 98 records in 7 dumps compared bit for bit with the model
    0 record mismatches on all channels
    FIGURE samples_per_cycle 2.0000
    FIGURE correlations_per_dump 24
    FIGURE restart_integrations 1.318
    FIGURE stop_restart_cycles 19716
    BENCH PASS

The log lines are wrapped here. The run prints them only in
``test=stop_restart``, so the logs of the other ten runs are unchanged.

Final netlists
--------------

The sign-off tool's gate-level check runs the same bench on each level's
synthesized and final netlist, from three random starts of every register
(``+verilator+rand+reset+2`` with seeds 1 to 3) and from all ones. On the
partition (``signoff-partition-6``, the second run at 916d00f) the final
netlist of ``orx_channel`` stands in all four channels. On the top
(``signoff-top-6``, build of 144ff38) the top's final netlist runs with the
partitions as RTL. Every one of these ``test=stop_restart`` runs passed, with
0 record mismatches on all channels.

.. list-table::
   :header-rows: 1

   * - Netlist, start
     - ``restart_integrations``
     - ``stop_restart_cycles``
   * - both levels, seed 1
     - 1.327
     - 19,887
   * - both levels, seed 2
     - 1.375
     - 19,887
   * - both levels, seed 3
     - 1.350
     - 19,887
   * - both levels, all ones
     - 1.327
     - 19,887

At seed 1 on the top's final netlist the stops came in the order 3, 2, 0, 1:

::

    channel 3 STOP taken at 126354.662 ns, clk_adc3 cycle 15163
    clk_adc3 stopped in its high phase at 127339.112 ns
    channel 2 STOP taken at 132064.662 ns, clk_adc2 cycle 15848
    clk_adc2 stopped in its low phase at 132811.642 ns
    channel 3 START taken at 133714.662 ns
    channel 2 START taken at 141114.662 ns
    restart of channel 3: valid after 1.325 integration periods
    channel 0 STOP taken at 143174.662 ns, clk_adc0 cycle 17182
    clk_adc0 stopped in its high phase at 144147.545 ns
    channel 0 START taken right after the stop at 144164.662 ns
    channel 1 STOP taken at 149284.662 ns, clk_adc1 cycle 17915
    restart of channel 2: valid after 1.327 integration periods
    clk_adc1 stopped in its low phase after a runt at 150133.860 ns
    channel 1 START taken at 154304.662 ns
    restart of channel 0: valid after 1.316 integration periods
    restart of channel 1: valid after 1.322 integration periods
    0 record mismatches on all channels

The time tag of each dump stays 7.2 to 8.4 clk_adc cycles after the capture
of the pair that it tags, before and after each restart (for example
``channel 3 tag 690 after the restart ... 7.375 clk_adc cycles later``), so
the sample-count latency is unchanged by a restart at gate level too. The
RTL figures above come from commit 62b4537 (19,716 cycles). With the
registered ``marker_consumed`` (fb31618 and later) the RTL bench gives
19,887 cycles and 1.327, the figures of the gate-level runs at seed 1.
