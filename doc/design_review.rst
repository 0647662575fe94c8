Montijo-ORX design review
=========================

The architecture was reviewed against the requirements before any design
work, by working concrete cases through it and recomputing its budgets. Each
finding below was shown with its failing case, and the design now carries
every fix. Findings DR-13 to DR-17 came from the review of the specification
and are fixed in it. Every row names the test or run that covers it.
Testbench runs are named by their plusarg (``test=stop_restart``).

Status gives the result of the covering run. "Passed (bench, 5b9507a)"
means that every testbench run passed in the sign-off tool's bench check
at that commit.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-01
     - critical
     - A channel stopped for 10,000 cycles comes back 2,500 to 5,000 chips
       away from the phase in its old configuration. The correlator window,
       about 8 chips either side, sees only noise, and no command could
       reach a stopped channel to load an aid. A full search takes about
       1,024 integrations against the limit of two.
     - The restart command carries a code phase and rate for a stated time.
       The controller loads the aid after release and starts the channel
       with a synchronized pulse. The first measurement comes from the peak
       of the window, so it is valid whenever the aid falls inside it.
     - ``test=stop_restart`` with stops of random length (figure
       ``restart_integrations``)
     - passed (bench, 5b9507a)
   * - DR-02
     - critical
     - In shift the channel reset was ``rst_n`` AND the run bit, and the run
       bit is a scan flop on the clk_core chain. The first 0 shifted through
       it reset partition N, so all 16 partition chains unloaded zeros.
     - The channel reset is ``rst_n & (run | test_mode)``, so no scan flop
       reaches a reset pin in shift.
     - scan shift simulation through every chain, crossings and recovery in
       shift mode at sign-off
     - scan shift simulation passed through all 25 chains (a28c37e);
       shift-mode crossings and recovery passed in both levels' sign-off runs
       (``signoff-partition-4``, ``signoff-top-2``)
   * - DR-03
     - major
     - The time tag was taken when the formatter read the FIFO. Round robin
       moved one channel's tag by 120 ns against the others, and a stalled
       output moved it by hundreds of microseconds.
     - Each integration end toggles a strobe that is synchronized into
       clk_core, where the time base is latched at a fixed latency and queued
       with that dump.
     - ``test=backpressure``, time tags within one core cycle of the model's
       bound
     - passed (bench, 5b9507a)
   * - DR-04
     - major
     - The stop raced the last dump. The idle flag could cross ahead of the
       final write pointer, so the channel was reset with one word unread.
     - On a stop request the dump unit finishes the dump in progress and
       writes a stop marker. The drain ends when the formatter takes that
       marker.
     - ``test=stop_restart`` with stops landing mid-dump
     - passed (bench, 5b9507a)
   * - DR-05
     - major
     - Resetting the FIFO read pointer while its synchronizer still held the
       old Gray write pointer showed 4 to 15 stale words, which came out as
       phantom records in three stops of four.
     - The whole read side (pointer, Gray copy, synchronizer) is held in
       reset with the channel and released only after ``stat_running``. The
       formatter skips a stopped channel's FIFO.
     - ``test=stop_restart``, every record of every channel compared
     - passed (bench, 5b9507a)
   * - DR-06
     - major
     - The configuration handshake was reset on its receive side only. After
       an odd number of writes the receiver saw a phantom repeat of the last
       write, or the handshake deadlocked.
     - Channel configuration registers sit in the partition on the global
       reset and survive a stop, so nothing is replayed. Both halves of
       ``orx_cfg_cdc`` are on the global reset, a stop waits until the
       handshake is idle, and an access to a stopped channel gets an error.
     - ``test=reset_channel`` and ``test=reset_global``, each with a write in
       flight and an access in the first cycle after release
     - passed (bench, 5b9507a)
   * - DR-07
     - major
     - A restart that arrived before the ADC had stopped its clock released
       the partition, and the late clock stop, at any phase and possibly a
       runt, then hit a running channel.
     - ``chan_idle`` and the channel reset stay asserted for at least
       ``MIN_IDLE``, which software sets to the sequencer's longest reaction
       time. An earlier restart waits.
     - ``test=stop_restart`` with a restart sent right after a stop
     - passed (bench, 5b9507a)
   * - DR-08
     - major
     - Each dump was a 4-word record with the prompt only. The correlations
       and the search result never reached a port, so
       ``correlations_per_dump`` read 1 and the integration engine had no
       visible effect.
     - Each dump carries all ``N_CORR`` correlations with the measurement
       words, and the formatter writes them as correlation records. A
       dwell's peak goes out as a search record, and the bins can be read by
       command.
     - ``test=workload`` (figure ``correlations_per_dump``) and
       ``test=search``
     - passed (bench, 5b9507a)
   * - DR-09
     - major
     - At 60 Mchip/s with a partner 10 ppm fast, the NCO crossed two
       half-chip points in one cycle about every 100,000 cycles, dropped an
       interpolant and lost lock.
     - The chip rate is at most 50 Mchip/s, and the NCO increment saturates
       below half a chip per cycle.
     - ``test=workload`` at the highest chip rate with a frequency offset
     - passed (bench, 5b9507a)
   * - DR-10
     - major
     - The top's flops alone need about 101,000 um2 at 63.5 um2 each, so an
       east region 260 um wide was 56 to 60% full. Partition 0 had no channel
       north of it for clk_adc0.
     - Areas are estimated from flop counts at 63.5 um2 plus about 10 um2
       per other cell, and the east region is widened. A 20 um channel lies
       north of every partition, partition 0 included.
     - first synthesis area report and the utilization script
     - measured (runs ``synth-ncorr``, ``place-top``)
   * - DR-11
     - major
     - The RAM clock was allowed an early tap of the whole 0.6 ns skew,
       leaving nothing for the tree or the boundary. A crossing bound of
       8.0 ns plus 0.6 ns of launch skew let two Gray bits from successive
       launches arrive together.
     - No early RAM tap (the read path keeps about 1.1 ns without one). Skew
       is split 0.35 ns inside a partition and 0.25 ns at the boundary, and
       every crossing bound is 7.0 ns.
     - flat timing script (skew per domain) and the sdc check of
       ``max_delay_ns``
     - sdc check passed (7.0 ns bound) in both sign-off runs; flat timing
       (``signoff-top-4``) fails skew per domain, 0.48 to 0.70 ns on
       clk_adcN and 1.22 ns on clk_core at the slow corner, so open
   * - DR-12
     - minor
     - "Dump" meant 16 RAM words in one unit and a 4-word record in another.
     - An integration dump is the measurement words and the ``N_CORR``
       correlations of one integration, and a record is one 64-bit buffer
       entry.
     - the terms of :doc:`specification`
     - done
   * - DR-13
     - major
     - The channel reset is asynchronous. When it landed while the code
       generator read the code RAM, the enable fell inside an enabled RAM
       cycle and could corrupt a code word, which spoils every later
       measurement of that channel.
     - On the stop request the code generator stops and the code RAM enable
       drops in clk_adc, before the stop marker is sent, so the reset never
       meets an enabled cycle.
     - ``test=stop_cases``, code RAM read back after a stop during a read
     - passed (bench, 5b9507a)
   * - DR-14
     - critical
     - A register access accepted while a channel drained waited for its
       acknowledge. Once ``chan_idle`` rose the ADC stopped the clock, the
       acknowledge never came and the command port hung.
     - Accesses are refused with error 3 from the moment a STOP is accepted
       until ``stat_running`` is seen after the restart.
     - ``test=stop_cases``
     - passed (bench, 5b9507a)
   * - DR-15
     - critical
     - On an overrun the shadows were reloaded while their dump was still
       being sent, so one dump mixed two integrations. The lost integration
       still pushed a time tag, which shifted every later tag by one
       integration.
     - The shadows are kept until their dump is sent. The new integration is
       discarded with no time-tag strobe, and the next dump carries the
       overrun flag. Peak search, slip and bins run on the frozen
       correlators during the guard, so they do not depend on back-pressure.
     - ``test=backpressure``
     - passed (bench, 5b9507a)
   * - DR-16
     - major
     - A STOP sent to a restarting channel before its clock returned sent a
       stop request into a domain with no clock, so the stop never completed.
     - A STOP in RESTART_WAIT or RESTARTING cancels the restart and raises
       ``chan_idle`` directly, with no request to the channel.
     - ``test=stop_cases``
     - passed (bench, 5b9507a)
   * - DR-17
     - critical
     - A restarted channel waited for ``Ts``. Since software must choose
       ``Ts`` after the worst idle time and clock return, the wait alone
       could exceed the two integrations allowed from release to the first
       valid measurement.
     - The channel starts as soon as it is ready. The controller picks
       ``t0 = T + 64`` and extrapolates the aid from ``Ts`` to ``t0``.
     - ``test=restart_late``
     - passed (bench, 5b9507a)

Clock gating review
-------------------

Release 1.3 gates load-enable registers to cut the workload's power, which
changes the clock structure that the first review covered. The plan of the
change was reviewed against the specification and the RTL before the RTL was
written, by working the cases below through it: a load missed because an
enable comes a cycle late, a gated register read across a crossing, a gate
during a channel's clock stop and reset, scan shift and capture, and the
first access after a restart. The plan was fixed as each row says. The
groups added after GR-02 were reviewed in the same way once written
(GR-08 and GR-09), by comparing the old and new modules in simulation,
cycle by cycle, over 2 to 3 million random cycles each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - GR-01
     - major
     - The code RAM's address register loads on every cycle but changes
       value in only 2% of them. Gated on ``code_grant``, it kept the last
       CODE_DATA address when the generator started, so the RAM read word
       511 in place of word W and every replica chip after it was wrong.
     - A register is gated only where its RTL load condition, not its
       change of value, is rare. ``ram_address`` stays ungated.
     - ``test=workload`` (first dump against the model) and every run that
       starts a channel
     - passed (bench, 2c1b436)
   * - GR-02
     - major
     - The planned groups hold 274 of the partition's 922 ungated
       load-enable flops and about 1,480 of the top's 1,968. At about 4.7 uW
       saved per flop that is 1.6 mW a partition and 5.2 mW at the top, so
       the block would stay near 69 mW against the goal of 60 mW.
     - More groups were measured and added (the code generator's word
       registers, the delay-lock loop's running maximum, the sweep register,
       the three RAM output registers), and the clock tree's leaf and root
       buffers were made smaller, each judged at the clock tree stage.
     - sign-off's power check against the goals in each level's
       configuration
     - met in c13a at both levels (9.40 and 46.33 mW), timing open
   * - GR-03
     - minor
     - ``interp_tag`` was planned as a rare load, but it loads on a chip
       crossing, which comes on about 82% of the workload's cycles (an NCO
       step of 0.833 of a half chip and one idle cycle in 64).
     - The sample-rate time tags stay ungated.
     - the load-share measurement (``make load-share``)
     - fixed in the plan
   * - GR-04
     - minor
     - The plan argued that every gated register of a stopped channel is
       held in reset. The configuration port registers and ``cfg_rdata``
       are on the global reset only, and so is the top's ``adc_rdata``.
     - The argument now rests on their enables, which are low while a
       channel is stopped, because a stop waits for an idle configuration
       handshake and later accesses are refused. A latch gate with a low
       enable passes no runt pulse.
     - ``test=clock_cut`` and ``test=stop_cases``
     - passed (bench, 2c1b436)
   * - GR-05
     - minor
     - The plan would have dropped the output register's gate if the
       interface left ``m_axis_meas_tdata`` defined while ``tvalid`` is low.
       Worked cycle by cycle, the register today reloads the record that
       has just been sent while the stream is idle, so the gated register
       gives the same ``tdata`` in every cycle.
     - The gate is kept, with that reason.
     - ``test=backpressure`` and ``test=workload`` (every record compared)
     - passed (bench, 2c1b436)
   * - GR-06
     - minor
     - The plan named combinational signals (``emit_data``,
       ``current_word``, ``delta``) as registers, and gave the start
       calculation an enable wider than each register's own load
       condition. Written unconditionally, ``multiplicand`` would reload
       in every cycle of the multiply and give a wrong code aid.
     - Only flops are gated, and every register whose condition is
       narrower than its gate's enable keeps its if/else.
     - ``test=workload`` (CODE_AID read back) and ``test=restart_late``
     - passed (bench, 2c1b436)
   * - GR-07
     - minor
     - The partition's flow has no step that matches gated branches to the
       ungated registers, and about ten new small branches were planned.
     - The branches' arrivals are measured after the tree. The first build
       with the gates left them up to 0.7 ns late, so the partition's tree
       stage now matches each gate to the ungated registers as the top's
       does.
     - sign-off's clock check and ``make flat-timing`` (skew per domain)
     - c13a failed it (partition skew 0.915 ns); fixed in f81ad2e (p13b: 0.316 ns)
   * - GR-08
     - minor
     - The parser's record register loaded in every phase that its state
       machine's default arm covers, the unused codes 10 to 15 included.
       Gated on ``phase == ERROR`` alone, a phase code left by a scan load
       without a reset would send the previous record again.
     - The gate's enable covers every code from ERROR up, as the default
       arm does.
     - none of the testbench runs reaches those codes; the random
       comparison of old and new parser showed it and then passed
     - fixed (2c1b436)
   * - GR-09
     - minor
     - The specification said every enable comes from registers of the same
       clock, but the parser's gates use ``s_axis_cmd_tvalid`` and the
       partition's port registers ``cfg_en``; and it named no condition for
       gating a RAM output register that loaded in every cycle.
     - The specification allows the handshake inputs, whose paths to the
       gates are timed as gating checks, and states the condition for the
       RAM output registers (one pipeline bit per read, every user one
       stage later).
     - sign-off's timing check (gating paths); the text is read, not tested
     - fixed (2c1b436)
