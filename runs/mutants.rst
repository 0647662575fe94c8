Mutation checks of the testbench
================================

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught. We ran ``signoff run ... --only
bench,mutants`` at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules
     - Control logic
     - Result
   * - montijo_orx
     - 89d01f9
     - 25 of 30
     - 16 of 20
     - fail
   * - montijo_orx
     - 5b9507a
     - 28 of 30
     - 17 of 20
     - pass
   * - orx_channel
     - 4f3f2b5
     - 24 of 30
     - at least 14 of 20
     - fail
   * - orx_channel
     - ca15b51
     - 28 of 30
     - 19 of 20
     - pass

At the top, five mutants survived the first bench. Three showed behaviour that
the specification defines but no run reached, and the bench now covers them:

* the clk_core mux with its input inverted: every run now requires the
  clk_core outputs to hold between rising edges;
* ``stat_running`` without a reset: the new ``test=clock_cut`` run stops an
  ADC clock in the same step that ``chan_idle`` rises, which the integration
  notes allow;
* the measurement buffer's read flag without a reset: the new
  ``test=test_mode`` run resets the block with records waiting.

The two that still survive (a dump FIFO synchronizer's first stage without a
reset, and a slice reset synchronizer released one edge early) are held in
reset or idle whenever they could differ, as far as we can tell, but that is
not proved.

In the partition the survivors concern the loop filter's saturation at the
negative limit, the DC estimate's clamp at zero, a stop against a later
integration end, a reset during a register access and at an integration end,
and the integration RAM enable. The partition's directed testbench became an
extra bench of its configuration at 4f3f2b5 and now also drives the loop
integrator into both limits, lifts the AGC gain past 255, times stops just
before, on and after an integration end, resets the channel in test mode on
the integration-end strobe, and resets the block in the cycle of a register
acknowledge. Two survivors remain. The DC clamp at zero cannot fire, because
one pair moves the estimate by at most 1/128 of itself; the integration RAM
enable stuck on adds only reads whose data nothing takes. Neither is proved by
the tool. The top's own bench alone catches 80% of the partition's draw, which
a release, counting the main bench only, would not accept.

Coverage at the top, from the same bench at 4abe67c: 95.9% of lines and
92.0% of branches, against 90% for each.

Survivors of the top's fourth run
---------------------------------

Six mutants survived ``signoff-top-4``. We traced what each one changes at
the top's ports. One was a missing test, and the other five show no
difference at any port in operation, so they stay listed as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``orx_ch_cfg.sv:141``, code RAM read data bit 13 stuck at 0 in
       ``u_chan0``
     - Caught by ``test=workload``, which now reads back 32 code words of
       every channel while its code generator runs, and ``CODE_ADDR`` after
       them.
   * - ``orx_sync.sv:13``, a write pointer synchronizer's first stage in
       slice 1 never reset
     - Equivalent. During reset the stage samples the write pointer, which
       is held at 0 by the same reset. In test mode, where a reset pulse can
       fall between two clock edges, the stale bit lasts one core cycle, and
       the read side is then held clear by ``clear``, which resets to 1 and
       stays high until ``stat_running`` is seen.
   * - ``orx_reset_sync.sv:12``, slice 0's global reset synchronizer with its
       first stage stuck at 1
     - Equivalent. The slice's half of the configuration handshake leaves
       reset one clk_adc0 edge earlier, while its request synchronizer is
       still 0 and the core half is still in reset. Test mode bypasses the
       synchronizer.
   * - ``orx_chan_ctrl.sv:199``, ``state != STOPPED`` inverted in the update
       of ``running_dropped``
     - Equivalent in operation. The flag then keeps its old value when the
       controller enters STOPPED and clears in the cycles it stays there, so
       it differs only if a START lands in the first STOPPED cycle. Even then
       ``stat_running`` falls at once with the channel reset, its
       synchronizer reads 0 from the third core edge, and RESTARTING can be
       reached no earlier than that edge. In test mode a stop does not reset
       the partition and ``stat_running`` stays high, so the controller
       never leaves RESTARTING after a START (a trial run still read state 6
       20 us after ``MIN_IDLE`` had run out). The mutant would leave it for a
       START in the first STOPPED cycle. Test mode is not an operating mode,
       so no run covers this.
   * - ``orx_ch_cfg.sv:149``, ``code_busy`` set again after every cycle in
       ``u_chan3``
     - Equivalent at the top. It only adds ``cfg_ack`` pulses while
       ``stat_running`` is low, and the top never has an access open then:
       accesses get error 3 outside RUN, STARTING and STARTED, and a STOP
       waits for the handshake to be idle.
   * - ``orx_ch_cfg.sv:84``, ``cfg_en`` inverted for ``access_addr`` in
       ``u_chan2``
     - Equivalent at the top. ``access_addr`` then follows ``cfg_addr`` in
       every cycle without ``cfg_en``, and ``orx_cfg_cdc`` sets the address
       at least two clk_adc edges before ``cfg_en``, so the register already
       holds it when the access is taken. The partition's own testbench,
       which can change the address with ``cfg_en``, would see it.

Partition mutants at a release
------------------------------

A release counts the main bench only (``[[extra_bench]]`` "counts for both
checks, but not at a release"). ``--release`` refuses ``--only``, so we
measured with a copy of ``signoff/orx_channel.toml`` without its extra bench,
kept in the build folder, and ``--only bench,mutants``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Commit
     - All modules
     - Control logic
   * - main bench alone
     - f5adea7
     - 24 of 30 (80%)
     - 19 of 20
   * - main bench alone
     - e7223ec
     - 25 of 30 (83.3%)
     - 19 of 20

``test=test_mode`` now starts channel 0 with its pairs on clk_scan, resets
the block in the cycle of the integration end strobe and reads STATUS,
SEARCH_BIN and SEARCH_VALUE back at their reset values. That catches
``u_code_gen.int_end`` without a reset, which only the partition's own
testbench caught before. The five survivors cannot be caught by a check at
the top that follows the specification:

* ``orx_ch_integ.sv:225``, ``read_issue`` stuck at 1 in the RAM enable, adds
  RAM reads whose data nothing takes, as the partition's fourth run found.
* ``orx_ch_loop_filter.sv:128``, the upper clamp of the sum picked at the
  integrator's lower limit, never acts. That limit is reached only with a
  negative error, whose kick is then not positive, so the sum stays below
  2^31.
* ``orx_ch_dc_agc.sv:35``, the DC clamp at zero, never acts, because
  ``D + 4 * (e0 + e1)`` is at least ``D - 8 * (D >> 10)``.
* ``orx_ch_cfg.sv:109``, ``cfg_ack`` without a reset, shows only on the
  partition's own ``cfg_ack``. At the top the clk_adc half of the handshake
  is reset by the same ``rst_n`` and ignores ``cfg_ack`` while idle, and a
  running clock clears the stale bit at its first edge.
* ``orx_ch_dump.sv:48``, ``~stopped`` stuck at 1, retains the integration
  whose last interpolant falls in the cycle of ``start_stop``. Seen from the
  top, that is the same as a stop pulse one clk_adc cycle later, and the
  specification does not fix the cycle in which a STOP reaches the channel.
  The partition's testbench, which drives ``start_stop`` itself, catches it.

The top bench alone therefore stops at 25 of 30 on this draw, against the 26
that a release needs. A release of the partition needs either its own
testbench counted, or a stop latency stated in the specification that a top
check can hold the channel to.

The figures come from these runs, with ``orx_channel_main.toml`` the copy
without ``[[extra_bench]]`` (``name = "orx_channel"`` added)::

    signoff run build/orx_channel_main.toml --only bench,mutants -j 3
    signoff run signoff/montijo_orx.toml --only lock,design,bench,mutants -j 3

The top run at e7223ec caught 28 of 30 over all modules (93.3%) and 17 of 20
in control logic (85%), with the five equivalent survivors above. The bench
took 19.6 s of RTL simulation over its eleven runs.

On a second draw (``--seed 2``) the main bench alone caught 26 of 30
(86.7%) and 19 of 20. Its survivors show where the top bench stays thin: bin
sums above 2^24 (a carry bit of the bin adder and bit 24 of the RAM write
data), the increment picked at the integrator's upper limit, the dump
output register without a reset, and the search flag loaded outside a shadow
load. A dwell long enough for a bin to pass 2^24 takes about 256
integrations, which no run can afford.


The partition's draw at 1768d08
-------------------------------

The draw follows the RTL, and at 1768d08 two of the five survivors above
(``orx_ch_loop_filter.sv:128`` and ``orx_ch_dc_agc.sv:35``) are no longer
drawn. With the copy of ``signoff/orx_channel.toml`` without its extra bench,
``signoff run ... --only bench,mutants -j 3`` gave:

.. list-table::
   :header-rows: 1

   * - Bench
     - Commit
     - All modules
     - Control logic
   * - main bench alone
     - 1768d08
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)

The survivors are ``orx_ch_integ.sv:225`` (``read_issue`` stuck at 1),
``orx_ch_cfg.sv:109`` (``cfg_ack`` without a reset), ``orx_ch_dump.sv:48``
(``~stopped`` stuck at 1), ``orx_ch_loop_filter.sv:66`` (``integral_low``
stuck at 0) and, in control logic, ``orx_ch_cfg.sv:169`` (``access_en``
stuck at 1). The bar of 85% is met with one mutant to spare, so a later draw
can fall below it.

We tried a monitor of the partition's ``start_stop`` and ``stat_int_toggle``
ports in the top bench, with a directed part of ``test=stop_cases`` that aims
stops of one channel at its integration ends (they landed 2 cycles before to
1 cycle after). On the mutant ``orx_ch_dump.sv:48`` it reported::

    ERROR 361717.371 ns: channel 2: stat_int_toggle changed in cycle 40371, so the integration ending in cycle 40370 was retained after start_stop in cycle 40369
    BENCH FAIL (2 errors, 0 of them in dump records)

and with it the main bench caught 27 of 30. It is not in the bench, because
sign-off's design check refuses a bench that names anything inside the
design (``bench/inside``), partition ports included. The mutant's extra dump
never reaches a record (the stop marker goes first and the FIFO reset drops
the late dump), so from the block's ports it stays invisible, as argued above.


Stop latency held at the top
----------------------------

The interface note now fixes the cycle in which a STOP reaches the channel
(Stop latency). A STOP taken at clk_core edge k toggles the stop request at
edge k+2, ``start_stop`` is high from the third clk_adcN edge after that, and
the fourth ends the retention. The top testbench holds every STOP to a
started channel to that edge, and ``test=reset_alone`` ends with a STOP aimed
at channel 0, searching with its loop open, so that an integration changes
``stat_int_toggle`` one clk_adc0 edge after the retention edge.

With ``~stopped`` stuck at 1 in ``orx_ch_dump.sv:48`` that integration is
retained. Its end starts the bin update, which holds the integration RAM
busy, so the stop marker waits and the late dump goes out ahead of it. In
track mode the marker goes first and the FIFO reset drops the late dump,
which is why the mutant stayed invisible in the runs above. In the first
draw below it is mutant 33, caught by ``test=reset_alone``::

    ERROR 263108.662 ns: channel 0: integration with tag 6911 dumped after the STOP, its stat_int_toggle changing 1 clk_adc edges after the retention edge
    BENCH FAIL (1 errors, 0 of them in dump records)

The main bench alone, with the copy of ``signoff/orx_channel.toml`` without
``[[extra_bench]]`` (``name = "orx_channel"`` added, kept outside the
repository), at 87b021b:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - current
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - ``orx_ch_integ.sv:225``, ``orx_ch_cfg.sv:109``,
       ``orx_ch_loop_filter.sv:66``; control ``orx_ch_cfg.sv:169``
   * - ``--seed 2``
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - ``orx_ch_prefix_adder.sv:27``, ``orx_ch_integ.sv:160``,
       ``orx_ch_loop_filter.sv:128``, ``orx_ch_dump.sv:172``; control
       ``orx_ch_dump.sv:96``

The first row's survivors are the ones listed for 1768d08 less
``orx_ch_dump.sv:48``. The second draw does not hold that mutant, and its
survivors are the five that the second draw at e7223ec left: a carry of the
bin adder and bit 24 of the RAM write data (bin sums above 2^24), the
increment picked at the integrator's upper limit, the dump output register
without a reset and the search flag loaded outside a shadow load. Both draws
clear 85% and 70%. The figures come from::

    signoff run orx_channel_main.toml --only bench,mutants -j 2
    signoff run orx_channel_main.toml --only bench,mutants --seed 2 -j 2

with ``orx_channel_main.toml`` the copy described above. Measured one after
the other on the shared machine, the twelve runs took 9.7 to 9.8 s of RTL
simulation at 8bfa950 and 9.8 to 12.4 s at 87b021b, for 2,268 and 2,345 us
of simulated time, against the 40 s that sign-off allows.

The top's own draw at 87b021b (``signoff run signoff/montijo_orx.toml --only
bench,mutants -j 2``) is unchanged: 28 of 30 (93.3%) and 17 of 20 (85%), with
the five survivors of the fourth top run that are listed above as equivalent
(``orx_sync.sv:13``, ``orx_reset_sync.sv:12``, ``orx_chan_ctrl.sv:199``,
``orx_ch_cfg.sv:149`` and ``orx_ch_cfg.sv:84``). The exact restart edge does
not reach ``orx_chan_ctrl.sv:199``, because ``running_dropped`` is set again
long before any restart that the bench makes.

Release draw after the CODE_DATA change
---------------------------------------

The CODE_DATA change (d0bd341) moved the partition's draw. ``signoff run
--release`` on ``c14b``'s partition (f3c4159) counted the main testbench
alone at 25 of 30 (83.3%, bar 85%) and 18 of 20 control mutants (90%)::

    FAIL  mutants      1 of 2 items passed, 8524 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
            note: survivor 1 (all): rtl/orx_ch_integ.sv:225: u_integ.read_issue stuck at 1 in 'read_issue | write_issue', in the logic of u_integ.ram_enable
            note: survivor 5 (all): rtl/orx_ch_loop_filter.sv:128: '|sum[43:31]' stuck at 0 as the condition of 'return INCREMENT_MAX[30:0];', in the logic of u_loop_filter.increment_low
            note: survivor 10 (all): rtl/orx_ch_dc_agc.sv:35: u_dc_agc.dc_sum[21] stuck at 0 as the condition of 'dc_estimate_next = '0;', in the logic of u_dc_agc.dc_estimate_next
            note: survivor 20 (all): rtl/orx_ch_cfg.sv:126: u_cfg.cfg_ack is never reset
            note: survivor 32 (all): rtl/orx_ch_loop_filter.sv:66: u_loop_filter.integral_low stuck at 0
            note: survivor 95 (control): rtl/orx_ch_cfg.sv:210: u_cfg.access_en stuck at 1 in 'access_en & access_we', in the logic of u_cfg.config_write
            note: survivor 110 (control): rtl/orx_ch_dc_agc.sv:157: bit 8 of 'gain + 10'd1' stuck at 0, in the logic of u_dc_agc.gain (Yosys's $add, pin Y, bit 8 of 10)

Two steps were added to ``test=search`` on channel 0, beside the writes
while channel 2 tracks. Both are judged by the model's dump comparison.

* The AGC gain is loaded at 250 with the AGC off and then climbs past 255
  with the AGC level at its top. This catches mutant 110.
* NCO_INC is raised until the integrator is below -262,144, and LOOP_GAIN
  ki 31 then drives it to its lower limit of -2**31, where the increment is
  0 and the NCO stands. The loop is then turned off, the gains and NCO_INC
  are restored and the loop is turned on again. This catches mutant 32,
  whose integrator wraps instead and leaves the NCO running.

The second step first failed on the unmutated RTL. A cycle trace of the
loop filter against the model showed that the writes had landed one
clk_adc0 edge after the pair that the testbench gave the model. The
interface gives the landing edge for a handshake that is idle, and these
writes came about 120 ns apart, so each found the previous handshake still
releasing and raised its request a core cycle late. The RTL and the model
agreed once the pairs were matched (integrator -2**31 and increment 0 from
the same pair). ``write_landing`` now waits for the previous write's
handshake to release before it takes the port. The writes while tracking
were 300 ns or more apart and were not affected.

The other survivors were judged by reading the RTL, not by a proof.

* Mutant 5 needs the integrator's lower clamp together with a sum at or
  above 2**31. The lower clamp needs a negative error, whose kick is
  negative too, so the sum stays below 2**31.
* Mutant 10 needs a negative DC sum, and ``D + 4 (e0 + e1)`` is never below
  ``D - 8 floor(D / 1024)``.
* Mutant 1 adds integration RAM reads whose data no register loads.
* Mutant 20 leaves ``cfg_ack`` unknown until the first clk_adc edge after
  reset, and the top's handshake, reset with it, reads it only in an
  access.
* Mutant 95 writes the held data into the same register again.

The step on the lower clamp catches mutant 32 only while the wrapped
integrator leaves the NCO running, which holds for this seed.

With both steps (182c5a4), ``signoff run signoff/orx_channel.toml --only
lock,design,bench,coverage,mutants`` gives::

    PASS  mutants      2 of 2 items passed, 1757 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The survivors left are mutants 1, 5 and 10 of the main draw and 95 of the
control draw. The release run of the partition on the build ``c15a``
repeats the count.

In the build ``c16a`` (bc3a4d6, with the time base step in
``test=cmd_errors``), the partition's ``signoff run --release`` proves
mutant 5 equivalent, which the reading above expected, and counts 27 of 30
by the main testbench alone (90%) and 19 of 20 control mutants (95%)::

    mutants all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
    mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The survivors are mutants 1, 10 and 20 of the main draw and 95 of the
control draw, each judged as above.
