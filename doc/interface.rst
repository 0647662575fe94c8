Montijo-ORX interface
=====================

Montijo-ORX takes command packets on ``s_axis_cmd`` and samples on four ADC
ports, and answers with 64-bit records on ``m_axis_meas``. This note gives
what software and the testbench see at those ports and at the pins of the
channel partition ``orx_channel``. The processing behind them is in
:doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_adc0`` .. ``clk_adc3``
     - in
     - 1
     - own
     - west
     - sample clock of channel N, 120 MHz, may stop
   * - ``adcN_data``
     - in
     - 20
     - clk_adcN
     - west
     - two samples, bits 9:0 first
   * - ``adcN_valid``
     - in
     - 1
     - clk_adcN
     - west
     - pair valid
   * - ``chan_idle``
     - out
     - 4
     - clk_core
     - west
     - channel N stopped, its ADC may stop its clock
   * - ``clk_core``
     - in
     - 1
     - own
     - east
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - east
     - global reset, low active
   * - ``clk_scan``
     - in
     - 1
     - own
     - east
     - scan clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - every register on ``clk_scan``, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - east
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - clk_scan
     - east
     - chains 0 to 15: partition N chain k is ``4N + k``; 16 to 19: top
       clk_adcN slices; 20: clk_core
   * - ``s_axis_cmd_tdata``
     - in
     - 32
     - clk_core
     - east
     - command words
   * - ``s_axis_cmd_tvalid``, ``s_axis_cmd_tready``, ``s_axis_cmd_tlast``
     - in, out, in
     - 1
     - clk_core
     - east
     - AXI4-Stream handshake, ``tlast`` on the last word of a packet
   * - ``m_axis_meas_tdata``
     - out
     - 32
     - clk_core
     - east
     - record beats
   * - ``m_axis_meas_tvalid``, ``m_axis_meas_tready``, ``m_axis_meas_tlast``
     - out, in, out
     - 1
     - clk_core
     - east
     - AXI4-Stream handshake, ``tlast`` on the second beat of a record

A beat moves when ``tvalid`` and ``tready`` are both high at a rising edge of
clk_core. ``m_axis_meas_tdata``, ``tlast`` and ``tvalid`` hold while
``tready`` is low. ``s_axis_cmd_tready`` is low in reset, for one cycle after
the core reset is released, and while the parser waits for a channel access,
a controller or a free record register. Each output keeps a fixed value while
the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Output
     - In reset
     - Reset that holds it
   * - ``s_axis_cmd_tready``
     - 0
     - clk_core reset, and the first cycle after it
   * - ``m_axis_meas_tvalid``, ``tlast``, ``tdata``
     - 0
     - clk_core reset
   * - ``chan_idle[N]``
     - 0
     - clk_core reset

Partition ports
---------------

``orx_channel`` has one clock, ``clk_adc``. All its ports except the resets,
``test_mode`` and the scan ports are synchronous to ``clk_adc``. The clock and
the samples enter on the west edge, everything else on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_adc``
     - in
     - 1
     - sample clock (``clk_scan`` in test mode, through the top's mux)
   * - ``smp_data``, ``smp_valid``
     - in
     - 20, 1
     - sample pair and valid
   * - ``rst_n``
     - in
     - 1
     - global reset, asynchronous
   * - ``chan_rst_n``
     - in
     - 1
     - channel reset, asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains 0 to 3, stitched by the flow
   * - ``cfg_en``
     - in
     - 1
     - one-cycle access request
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 8, 32
     - write flag, register address, write data, held until ``cfg_ack``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - one-cycle completion, read data valid with it (0 for a write)
   * - ``dump_valid``, ``dump_ready``
     - out, in
     - 1, 1
     - dump word handshake
   * - ``dump_data``, ``dump_last``
     - out
     - 32, 1
     - dump word, last word of a dump or marker
   * - ``start_go``
     - in
     - 1
     - one-cycle start pulse
   * - ``start_stop``
     - in
     - 1
     - one-cycle stop request
   * - ``stat_running``
     - out
     - 1
     - out of reset and past the 16-cycle hold
   * - ``stat_int_toggle``
     - out
     - 1
     - changes at each retained integration end

``cfg_en`` is raised for one cycle, and the next ``cfg_en`` comes only after
``cfg_ack``. The partition takes ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` into
registers in the cycle after ``cfg_en``, so they must hold until ``cfg_ack``.
With ``cfg_en`` high in cycle c, ``cfg_ack`` is high in cycle c+2 for a
register, c+3 for a CODE_DATA write and c+6 for a CODE_DATA or BIN_DATA read,
when the RAM is free. A dump word moves when ``dump_valid`` and
``dump_ready`` are both high, and ``dump_valid``, ``dump_data`` and
``dump_last`` hold while ``dump_ready`` is low.

The configuration port is on the global reset alone, and the rest of the
partition on the channel reset (either reset):

* While ``rst_n`` is low, ``cfg_ack`` is low and a ``cfg_en`` is lost. A
  master that raised it then waits for ever, so the top holds its half of
  the handshake in the same reset.
* While the channel reset holds (``stat_running`` low), the port register
  captures nothing, so samples are dropped, and ``dump_valid`` and both RAM
  enables are low. A register access still completes. A CODE_DATA or
  BIN_DATA access completes at once (``cfg_ack`` in cycle c+2, as for a
  register), reads 0, writes nothing and leaves the address register as it
  was. The code RAM enable is already low from ``start_stop`` on, so a
  CODE_DATA access made from then until the channel reset completes in the
  same way, and one still waiting for the RAM when ``start_stop`` comes
  completes in the cycle after it. An access in flight when the channel reset
  asserts completes at once and reads 0. Whether a CODE_DATA write in flight
  then is done, and whether CODE_ADDR steps, is free. The top never has one
  in flight there, because a stop waits for an idle handshake.
* After ``chan_rst_n`` (or ``rst_n``) rises, the channel synchronizer
  releases at the second ``clk_adc`` edge and the hold counts 16 more. The
  channel leaves reset at the 18th edge, and ``stat_running`` rises at the
  19th together with the first pair that the port register can capture.
  The pair number counts from that pair.

Command packets
---------------

A packet is a header word and its data words, with ``tlast`` on the last.
The parser takes one packet at a time and finishes it, channel accesses and
records included, before it accepts the next header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:26
     - channel
   * - 25
     - top (1: the top's registers; the channel field is ignored)
   * - 24
     - reserved, write 0 (not checked)
   * - 23:16
     - register address
   * - 15:0
     - count, 1 to 1024 where used

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Words
     - Action
   * - 1
     - WRITE
     - 1 + count
     - writes count registers from the address up
   * - 2
     - READ
     - 1
     - reads count registers from the address up, one response each
   * - 3
     - WRITE_FIXED
     - 1 + count
     - writes count words to the one address
   * - 4
     - READ_FIXED
     - 1
     - reads the one address count times
   * - 5
     - START
     - 5
     - ``Ts[31:0]``, ``Ts[47:32]`` (bits 15:0), ``phi_s`` (bits 30:0), ``R``
   * - 6
     - STOP
     - 1
     - stops the channel
   * - 7
     - LOAD_TIME
     - 3
     - time base low word, high word (bits 15:0)

Each data word of a write is written as it arrives, and a write gives no
record. The address of WRITE and READ steps by one per word and wraps at 8
bits. START and STOP ignore the address and count fields and take the top
flag as 0. LOAD_TIME ignores every header field but the opcode. It sets the
time base at the edge that takes its second data word, so the new value is
seen from the next cycle, and the time base then counts up by one every core
cycle.

A packet gets at most one error record. A write, START, STOP or LOAD_TIME
gets no record unless it fails. The header is checked in this order:

#. An unknown opcode (0, 8 to 15) gets error 1.
#. A register access with a count of 0 or above 1024 gets error 2.
#. A channel register access to a channel outside RUN, STARTING and STARTED
   gets error 3, and nothing is written.
#. A WRITE, WRITE_FIXED, START or LOAD_TIME with ``tlast`` on its header
   gets error 2.

In each of these cases the rest of the packet is dropped up to ``tlast``.
Later in the packet, ``tlast`` that comes early or late gets error 2:

* Words before an early ``tlast`` are written. A START or LOAD_TIME cut short
  does nothing.
* Words past the expected end are dropped up to ``tlast``. A START, STOP or
  LOAD_TIME with extra words still acts, and a READ still answers, with its
  responses ahead of its error record. A START or STOP with extra words that
  its channel's state refuses gets error 5.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Meaning
     - Written by
   * - 1
     - unknown opcode
     - parser
   * - 2
     - packet length or count
     - parser
   * - 3
     - channel not accessible (STOPPING, STOPPED, RESTART_WAIT, RESTARTING)
     - parser
   * - 4
     - START time out of range
     - channel controller, once the start calculation is done
   * - 5
     - command not allowed in the channel's state
     - parser

Channel registers
-----------------

Word addresses on ``cfg_addr`` and in the header. Fields not listed read 0
and ignore writes, an unlisted address reads 0, and a write to a read-only
register completes and changes nothing. "Global" in the reset column means
``rst_n`` alone, which the registers keep through every stop. "Channel" means
the channel reset, from ``rst_n`` or from a stop.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Reset by
     - Fields
   * - 0x00
     - CTRL
     - rw
     - 0
     - global
     - 0 ``loop_en``, 1 ``agc_en``, 2 ``search``
   * - 0x01
     - NCO_INC
     - rw
     - 0
     - global
     - 31:0 nominal increment, 2^-32 chip per pair
   * - 0x02
     - MU_RECIP
     - rw
     - 0
     - global
     - 15:0, ``floor(2**40 / NCO_INC)``
   * - 0x03
     - LOOP_GAIN
     - rw
     - 0
     - global
     - 4:0 ``kp``, 12:8 ``ki``
   * - 0x04
     - INT_LEN
     - rw
     - 255
     - global
     - 15:0 chips per integration less 1, at least 255 in effect
   * - 0x05
     - AGC_GAIN
     - rw
     - 64
     - global
     - 9:0
   * - 0x06
     - AGC_LEVEL
     - rw
     - 0x0200_0000
     - global
     - 9:0 ``low``, 25:16 ``high``
   * - 0x07
     - VALID_THR
     - rw
     - 0
     - global
     - 23:0
   * - 0x08
     - CODE_AID
     - rw
     - 0
     - global
     - 14:0 replica index at the start
   * - 0x09
     - DWELL
     - rw
     - 0
     - global
     - 7:0 integrations per dwell less 1
   * - 0x0A
     - CODE_ADDR
     - rw
     - 0
     - global
     - 8:0 code RAM word for CODE_DATA, wraps at 512
   * - 0x0B
     - CODE_DATA
     - rw
     - none (RAM)
     - never
     - code RAM word at CODE_ADDR, which each read or write then steps by 1
   * - 0x0C
     - BIN_ADDR
     - rw
     - 0
     - global
     - 9:0 bin for BIN_DATA, wraps at 1024
   * - 0x0D
     - BIN_DATA
     - ro
     - none (RAM)
     - never
     - bin at BIN_ADDR, which each read then steps by 1 (a write is ignored)
   * - 0x10
     - STATUS
     - ro
     - 0
     - channel
     - 0 ``stat_running``, 1 started, 15:8 discarded integrations
       (saturating at 255), 31:16 integration ends since the start,
       discarded ones included (wrapping)
   * - 0x11
     - SEARCH_BIN
     - ro
     - 0
     - channel
     - 9:0 bin of the last dwell peak
   * - 0x12
     - SEARCH_VALUE
     - ro
     - 0
     - channel
     - 31:0 value of the last dwell peak
   * - 0x13
     - SIZE
     - ro
     - 24
     - constant
     - 31:0 ``N_CORR``

The RAM contents survive every reset. The code RAM must still be loaded again
after ``rst_n``, as the specification requires. The "started" bit of STATUS
rises with the start and falls with ``start_stop``.

A write reaches its register at the ``clk_adc`` edge that completes the
access. The channel logic sees the old value in that cycle and the new one
from the next. Each field is taken by the channel at the point below, so a
write applies from there on.

.. list-table::
   :header-rows: 1

   * - Field
     - Taken by the channel
   * - ``loop_en``
     - every cycle (with it low, ``A`` is 0 and ``I`` is ``NCO_INC``)
   * - ``agc_en``, AGC_GAIN
     - every cycle (the gain follows AGC_GAIN while ``agc_en`` is low)
   * - AGC_LEVEL
     - at the end of each 256-pair window, in cycle c+2 of the pair c that
       completes it
   * - NCO_INC
     - every cycle, in the stage-6 increment
   * - MU_RECIP
     - every cycle, in the stage-3 fraction
   * - LOOP_GAIN
     - as each error is formed (stage 5)
   * - INT_LEN
     - at the first interpolant of each integration, in the cycle in which
       it is in stage 4
   * - ``search``, DWELL
     - at the last accumulated interpolant of each integration, in cycle c+4
       of its tagged pair c
   * - VALID_THR
     - at the peak search after each integration end, in cycle c + ``N_CORR``
       + 7 of the tagged pair c
   * - CODE_AID
     - at the start, six ``clk_adc`` cycles after ``start_go``

The reference model reads AGC_LEVEL, INT_LEN, ``search``, DWELL and
VALID_THR when it steps the pair named, a few cycles before the channel takes
them, so a write that lands in between is outside what the model predicts.

At the top ports the cycle in which a write lands follows from the core edge
that takes its data word. A WRITE or WRITE_FIXED data word taken at core edge
X, while the channel's configuration handshake is idle (no access or aid
write in progress or still releasing), raises the request at core edge X+1,
and the write lands at the fifth rising ``clk_adcN`` edge after X+1: the
request synchronizer takes it at the first and second, ``cfg_en`` is high
after the third, the partition's port register takes the access at the
fourth, and the register and ``cfg_ack`` change at the fifth, edge E. A
``clk_adcN`` edge that coincides with X+1 lies inside the synchronizer's
aperture and may count or not. Pair E, the pair captured at edge E, is the
first pair in whose port register cycle the new value is held, and with the
stages of :doc:`specification` the fields taken every cycle apply as follows:

* ``loop_en`` and NCO_INC from the increment of pair E, which is formed in
  cycle E;
* ``agc_en`` and AGC_GAIN from the quantized samples of pair E-1, which are
  formed in cycle E;
* MU_RECIP from the fraction of pair E-2, which is formed in cycle E;
* LOOP_GAIN from the error of pair E-4, which is formed in cycle E and
  reaches the NCO step of pair E+1.

Top registers
-------------

The top registers are on the clk_core reset. An access to them never gets
error 3, and its response carries the top flag and the header's channel
field. Only MIN_IDLE takes writes (bits 23:0 of the data word). Unlisted
addresses read 0.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - ro
     - 0x4F52_5801
     - block identifier
   * - 0x01
     - MIN_IDLE
     - rw
     - 1000
     - 23:0 minimum time that ``chan_idle`` stays high, core cycles
   * - 0x02
     - TIME_LO
     - ro
     - 0
     - time base 31:0 (a read latches bits 47:32 into TIME_HI)
   * - 0x03
     - TIME_HI
     - ro
     - 0
     - 15:0 time base 47:32 as latched by the last TIME_LO read
   * - 0x04
     - CHAN_STATE
     - ro
     - 0xDB6
     - channel N state code in bits ``3N+2:3N`` (all RESTARTING after reset)

A READ of TIME_LO with a count of 2 gives a consistent 48-bit time base.
MIN_IDLE is taken by a controller in the cycle its channel enters STOPPED, so
a write applies to the stops that come after it.

.. list-table:: State codes
   :header-rows: 1

   * - Code
     - State
     - ``chan_idle``
     - Channel reset
   * - 0
     - RUN
     - 0
     - released
   * - 1
     - STARTING
     - 0
     - released
   * - 2
     - STARTED
     - 0
     - released
   * - 3
     - STOPPING
     - 0
     - released
   * - 4
     - STOPPED
     - 1
     - asserted
   * - 5
     - RESTART_WAIT
     - 1
     - asserted
   * - 6
     - RESTARTING
     - 0
     - released, waiting for ``stat_running``

Dump words
----------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:28
     - type: 1 integration dump, 2 stop marker (one word)
   * - 0
     - 27, 26, 25, 24, 23
     - valid, overrun, search, dwell end, first after start
   * - 0
     - 22:16
     - peak index ``p``
   * - 1
     - 31:0
     - sample tag
   * - 2
     - 14:0, 20:16
     - code phase ``phi``, fraction ``f`` of the tagged interpolant
   * - 3
     - 9:0
     - dwell peak bin (dwell end only, else 0)
   * - 4
     - 31:0
     - dwell peak value (dwell end only, else 0)
   * - 5 + j
     - 31:0
     - ``C[j]`` sign-extended, j = 0 to ``N_CORR - 1``

Fields not listed are 0. ``dump_last`` is high on word ``N_CORR + 4``. The
stop marker is the single word 0x2000_0000 with ``dump_last`` high, and
nothing follows it until the channel is reset. The overrun flag is set on the
first dump sent after one or more discarded integrations.

Records
-------

Each record is 64 bits and goes out as two beats, bits 63:32 first. Bits 63:60
hold the type and 59:58 the channel (for responses and errors, the header's
channel field, also for top registers).

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - Fields
   * - 1
     - measurement
     - 57 valid, 56 overrun, 55 search, 54 dwell end, 53 first, 52:48 ``f``,
       46:32 ``phi``, 31:0 sample tag
   * - 2
     - time
     - 53:48 ``p``, 47:0 time tag
   * - 3
     - correlation
     - 53:48 ``j`` (even), 47:24 ``C[j+1]``, 23:0 ``C[j]``
   * - 4
     - search
     - 41:32 dwell peak bin, 31:0 dwell peak value
   * - 5
     - response
     - 57 top, 55:48 address, 31:0 data
   * - 6
     - error
     - 51:48 error code, 31:0 the packet's header word
   * - 7
     - event
     - 51:48 event (1 stopped, 2 started), 47:0 time base

A dump becomes, in this order, one measurement record, one time record,
``N_CORR / 2`` correlation records in rising ``j`` and, at a dwell end, one
search record. Other bits are 0.

The started event carries the time base of the cycle in which the start pulse
leaves the controller (``t0`` unless a LOAD_TIME came in between). A START to
a channel in RUN whose last word is taken at core edge X, with the channel's
configuration handshake idle, the shared calculator free and no record waiting
in the controller, takes ``T`` in the cycle after edge X+3: the controller is
in STARTING from edge X+1, owns the handshake from X+2 and asks the calculator
in the cycle after X+3. The start pulse then leaves in the cycle after edge
X+67, whatever LOAD_TIME comes in between. The controller toggles the start
request into clk_adcN at edge X+68, and the slice raises ``start_go`` at the
third clk_adcN edge after it, as for a stop. The stopped event carries the
time base of the cycle in which the formatter takes the stop marker, two less
than in the first cycle with ``chan_idle`` high, or of the cycle after the
edge that takes a STOP that cancels a restart. Error 4 comes from the
channel's controller and carries the START's header.

Commands by channel state
-------------------------

The parser checks a command against the state code of its channel in the cycle
that takes the header (register accesses), and in the cycle after the edge
that takes the last word (START, STOP). A command that meets a state change is
therefore served by the row of the state that it finds, and none is lost or
left waiting. START and STOP also wait, with ``s_axis_cmd_tready`` low, while
the controller's record register holds a record that the formatter has not
taken.

.. list-table::
   :header-rows: 1

   * - State
     - Register access
     - START
     - STOP
   * - RUN
     - served
     - to STARTING
     - to STOPPING
   * - STARTING
     - served once the controller has written the aid
     - error 5
     - waits until STARTED (or RUN after error 4), then applies
   * - STARTED
     - served
     - error 5
     - to STOPPING
   * - STOPPING
     - error 3
     - error 5
     - error 5
   * - STOPPED
     - error 3
     - to RESTART_WAIT
     - error 5
   * - RESTART_WAIT
     - error 3
     - replaces ``Ts``, ``phi_s`` and ``R`` of the waiting START
     - to STOPPED, stopped event
   * - RESTARTING
     - error 3
     - replaces the waiting START, or after ``rst_n`` queues one
     - to STOPPED, stopped event, ``chan_idle`` rises

A START whose ``Ts`` is out of range gets error 4 only when the start
calculation runs. After a restart this is once the channel is out of reset,
which then stays in RUN without a start.

Stop latency
------------

A STOP reaches the channel at fixed edges when it is taken in RUN or
STARTED, with its controller's record register empty and the channel's
configuration handshake idle. Count from the clk_core edge k that takes the
STOP's last word (its header):

#. At edge k+1 the controller enters STOPPING, and at edge k+2 it toggles the
   stop request into clk_adcN.
#. The slice's two-flop synchronizer takes the toggle at the first and
   second clk_adcN edges after edge k+2, and its pulse register raises
   ``start_stop`` at the third, for one cycle.
#. The fourth clk_adcN edge after edge k+2 ends the channel's retention. An
   integration whose ``stat_int_toggle`` change falls at that edge or
   earlier is retained (the toggle has its new value in cycle c+6, with c
   the tagged pair, so its tagged pair is captured at the sixth clk_adcN
   edge before that one or earlier) and is dumped before the stop marker,
   unless it was discarded for a dump still in progress. No integration
   whose change would fall later is retained.

The last integration dumped before the stop marker is therefore the last
one, not discarded, whose tagged pair is captured at least six clk_adcN
edges before the fourth clk_adcN edge after edge k+2. This holds as long as
no clk_adcN edge coincides with clk_core edge k+2, and it is exact in RTL
and in gate-level simulation without delays. The STOP acts later, and the
count starts from the edge at which it acts, when it has to wait: for the
handshake to go idle after an access to the channel (about 3 clk_adcN and 3
clk_core cycles after the access completes), for its controller's record
register, or for a start sequence to end (see below).

The top testbench holds every STOP to a started channel to this rule. It
predicts the retention edge from the clocks it drives and requires, at the
stopped event, that every integration whose toggle change falls at that
edge or earlier was dumped (not within 60 us of the output being held off,
when integrations can be discarded). For a STOP taken after the channel's
started event has arrived (its record register is then empty), with the
command port quiet in the 8 core cycles before it (so the handshake is
idle) and with edge k+2 at least 0.5 ns from the channel's clk_adcN edges,
it also requires that no dumped integration changes its toggle after the
retention edge. A STOP sent while the port is free waits up to three core
cycles for such an edge, and one behind a busy port is sent at once and
held only to the first part. ``test=reset_alone`` ends with two STOPs aimed
at channels that search with the loop open, whose integration ends the
bench foresees from the model: one taken so that an integration changes its
toggle one clk_adcN edge after the retention edge, which must not be dumped
although its bin update holds the stop marker back, and one so that it
changes at the retention edge, which must be dumped.

Requests that meet
------------------

Where two requests can meet on one register, RAM or record path, the outcome
is as below. Where the table says the order is free, software and the
testbench must not depend on it.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A channel register write and a read of it, in the same or the next
       packet
     - Accesses are serial. The write completes before the read starts, so
       the read returns the written value.
   * - A register write and the channel's use of the field in the same cycle
     - The channel sees the old value in the cycle of the write and the new
       one from the next cycle, at the point listed under Channel registers.
   * - CODE_AID write by software and the controller's aid write
     - The controller claims the handshake in its first STARTING cycle and
       wins a tie, so a packet in STARTING waits until the aid is written. A
       CODE_AID write that completes after the aid write but before the
       start replaces the aid. Software must not write CODE_AID between a
       START and its started event.
   * - Register access and STOP to one channel
     - Packets are taken in order. An access ahead of the STOP completes, and
       the stop request is sent only once both halves of the handshake are
       idle again. An access behind the STOP gets error 3 until
       ``stat_running`` has been seen after a restart.
   * - STOP and the start sequence
     - The STOP waits in the parser, with ``s_axis_cmd_tready`` low, until
       the sequence ends in STARTED or, after error 4, in RUN.
   * - START before the minimum idle time
     - The START waits in RESTART_WAIT. ``chan_idle`` falls at core edge
       max(F + ``MIN_IDLE``, X + 2), where F is the edge at which it rose,
       ``MIN_IDLE`` counts as 1 for 0, and X is the edge that takes the first
       START's last word. A further START whose last word is taken at the
       edge before that moves it one edge later. A STOP meanwhile returns
       the channel to STOPPED with the count running on.
   * - MIN_IDLE write and a channel entering STOPPED in the same cycle
     - The count is loaded from the old value. The new one applies to later
       stops.
   * - START to a channel that is still restarting
     - The latest START's time, phase and rate are used, without an error.
   * - Start calculations of several channels
     - One shared calculator takes the lowest channel number first, for 18
       core cycles each. A waiting channel takes its ``T`` when its own
       calculation begins, and its start pulse leaves 64 core cycles later, or
       when its aid write completes if that is later.
   * - LOAD_TIME during a start sequence
     - The start pulse is counted 64 cycles from ``T`` and does not move. The
       started event carries the loaded time base of that cycle.
   * - Code generator read and CODE_DATA access
     - The code generator goes first. The access takes the next cycle in
       which neither code word is needed, at most two cycles later.
   * - Search-bin update and BIN_DATA read
     - The update goes first and holds the RAM until its last bin is written.
       The read then returns the updated bin.
   * - Integration end and ``start_stop`` in the same ``clk_adc`` cycle
     - The integration is still retained and dumped before the marker. No
       integration that ends later is retained.
   * - Integration end and the last word of the previous dump moving in the
       same cycle
     - The previous dump counts as sent, and the new integration is
       retained.
   * - Channel stop and the channel's own dump
     - The dump in progress, and one retained but not yet sent, complete.
       The stop marker follows once the integration RAM is idle.
   * - Formatter sources: four dump FIFOs and the record queue
     - Round robin over five places, channel 0 to 3 and then the queue,
       starting after the last one served (channel 0 first after reset). A
       channel's turn moves a whole dump, or its stop marker with the
       stopped event. The queue's turn moves one record, from controller 0
       to 3 first and the parser last. Records of one source keep their
       order, and the order between sources is free.
   * - Time tag and its dump
     - The formatter starts a dump only when its tag is queued, and takes the
       tag after the dump's third word.
   * - Formatter write and streamer read of the measurement buffer in one
       cycle
     - The write takes the single RAM port and the read waits for a cycle
       without a write. A record is read only in a cycle after it was
       written, and it reaches ``m_axis_meas_tvalid`` four core edges after
       the edge that wrote it, at the earliest.
   * - Measurement buffer full (512 records)
     - The formatter holds its record and stops taking dump words, the dump
       FIFOs fill, and the channels discard integrations (overrun). The
       parser stops when it has a record to post, and START and STOP stop
       when their controller has one. Reads go on, and each record read
       frees a place.
   * - Measurement buffer empty
     - ``m_axis_meas_tvalid`` stays low. Nothing is read ahead.
   * - Dump FIFO full or empty
     - ``dump_ready`` is a register and may show the FIFO full for a few
       cycles after a word was read, never the other way. An empty FIFO
       gives the formatter nothing, and a stopped channel's FIFO is skipped.
   * - Command and ``rst_n``
     - A packet in flight when ``rst_n`` asserts is lost, and nothing of it
       is written after the reset. ``s_axis_cmd_tready`` rises after the
       third core edge after ``rst_n`` rises, so the first word moves at the
       fourth edge at the earliest.
   * - Records and ``rst_n``
     - Records in the buffer, the FIFOs and the record registers are lost,
       including the second beat of a record half sent.

Resets
------

``rst_n`` asserts at once in every domain and is released through a
two-flop synchronizer in each: clk_core, the four top clk_adcN slices and the
configuration port and channel logic of each partition. A channel's own reset
comes from its controller's run bit, as ``chan_rst_n = rst_n & (run |
test_mode)``, and is released through a synchronizer in its slice and in its
partition. Each reset acting alone does this:

.. list-table::
   :header-rows: 1

   * - Case
     - Effect
   * - ``rst_n``, every clock running
     - Every register, both time bases and every queue return to reset. The
       RAM contents stay. clk_core leaves reset at its second edge after
       ``rst_n`` rises, and the parser takes words from the fourth. Each
       slice and each partition's configuration port leave reset at the
       second clk_adcN edge, the channel logic at the 18th. The controllers
       wait in RESTARTING with ``chan_idle`` low until they see
       ``stat_running``, then go to RUN.
   * - Channel reset through the run bit
     - The run bit clears in the core cycle after the formatter takes the
       stop marker, or when a STOP cancels a restart, and ``chan_rst_n``
       falls at once. The partition except its configuration port, the
       slice's start and stop synchronizers and the FIFO's write side are
       reset. The FIFO's read
       side and the time-tag queue are cleared in clk_core. The
       configuration registers, CODE_ADDR, BIN_ADDR, the RAMs, both halves
       of the handshake, the other channels and the top are not touched.
       The run bit sets when RESTART_WAIT ends, and the channel is released
       as after ``rst_n``. The controller takes ``stat_running`` only after
       it has seen it low since the stop.
   * - clk_core held in reset while a clk_adcN runs (clk_core stopped or
       slow across the release)
     - The core reset holds the run bits at 1, so ``chan_rst_n`` follows
       ``rst_n`` and the channel leaves reset on its own clock. It counts
       valid pairs, but no start, access or stop can reach it, so it makes
       no dump. ``chan_idle`` is low, so the ADC keeps its clock. Once
       clk_core leaves reset the controller sees ``stat_running`` and goes
       to RUN. The pair number then does not start from 0 at the start.
   * - A clk_adcN stopped when ``rst_n`` is released
     - The slice and the partition stay in reset until the clock runs. The
       controller stays in RESTARTING with ``chan_idle`` low, and register
       accesses get error 3. A STOP moves it to STOPPED with a stopped event
       and ``chan_idle`` high. A START queues a start for when the clock
       comes. clk_core and the other channels run normally.
   * - A clk_adcN stopped while ``chan_idle[N]`` is high
     - The normal stop. Slice and partition are held in reset by the run
       bit, the handshake is idle and the RAM enables are low, so a runt
       pulse does nothing. A clock that runs while ``chan_idle[N]`` is high
       also does nothing.
   * - ``test_mode`` high
     - The synchronizers pass their raw inputs, the channel reset skips the
       16-cycle hold, and ``stat_running`` still rises at the 17th
       ``clk_adc`` edge after the release. ``chan_rst_n`` follows ``rst_n``
       alone. Stop and restart are functional operations. After a STOP and
       a START in test mode the channel has not been reset,
       ``stat_running`` never drops and the controller stays in RESTARTING
       until ``rst_n``. ``test_mode`` may change only while ``rst_n`` is
       low.

A channel leaves RESTARTING at a fixed clk_core edge. ``chan_rst_n`` rises
at the clk_core edge at which ``chan_idle`` falls after a stop (and after
``rst_n`` it is already high when a stopped clock returns), and
``stat_running`` rises at the 19th clk_adcN edge after that edge or after the
clock returns. The controller's two-flop synchronizer takes ``stat_running``
at the first and second clk_core edges after that clk_adcN edge, and the
controller leaves RESTARTING at the third: CHAN_STATE shows STARTING (a
restart) or RUN (after ``rst_n``) from that edge on. A channel register
access whose header is taken at the third clk_core edge still gets error 3,
and one whose header is taken at the fourth edge, which ends the first cycle
out of RESTARTING, or later is served (in STARTING once the controller has
written the aid). A START or STOP whose last word is taken at the second
edge or earlier keeps the channel in RESTARTING at the third edge (a STOP
moves it to STOPPED), and one taken at the third edge finds STARTING (a
restart) or RUN (after ``rst_n``). This holds as long as no clk_adcN edge
coincides with a clk_core edge. It is exact in RTL and in gate-level
simulation without delays.

No port accepts a transfer while the logic behind it is in reset:

* ``s_axis_cmd_tready`` is low while clk_core is in reset and for one cycle
  after.
* ``m_axis_meas_tvalid`` is low while clk_core is in reset.
* Samples are dropped while their channel is in reset, the 16-cycle hold
  included. The first pair captured is the one with ``stat_running``.
* A register access to a channel that is stopping, stopped or restarting gets
  error 3. The partition's configuration port is on ``rst_n`` alone, and the
  parser reaches it only once its controller is in RUN or later.
* At the partition pins, ``cfg_ack`` and ``dump_valid`` are low in their
  resets, ``dump_ready`` is low while the FIFO's write side is in reset, and
  ``start_go`` and ``start_stop`` stay low while the slice's synchronizers
  are in reset.

Reset tests
-----------

The top testbench (``tb/montijo_orx_tb.sv``) is run as ``+test=NAME``. Its
monitor checks in every run that ``s_axis_cmd_tready`` and
``m_axis_meas_tvalid`` are low while ``rst_n`` is low, and that
``s_axis_cmd_tready`` stays low up to the second core edge after the release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone in mid-traffic
     - Access in the first cycle after it ends
   * - ``rst_n``
     - ``test=reset_global`` (a 400-word WRITE_FIXED to channel 1 in flight,
       channels 0 to 2 dumping, channel 3 stopped). ``test=clock_cut`` (a
       pulse between two core edges with records held in the buffer, every
       channel stopped). ``test=test_mode`` (a pulse in test mode with
       responses held in the buffer, and a STOP and START in test mode that
       must leave channel 1 in RESTARTING, with error 3 on access and no
       started event, until the next pulse).
     - ``test=reset_global`` presents a READ of ID and MIN_IDLE before the
       release, which is taken at the first edge with ``tready`` high.
       ``test=reset_alone`` presents a channel READ at the first cycle out
       of RESTARTING, or at the cycle before, when a clock that stayed
       stopped through ``rst_n`` returns.
   * - clk_core alone in reset while clk_adcN run
     - ``test=reset_alone`` holds clk_core stopped while ``rst_n`` rises,
       with valid pairs on every channel. ``s_axis_cmd_tready``,
       ``m_axis_meas_tvalid`` and ``chan_idle`` must stay low, every channel
       must be in RUN at the first CHAN_STATE read, and each channel's first
       dump must match the model that counted the pairs taken before the
       core came out of reset.
     - ``test=reset_alone`` presents a READ of ID and MIN_IDLE before the
       core clock returns. Its header must move at exactly the fourth core
       edge, and both values must be right.
   * - clk_adcN slice and partition held in reset by a stopped clock
     - ``test=clock_cut``, with every channel stopped at the time. A READ
       to a channel still without its clock gets error 3.
       ``test=reset_alone`` pulses ``rst_n`` with one clock stopped, a
       WRITE_FIXED in flight and the other channels dumping. The stopped
       channel must stay in RESTARTING with ``chan_idle`` low and refuse a
       READ and a WRITE with error 3 while the other channels are set up
       again, started and checked against the model. When its clock returns
       it is configured, started and checked against the model as well.
     - ``test=reset_alone`` presents a READ of CTRL to CODE_AID at the
       first cycle out of RESTARTING or at the cycle before, whichever its
       restart through the run bit did not have. ``test=clock_cut`` polls
       CHAN_STATE every 200 ns until RUN.
   * - Channel reset through the run bit
     - ``test=stop_restart``, ``test=reset_channel``, ``test=stop_cases``,
       ``test=restart_late`` and ``test=clock_cut``, with the other channels
       dumping. ``test=cmd_errors`` restarts a channel three times with a
       START whose ``Ts`` is out of range, which leaves it in RUN.
       ``test=reset_alone`` keeps the clock running with valid
       pairs while ``chan_idle`` is high.
     - ``test=stop_restart`` restarts every channel twice and presents a
       READ of CTRL to CODE_AID at the first cycle out of RESTARTING in one
       restart and at the cycle before in the other. ``test=reset_alone``
       does one of the two, drawn at random, in its restart, and ends by
       restarting every channel at once after a STOP, with a READ of
       CODE_AID, until each channel has had both.
       ``test=reset_channel`` retries a READ until the
       channel takes it and checks that this is not before 16 cycles of the
       returned clock. Each retry waits for its error record, so the READ
       that is taken can land up to one round trip after the channel leaves
       RESTARTING.

The bench predicts the edge at which a channel leaves RESTARTING (see
Resets) from the clocks it drives, without looking inside the block. It
notes the core edge at which ``chan_idle`` falls, or for a clock that
returns after ``rst_n`` the return, counts 19 clk_adcN edges to the one that
raises ``stat_running``, and presents a fresh READ header, not one held from
before, one cycle ahead so that it is taken at exactly the fourth clk_core
edge after that clk_adcN edge, where it must be served, or at exactly the
third, where it must get error 3. The parser is back for a header every
second core cycle at best, so one restart has one of the two, and the runs
alternate them over restarts. A returning clock comes back on a phase
whose first 40 edges all lie at least 0.5 ns from every clk_core edge, so no
count is in doubt. The served READ must hold the registers as written
(after a restart, with CODE_AID equal to the aid of the START) or at their
reset values (after ``rst_n``); after the refused one, a READ once the
channel runs must.

``test=reset_alone`` drives valid pairs into a channel in three resets:
``rst_n`` with clk_core stopped, the channel reset with the clock running
while ``chan_idle`` is high, and the synchronizer and 16-cycle hold of a
returned clock, after a restart and after ``rst_n``. The bench counts clk_adcN
edges from the release and starts the model with the pair captured at the
19th edge, and 40 more valid pairs follow before the valid is held low until
8 clk_adc cycles after the started event. ``rst_n`` rises at least 0.5 ns from
every clk_adcN edge, and a returned clock comes back only after
``chan_rst_n`` has risen, so the count is never in doubt. A pair captured one
edge early or late shows as a first tag one off the model's. Every other run
holds the valid low from ``chan_idle`` rising, and while ``rst_n`` is low,
until 8 clk_adc cycles after the started event.

Three of the five mutants that survived at the top in ``release-1.1`` sit in
this reset logic: a FIFO pointer synchronizer stage without its reset, the
first stage of a slice's reset synchronizer stuck at 1, and the condition that
clears ``running_dropped``. They are the survivors of ``signoff-top-4`` less
the one that ``test=workload`` now catches, and "Mutation checks of the
testbench" (section "Survivors of the top's fourth run") gives the reason
each one is left.

The partition's own testbench (``tb/unit/orx_channel_tb.sv``, not a
``+test`` run) asserts ``rst_n`` in the cycle of a ``cfg_ack`` with a
``cfg_en`` inside the reset, and a short channel reset in test mode on an
integration end.

Requests that meet the stop and restart sequence have steps of their own, each
checked against the model and the records on ``m_axis_meas``:

#. A STOP in STARTING: ``test=cmd_errors``, step "STOP in STARTING" on
   channel 1. A STOP follows a START from RUN at once. The next header must
   not be taken before the second core edge after the cycle in which the
   start pulse leaves (``s_axis_cmd_tready`` low throughout), the started
   event and then the stopped event must come with no error record, and the
   channel must be in STOPPED with ``chan_idle`` high. Step "STOP in STARTING
   ended by error 4" sends the STOP behind a START whose ``Ts`` is out of
   range: ``tready`` must stay low until the calculation is over (21 core
   edges after the START's last word at least), error 4 must come, and the
   stop then applies from RUN.
#. A second START in RESTART_WAIT: ``test=reset_channel``, step "second START
   in RESTART_WAIT". In RESTARTING: ``test=restart_late``, where the first
   START moves the channel to RESTARTING with its clock stopped for 20 us and
   the second follows. CHAN_STATE is read after each START. The first START's
   ``Ts``, ``phi_s`` and ``R`` all differ from the second's, by enough that an
   aid made with any of them, alone or mixed with the second's, lies 16
   half-chips or more from the second's aid. CODE_AID must read the second's
   aid, and the dumps that follow must match the model started with it.
#. A START with ``Ts`` out of range to a stopped channel: ``test=cmd_errors``,
   step "START out of range to a stopped channel" (three times on channel 1,
   with the other channels dumping). Error 4 must come
   only after the channel's clock has returned and the channel has left
   reset, CHAN_STATE must then read RUN and STATUS running and not started,
   and no started event may come. The steps after it start the channel from
   RUN.
#. A LOAD_TIME between a START and its started event: ``test=cmd_errors``,
   step "LOAD_TIME in the start sequence", with the other channels stopped so
   that no time tag spans the load. A LOAD_TIME that moves the time base back
   by 1,000,000 is taken 24 core edges after the START's last word, after
   ``T``. The started event must carry the loaded time base of the cycle
   after edge 67 (the pulse has not moved), CODE_AID must read the aid of the
   old ``t0``, and two dumps must match the model.
#. A MIN_IDLE write while a channel is stopped: ``test=reset_channel``, step
   "MIN_IDLE written while stopped". MIN_IDLE goes from 300 to 600 while the
   channel is in STOPPED, the two STARTs above follow at once, and
   ``chan_idle`` must stay high exactly 300 core cycles. At the channel's next
   stop, with a START sent at once, it must stay high exactly 600.
#. Channel register writes while the channel tracks: ``test=search``, step
   "writes while tracking", beside the run's search steps. Single-word WRITEs
   to channel 2 while it tracks change NCO_INC, MU_RECIP, CTRL (``loop_en``
   off) and LOOP_GAIN in turn and set each back, each placed so that core
   edge X+1 lies 0.5 ns or more from every ``clk_adc2`` edge. The model takes
   each value from the pair that first sees it (under Channel registers), and
   every record of the dumps that follow, three at least after the last
   write, must match it. For each write the bench also steps one copy of the
   model through the pair before that one with the new value and another
   through that pair with the old value; a register's change and undo are
   repeated until a write of it has left each copy in a state that differs
   from the model's, so that a write landing one pair early or late shows in
   the dumps. With ``+landing_skew=1`` or ``-1`` the model takes every value
   one pair late or early, and the run fails. The partition's own testbench
   writes registers only while no pair is valid.

The time base counts in parts, so a carry between them has a step of its
own: ``test=cmd_errors``, step "time base carry" on channel 1, with the other
channels stopped. Every loaded value lies below a carry that runs from bit 0
to bit 31 or beyond, so it crosses every boundary inside the count.

* Five LOAD_TIMEs place channel 1's next time tag 2 and 1 cycles before the
  carry at 0x5000_0000_0000, at it and 1 cycle after it, and one loads the
  carry less 1, so that the carry comes at the very next edge. Each LOAD_TIME
  header waits in the parser for the integration end, and its data words land
  3 or 4 core cycles ahead of the tag. The tag checks against the model judge
  each tag, and the step fails unless tags fall before, at and after the
  carry.
* With channel 1 stopped, two sweeps of 32 load the carry less 1 to 32 and
  read TIME_LO with a count of 2. One sweep crosses 0x2B4C_8000_0000 and the
  other 0x0DE2_0000_0000, where TIME_HI changes. Each 48-bit value must lie
  between the time base before the header and at the answer, every read must
  be sampled the same number of cycles after its header, and each sweep must
  have one read at the carry and one right after it.
