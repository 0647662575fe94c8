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

Every figure in the RTL sections below is from the release run
``release-1.0`` (``make -j 3 signoff`` from a clean checkout of commit
e3e2cf8). It comes from the bench check inside the partition's full sign-off
run (``signoff run signoff/orx_channel.toml``). The partition is tested
through the top testbench with every level as RTL, so this is the same RTL
and bench as the top's own bench check. The bench was built with Verilator
5.046 (``Verilator 5.046 2026-02-28 rev conda-forge build 0`` in the build
log, with an empty compile log). The check ran the bench from the top of the
checkout as follows (path shortened):

::

    prlimit --fsize=50000000 --core=0 --stack=1000000000 \
      build/signoff/orx_channel/bench/obj/bench \
      +verilator+seed+1 +test=stop_restart +period_ns=8.333

In ``release-1.0`` the partition's bench check passed all 15 of its items
(the 12 runs and the dut, clock and reset items) in 1,091.8 s, and the
partition's run gave the verdict PASS. Its report records these bench
figures:

::

    "bench_samples_per_cycle": 2.0,
    "bench_correlations_per_dump": 24.0,
    "bench_restart_integrations": 1.327,
    "bench_stop_restart_cycles": 19887.0,

Seed and length
---------------

The testbench seeds its random generator from ``+seed`` (default 1). The
check passes no ``+seed``, only Verilator's own seed ``+verilator+seed+1``,
so the testbench runs with seed 1. The run prints both:

::

    seed 1, +verilator+seed+1

In ``release-1.0`` the run took 19,887 clk_adc0 cycles (``FIGURE
stop_restart_cycles 19887``) from time zero to its end at 169 us
(``$finish at 169us`` in Verilator's report), with clk_adc0 off for 2.99 us
in between. As a check, 19,887 cycles of 8.333 ns are 165.72 us, and with the
2.99 us off this gives 168.71 us, which agrees with the end time. Note that
the check also passes ``+period_ns=8.333``, which is outside the 9.9 to
10.1 ns that the testbench accepts, so clk_core runs at its default 10 ns.
The logged clk_core counts confirm this (1,682 clk_core cycles between the
STOPs of channels 3 and 0, which are 16,820 ns apart).

Stops
-----

In ``release-1.0`` the shuffle gave the order 3, 2, 0, 1, and channel 0 took
the START right after its stop. Every STOP was taken 1.000 ns after a
clk_core rising edge, because the testbench drives command words 1 ns after
the edge. Cycle counts are the rising edges of each clock since time zero,
and the phase is the time since the last clk_core rising edge. The cycle and
phase columns are those of the clock stop.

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
     - 127,339.112
     - 15,281
     - 12,734
     - 5.450
     - high phase, cut short
   * - 2
     - 2
     - 132,064.662
     - 132,693.662
     - 132,811.642
     - 15,938
     - 13,281
     - 7.980
     - low phase, no runt
   * - 3
     - 0
     - 143,174.662
     - 144,103.662
     - 144,147.545
     - 17,299
     - 14,415
     - 3.883
     - high phase, cut short
   * - 4
     - 1
     - 149,284.662
     - 150,033.662
     - 150,133.860
     - 18,017
     - 15,014
     - 0.198
     - low phase, after a runt

All four STOPs fell within 1.5 us of an integration end, and 4 dumps in
progress were completed after their STOP, as the drain requires. One of them
is channel 0's dump of tag 3457, whose last pair was captured 180.8 ns
before the STOP (see the log excerpt below).

Restarts
--------

The clock returns at a random phase once ``chan_idle`` has fallen and the
sequencer's return delay is over. "Release" is the clk_adcN edge at which the
testbench resumes valid pairs, 8 clk_adcN cycles after it takes the started
event. The table gives the time base of that event. The clk_core cycle and
phase are those of the clock return.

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
     - 134,279.163
     - 13,428
     - 5.501
     - 135,262.455
     - 15,400
     - 5579019896
   * - 2
     - 141,114.662
     - 141,965.124
     - 14,197
     - 1.462
     - 142,965.101
     - 16,059
     - 5579020665
   * - 0
     - 144,164.662 (right after the stop)
     - 147,139.425
     - 14,714
     - 5.763
     - 148,122.693
     - 17,418
     - 5579021182
   * - 1
     - 154,304.662
     - 155,264.880
     - 15,527
     - 1.218
     - 156,273.170
     - 18,139
     - 5579021995

The time each clock was off is the clock return less the clock stop of the
Stops table: 6.94 us for channel 3 (134,279.163 - 127,339.112 ns), 9.15 us
for channel 2, 2.99 us for channel 0 and 5.13 us for channel 1. A stopped
clock counts no edges, so each clk_adcN count at the return equals its count
at the stop (15,281, 15,938, 17,299 and 18,017).

First valid measurement
-----------------------

The testbench counts from the return of clk_adcN to the arrival of the last
record of the first valid dump, in integration periods of 5,760 ns (INT_LEN
255). Every restarted channel gave its first valid measurement from the first
integration after the aid. The ``release-1.0`` run logged:

.. list-table::
   :header-rows: 1

   * - Channel
     - Integration periods
   * - 0
     - 1.316
   * - 1
     - 1.322
   * - 2
     - 1.327
   * - 3
     - 1.325

The worst, 1.327 (channel 2), is the figure ``restart_integrations``.

Sample-count latency
--------------------

The sample tag of a dump is the pair number of the integration's last pair.
The testbench numbers the pairs that the port register captures, from the
release, exactly as the model does, and the model closes each integration in
the step of that pair. A dump whose tag named another pair would find no
model integration with that tag or fail the record compare. In all 30 dumps
of the ``release-1.0`` run the tag equals the port pair number, so the
latency in pairs is the same constant before and after every restart.

A latency in clk_adc cycles inside the partition is not visible at the ports,
and we did not add logic to measure it. What the testbench can measure is the
time from the capture of the tagged pair to the core cycle whose time base is
the dump's time tag. The ranges below are the lowest and highest of these
values over the dump lines of each channel in the ``release-1.0`` log:

.. list-table::
   :header-rows: 1

   * - Channel
     - Dumps before the stop
     - Latency before (clk_adc cycles)
     - Dumps after the restart
     - Latency after (clk_adc cycles)
   * - 0
     - 5
     - 7.236 to 8.375
     - 3
     - 7.409 to 7.563
   * - 1
     - 6
     - 7.678 to 8.368
     - 2
     - 7.520 to 8.290
   * - 2
     - 3
     - 7.232 to 7.864
     - 4
     - 7.476 to 8.260
   * - 3
     - 2
     - 7.572 to 7.801
     - 5
     - 7.204 to 7.693

Over all 30 dumps the range is 7.204 to 8.375 cycles, a spread of 1.171
clk_adc cycles (8.375 - 7.204). That is less than one clk_core cycle
(10 ns / 8.333 ns = 1.2 clk_adc cycles), which is the spread that the
clk_core synchronizer of the integration end gives at a random phase. The
restart does not move the range (7.232 to 8.375 before the stops, 7.204 to
8.290 after the restarts).

Bit-exact comparison
--------------------

Each dump carries 14 records (the measurement and time records and 12
correlation records for 24 correlators). In ``release-1.0`` no dump was
discarded and no record differed:

.. list-table::
   :header-rows: 1

   * - Channel
     - Dumps
     - Discarded
     - Records compared
     - Mismatches
   * - 0
     - 8
     - 0
     - 112
     - 0
   * - 1
     - 8
     - 0
     - 112
     - 0
   * - 2
     - 7
     - 0
     - 98
     - 0
   * - 3
     - 7
     - 0
     - 98
     - 0

The testbench works out the record counts from the dumps checked. The
mismatch count is kept for every dump and for the run as a whole, not per
channel. Every dump line of the log shows 14 records and 0 mismatches, and
the run's count of record errors is 0.

Log excerpts
------------

Channel 0, the START right after its stop, from the ``release-1.0`` log
(lines of the other channels left out):

::

    channel 0 STOP taken at 143174.662 ns, clk_adc0 cycle 17182, clk_core cycle
      14318, 1.000 ns after a clk_core rising edge
    channel 0 tag 3457 before the stop: port pair 3457 captured at 142993.871 ns,
      time tag 5579020691 is 8.375 clk_adc cycles later, 14 records, 0 mismatches
    channel 0 stopped event at 144103.662 ns, clk_adc0 cycle 17294, clk_core cycle
      14411, 0.000 ns after a clk_core rising edge
    clk_adc0 stopped in its high phase at 144147.545 ns, clk_adc0 cycle 17299,
      clk_core cycle 14415, 3.883 ns after a clk_core rising edge
    channel 0 START taken right after the stop at 144164.662 ns, clk_adc0 cycle
      17299, clk_core cycle 14417, 1.000 ns after a clk_core rising edge
    clk_adc0 returned at 147139.425 ns, clk_adc0 cycle 17299, clk_core cycle
      14714, 5.763 ns after a clk_core rising edge
    channel 0 released at 148122.693 ns, clk_adc0 cycle 17418, clk_core cycle
      14812, 9.031 ns after a clk_core rising edge, started at time base 5579021182
    restart of channel 0: valid after 1.316 integration periods
    channel 0 tag 691 after the restart: port pair 691 captured at 153980.640 ns,
      time tag 5579021789 is 7.563 clk_adc cycles later, 14 records, 0 mismatches

End of the run:

::

    4 of 4 stops within 1.5 us of an integration end, 4 dumps completed after a STOP
    channel 0: 8 dumps checked, 0 discarded
    channel 1: 8 dumps checked, 0 discarded
    channel 2: 7 dumps checked, 0 discarded
    channel 3: 7 dumps checked, 0 discarded
    channel 0: 112 records in 8 dumps compared bit for bit with the model
    channel 1: 112 records in 8 dumps compared bit for bit with the model
    channel 2: 98 records in 7 dumps compared bit for bit with the model
    channel 3: 98 records in 7 dumps compared bit for bit with the model
    0 record mismatches on all channels
    FIGURE samples_per_cycle 2.0000
    FIGURE correlations_per_dump 24
    FIGURE restart_integrations 1.327
    FIGURE stop_restart_cycles 19887
    BENCH PASS

The log lines are wrapped here. The testbench prints the stop, restart and
dump lines only in ``test=stop_restart``, and none of the other eleven runs'
logs contains them.

Final netlists
--------------

The sign-off tool's gate-level check runs the same bench on each level's
synthesized and final netlist, from three random starts of every register
(``+verilator+rand+reset+2`` with Verilator seeds 1 to 3) and from all ones
(``+verilator+rand+reset+1``). In the partition's run of ``release-1.0`` the
netlist of ``orx_channel`` stands in all four channels. In the top's run of
``release-1.0`` the top's netlist runs with the partitions as RTL. Every
gate-level bench was built with Verilator 5.046, as the RTL bench was.

We read all 16 ``test=stop_restart`` logs of the two runs (two levels, two
netlists, four starts). Every one ends in ``BENCH PASS`` with ``0 record
mismatches on all channels`` and no dump discarded, and every dump line shows
14 records and 0 mismatches. The gate-level check passed all 24 of its items
in both runs (12 tests on each netlist, each from all four starts), in
1,827.8 s on the partition and 2,062.2 s on the top.

.. list-table::
   :header-rows: 1

   * - Start
     - Order of stops
     - START right after the stop
     - Integration periods (channels 0, 1, 2, 3)
     - ``restart_integrations``
     - ``stop_restart_cycles``
     - Dumps
   * - seed 1
     - 3, 2, 0, 1
     - channel 0
     - 1.316, 1.322, 1.327, 1.325
     - 1.327
     - 19,887
     - 30
   * - seed 2
     - 1, 3, 2, 0
     - channel 1
     - 1.316, 1.375, 1.332, 1.315
     - 1.375
     - 20,270
     - 31
   * - seed 3
     - 2, 1, 0, 3
     - channel 1
     - 1.317, 1.333, 1.325, 1.350
     - 1.350
     - 20,301
     - 34
   * - all ones
     - 3, 2, 0, 1
     - channel 0
     - 1.316, 1.322, 1.327, 1.325
     - 1.327
     - 19,887
     - 30

Each row holds for the synthesized and the final netlist of both levels. For
a given start the four logs are the same line for line, apart from the
sign-off tool's own marker lines and Verilator's report. At seed 1 and from
all ones they also equal the RTL run's log, so the tables of the RTL sections
hold at gate level for those starts. The three orders between them stop
clocks in both phases and with and without a runt. The record counts are 14
per dump (420, 434 and 476 records for 30, 31 and 34 dumps).

Note that the seed 2 and seed 3 command lines pass ``+verilator+seed+1``
first and the start's own seed after it. The testbench reads the first and
prints ``seed 1, +verilator+seed+1`` in every log, yet the seed 2 and 3 runs
drew another order and other delays, so Verilator evidently used the later
value.

At seed 2 on the top's final netlist channel 1 was stopped first and took its
START right after the stop (lines shortened):

::

    channel 1 STOP taken at 125987.920 ns, clk_adc1 cycle 15119
    clk_adc1 stopped in its high phase at 127145.544 ns, clk_adc1 cycle 15258
    channel 1 START taken right after the stop at 127187.920 ns, clk_adc1 cycle 15258
    channel 3 STOP taken at 138307.920 ns, clk_adc3 cycle 16597
    restart of channel 1: valid after 1.375 integration periods
    clk_adc3 stopped in its high phase at 138951.640 ns, clk_adc3 cycle 16675
    channel 2 STOP taken at 144247.920 ns, clk_adc2 cycle 17311
    clk_adc2 stopped in its low phase after a runt at 144672.665 ns, clk_adc2 cycle 17362
    channel 3 START taken at 148127.920 ns, clk_adc3 cycle 16675
    channel 2 START taken at 154357.920 ns, clk_adc2 cycle 17362
    channel 0 STOP taken at 155017.920 ns, clk_adc0 cycle 18603
    clk_adc0 stopped in its low phase after a runt at 155490.042 ns, clk_adc0 cycle 18661
    restart of channel 3: valid after 1.315 integration periods
    channel 0 START taken at 159637.920 ns, clk_adc0 cycle 18661
    restart of channel 2: valid after 1.332 integration periods
    restart of channel 0: valid after 1.316 integration periods
    0 record mismatches on all channels

Every tag equals its port pair number at gate level too. The time tag of each
dump stays 7.204 to 8.375 clk_adc cycles after the capture of the pair that
it tags at seed 1 and from all ones, 7.218 to 8.259 at seed 2 and 7.243 to
8.382 at seed 3. Each spread (1.171, 1.041 and 1.139 cycles) is under one
clk_core cycle, so the sample-count latency is unchanged by a restart at gate
level as well.

The top's ``release-1.0`` run repeats the RTL bench check, which passed all
20 of its items in 1,227.9 s. Its ``test=stop_restart`` log equals the
partition's apart from the probe's lines, which there also give clk_core at
10.000 ns. The top's run
gave the verdict FAIL, from its slack, clocks, electrical and record checks.
Those are not simulation checks, and this record does not cover them. We
read the logs and the two runs' reports only, and ran nothing.

Later builds
------------

The RTL, testbench and model are unchanged since e3e2cf8. In ``signoff-7``
(commit 1768d08) and in the release build ``release-1.1`` (commit 489206b,
the same databases) the bench check of both levels gave the same figures,
``restart_integrations`` 1.327 and ``stop_restart_cycles`` 19,887. We read
the 16 gate-level ``test=stop_restart`` logs of ``signoff-7``, the 16 of the
release runs on its clone, and the 32 of ``release-1.1`` (full and release
runs). Every one ends in ``BENCH PASS`` with ``0 record
mismatches on all channels``, with the same order of stops, integration
periods and cycle counts per start as the table above (1.327 and 19,887 at
seed 1 and from all ones, 1.375 and 20,270 at seed 2, 1.350 and 20,301 at
seed 3). Both levels gave SIGNOFF PASS in ``release-1.1``.

