Montijo-ORX specification
=========================

Montijo-ORX is a four-channel optical ranging correlator receiver in IHP SG13G2.
Each channel takes two 10-bit photodetector samples per 120 MHz sample clock,
recovers the chip timing of its partner's ranging code, correlates against a
16,384-chip code held in its own RAM and dumps ``N_CORR`` correlations at the end
of every integration. The top parses command packets, stops and restarts
channels, moves dumps to the 100 MHz core clock, tags them with a 48-bit
satellite time and streams 64-bit records.

The ports, registers, command packets and records are given in
:doc:`interface`. The floorplan and clocking are in :doc:`floorplan`, and the
ADC sequencer contract and chip hookup in :doc:`integration`.

Structure
---------

The block holds four copies of the channel partition ``orx_channel``
(``u_chan0`` to ``u_chan3``, channel 0 northmost) and the top logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``orx_ch_sample_in``
     - clk_adc
     - port register, valid pair counter
   * - ``orx_ch_dc_agc``
     - clk_adc
     - DC removal, gain, 4-bit quantizer, level detector
   * - ``orx_ch_nco``
     - clk_adc
     - 32-bit chip phase accumulator
   * - ``orx_ch_interp``
     - clk_adc
     - linear interpolator at the NCO crossings
   * - ``orx_ch_ted``
     - clk_adc
     - early-late (Gardner) timing error detector
   * - ``orx_ch_loop_filter``
     - clk_adc
     - proportional-integral filter, NCO increment
   * - ``orx_ch_code_gen``
     - clk_adc
     - code RAM (512x32), replica pointer, code window
   * - ``orx_ch_corr_bank``
     - clk_adc
     - ``N_CORR`` correlators (``orx_ch_correlator``) and shadow registers
   * - ``orx_ch_dll``
     - clk_adc
     - peak search, early/prompt/late selection, re-centring slip
   * - ``orx_ch_integ``
     - clk_adc
     - search bins in the integration RAM (512x64), dwell peak
   * - ``orx_ch_dump``
     - clk_adc
     - dump words and the stop marker on ``dump_*``
   * - ``orx_ch_cfg``
     - clk_adc
     - channel registers and RAM access over ``cfg_*``
   * - ``orx_ch_reset``
     - clk_adc
     - reset synchronizers, 16-cycle restart hold
   * - ``orx_cmd_parser``, ``orx_regs``
     - clk_core
     - command packets, top registers, responses
   * - ``orx_chan_ctrl`` (x4)
     - clk_core
     - stop, restart and start sequence, ``chan_idle``
   * - ``orx_cfg_cdc`` (x4)
     - clk_core, clk_adcN
     - one register access at a time into the channel
   * - ``orx_dump_fifo`` (x4)
     - clk_adcN to clk_core
     - 16 x 33-bit asynchronous FIFO
   * - ``orx_word_buffer`` (x4)
     - clk_core
     - two-word buffer between each FIFO and the formatter
   * - ``orx_time_tag`` (x4)
     - clk_adcN to clk_core
     - time base latched at each retained integration end
   * - ``orx_timebase``
     - clk_core
     - 48-bit satellite time, counted in three 16-bit parts with registered carries
   * - ``orx_meas_fmt``
     - clk_core
     - records from dumps, responses and events
   * - ``orx_meas_buf``
     - clk_core
     - 512-record circular buffer (512x64 RAM)
   * - ``orx_out_stream``
     - clk_core
     - records as two beats on ``m_axis_meas``

Channel processing
------------------

Numbers and notation
~~~~~~~~~~~~~~~~~~~~

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift, which
rounds toward minus infinity. ``sat(lo, hi, x)`` clamps ``x`` to the range.
Products and sums are formed at full width before any shift, clamp or
truncation.

A *pair* is the two samples that ``smp_data`` carries in one clk_adc cycle,
``s0 = smp_data[9:0]`` (earlier) and ``s1 = smp_data[19:10]``, both unsigned.
We number clk_adc cycles by the cycle in which a pair is captured by the port
register, so "pair c" is the pair in the port register in cycle c. A pair is
valid when ``smp_valid`` was high with it. Every state of the channel below
advances only on valid pairs, so a cycle without a valid pair changes nothing
except where a delay is stated in cycles. A channel that has seen no valid pair
since its reset is exactly in its reset state, whatever its clock did.

Pair number
~~~~~~~~~~~

The pair number counts valid pairs since the channel left reset, from 0, in 32
bits with wrap-around. The sample tag of a dump is the pair number of the pair
that produced the integration's last accumulated interpolant. The latency from
the port to the tag is therefore fixed by construction and is the same after a
restart.

DC removal
~~~~~~~~~~

The DC estimate ``D`` is a 20-bit unsigned register, reset to ``512 * 1024``.
For each valid pair, with ``dc = D >> 10``::

    e0 = s0 - dc
    e1 = s1 - dc
    D  = sat(0, 2**20 - 1, D + 4 * (e0 + e1))

The next valid pair uses the updated ``D``.

Gain and quantizer
~~~~~~~~~~~~~~~~~~

The gain ``G`` is 10 bits unsigned, reset to 64. For each sample::

    q = sat(-8, 7, (e * G) >>> 12)

The level detector counts, over windows of 256 valid pairs, the samples with
``q >= 6`` or ``q <= -6``, giving ``B`` from 0 to 512. Windows start at the
first valid pair after reset. At the end of each window, with the AGC enabled
(``CTRL.agc_en``), ``G`` becomes ``max(G - 1, 1)`` if ``B > AGC_LEVEL.high``,
else ``min(G + 1, 1023)`` if ``B < AGC_LEVEL.low``, else stays. A window
completed by pair c changes the gain for pairs c+2 and later (in cycles). With
the AGC disabled, ``G`` equals ``AGC_GAIN`` in every cycle.

NCO
~~~

The phase accumulator ``P`` is 32 bits unsigned, in units of 2^-32 chip, reset
to 0. Each valid pair advances it once::

    P_old = P
    P     = P + I            (mod 2**32)

``I`` is the increment from the loop filter below, always from 0 to 2^31 - 1,
so ``P`` crosses at most one multiple of 2^31 per pair. A crossing
(``P[31] != P_old[31]``) produces one interpolant for that pair: an *on-time*
interpolant when ``P`` wrapped (``P[31] == 0``), a *half* interpolant otherwise.
Once the loop is locked, on-time interpolants sit at chip centres and half
interpolants at chip edges.
The programmed chip rate is at most 50 Mchip/s, so interpolants arrive at most
once per cycle.

Interpolator
~~~~~~~~~~~~

``r = P[30:0]`` is how far the pair's later sample lies past the crossing.
The interpolation fraction is::

    f = min(31, (r[30:15] * MU_RECIP) >> 20)

``MU_RECIP`` is written by software as ``floor(2**40 / NCO_INC)``. With ``q0``
and ``q1`` the quantized samples of this pair and ``qp`` the later sample of
the previous valid pair (0 after reset)::

    y = 16 * q1 + (q0 - q1) * f              when f < 16
    y = 16 * q0 + (qp - q0) * (f - 16)       when f >= 16

``y`` is the interpolant, a signed value scaled by 16. ``f`` is carried with
the interpolant into the dump.

Timing error detector
~~~~~~~~~~~~~~~~~~~~~

The detector keeps the last half interpolant ``yh`` and the last on-time
interpolant ``yo``, both reset to 0. A half interpolant sets ``yh = y``. An
on-time interpolant produces one error and then sets ``yo = y``::

    err = (yh * (y - yo)) >>> 4

Loop filter
~~~~~~~~~~~

With the loop enabled (``CTRL.loop_en``), each error updates the integrator
``A`` (32 bits signed, reset 0)::

    A = sat(-2**31, 2**31 - 1, A + (err <<< LOOP_GAIN.ki))

The increment is::

    I = sat(0, 2**31 - 1, NCO_INC + A + kick)

where ``kick`` is ``err <<< LOOP_GAIN.kp`` for the one NCO step that the error
reaches and 0 otherwise. An error from the on-time interpolant of pair c reaches
the NCO step of pair c+5 (in cycles). Its change to ``A`` holds from that step
on, and ``kick`` applies to that step alone, so it is lost if pair c+5 is not
valid. With the loop disabled, ``A`` is held at 0 and ``I`` is
``sat(0, 2**31 - 1, NCO_INC)``. The gains are taken with the error as it is
formed (stage 5), so a write to LOOP_GAIN applies to the errors formed after
it.

The loop is closed in hardware as follows. Each stage is a register that holds
pair c in cycle c+k, and a change of any stage's timing changes the figures
above.

.. list-table::
   :header-rows: 1

   * - k
     - Register
   * - 0
     - port register, pair number
   * - 1
     - DC removal
   * - 2
     - gain, quantizer, NCO phase ``P``
   * - 3
     - crossing, interpolation fraction
   * - 4
     - interpolant
   * - 5
     - timing error, error shifted by the gains' upper bits, correlators
   * - 6
     - loop filter (``A`` and ``I``), shadow registers, ``stat_int_toggle``

The NCO step of pair c+5 is computed in cycle c+6 from the new ``I``, and the
interpolator uses that phase in cycle c+7. A pair at the port register thus
reaches the interpolator phase that it corrects 7 cycles later, inside the
budget of 9. The accumulator closes in one cycle.

Replica and correlators
~~~~~~~~~~~~~~~~~~~~~~~

The code is 16,384 chips; chip ``k`` is bit ``k mod 32`` of code RAM word
``k / 32``, and a 1 chip is a high light level. The replica index ``u`` counts
half-chips modulo 32,768 and names the replica value
``c(u) = code[u >> 1] ? +1 : -1``.

Correlation runs only after a start (``start_go``). The first interpolant of a
pair that enters the port register two or more cycles after ``start_go`` has
``u`` equal to ``CODE_AID``, and each further interpolant, on-time or half,
adds 1 to ``u``.

Integrations follow each other without a gap in interpolants. Each starts with
a guard of 64 interpolants, in which no correlator adds, and then accumulates
``2 * (L + 1)`` interpolants, where ``L = max(INT_LEN, 255)`` is read at the
first interpolant of the integration. For each accumulated interpolant,
correlator ``j`` (0 to ``N_CORR - 1``) adds::

    C[j] = C[j] + y * c(u + j - N_CORR/2)

``C[j]`` is 24 bits and wraps. The first accumulated interpolant of an
integration replaces ``C[j]`` instead of adding to it. Correlator ``N_CORR/2``
is the prompt, and ``N_CORR/2 - 1`` and ``N_CORR/2 + 1`` the early and late.

The guard gives the peak search, the slip and the search-bin update time to
finish with the correlators frozen, so their results never depend on clock
ratios or on back-pressure.

Measurement
~~~~~~~~~~~

At the end of integration ``i`` (its last accumulated interpolant, with index
``u_end``, fraction ``f_end`` and pair number ``tag``) the channel forms:

* ``p``, the index of the largest ``C[j]`` (signed), the lowest index on a tie;
* ``valid``, true when ``C[p] >= VALID_THR``, both read as signed 24-bit
  numbers;
* the code phase ``phi = (u_end + p - N_CORR/2) mod 32768``, the half-chip index
  of the received code at the tagged interpolant.

The slip ``S`` moves the replica. In track mode ``S = p - N_CORR/2``, which
centres the prompt on the peak. In search mode ``S = N_CORR`` at the end of a
dwell and 0 otherwise. The slip applies to the next integration, whose first
accumulated interpolant has::

    u = u_end + 64 + 1 + S       (mod 32768)

The first integration after a start is measured from the aid, so its
measurement is valid whenever the received code lies within the window, which
runs from 6 chips early to 5.5 chips late of the prompt at ``N_CORR = 24``.

Search bins
~~~~~~~~~~~

In search mode a dwell is ``DWELL + 1`` integrations. The integration RAM holds
1,024 bins of 32 bits, two per word (bin ``2w`` in bits 31:0 of word ``w``).
The dwell's bins are ``b(j) = (base + j) mod 1024``, with ``base`` reset to 0 and
advanced by ``N_CORR`` (mod 1024) after each dwell. At the end of each
integration of the dwell::

    bin[b(j)] = |C[j]|                    first integration of the dwell
    bin[b(j)] = bin[b(j)] + |C[j]|        later ones (32-bit wrap)

At the end of the dwell the channel reports the largest of the dwell's
``N_CORR`` new bin values (unsigned) and its bin index, the one with the
lowest ``j`` on a tie. Since
``N_CORR`` is even, ``base`` is always even and each pair of bins is one RAM
word. The RAM needs no clearing, because the first integration of a dwell
overwrites its bins. In track mode the integration RAM is idle.

An integration that ends in track mode ends the dwell, so the next search
integration starts a new dwell at the same ``base``. A dwell ends at the first
integration end at which it has done ``DWELL + 1`` or more integrations, so
lowering DWELL below that count ends it at the next integration end.

Dumps
~~~~~

At the end of an integration its correlations are copied into the shadow
registers when the previous dump has been sent completely. Otherwise the new
integration is discarded: it gets no dump and no time-tag strobe, and the next
dump that is sent carries the overrun flag. The peak search, the slip and the
search bins use the correlators during the guard, so a discarded integration
still moves the replica and still adds to the bins exactly as a retained one.

A retained integration toggles ``stat_int_toggle`` and is sent as ``5 +
N_CORR`` words on ``dump_*`` once its peak search (and, at a dwell end, the
bin update) is done. The words are listed in :doc:`interface`. The toggle
is a stage-6 register, so it has its new value in cycle c+6, where c is the
tagged pair.

With ``m_axis_meas_tready`` high, no integration is discarded at the rated
clocks for chip rates up to 50 Mchip/s and INT_LEN of 255 or more.

Stop
~~~~

A ``start_stop`` pulse ends correlation. An integration that ends in the same
cycle is still retained and dumped, and none after it is.
The code generator stops reading and the code RAM enable goes low at once, in
clk_adc, so that the channel reset that follows never lands on an enabled RAM
cycle. When the dump in progress has been sent and the integration RAM is idle,
the channel sends the one-word stop marker.

Reset
~~~~~

``orx_ch_reset`` synchronizes ``rst_n`` and ``chan_rst_n`` in clk_adc. The
channel reset (from either) holds everything except the configuration
registers, ``CODE_ADDR``, ``BIN_ADDR`` and the RAM contents. After
``chan_rst_n`` rises the release passes the two synchronizer stages and 16
more cycles of clk_adc, so the channel leaves reset at the 18th clk_adc edge
and raises ``stat_running`` one edge later. The configuration registers are on
``rst_n`` alone and keep their values through a stop. While the channel is in
reset the port register captures nothing, the RAM enables are low and
``dump_valid`` is low. In test mode both synchronizers pass their raw inputs.

Top behaviour
-------------

Commands
~~~~~~~~

The parser takes one packet at a time from ``s_axis_cmd``. Register accesses to
a channel go through that channel's ``orx_cfg_cdc``, one at a time, and the
parser waits for each to finish. A register access to a channel is accepted
only while the channel is running and no stop is pending (states RUN,
STARTING and STARTED below); otherwise it gets error 3 and nothing is written. A read
produces one response record per register.

Channel control
~~~~~~~~~~~~~~~

Each ``orx_chan_ctrl`` has a run bit, which sets after ``rst_n``, and drives
``chan_rst_n = rst_n & (run | test_mode)``.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Run bit
     - ``chan_idle``
     - Left by
   * - RUN
     - 0
     - 1
     - 0
     - START: to STARTING. STOP: to STOPPING
   * - STARTING
     - 1
     - 1
     - 0
     - start pulse sent: to STARTED. START time out of range: to RUN
   * - STARTED
     - 2
     - 1
     - 0
     - STOP: to STOPPING
   * - STOPPING
     - 3
     - 1
     - 0
     - stop marker consumed: to STOPPED
   * - STOPPED
     - 4
     - 0
     - 1
     - START: to RESTART_WAIT
   * - RESTART_WAIT
     - 5
     - 0
     - 1
     - minimum idle time over: to RESTARTING. STOP: to STOPPED
   * - RESTARTING
     - 6
     - 1
     - 0
     - ``stat_running`` seen: to STARTING. STOP: to STOPPED

The states after ``rst_n`` are RUN once ``stat_running`` has been seen, and
RESTARTING before that (code 6 with the run bit set and ``chan_idle`` low).

* A STOP in RUN or STARTED waits until the channel's configuration handshake
  is idle, then sends a stop request into clk_adcN (``start_stop``). Register
  accesses to the channel are refused from the moment the STOP is accepted.
  In the core cycle after the formatter consumes the channel's stop marker,
  the run bit clears, ``chan_idle`` rises, the dump FIFO's write side is held in reset, its read
  side, the word buffer and the time-tag queue are held cleared, and an event
  record (stopped) is written.
* A STOP in RESTART_WAIT or RESTARTING cancels the restart: the run bit clears
  (or stays clear), ``chan_idle`` rises, and the stopped event is written. No
  request is sent, because the channel has no clock that can be relied on and
  its FIFO is empty.
* ``chan_idle`` stays high at least ``MIN_IDLE`` core cycles. A START that
  comes earlier waits in RESTART_WAIT.
* In RESTARTING the run bit is set and ``chan_idle`` low. When the clock
  returns the partition counts 16 cycles and raises ``stat_running``. Once it
  is seen in clk_core, the FIFO, its word buffer and the time-tag queue leave reset and the start
  sequence below runs. The first valid measurement record after a restart
  leaves ``m_axis_meas`` within two integration periods of the first edge of
  the returned clk_adcN.
* STOP in STOPPED or STOPPING, and START in STARTING, STARTED or STOPPING, get
  error 5 and change nothing.
* A STOP in STARTING waits, with ``s_axis_cmd_tready`` low, until the start
  sequence ends, and then applies.
* A START in RESTART_WAIT or RESTARTING replaces the time ``Ts``, the phase
  ``phi_s`` and the rate ``R`` of the START that is waiting, without an
  error.

Start sequence
~~~~~~~~~~~~~~

A START carries a time ``Ts``, the code phase ``phi_s`` expected at ``Ts`` (in
units of 2^-16 half-chip, 31 bits) and the code rate ``R`` (unsigned, in
2^-24 half-chips per core cycle). The channel does not wait for ``Ts``. The
controller first claims the configuration handshake, then asks the start
calculation, which the four controllers share (lowest channel first, 18 core
cycles each). In the cycle in which it takes the request it picks
``t0 = T + 64``, where ``T`` is the time base in that cycle, and computes::

    delta = t0 - Ts                        (signed)
    phi0  = phi_s + ((delta * R) >>> 8)    (mod 2**31)

If ``|delta| >= 2**24`` the START gets error 4 and the channel goes back to
RUN. Otherwise the controller writes ``CODE_AID = phi0[30:16]`` through the
configuration handshake, and 64 core cycles after it took ``T`` (when the time
base equals ``t0``, unless a LOAD_TIME came in between) it sends the start pulse
into clk_adcN and writes an event record (started, with the time base in that
cycle). If the CODE_AID write has not completed by then, the pulse waits for
it.
The pulse reaches ``start_go`` through the slice's synchronizer, at the
cycle given in :doc:`interface` (Records), and the software allows for that
latency in ``phi_s``.

Dump path and time tags
~~~~~~~~~~~~~~~~~~~~~~~

Each channel's dump words cross in ``orx_dump_fifo`` with their last flag
and pass through a two-word ``orx_word_buffer`` beside the formatter, whose
ready to the FIFO is decoded from its count register alone. The buffer is
cleared with the FIFO's read side.
``orx_time_tag`` synchronizes ``stat_int_toggle`` with two flops; in the core
cycle in which the synchronized toggle differs from its previous value it
pushes the time base into a two-entry queue. The formatter pops one tag with
each dump header. The time tag of a dump is therefore the time base of the
second or third core clock edge after the toggle changes.

The formatter serves five sources in round robin: the four FIFOs and a
response queue, which is the record registers of the four controllers (in
channel order) and of the parser (last). Each turn takes a whole dump from a
channel, or one record from the queue, and writes the
records listed in :doc:`interface` into the measurement buffer. A stopped
channel's FIFO is skipped. Records of one channel, and responses, keep their
order. Records of different sources interleave in any order.

The measurement buffer holds 512 records. When it is full the formatter
stalls, the FIFOs fill, and the channels discard integrations (overrun). The
parser stalls, with ``s_axis_cmd_tready`` low, only when it has a record to
post while its record register is still full, and a START or STOP also waits
for its controller's record register.

Resets
------

``rst_n`` asserts asynchronously in every domain and is released through a
synchronizer in each: clk_core, the four top clk_adcN slices and each
partition. A global reset returns every register, both time bases and every
queue to its reset value. It keeps the RAM contents, which nothing reads before
they are written again, except the code RAM, which software reloads.

A channel's own reset comes only from the stop and restart sequence above. It
resets the channel partition except its configuration registers, and the
channel's FIFO, word buffer and time-tag queue. The other channels and the top are not
touched.

No port accepts a transfer while the logic behind it is in reset:

* ``s_axis_cmd_tready`` is low while clk_core is in reset;
* ``m_axis_meas_tvalid`` is low while clk_core is in reset;
* samples are dropped while their channel is in reset;
* any access to a channel that is stopping, stopped or restarting gets error 3.

Clock stop
----------

A stopped channel has no clock. Every path between domains is a bounded
crossing (7.0 ns), and every top register that the channel's clock drives is
either in reset or idle while it is stopped (the receive half of the
configuration handshake and the slice's reset synchronizer are idle), so a
stopped clock needs no timing mode of its own.
Reset holds every RAM enable low, so a runt pulse of a stopping clock writes
nothing.

Clock gating
------------

A register group of 8 flops or more whose load condition is true in under a
quarter of the workload's cycles sits behind a clock gate (``orx_clk_gate``).
The gate's enable is the condition that loads the group, formed in the same
cycle from registers of the same clock and from the handshake inputs that
the group takes its data from (``s_axis_cmd_tvalid``, a partition's
``cfg_en``), so a gated register loads at the same edge as an ungated one
would. The path from such an input to its gate is timed as a clock gating
check. Where one gate serves registers with different
conditions, its enable is their OR and each register keeps its own
condition. The function at every port is the same cycle for cycle as without
the gates. A register that loads in every cycle, such as a RAM address, is
never gated on a narrower condition.

* The RAM output registers are the exception to that rule. They loaded in
  every cycle, but the RAM holds its output until the next read, every read
  sets exactly one bit of a read pipeline and every user reads the register
  one stage later. They therefore load only at the edge after a read: the
  code RAM's and the integration RAM's registers take their enables from
  the second stages of their read pipelines, and the measurement buffer's
  from its read-in-flight flag.
* The stream's output record loads only when a record is taken. While none
  waits, the measurement buffer's output still holds the record just taken,
  so ``m_axis_meas_tdata`` is the same in every cycle as before.
* Synchronizer flops are never gated. Gated registers keep their
  asynchronous resets, so a reset needs no clock edge through a gate.
* The configuration port registers and ``cfg_rdata`` of a partition, and
  ``adc_rdata`` in the top's slice, are on the global reset only. Their
  enables are low while the channel is stopped, because a stop waits for an
  idle configuration handshake and later accesses are refused, and a gate
  with a low enable passes no runt pulse of the stopping clock.
* ``scan_en`` opens every gate, so every register shifts in scan shift.
  Capture in test mode uses the functional enables.
* The sample-rate pipeline (pair number, DC removal, quantizer, interpolator
  and their time tags, NCO, loop filter) loads on nearly every cycle and is
  not gated.
* The start calculation's offset registers (``multiplicand``,
  ``delta_high``) load in few cycles but stay on the free clock. Their path
  is the longest of clk_core and needs a later clock pin of its own, which a
  branch behind the calculation's gate could not give.

Typical settings
----------------

The testbench tracks a 50 Mchip/s code (4.8 samples per chip) with a frequency
offset of tens of ppm with these settings, and every integration of its
``test=workload`` run is valid and matches the reference model.

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Note
   * - CTRL
     - 0x3 (track), 0x7 (search)
     - loop and AGC on
   * - NCO_INC
     - 0x6AAA_AAAB
     - 50 / 120 chip per pair
   * - MU_RECIP
     - 614
     - ``floor(2**40 / NCO_INC)``
   * - LOOP_GAIN
     - 0x0000_060F
     - ``kp`` 15, ``ki`` 6
   * - AGC_LEVEL
     - 0x0080_0010
     - low 16, high 128
   * - VALID_THR
     - 8000
     -
   * - INT_LEN
     - 255
     - 5.76 us per integration with the guard

Sizes
-----

``N_CORR`` is 24, the module default of ``orx_channel``. The requirement allows
24 to 40 (even values only, because the search bins pair up), and we took the
value whose first synthesis came nearest the planned 17,000 cells per channel:
20,904 logic cells at 24 against 23,204 at 32 (about 290 cells per
correlator). The search rate is ``N_CORR`` half-chips per dwell.
RTL freeze
----------

The RTL is frozen from the commit that records this section. Its last changes
came from the partition's sign-off runs and the flow's timing reports
(``runs/loop-filter.rst``): the configuration access taken into registers at
the partition's port, and the loop filter's shift by the gains split over
stages 5 and 6 with carry-save sums. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Module
     - Change
     - Reason
   * - ``orx_start_calc``
     - The range check of a start time reads the offset registered in IDLE,
       in the first multiply cycle, in place of the subtraction's output.
       ``in_range`` is read only with ``done``, so nothing changes at the
       module's users.
     - The routed top of run ``start-calc`` missed setup by 0.731 ns from a
       controller's state through the channel pick, the 48-bit subtraction
       and the range check to ``in_range`` (slow corner, capacitance
       scaled as sign-off scales it).
   * - ``orx_word_buffer`` (new), ``montijo_orx``
     - A two-word buffer in clk_core sits between each dump FIFO and the
       formatter. Its ready to the FIFO comes from its count register, so a
       word reaches the formatter one core cycle later and the formatter's
       pop no longer reaches back to the FIFO in the same cycle. The buffer
       is cleared with the FIFO's read side while the channel is stopped.
       The formatter's throughput stays one word a cycle.
     - The top's sign-off run ``signoff-top-4`` missed setup by 0.280 ns
       (25 endpoints) from a FIFO output register of slice 0 through the
       formatter's marker decode and pop to the FIFO read enables and time
       tag clock gates of other slices, with about 3 ns of wire on the way
       to the formatter and back.
   * - ``orx_meas_fmt``
     - ``marker_consumed`` comes from a register, so the controller sees the
       consumed stop marker one core cycle after the formatter takes it. The
       channel's FIFO is empty behind its marker, so the extra cycle of run
       bit adds nothing to the drain.
     - The top's sign-off run ``signoff-top-5`` missed setup by 0.313 ns
       (68 endpoints) from the formatter's source register through the
       marker decode to a controller's idle counter in another slice, with
       about 2.6 ns of wire buffers across the east region.
   * - ``orx_ch_ted``
     - The error's product takes the held half-chip interpolant as the
       operand that the multiplier recodes, and the slope as the one that it
       selects. The product is the same.
     - The partition's final report on the kit's views in ``p13b-eco`` read
       -0.364 ns on the loop filter's stage 5, from ``u_ted.ontime_y``
       through the slope's subtraction, the recoding and the gain shift to
       ``step_coarse``. At synthesis the order saves 0.2 ns on that stage.
   * - ``orx_start_calc``
     - The offset registers ``multiplicand`` and ``delta_high`` are taken
       out from behind the calculation's clock gate. They load at the same
       edge as before.
     - In ``c13a`` the gate put them on a branch 0.33 ns before their
       launching register, so the ECO's late capture could not hold the
       longest clk_core path (-1.372 ns at sign-off).

The outlines are fixed with it, from the starting utilization of 53% in the
partition and 54% over the top's east region:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core origin (um)
   * - ``orx_channel``
     - 1,780.00 x 646.38
     - 1,775.04 x 638.82
     - (2.40, 3.78)
   * - ``montijo_orx``
     - 2,251.20 x 2,683.80
     - 2,246.40 x 2,676.24
     - (2.40, 3.78)
